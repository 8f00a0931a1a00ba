# Scan flush and four-state reset checks, included by the top-level Makefile after flow/flow.mk and flow/msch.mk.

CHECK_DIR := build/checks/$(VARIANT)
CHECK_SEED ?= 1
CHECK_REMOVED_CELLS := TAPCELL* FILLER* DECAP*
CHECK_SRAM_MODEL := rtl/macros/$(CHANNEL_SRAM).v
CHECK_RTL_SRAM_MODELS := $(sort $(wildcard rtl/macros/fakeregfile_*.v))
TOP_REPORTS := $(TOP_DIR)/orfs/reports/asap7/msch/base
check_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
check_period = $(shell $(PYTHON) -c "import json; print([c['period_ns'] for c in json.load(open('$(1)'))['clocks'] if c['port'] == 'clk'][0])")

# the block's RTL and the ID register value of the revision under check, in hexadecimal, for the RTL and the netlist
# run
CHECK_TOP_DESIGN ?= $(TOP_DESIGN)
CHECK_BLOCK_ID ?= $(BLOCK_ID)

# the core clock of the four-state runs, from the design files
CHANNEL_XCHECK_ARGS = +period_ns=$(call check_period,$(CHANNEL_DESIGN))
BLOCK_XCHECK_ARGS = +id=$(CHECK_BLOCK_ID) +period_ns=$(call check_period,$(CHECK_TOP_DESIGN))

# cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same functions, so their models are copies
# with the cell names changed.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CHECK_CELL_MODELS := $(KIT_CELL_MODELS) \
  $(foreach vt,L SL,$(patsubst $(PLATFORM_DIR)/verilog/stdcell/%,$(CHECK_DIR)/cells/$(vt)/%,$(KIT_CELL_MODELS)))

$(CHECK_DIR)/cells/L/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_DIR)/cells/SL/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

.PHONY: check-cell-models
check-cell-models: $(CHECK_CELL_MODELS)
	@test $(words $(KIT_CELL_MODELS)) -eq 5 || (echo "cell models: expected five RVT files in the kit"; exit 1)

# netlists
# Both levels are written from their final databases without the cells that carry no logic, and must match the
# netlists handed over. They are written on every run and replaced only when they change, because the databases
# can't be prerequisites: their own targets would restart the layout, and the top's may stand outside the flow.
CHANNEL_FINAL_ODB := $(CHANNEL_RESULTS)/6_final.odb
CHANNEL_HANDOFF_NETLIST := $(CHANNEL_VIEWS)/msch_channel.v
TOP_HANDOFF_NETLIST := $(TOP_FINAL_DIR)/final.v
CHANNEL_CHECK_NETLIST := $(CHECK_DIR)/msch_channel_final.v
TOP_CHECK_NETLIST := $(CHECK_DIR)/msch_final.v

# $(call write_check_netlist,DATABASE,HANDOFF_NETLIST,OUTPUT)
write_check_netlist = @mkdir -p $(dir $(3)); \
  for file in $(1) $(2); do test -s $$file || { echo "FAIL netlist: $$file is missing"; exit 1; }; done; \
  STAGE_ODB=$(1) STAGE_NETLIST=$(3).new NETLIST_REMOVE_CELLS="$(CHECK_REMOVED_CELLS)" \
  $(PNR_CMD) flow/scripts/write_netlist.tcl > $(basename $(3))_netlist.log 2>&1 \
  || { tail -5 $(basename $(3))_netlist.log; exit 1; }; \
  diff -q -I '^// generated-by' $(3).new $(2) > /dev/null \
  || { echo "FAIL netlist: $(2) is not the netlist of $(1)"; exit 1; }; \
  echo "netlist: $(1) without $(CHECK_REMOVED_CELLS), the same as $(2)"; \
  if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi

$(CHANNEL_CHECK_NETLIST): FORCE flow/scripts/write_netlist.tcl
	$(call write_check_netlist,$(CHANNEL_FINAL_ODB),$(CHANNEL_HANDOFF_NETLIST),$@)

$(TOP_CHECK_NETLIST): FORCE flow/scripts/write_netlist.tcl
	$(call write_check_netlist,$(TOP_FINAL_ODB),$(TOP_HANDOFF_NETLIST),$@)

# The block is simulated flat: its netlist holds the eight partitions as instances of the partition's netlist.
CHANNEL_GATES := $(CHANNEL_CHECK_NETLIST) $(CHECK_SRAM_MODEL)
BLOCK_GATES := $(TOP_CHECK_NETLIST) $(CHANNEL_GATES)

# expected chains, traced in the netlists and held to the stitch reports
CHANNEL_CHAINS := $(basename $(CHANNEL_CHECK_NETLIST)).args
BLOCK_CHAINS := $(basename $(TOP_CHECK_NETLIST)).args

$(CHANNEL_CHAINS): $(CHANNEL_CHECK_NETLIST) $(CHANNEL_REPORTS)/scan_chains.txt scripts/scan_flush.py
	$(PYTHON) scripts/scan_flush.py $< --top msch_channel --report $(CHANNEL_REPORTS)/scan_chains.txt \
	  --output $@.new > $(basename $@)_chains.txt; status=$$?; cat $(basename $@)_chains.txt; \
	  test $$status -eq 0 && mv $@.new $@

$(BLOCK_CHAINS): $(TOP_CHECK_NETLIST) $(CHANNEL_CHECK_NETLIST) $(TOP_REPORTS)/scan_chains.txt scripts/scan_flush.py
	$(PYTHON) scripts/scan_flush.py $(CHANNEL_CHECK_NETLIST) $< --top msch --partition msch_channel \
	  --report $(TOP_REPORTS)/scan_chains.txt --output $@.new > $(basename $@)_chains.txt; status=$$?; \
	  cat $(basename $@)_chains.txt; test $$status -eq 0 && mv $@.new $@

# A run passes on exit 0 with its bench's pass line. A run on a bad input must fail and print the line that shows
# why. $(call sim_check,LOG,VERDICT,TOP,FILES,PLUSARGS) and $(call sim_fails,LOG,PATTERN,TOP,FILES,PLUSARGS)
sim_check = $(call sim_run,$(3),$(CHECK_SEED),$(4),$(CHECK_CELL_MODELS),$(5)) > $(1) 2>&1; status=$$?; \
  grep -v '^ *Time:' $(1) | tail -n 30; test $$status -eq 0 && grep -q '^$(2) PASS' $(1)
sim_fails = ! $(call sim_run,$(3),$(CHECK_SEED),$(4),$(CHECK_CELL_MODELS),$(5)) > $(1) 2>&1; \
  grep -v '^ *Time:' $(1) | tail -n 8; grep -q '$(2)' $(1)

SCAN_FLUSH_BENCH := tb/scan/msch_scan_flush.sv
CHANNEL_XCHECK_BENCH := tb/xcheck/msch_channel_xcheck_tb.sv
BLOCK_XCHECK_BENCH := tb/xcheck/msch_xcheck_tb.sv

.PHONY: scan-flush-channel scan-flush-top xcheck-channel xcheck-top sim-checks
.PHONY: scan-flush-channel-fails scan-flush-top-fails xcheck-channel-fails xcheck-top-fails sim-checks-fail

# scan shift through every chain
scan-flush-channel: $(CHANNEL_GATES) $(CHANNEL_CHAINS) check-cell-models
	$(call sim_check,$(CHECK_DIR)/scan_flush_channel.log,SCAN FLUSH,msch_channel_scan_tb,\
	  $(SCAN_FLUSH_BENCH) tb/scan/msch_channel_scan_tb.sv $(CHANNEL_GATES),$$(cat $(CHANNEL_CHAINS)))

scan-flush-top: $(BLOCK_GATES) $(BLOCK_CHAINS) check-cell-models
	$(call sim_check,$(CHECK_DIR)/scan_flush_top.log,SCAN FLUSH,msch_scan_tb,\
	  $(SCAN_FLUSH_BENCH) tb/scan/msch_scan_tb.sv $(BLOCK_GATES),$$(cat $(BLOCK_CHAINS)))

# four-state reset, on the RTL and on the final netlist
xcheck-channel: $(CHANNEL_GATES) check-cell-models
	$(call sim_check,$(CHECK_DIR)/xcheck_channel_rtl.log,XCHECK,msch_channel_xcheck_tb,\
	  $(CHANNEL_XCHECK_BENCH) $(call json_defines,$(CHANNEL_DESIGN)) $(call check_rtl,$(CHANNEL_DESIGN)) $(CHECK_RTL_SRAM_MODELS),$(CHANNEL_XCHECK_ARGS))
	$(call sim_check,$(CHECK_DIR)/xcheck_channel_netlist.log,XCHECK,msch_channel_xcheck_tb,\
	  $(CHANNEL_XCHECK_BENCH) $(CHANNEL_GATES),$(CHANNEL_XCHECK_ARGS))

xcheck-top: $(BLOCK_GATES) check-cell-models
	$(call sim_check,$(CHECK_DIR)/xcheck_top_rtl.log,XCHECK,msch_xcheck_tb,\
	  $(BLOCK_XCHECK_BENCH) $(call json_defines,$(CHECK_TOP_DESIGN)) $(call check_rtl,$(CHECK_TOP_DESIGN)) $(CHECK_RTL_SRAM_MODELS),$(BLOCK_XCHECK_ARGS))
	$(call sim_check,$(CHECK_DIR)/xcheck_top_netlist.log,XCHECK,msch_xcheck_tb,\
	  $(BLOCK_XCHECK_BENCH) $(BLOCK_GATES),$(BLOCK_XCHECK_ARGS))

sim-checks: scan-flush-channel scan-flush-top xcheck-channel xcheck-top

# the four-state runs of both levels on the RTL alone, before any netlist stands
.PHONY: xcheck-rtl
xcheck-rtl: check-cell-models
	@mkdir -p $(CHECK_DIR)
	$(call sim_check,$(CHECK_DIR)/xcheck_channel_rtl.log,XCHECK,msch_channel_xcheck_tb,\
	  $(CHANNEL_XCHECK_BENCH) $(call json_defines,$(CHANNEL_DESIGN)) $(call check_rtl,$(CHANNEL_DESIGN)) $(CHECK_RTL_SRAM_MODELS),$(CHANNEL_XCHECK_ARGS))
	$(call sim_check,$(CHECK_DIR)/xcheck_top_rtl.log,XCHECK,msch_xcheck_tb,\
	  $(BLOCK_XCHECK_BENCH) $(call json_defines,$(CHECK_TOP_DESIGN)) $(call check_rtl,$(CHECK_TOP_DESIGN)) $(CHECK_RTL_SRAM_MODELS),$(BLOCK_XCHECK_ARGS))

# bad inputs
# The flush must fail on a partition whose 2000th scan flop has its SI pin cut, and on a block whose link from
# partition 0 to partition 4 on chain 3 is cut.
BAD_DIR := $(CHECK_DIR)/bad

scan-flush-channel-fails: $(CHANNEL_CHECK_NETLIST) $(CHANNEL_CHAINS) check-cell-models
	@mkdir -p $(BAD_DIR)
	awk '/^ SDFH/ { flops++ } flops == 2000 && !cut && sub(/\.SI\(/, ".SI(cut_") { cut = 1 } 1' $< \
	  > $(BAD_DIR)/msch_channel_cut_chain.v
	! cmp -s $< $(BAD_DIR)/msch_channel_cut_chain.v
	$(call sim_fails,$(BAD_DIR)/scan_flush_channel.log,scan flush: chain [0-9]* measures,msch_channel_scan_tb,\
	  $(SCAN_FLUSH_BENCH) tb/scan/msch_channel_scan_tb.sv $(BAD_DIR)/msch_channel_cut_chain.v $(CHECK_SRAM_MODEL),\
	  $$(cat $(CHANNEL_CHAINS)))

scan-flush-top-fails: $(BLOCK_GATES) $(BLOCK_CHAINS) check-cell-models
	@mkdir -p $(BAD_DIR)
	awk '/^ msch_channel / { inside = ($$2 == "u_channel4") } inside && !cut && sub(/\.scan_in\(\{/, ".scan_in({cut_") \
	  { cut = 1 } 1' $(TOP_CHECK_NETLIST) > $(BAD_DIR)/msch_cut_link.v
	! cmp -s $(TOP_CHECK_NETLIST) $(BAD_DIR)/msch_cut_link.v
	$(call sim_fails,$(BAD_DIR)/scan_flush_top.log,scan flush: chain 3 measures,msch_scan_tb,\
	  $(SCAN_FLUSH_BENCH) tb/scan/msch_scan_tb.sv $(BAD_DIR)/msch_cut_link.v $(CHANNEL_GATES),\
	  $$(cat $(BLOCK_CHAINS)))

# The four-state check must fail on a partition netlist whose cmd_valid output buffer is cut from the port, on
# block RTL in which each partition's reset retiming holds its unknown start value, and on the block's netlists
# with the same fault: the D pin of the partition's reset retiming flop cut.
xcheck-channel-fails: $(CHANNEL_GATES) check-cell-models
	@mkdir -p $(BAD_DIR)
	sed 's/\.Y(cmd_valid)/.Y(cmd_valid_cut)/' $(CHANNEL_CHECK_NETLIST) > $(BAD_DIR)/msch_channel_floating.v
	! cmp -s $(CHANNEL_CHECK_NETLIST) $(BAD_DIR)/msch_channel_floating.v
	$(call sim_fails,$(BAD_DIR)/xcheck_channel.log,xcheck: cycle .* cmd_valid z,msch_channel_xcheck_tb,\
	  $(CHANNEL_XCHECK_BENCH) $(BAD_DIR)/msch_channel_floating.v $(CHECK_SRAM_MODEL),$(CHANNEL_XCHECK_ARGS))

xcheck-top-fails: $(BLOCK_GATES) check-cell-models
	@mkdir -p $(BAD_DIR)/rtl
	sed 's/^\( *reset_n *<= *\)reset_stage;/\1reset_n;/' rtl/msch_channel.sv > $(BAD_DIR)/rtl/msch_channel.sv
	! cmp -s rtl/msch_channel.sv $(BAD_DIR)/rtl/msch_channel.sv
	$(call sim_fails,$(BAD_DIR)/xcheck_top_rtl.log,xcheck: cycle .* cmd_valid x,msch_xcheck_tb,\
	  $(BLOCK_XCHECK_BENCH) $(call json_defines,$(CHECK_TOP_DESIGN)) \
	  $(patsubst rtl/msch_channel.sv,$(BAD_DIR)/rtl/msch_channel.sv,$(call check_rtl,$(CHECK_TOP_DESIGN))) \
	  $(CHECK_RTL_SRAM_MODELS),$(BLOCK_XCHECK_ARGS))
	awk '/^ SDFH/ { inside = ($$2 == "\\reset_n$$_DFF_P_") } inside && !cut && sub(/\.D\(/, ".D(cut_") { cut = 1 } 1' \
	  $(CHANNEL_CHECK_NETLIST) > $(BAD_DIR)/msch_channel_reset_cut.v
	! cmp -s $(CHANNEL_CHECK_NETLIST) $(BAD_DIR)/msch_channel_reset_cut.v
	$(call sim_fails,$(BAD_DIR)/xcheck_top_netlist.log,xcheck: cycle .* cmd_valid x,msch_xcheck_tb,\
	  $(BLOCK_XCHECK_BENCH) $(TOP_CHECK_NETLIST) $(BAD_DIR)/msch_channel_reset_cut.v $(CHECK_SRAM_MODEL),\
	  $(BLOCK_XCHECK_ARGS))

sim-checks-fail: scan-flush-channel-fails scan-flush-top-fails xcheck-channel-fails xcheck-top-fails

# The configuration's return after a core reset (specification, section Configuration): random core resets of 2
# to 400 edges with APB writes before and during them; every round without a write after rst_n rises must settle
# the configuration that the core hands on within 12 pclk cycles of the rise. The failing case asks for 4.
CONFIG_PROBE := tests/probes/config_reset_probe.sv
CONFIG_PROBE_FILES = $(call json_defines,$(CHECK_TOP_DESIGN)) $(call check_rtl,$(CHECK_TOP_DESIGN)) \
  $(CHECK_RTL_SRAM_MODELS) tb/msch_apb_master.sv $(CONFIG_PROBE)
CONFIG_PROBE_ARGS = +period_ns=$(call check_period,$(CHECK_TOP_DESIGN)) +rounds=1000 +seed=11
.PHONY: config-reset-probe config-reset-probe-fails
config-reset-probe: check-cell-models
	@mkdir -p $(CHECK_DIR)
	$(call sim_check,$(CHECK_DIR)/config_reset_probe.log,PROBE,config_reset_probe,$(CONFIG_PROBE_FILES),\
	  $(CONFIG_PROBE_ARGS))

config-reset-probe-fails: check-cell-models
	@mkdir -p $(BAD_DIR)
	$(call sim_fails,$(BAD_DIR)/config_reset_probe.log,PROBE FAIL: round,config_reset_probe,$(CONFIG_PROBE_FILES),\
	  $(CONFIG_PROBE_ARGS) +bound_pclk=4)

