# Flow targets for the block top, included by the top-level Makefile after flow/flow.mk.
# The partition enters as a black box: its abstract LEF and one timing view a corner, written from one of the
# partition's layout stages, the clock tree by default. Every stage writes its database and DEF under build/msch.

TOP_DIR := build/msch
TOP_CONFIG := flow/msch/config.mk
TOP_SDC := constraints/msch.func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/msch.v
TOP_RESULTS := $(TOP_DIR)/orfs/results/asap7/msch/base
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_SOURCES := $(filter-out rtl/msch_channel.sv,$(RTL_SOURCES))
TOP_SETTINGS := DONT_USE=$(DONT_USE) FLOW_THREADS=$(FLOW_THREADS)

CELL_LIBS_ss := $(SLOW_CELL_LIBS)
CELL_LIBS_ff := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
CELL_LIBS_tt := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))

# partition abstract
# A view from before the clock tree sees the partition's clock net unbuffered (1.4 pF at the pin and a 4.6 ns
# pulse-width limit), so the views come from the clock-tree stage on.
ABSTRACT_DIR := $(TOP_DIR)/abstract
ABSTRACT_STAGE ?= 4_1_cts
ABSTRACT_SOURCE := $(CHANNEL_RESULTS)/$(ABSTRACT_STAGE).odb
ABSTRACT_CLOCK_TREE := $(if $(filter 1_% 2_% 3_%,$(ABSTRACT_STAGE)),0,1)
ABSTRACT_LEF := $(ABSTRACT_DIR)/msch_channel.lef
ABSTRACT_SLOW_LIB := $(ABSTRACT_DIR)/msch_channel_ss.lib
ABSTRACT_FAST_LIB := $(ABSTRACT_DIR)/msch_channel_ff.lib
ABSTRACT_TYPICAL_LIB := $(ABSTRACT_DIR)/msch_channel_tt.lib

# The views are timed without the driving cell of the clock port, which the model would otherwise count into every
# arc, and with the scan enable free, so the shift arcs stay in the view.
$(ABSTRACT_DIR)/msch_channel.sdc: $(CHANNEL_SDC)
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(ABSTRACT_LEF): $(ABSTRACT_SOURCE) flow/msch/abstract.tcl
	@mkdir -p $(dir $@)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ KEPT_TRACK_LAYER=M6 \
	  $(PNR_CMD) flow/msch/abstract.tcl > $(ABSTRACT_DIR)/lef.log 2>&1 || (tail -20 $(ABSTRACT_DIR)/lef.log; exit 1)

$(ABSTRACT_DIR)/msch_channel_%.lib: $(ABSTRACT_SOURCE) $(ABSTRACT_DIR)/msch_channel.sdc flow/msch/abstract.tcl \
    $(CHANNEL_MACRO_LIB)
	SCAN_EN_FREE=1 ABSTRACT_ODB=$< ABSTRACT_LIB=$@ ABSTRACT_SDC=$(ABSTRACT_DIR)/msch_channel.sdc \
	ABSTRACT_CLOCK_TREE=$(ABSTRACT_CLOCK_TREE) \
	ABSTRACT_LIBS="$(CELL_LIBS_$*) $(CHANNEL_MACRO_LIB)" \
	ABSTRACT_LIBRARY=msch_channel_$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/msch/abstract.tcl > $(ABSTRACT_DIR)/lib_$*.log 2>&1 || (tail -20 $(ABSTRACT_DIR)/lib_$*.log; exit 1)

.PHONY: abstract-channel
abstract-channel: $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) $(ABSTRACT_FAST_LIB) $(ABSTRACT_TYPICAL_LIB)

# synthesis
# The partition's source is left out, so its instances stay black boxes bound to the slow timing view.
$(TOP_STAMPS)/synth.sha: FORCE | $(ABSTRACT_SLOW_LIB)
	@$(PYTHON) flow/scripts/stamp.py $@ $(TOP_SOURCES) $(TOP_SDC) $(ABSTRACT_SLOW_LIB) tools/synth.tcl \
	  --setting "$(TOP_SETTINGS)"

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_DIR)/synth
	rm -rf $(TOP_DIR)/synth/stages
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=msch SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SCAN_EN_FREE=1 \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS=$(ABSTRACT_SLOW_LIB) SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS="$(CELL_LEFS) $(ABSTRACT_LEF)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" \
	SYNTH_STAGES=$(TOP_DIR)/synth/stages SYNTH_REPORTS=$(TOP_DIR)/synth SYNTH_NETLIST=$@.new \
	  $(SYNTH_CMD) > $(TOP_DIR)/synth/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth/synth.log; exit 1)
	test $$(grep -c '^ *msch_channel ' $@.new) -eq 8 || (echo "synthesis: expected eight msch_channel black boxes"; exit 1)
	mv $@.new $@
	$(PYTHON) flow/scripts/cell_report.py $@ > $(TOP_DIR)/synth/cell_report.txt
	@cat $(TOP_DIR)/synth/cell_report.txt

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# layout stages: name, previous database, hook scripts
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(abspath $(TOP_DIR)) \
  WORK_HOME=$(abspath $(TOP_DIR)/orfs) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" $(PNR_FLOW_ARGS)

define top_stage
$(TOP_STAMPS)/$(1).sha: FORCE | $(2)
	@$(PYTHON) flow/scripts/stamp.py $$@ $(2) $(3) $(TOP_CONFIG) --setting "$(TOP_SETTINGS)"

$(TOP_RESULTS)/$(1).odb: $(TOP_STAMPS)/$(1).sha
	$(4)
	$(TOP_FLOW) do-$(1)
	STAGE_ODB=$$@ STAGE_DEF=$(TOP_RESULTS)/$(1).def $(PNR_CMD) flow/scripts/write_def.tcl > /dev/null
endef

TOP_FLOORPLAN_HOOKS := $(addprefix flow/msch/,floorplan_size.tcl floorplan.tcl partitions.tcl pins.tcl regions.tcl \
  kept_tracks.tcl) flow/scripts/scan_swap.tcl
TOP_PLACE_HOOKS := flow/scripts/padding.tcl

$(eval $(call top_stage,1_synth,$(TOP_NETLIST),$(TOP_SDC) $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB),\
  mkdir -p $(TOP_RESULTS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc))
$(eval $(call top_stage,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb,$(TOP_FLOORPLAN_HOOKS)))
$(eval $(call top_stage,2_2_floorplan_macro,$(TOP_RESULTS)/2_1_floorplan.odb,))
$(eval $(call top_stage,2_3_floorplan_tapcell,$(TOP_RESULTS)/2_2_floorplan_macro.odb,))
$(eval $(call top_stage,2_4_floorplan_pdn,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb,flow/msch/pdn.tcl))
$(eval $(call top_stage,3_1_place_gp_skip_io,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,,\
  cp $(TOP_RESULTS)/2_4_floorplan_pdn.odb $(TOP_RESULTS)/2_floorplan.odb && cp $(TOP_RESULTS)/2_1_floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc))
$(eval $(call top_stage,3_2_place_iop,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb,))
$(eval $(call top_stage,3_3_place_gp,$(TOP_RESULTS)/3_2_place_iop.odb,$(TOP_PLACE_HOOKS) flow/msch/scan_stitch.tcl))
$(eval $(call top_stage,3_4_place_resized,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_PLACE_HOOKS)))
$(eval $(call top_stage,3_5_place_dp,$(TOP_RESULTS)/3_4_place_resized.odb,$(TOP_PLACE_HOOKS)))
# The spine's long wires to the west ports and between the combine stages are buffered for timing here, ahead of
# the clock tree, so the placed timing shows what the floorplan costs and not what plain slew repair leaves.
$(eval $(call top_stage,3_6_place_repair_timing,$(TOP_RESULTS)/3_5_place_dp.odb,$(TOP_PLACE_HOOKS),\
  cp $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/3_place.odb && cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_place.sdc))

$(TOP_DIR)/floorplan.def: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	cp $(TOP_RESULTS)/2_4_floorplan_pdn.def $@

$(TOP_DIR)/placed.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	cp $(TOP_RESULTS)/3_6_place_repair_timing.def $@

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/floorplan.def
place-top: $(TOP_DIR)/placed.def

# checks and reports on the placed top
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ABSTRACT_LEF)
TOP_TIMING := $(TOP_DIR)/timing

.PHONY: timing-top picture-top early-top
# The resets are bounded by set_max_delay alone, which check_setup lists as inputs without a delay and as
# unconstrained synchronizer inputs; every other item it lists fails the target.
timing-top: $(TOP_DIR)/placed.def
	for mode in func shift; do \
	  TIMING_LIBS="$(SLOW_CELL_LIBS) $(ABSTRACT_SLOW_LIB)" TIMING_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
	  TIMING_SDC=constraints/msch.$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) TIMING_REPORTS=$(TOP_TIMING)/$$mode \
	    $(PNR_CMD) flow/scripts/placement_timing.tcl > $(TOP_TIMING)_$$mode.log 2>&1 || exit 1; \
	  if grep -q "not found\|does nothing" $(TOP_TIMING)_$$mode.log; then \
	    grep "not found\|does nothing" $(TOP_TIMING)_$$mode.log; exit 1; fi; \
	  if grep '^  ' $(TOP_TIMING)/$$mode/check_setup.txt | grep -v -e '^  rst_n$$' -e '^  presetn$$' \
	      -e '^  u_\(core\|apb\)_reset_sync\.u_sync\.stage[^ ]*/D$$' | grep -q .; then \
	    cat $(TOP_TIMING)/$$mode/check_setup.txt; exit 1; fi; \
	  echo "$$mode:"; cat $(TOP_TIMING)/$$mode/summary.txt; \
	done

picture-top: $(TOP_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(TOP_DIR)/placed.png \
	PICTURE_WIDTH=1600 openroad -exit flow/msch/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	test -s $(TOP_DIR)/placed.png

early-top: $(TOP_DIR)/placed.def
	signoff run signoff/msch.toml --early $< -D channel_views=$(ABSTRACT_DIR) --out build/signoff/early-top
