# Tool commands for synthesis, layout, simulation and equivalence.
# flow/flow.mk and the Makefile reach the tools only through these variables.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis
# The script reads its settings from SYNTH_* variables in the environment.
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS ?= 8
# one small unit by flags, no constraints: $(call synth_unit,TOP,LIBERTY,OUTPUT,SOURCES,THREADS)
synth_unit = $(SYNTH_EXE) --top $(1) $(addprefix --lib ,$(2)) --threads $(5) --same-polarity -o $(3) $(4)

# layout
# The router runs OpenROAD's scripts and the flow's hooks unchanged.
PNR_CMD = $(PNR_EXE) -exit -no_init
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE)

# simulation
SIM_CMD = $(SIM_EXE) sim

# equivalence
# The reference is the RTL as read by synthesis, with the scan outputs removed because the layout rewires them.
EQUIV_REF_CMD = $(SYNTH_EXE) ref
# $(call equiv_reference,TOP,DEFINES,LIBERTY,REMOVED_PORTS,OUTPUT,SOURCES)
equiv_reference = $(EQUIV_REF_CMD) --top $(1) $(addprefix -D ,$(2)) $(addprefix --lib ,$(3)) \
  $(addprefix --remove-port ,$(4)) -o $(5) $(6)
EQUIV_CMD = $(EQUIV_EXE) --config
EQUIV_JOB = $(TOOLS_DIR)/equivalence.yaml
EQUIV_WALL_S ?= 3600

# simulation of a bench: $(call sim_run,TOP,SEED,FILES,CELL_MODELS,PLUSARGS)
# The kit's cell models are read as a library, so only the cells the design uses are compiled.
SIM_BUILD_THREADS ?= 2
sim_run = $(SIM_CMD) --top $(1) --seed $(2) -nospecify --threads 1 --build-threads $(SIM_BUILD_THREADS) \
  $(3) $(addprefix -v ,$(4)) $(5)

# equivalence of two netlists of one top, registers paired by name and scan held off
# $(call netlist_equiv,FOLDER,TOP,LIBERTY,CLOCKS): FOLDER/in holds golden.v and candidate.v, the report goes to
# FOLDER/report.json, and the exit status is 0 only for equal netlists.
netlist_equiv = cd $$(realpath $(1)) && $(EQUIV_EXE) in/golden.v in/candidate.v --top $(2) --paired \
  $(addprefix --lib ,$(abspath $(3))) $(addprefix --clock ,$(4)) --const scan_en=0 --report report.json \
  --log equivalence.log --threads 4 --wall $(EQUIV_WALL_S) > run.log 2>&1

# equivalence of two netlists of one top without registers, laid out as for netlist_equiv
# $(call logic_equiv,FOLDER,TOP,LIBERTY)
logic_equiv = cd $$(realpath $(1)) && $(EQUIV_EXE) in/golden.v in/candidate.v --top $(2) --paired \
  $(addprefix --lib ,$(abspath $(3))) --report report.json --log equivalence.log --threads 4 --wall $(EQUIV_WALL_S) \
  > run.log 2>&1
