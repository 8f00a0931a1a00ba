# Flow targets for the block top, included by the top-level Makefile after flow/flow.mk.
# The partition enters as a black box: its LEF and one timing view a corner, the routed partition's final views once
# they stand, else an abstract written from one of its layout stages. Every stage writes its database and DEF under
# build/msch and reruns only when the content of one of its inputs changes.

TOP_DIR := build/$(TOP_LEVEL)
TOP_CONFIG := flow/msch/config.mk
TOP_CONFIGS := $(TOP_CONFIG) flow/msch/$(VARIANT).mk
TOP_SDC := constraints/$(TOP_LEVEL).func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/msch.v
TOP_RESULTS := $(TOP_DIR)/orfs/results/asap7/msch/base
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_SOURCES := $(filter-out rtl/msch_channel.sv,$(RTL_SOURCES))
TOP_THREADS := 6
TOP_SETTINGS := VARIANT=$(VARIANT) RTL_DEFINES=$(RTL_DEFINES) DONT_USE=$(DONT_USE) TOP_THREADS=$(TOP_THREADS)

# The top as it is signed off and handed over is the routed top. A functional or metal-only ECO of it (sections
# below) builds under its own folders and is judged by its own targets.
ECO_DIR := build/$(TOP_LEVEL)_eco
ECO_RESULTS := $(TOP_DIR)/orfs/results/asap7/msch/eco
METAL_DIR := build/$(TOP_LEVEL)_metal
METAL_RESULTS := $(TOP_DIR)/orfs/results/asap7/msch/metal
TOP_FINAL_DIR := $(TOP_DIR)
TOP_FINAL_ODB := $(TOP_RESULTS)/6_final.odb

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
ABSTRACT_LEF := $(ABSTRACT_DIR)/$(CHANNEL_LEVEL).lef
ABSTRACT_SLOW_LIB := $(ABSTRACT_DIR)/$(CHANNEL_LEVEL)_ss.lib
ABSTRACT_FAST_LIB := $(ABSTRACT_DIR)/$(CHANNEL_LEVEL)_ff.lib
ABSTRACT_TYPICAL_LIB := $(ABSTRACT_DIR)/$(CHANNEL_LEVEL)_tt.lib

# The views are timed without the driving cell of the clock port, which the model would otherwise count into every
# arc, and with the scan enable free, so the shift arcs stay in the view.
$(ABSTRACT_DIR)/$(CHANNEL_LEVEL).sdc: $(CHANNEL_SDC)
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(ABSTRACT_LEF): $(ABSTRACT_SOURCE) flow/msch/abstract.tcl
	@mkdir -p $(dir $@)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ KEPT_TRACK_LAYER=M6 \
	  $(PNR_CMD) flow/msch/abstract.tcl > $(ABSTRACT_DIR)/lef.log 2>&1 || (tail -20 $(ABSTRACT_DIR)/lef.log; exit 1)
	$(PYTHON) flow/scripts/view_variant.py write --lef $@ --variant $(VARIANT) --entries $(ENTRIES) --sram $(CHANNEL_SRAM) \
	  --output $(basename $@).variant

$(ABSTRACT_DIR)/$(CHANNEL_LEVEL)_%.lib: $(ABSTRACT_SOURCE) $(ABSTRACT_DIR)/$(CHANNEL_LEVEL).sdc flow/msch/abstract.tcl \
    $(CHANNEL_MACRO_LIB)
	SCAN_EN_FREE=1 ABSTRACT_ODB=$< ABSTRACT_LIB=$@ ABSTRACT_SDC=$(ABSTRACT_DIR)/$(CHANNEL_LEVEL).sdc \
	ABSTRACT_CLOCK_TREE=$(ABSTRACT_CLOCK_TREE) \
	ABSTRACT_LIBS="$(CELL_LIBS_$*) $(CHANNEL_MACRO_LIB)" \
	ABSTRACT_LIBRARY=msch_channel_$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/msch/abstract.tcl > $(ABSTRACT_DIR)/lib_$*.log 2>&1 || (tail -20 $(ABSTRACT_DIR)/lib_$*.log; exit 1)

.PHONY: abstract-channel
abstract-channel: $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) $(ABSTRACT_FAST_LIB) $(ABSTRACT_TYPICAL_LIB)

# partition views
# The top reads the partition's signed-off views: the hand-off LEF and timing views written from the partition's own
# sign-off run (flow/handoff.mk). Until they stand, the abstract above serves the early runs, such as early-top in
# CI. A view missing from the hand-off folder then stops the top's stamps rather than sending the top back to the
# abstract.
CHANNEL_SIGNED_VIEWS := build/handoff/$(CHANNEL_LEVEL)
TOP_VIEWS ?= $(if $(wildcard $(CHANNEL_SIGNED_VIEWS)/.),$(CHANNEL_SIGNED_VIEWS),$(ABSTRACT_DIR))
VIEW_LEF := $(TOP_VIEWS)/$(CHANNEL_LEVEL).lef
VIEW_SLOW_LIB := $(TOP_VIEWS)/$(CHANNEL_LEVEL)_ss.lib
VIEW_FAST_LIB := $(TOP_VIEWS)/$(CHANNEL_LEVEL)_ff.lib
# The top builds the abstract itself; the signed-off views are the partition's, so their content counts through the
# stamps alone and no top target ever starts the partition's flow or sign-off.
VIEW_PREREQUISITES := $(if $(filter $(ABSTRACT_DIR),$(TOP_VIEWS)),$(VIEW_LEF) $(VIEW_SLOW_LIB) $(VIEW_FAST_LIB))
# Sign-off also times the typical corner, so the early run needs that view as well.
EARLY_VIEW_PREREQUISITES := $(if $(filter $(ABSTRACT_DIR),$(TOP_VIEWS)),$(ABSTRACT_TYPICAL_LIB))

# synthesis
# The partition's source is left out, so its instances stay black boxes bound to the slow timing view.
# $(call top_synthesis,SOURCES,FOLDER,NETLIST)
define top_synthesis
	@mkdir -p $(2)
	rm -rf $(2)/stages
	SYNTH_THREADS=$(TOP_THREADS) SYNTH_TOP=msch SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SOURCES="$(1)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SCAN_EN_FREE=1 \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS=$(VIEW_SLOW_LIB) SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS="$(CELL_LEFS) $(VIEW_LEF)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" \
	SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) SYNTH_NETLIST=$(3).new \
	  $(SYNTH_CMD) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	test $$(grep -c '^ *msch_channel ' $(3).new) -eq 8 || (echo "synthesis: expected eight msch_channel black boxes"; exit 1)
	mv $(3).new $(3)
	$(PYTHON) flow/scripts/cell_report.py $(3) > $(2)/cell_report.txt
	@cat $(2)/cell_report.txt
endef

# The top refuses views of the other variant's partition: their stamp and size must be this variant's.
VIEW_VARIANT_CHECK = $(PYTHON) flow/scripts/view_variant.py check --lef $(VIEW_LEF) --stamp $(basename $(VIEW_LEF)).variant \
  --variant $(VARIANT) --entries $(ENTRIES) --sram $(CHANNEL_SRAM) --outline $(CHANNEL_OUTLINE)

$(TOP_STAMPS)/synth.sha: FORCE | $(VIEW_PREREQUISITES)
	@$(VIEW_VARIANT_CHECK)
	@$(PYTHON) flow/scripts/stamp.py $@ $(TOP_SOURCES) $(TOP_SDC) $(VIEW_SLOW_LIB) tools/synth.tcl \
	  --setting "$(TOP_SETTINGS)"

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	$(call top_synthesis,$(TOP_SOURCES),$(TOP_DIR)/synth,$@)

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# layout stages: name, previous database, hook scripts
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(abspath $(TOP_DIR)) \
  WORK_HOME=$(abspath $(TOP_DIR)/orfs) FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) \
  TOP_VIEWS=$(abspath $(TOP_VIEWS)) VARIANT=$(VARIANT) CHANNEL_LEVEL=$(CHANNEL_LEVEL) TOP_LEVEL=$(TOP_LEVEL) \
  CHANNEL_BUILD=$(abspath $(CHANNEL_DIR)) CHANNEL_SRAM=$(CHANNEL_SRAM) DONT_USE_CELLS="$(DONT_USE)" $(PNR_FLOW_ARGS)

define top_stage
$(TOP_STAMPS)/$(1).sha: FORCE | $(2)
	@$(if $(filter 1_synth,$(1)),$(VIEW_VARIANT_CHECK))
	@$(PYTHON) flow/scripts/stamp.py $$@ $(2) $(3) $(TOP_CONFIGS) --setting "$(TOP_SETTINGS)"

$(TOP_RESULTS)/$(1).odb: $(TOP_STAMPS)/$(1).sha
	$(4)
	$(TOP_FLOW) do-$(1)
	STAGE_ODB=$$@ STAGE_DEF=$(TOP_RESULTS)/$(1).def $(PNR_CMD) flow/scripts/write_def.tcl > /dev/null
endef

TOP_FLOORPLAN_HOOKS := $(addprefix flow/msch/,floorplan_size.tcl floorplan.tcl partitions.tcl pins.tcl regions.tcl \
  kept_tracks.tcl fastroute.tcl) flow/scripts/scan_swap.tcl
TOP_PLACE_HOOKS := flow/scripts/padding.tcl

$(eval $(call top_stage,1_synth,$(TOP_NETLIST),$(TOP_SDC) $(VIEW_LEF) $(VIEW_SLOW_LIB) $(VIEW_FAST_LIB),\
  mkdir -p $(TOP_RESULTS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc))
$(eval $(call top_stage,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb,$(TOP_FLOORPLAN_HOOKS)))
$(eval $(call top_stage,2_2_floorplan_macro,$(TOP_RESULTS)/2_1_floorplan.odb,))
$(eval $(call top_stage,2_3_floorplan_tapcell,$(TOP_RESULTS)/2_2_floorplan_macro.odb,))
$(eval $(call top_stage,2_4_floorplan_pdn,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb,flow/msch/pdn.tcl))
$(eval $(call top_stage,3_1_place_gp_skip_io,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,,\
  cp $(TOP_RESULTS)/2_4_floorplan_pdn.odb $(TOP_RESULTS)/2_floorplan.odb && cp $(TOP_RESULTS)/2_1_floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc))
$(eval $(call top_stage,3_2_place_iop,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb,))
$(eval $(call top_stage,3_3_place_gp,$(TOP_RESULTS)/3_2_place_iop.odb,$(TOP_PLACE_HOOKS) flow/msch/scan_stitch.tcl \
  flow/scripts/global_place_done.tcl flow/scripts/spares.tcl))
$(eval $(call top_stage,3_4_place_resized,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_PLACE_HOOKS)))
$(eval $(call top_stage,3_5_place_dp,$(TOP_RESULTS)/3_4_place_resized.odb,$(TOP_PLACE_HOOKS)))
# The spine's long wires to the west ports and between the combine stages are buffered for timing here, ahead of
# the clock tree, so the placed timing shows what the floorplan costs and not what plain slew repair leaves.
$(eval $(call top_stage,3_6_place_repair_timing,$(TOP_RESULTS)/3_5_place_dp.odb,$(TOP_PLACE_HOOKS) flow/msch/place_repair_done.tcl,\
  cp $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/3_place.odb && cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_place.sdc))

$(TOP_DIR)/floorplan.def: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	cp $(TOP_RESULTS)/2_4_floorplan_pdn.def $@

$(TOP_DIR)/placed.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	cp $(TOP_RESULTS)/3_6_place_repair_timing.def $@

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/floorplan.def
place-top: $(TOP_DIR)/placed.def

# clock tree, routing and fill
# The tree starts from the placement after timing repair. Detailed routing waits for the global route to pass its
# judgement: no overflow, and setup within GRT_SETUP_ALLOWANCE of being met.
TOP_CTS_HOOKS := $(addprefix flow/msch/,clock_trunk.tcl clock_tree_done.tcl) flow/scripts/padding.tcl $(TOP_SDC) \
  $(VIEW_SLOW_LIB) $(VIEW_FAST_LIB)
TOP_ROUTE_HOOKS := $(addprefix flow/msch/,route_setup.tcl fastroute.tcl route_repair.tcl) flow/scripts/padding.tcl \
  tools/trunk_routing.tcl
GRT_SETUP_ALLOWANCE := 25
GRT_REPORTS := $(TOP_DIR)/grt

$(eval $(call top_stage,4_1_cts,$(TOP_RESULTS)/3_6_place_repair_timing.odb,$(TOP_CTS_HOOKS),\
  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb && cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_place.sdc))
$(eval $(call top_stage,5_1_grt,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_ROUTE_HOOKS),\
  cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb))
$(eval $(call top_stage,5_2_route,$(GRT_REPORTS)/judgement.txt,tools/trunk_routing.tcl))
$(eval $(call top_stage,5_3_fillcell,$(TOP_RESULTS)/5_2_route.odb,))
$(eval $(call top_stage,6_1_fill,$(TOP_RESULTS)/5_3_fillcell.odb,,\
  cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb && cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc))

# global route judgement: overflow, timing at both corners, and a picture with the congestion map
GRT_REPORT = GRT_ODB=$(TOP_RESULTS)/5_1_grt.odb GRT_SDC=$(TOP_SDC) GRT_REPORTS=$(GRT_REPORTS) \
  GRT_SETUP_ALLOWANCE=$(GRT_SETUP_ALLOWANCE) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_CMD) flow/msch/grt_report.tcl
$(GRT_REPORTS)/judgement.txt: $(TOP_RESULTS)/5_1_grt.odb flow/msch/grt_report.tcl flow/msch/grt_picture.py
	@mkdir -p $(GRT_REPORTS)
	GRT_CORNER=ff GRT_LIBS="$(CELL_LIBS_ff) $(VIEW_FAST_LIB)" $(GRT_REPORT) > $(GRT_REPORTS)/report_ff.log 2>&1 \
	  || (tail -20 $(GRT_REPORTS)/report_ff.log; exit 1)
	GRT_CORNER=ss GRT_LIBS="$(SLOW_CELL_LIBS) $(VIEW_SLOW_LIB)" $(GRT_REPORT) > $(GRT_REPORTS)/report_ss.log 2>&1; \
	  status=$$?; cat $(GRT_REPORTS)/summary_ss.txt $(GRT_REPORTS)/summary_ff.txt $@ || status=1; \
	  PICTURE_LEFS="$(CELL_LEFS) $(VIEW_LEF)" PICTURE_DEF=$(TOP_RESULTS)/5_1_grt.def PICTURE_PNG=$(GRT_REPORTS)/congestion.png \
	  PICTURE_MARKERS=$(GRT_REPORTS)/congestion_markers.txt PICTURE_WIDTH=1600 $(PYTHON) flow/msch/grt_picture.py || status=1; \
	  if [ $$status -ne 0 ]; then mv $@ $(GRT_REPORTS)/judgement_failed.txt; fi; exit $$status

# final database, netlist, parasitics and GDS, merged with the eight partitions' GDS
$(TOP_STAMPS)/6_final.sha: FORCE | $(TOP_RESULTS)/6_1_fill.odb
	@$(PYTHON) flow/scripts/stamp.py $@ $(TOP_RESULTS)/6_1_fill.odb $(TOP_CONFIGS) flow/msch/mesh_rc.tcl \
	  $(CHANNEL_DIR)/final.gds --setting "$(TOP_SETTINGS)"

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/6_final.sha
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_FLOW) do-6_report
	$(TOP_FLOW) do-gds
	test -s $(TOP_RESULTS)/6_final.gds

$(TOP_DIR)/final.def: $(TOP_RESULTS)/6_final.odb flow/msch/final_def.tcl
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_CMD) flow/msch/final_def.tcl > $(TOP_DIR)/final_def.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/final_def.log; exit 1)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_DIR)/final.spef

.PHONY: cts-top grt-top route-top final-top
cts-top: $(TOP_RESULTS)/4_1_cts.odb
grt-top: $(GRT_REPORTS)/judgement.txt
route-top: $(TOP_RESULTS)/5_2_route.odb
final-top: $(TOP_DIR)/final.def

# checks and reports on the placed top
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(VIEW_LEF)
TOP_TIMING := $(TOP_DIR)/timing

.PHONY: timing-top picture-top picture-top-routed early-top
# The resets are bounded by set_max_delay alone, which check_setup lists as inputs without a delay and as
# unconstrained synchronizer inputs; every other item it lists fails the target.
timing-top: $(TOP_DIR)/placed.def
	for mode in func shift; do \
	  TIMING_LIBS="$(SLOW_CELL_LIBS) $(VIEW_SLOW_LIB)" TIMING_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
	  TIMING_SDC=constraints/$(TOP_LEVEL).$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) TIMING_REPORTS=$(TOP_TIMING)/$$mode \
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

picture-top-routed: $(TOP_FINAL_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(TOP_FINAL_DIR)/routed.png \
	PICTURE_WIDTH=1600 openroad -exit flow/msch/picture.tcl > $(TOP_FINAL_DIR)/picture_routed.log 2>&1
	test -s $(TOP_FINAL_DIR)/routed.png

# The variant check must refuse the views with the stamp of the other variant, and with the partition one site wider.
OTHER_VARIANT := $(firstword $(filter-out $(VARIANT),$(VARIANTS)))
VIEW_VARIANT_BAD := $(TOP_DIR)/bad_views
.PHONY: views-variant views-variant-fails
views-variant:
	$(VIEW_VARIANT_CHECK)

views-variant-fails:
	@mkdir -p $(VIEW_VARIANT_BAD)
	sed 's/^variant .*/variant $(OTHER_VARIANT)/' $(basename $(VIEW_LEF)).variant > $(VIEW_VARIANT_BAD)/other.variant
	! $(subst --stamp $(basename $(VIEW_LEF)).variant,--stamp $(VIEW_VARIANT_BAD)/other.variant,$(VIEW_VARIANT_CHECK)) \
	  > $(VIEW_VARIANT_BAD)/other.txt
	grep "^FAIL variant: variant is '$(OTHER_VARIANT)'" $(VIEW_VARIANT_BAD)/other.txt
	awk '/^ *SIZE / && !done { $$2 = sprintf("%.3f", $$2 + 0.054); done = 1 } 1' $(VIEW_LEF) > $(VIEW_VARIANT_BAD)/wide.lef
	! cmp -s $(VIEW_LEF) $(VIEW_VARIANT_BAD)/wide.lef
	! $(subst --lef $(VIEW_LEF),--lef $(VIEW_VARIANT_BAD)/wide.lef,$(VIEW_VARIANT_CHECK)) > $(VIEW_VARIANT_BAD)/wide.txt
	grep "^FAIL variant: .*wide.lef is .*partition is" $(VIEW_VARIANT_BAD)/wide.txt

early-top: $(TOP_DIR)/placed.def $(EARLY_VIEW_PREREQUISITES)
	signoff run signoff/$(TOP_LEVEL).toml --early $< -D channel_views=$(TOP_VIEWS) --out build/signoff/early-$(TOP_LEVEL)

# own checks of the block, on the routed top and the partition's final views
TOP_FINAL_NETLIST := $(TOP_FINAL_DIR)/final.v
TOP_FINAL_SPEF := $(TOP_FINAL_DIR)/final.spef
CHANNEL_FINAL_VIEWS := $(CHANNEL_SIGNED_VIEWS)
FLAT_DIR := $(TOP_DIR)/flat
FLAT_SETTINGS = FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) \
  FLAT_PARTITION_NETLIST=$(CHANNEL_FINAL_VIEWS)/$(CHANNEL_LEVEL).v FLAT_PARTITION_SPEF=$(CHANNEL_FINAL_VIEWS)/$(CHANNEL_LEVEL).spef \
  FLAT_MAX_UNANNOTATED=400
FLAT_LIBS_ss = $(SLOW_CELL_LIBS) $(CHANNEL_MACRO_LIB)
FLAT_LIBS_ff = $(CELL_LIBS_ff) $(CHANNEL_MACRO_LIB)

$(TOP_FINAL_SPEF): $(TOP_FINAL_DIR)/final.def
	test -s $@

# flat setup and hold in both modes at SS and FF, each against the top's hierarchical figures
.PHONY: flat-top flat-top-fails
flat-top: $(TOP_FINAL_SPEF)
	@mkdir -p $(FLAT_DIR)
	status=0; for mode in func shift; do for corner in ss ff; do \
	  libs="$(FLAT_LIBS_ss)"; [ $$corner = ff ] && libs="$(FLAT_LIBS_ff)"; \
	  hier_libs="$$libs $(CHANNEL_FINAL_VIEWS)/$(CHANNEL_LEVEL)_$$corner.lib"; \
	  FLAT_KIND=hier FLAT_LIBS="$$hier_libs" FLAT_SDC=constraints/$(TOP_LEVEL).$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_REPORTS=$(FLAT_DIR) $(FLAT_SETTINGS) $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$${corner}_hier.log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/$${mode}_$${corner}_hier.log; exit 1; }; \
	  FLAT_KIND=flat FLAT_LIBS="$$libs" FLAT_SDC=constraints/$(TOP_LEVEL).$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_REPORTS=$(FLAT_DIR) $(FLAT_SETTINGS) $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$${corner}_flat.log 2>&1 \
	    || status=1; \
	  grep -h "^unannotated\|^$$mode \|^FAIL" $(FLAT_DIR)/$${mode}_$${corner}_flat.log; \
	done; done; exit $$status

# The check must fail on the same layout timed at half the core period.
flat-top-fails: $(TOP_FINAL_SPEF)
	@mkdir -p $(FLAT_DIR)/bad
	awk '/^create_clock -name clk / { for (i = 1; i < NF; i++) if ($$i == "-period") $$(i + 1) /= 2 } 1' \
	  constraints/$(TOP_LEVEL).func.sdc > $(FLAT_DIR)/bad/fast.sdc
	! cmp -s constraints/$(TOP_LEVEL).func.sdc $(FLAT_DIR)/bad/fast.sdc
	FLAT_KIND=hier FLAT_LIBS="$(FLAT_LIBS_ss) $(CHANNEL_FINAL_VIEWS)/$(CHANNEL_LEVEL)_ss.lib" FLAT_SDC=$(FLAT_DIR)/bad/fast.sdc \
	FLAT_MODE=func FLAT_CORNER=ss FLAT_REPORTS=$(FLAT_DIR)/bad $(FLAT_SETTINGS) $(PNR_CMD) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad/hier.log 2>&1
	! FLAT_KIND=flat FLAT_LIBS="$(FLAT_LIBS_ss)" FLAT_SDC=$(FLAT_DIR)/bad/fast.sdc FLAT_MODE=func FLAT_CORNER=ss \
	FLAT_REPORTS=$(FLAT_DIR)/bad $(FLAT_SETTINGS) $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/flat.log 2>&1
	grep "^FAIL func ss setup" $(FLAT_DIR)/bad/flat.log

# insertion delay and skew from clk to every register of the block, flat at SS
FLAT_CLOCK = FLAT_LIBS="$(FLAT_LIBS_ss)" FLAT_SDC=constraints/$(TOP_LEVEL).func.sdc FLAT_MIN_REGISTERS=39000 \
  FLAT_MAX_LATENCY=600 FLAT_MAX_SKEW=100 $(FLAT_SETTINGS)

.PHONY: clock-top clock-top-fails
clock-top: $(TOP_FINAL_SPEF)
	@mkdir -p $(FLAT_DIR)
	$(FLAT_CLOCK) $(PNR_CMD) scripts/flat_clock.tcl > $(FLAT_DIR)/clock.log 2>&1; status=$$?; \
	  grep -v "^\[\|^read \|generated-by" $(FLAT_DIR)/clock.log; exit $$status

# The check must fail on the netlist with one partition clocked straight from the port, ahead of the trunk.
clock-top-fails: $(TOP_FINAL_SPEF)
	@mkdir -p $(FLAT_DIR)/bad
	sed '/^ *msch_channel u_channel3 /,/;/s/\.clk([^)]*)/.clk(clk)/' $(TOP_FINAL_NETLIST) > $(FLAT_DIR)/bad/early_clock.v
	! cmp -s $(TOP_FINAL_NETLIST) $(FLAT_DIR)/bad/early_clock.v
	! $(FLAT_CLOCK) FLAT_TOP_NETLIST=$(FLAT_DIR)/bad/early_clock.v $(PNR_CMD) scripts/flat_clock.tcl \
	  > $(FLAT_DIR)/bad/clock.log 2>&1
	grep "^FAIL skew" $(FLAT_DIR)/bad/clock.log

# SLVT share of the top and of the whole block
.PHONY: slvt-top slvt-top-fails
slvt-top: $(TOP_FINAL_DIR)/final.def
	$(PYTHON) scripts/flat_slvt.py $(TOP_FINAL_NETLIST) $(CHANNEL_FINAL_VIEWS)/$(CHANNEL_LEVEL).v

# The check must fail on the top's netlist with every RVT cell turned SLVT.
slvt-top-fails: $(TOP_FINAL_DIR)/final.def
	@mkdir -p $(FLAT_DIR)/bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TOP_FINAL_NETLIST) > $(FLAT_DIR)/bad/slvt.v
	! $(PYTHON) scripts/flat_slvt.py $(FLAT_DIR)/bad/slvt.v $(CHANNEL_FINAL_VIEWS)/$(CHANNEL_LEVEL).v > $(FLAT_DIR)/bad/slvt.txt
	grep "^FAIL SLVT share of the top" $(FLAT_DIR)/bad/slvt.txt

# starting utilization and channel widths of the floorplan
FLOORPLAN_CHECK = $(PYTHON) scripts/top_floorplan.py $(addprefix --lef ,$(CELL_LEFS) $(VIEW_LEF))

.PHONY: floorplan-check-top floorplan-check-top-fails
floorplan-check-top: $(TOP_DIR)/floorplan.def
	$(FLOORPLAN_CHECK) --def $<

# The check must fail with u_channel1 moved 3 um east, which widens the channel west of it past 12 um.
floorplan-check-top-fails: $(TOP_DIR)/floorplan.def
	@mkdir -p $(FLAT_DIR)/bad
	awk '/^    - u_channel1 msch_channel / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 3000; break } } 1' \
	  $< > $(FLAT_DIR)/bad/floorplan.def
	! $(FLOORPLAN_CHECK) --def $(FLAT_DIR)/bad/floorplan.def > $(FLAT_DIR)/bad/floorplan.txt
	grep "^FAIL channel between u_channel0 and u_channel1" $(FLAT_DIR)/bad/floorplan.txt

# trunk layers, kept M7 tracks and padding on the routed top
LAYOUT_CHECK_TOP = $(PYTHON) scripts/top_layout.py $(addprefix --lef ,$(TOP_LEFS)) --config $(TOP_CONFIG) \
  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl

.PHONY: layout-top layout-top-fails
layout-top: $(TOP_FINAL_DIR)/final.def
	$(LAYOUT_CHECK_TOP) --def $< > $(TOP_DIR)/check_layout.txt; status=$$?; cat $(TOP_DIR)/check_layout.txt; exit $$status

# The check must fail on three bad layouts: a piece of the trunk's M6 bar moved to M4, a wire laid on a kept M7
# track, and every scan flop moved one site west into its padding.
layout-top-fails: $(TOP_FINAL_DIR)/final.def
	@mkdir -p $(FLAT_DIR)/bad
	sed '/^    - clock_net_bar /,/;$$/s/NEW M6 (/NEW M4 (/' $< > $(FLAT_DIR)/bad/trunk.def
	! $(LAYOUT_CHECK_TOP) --def $(FLAT_DIR)/bad/trunk.def > $(FLAT_DIR)/bad/trunk.txt
	grep "^FAIL trunk: clock_net_bar runs" $(FLAT_DIR)/bad/trunk.txt
	sed '0,/^      NEW M7 (/s//      NEW M7 ( 336 100000 ) ( 336 110000 )\n      NEW M7 (/' $< > $(FLAT_DIR)/bad/kept.def
	! $(LAYOUT_CHECK_TOP) --def $(FLAT_DIR)/bad/kept.def > $(FLAT_DIR)/bad/kept.txt
	grep "^FAIL kept tracks" $(FLAT_DIR)/bad/kept.txt
	awk '/^    - .* SDFHx[0-9]+_ASAP7_75t_[A-Z]+ / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) -= 54; break } } 1' \
	  $< > $(FLAT_DIR)/bad/padding.def
	! $(LAYOUT_CHECK_TOP) --def $(FLAT_DIR)/bad/padding.def > $(FLAT_DIR)/bad/padding.txt
	grep "^FAIL padding" $(FLAT_DIR)/bad/padding.txt

# power sources of the sign-off: points over the bump pads on the M9 straps, from the final layout
.PHONY: power-sources-top
power-sources-top: $(TOP_FINAL_DIR)/final.def
	$(PYTHON) scripts/top_power_sources.py --def $< --output signoff/$(TOP_LEVEL).sources.toml

# The committed sources must be the ones that the final layout gives.
.PHONY: power-sources-check-top power-sources-check-top-fails
power-sources-check-top: $(TOP_FINAL_DIR)/final.def
	$(PYTHON) scripts/top_power_sources.py --def $< --output $(TOP_DIR)/sources.toml
	cmp -s $(TOP_DIR)/sources.toml signoff/$(TOP_LEVEL).sources.toml \
	  || { echo "FAIL power sources: signoff/$(TOP_LEVEL).sources.toml is not the final layout's (make power-sources-top)"; exit 1; }
	@echo "power sources: signoff/$(TOP_LEVEL).sources.toml matches the final layout"

# The check must fail on the layout with every M9 strap moved 5 um east.
power-sources-check-top-fails: $(TOP_FINAL_DIR)/final.def
	@mkdir -p $(FLAT_DIR)/bad
	perl -pe 's/((?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)/$$1.($$2+5000).$$3.($$4+5000)/e' \
	  $< > $(FLAT_DIR)/bad/sources.def
	! cmp -s $< $(FLAT_DIR)/bad/sources.def
	$(PYTHON) scripts/top_power_sources.py --def $(FLAT_DIR)/bad/sources.def --output $(FLAT_DIR)/bad/sources.toml
	! cmp -s $(FLAT_DIR)/bad/sources.toml signoff/$(TOP_LEVEL).sources.toml
	@echo "power sources: the moved straps give other sources, as they must"

# spare cells on the final top
# The spares that release 1.1's change of the APB slave takes (spare-mapping) must stand within reach of the APB
# registers, as the budget of the next change.
SPARE_CHECK_TOP = $(PYTHON) scripts/check_spares.py $(addprefix --lef ,$(TOP_LEFS)) --config $(TOP_CONFIG) $(SPARE_LIMITS) \
  --need $(TOP_DIR)/spare_need.txt --near 'u_apb_regs.*' --near-clock pclk

$(TOP_DIR)/spare_need.txt: spare-mapping
	{ echo "# written by make from $(SPARE_MAP_DIR)/mapping.txt: the spares that release 1.1's change of the APB slave takes"; \
	  awk '$$1 ~ /x[0-9]/ && $$2 > 0 { sub(/x[0-9].*/, "", $$1); print tolower($$1), $$2 }' $(SPARE_MAP_DIR)/mapping.txt; \
	  echo "# and the grade's eight spare flops on pclk for the APB slave's next change"; echo "flop 8"; } > $@

$(TOP_DIR)/spare_marks.txt: $(TOP_FINAL_DIR)/final.def scripts/spares_dump.tcl
	DUMP_ODB=$(TOP_FINAL_ODB) DUMP_OUT=$@ $(PNR_CMD) scripts/spares_dump.tcl > $(TOP_DIR)/spare_marks.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/spare_marks.log; exit 1)

.PHONY: spares-top spares-top-fails
spares-top: $(TOP_FINAL_DIR)/final.def $(TOP_DIR)/spare_marks.txt $(TOP_DIR)/spare_need.txt
	$(SPARE_CHECK_TOP) --def $< --marks $(TOP_DIR)/spare_marks.txt > $(TOP_DIR)/check_spares.txt; status=$$?; \
	  cat $(TOP_DIR)/check_spares.txt; exit $$status

# The check must fail on the final layout without one cluster of the spine.
SPARE_DROPPED_TOP := 13
spares-top-fails: $(TOP_FINAL_DIR)/final.def $(TOP_DIR)/spare_marks.txt $(TOP_DIR)/spare_need.txt
	$(PYTHON) scripts/drop_spare_cluster.py $< $(TOP_DIR)/bad_spares.def --cluster $(SPARE_DROPPED_TOP)
	grep -v " spare_$(SPARE_DROPPED_TOP)_" $(TOP_DIR)/spare_marks.txt > $(TOP_DIR)/bad_spare_marks.txt
	! $(SPARE_CHECK_TOP) --def $(TOP_DIR)/bad_spares.def --marks $(TOP_DIR)/bad_spare_marks.txt > $(TOP_DIR)/bad_spares.txt
	grep "^FAIL reach" $(TOP_DIR)/bad_spares.txt

.PHONY: checks-top checks-top-fails
checks-top: floorplan-check-top layout-top slvt-top clock-top flat-top power-sources-check-top
checks-top-fails: floorplan-check-top-fails layout-top-fails slvt-top-fails clock-top-fails flat-top-fails \
  power-sources-check-top-fails spares-top-fails

# functional ECO of the routed top
# The ECO's RTL (ECO_SOURCES, the current RTL unless set on make's command line) is synthesized as the
# reference only. The cones of its changed sinks are copied into the top's
# routed database, and only the new cells are placed and only the touched nets routed again. With RTL that equals
# the layout's, the first equivalence passes and there is nothing to patch.
ECO_NETLIST := $(ECO_DIR)/synth/msch.v
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_FLOW))

ECO_SOURCES = $(TOP_SOURCES)

$(ECO_STAMPS)/synth.sha: FORCE | $(VIEW_PREREQUISITES)
	@$(PYTHON) flow/scripts/stamp.py $@ $(ECO_SOURCES) $(TOP_SDC) $(VIEW_SLOW_LIB) tools/synth.tcl \
	  --setting "$(TOP_SETTINGS)"

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	$(call top_synthesis,$(ECO_SOURCES),$(ECO_DIR)/synth,$@)

# The registers that changed come from equivalence of the two syntheses. The patch is applied to the old netlist
# and proved equal to the new one; a difference left over adds its registers for the next round.
ECO_ROUNDS := 4
ECO_LIBS = $(SLOW_CELL_LIBS) $(VIEW_SLOW_LIB)
eco_cones = $(PYTHON) flow/scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) --layout $(TOP_DIR)/final.v \
  $(addprefix --lef ,$(CELL_LEFS) $(VIEW_LEF)) --patch $(ECO_DIR)/patch.tcl.new --netlist $(ECO_DIR)/patched.v \
  --report $(ECO_DIR)/cones.txt

$(ECO_DIR)/patch.tcl: $(TOP_NETLIST) $(ECO_NETLIST) $(TOP_DIR)/final.v flow/scripts/eco_cones.py
	rm -rf $(ECO_DIR)/difference && mkdir -p $(ECO_DIR)/difference
	round=0; golden=$(TOP_NETLIST); reports=""; \
	while :; do \
	  folder=$(ECO_DIR)/difference/$$round; mkdir -p $$folder/in; \
	  cp $$golden $$folder/in/golden.v; cp $(ECO_NETLIST) $$folder/in/candidate.v; \
	  ( $(call netlist_equiv,$$folder,msch,$(ECO_LIBS),clk pclk) ); status=$$?; \
	  tail -n 4 $$folder/run.log; \
	  if [ $$status -eq 0 ] && [ $$round -gt 0 ]; then break; fi; \
	  if [ $$status -eq 0 ]; then echo "eco: the RTL equals the layout's netlist, nothing to patch"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "eco: equivalence of round $$round gave no difference list (exit $$status)"; exit 1; fi; \
	  round=$$((round + 1)); \
	  if [ $$round -gt $(ECO_ROUNDS) ]; then echo "eco: the patch still differs after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	  reports="$$reports --difference $$folder/report.json"; \
	  $(eco_cones) $$reports || exit 1; golden=$(ECO_DIR)/patched.v; \
	done
	mv $@.new $@

# The proof must fail on a patch cut short after its first round, which leaves apb_prdata[0] as it was.
.PHONY: patch-eco-fails
patch-eco-fails:
	! $(MAKE) --no-print-directory patch-eco ECO_DIR=$(ECO_DIR)_short ECO_ROUNDS=1 > $(ECO_DIR)_short.log 2>&1
	grep "^eco: the patch still differs after 1 rounds" $(ECO_DIR)_short.log

# The ECO starts from the top's final database and writes its own fill stage, from which the flow's
# final report, extraction and GDS run as for any variant.
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_HOOKS := flow/msch/eco.tcl $(addprefix flow/msch/,route_setup.tcl fastroute.tcl) flow/scripts/padding.tcl \
  tools/trunk_routing.tcl

$(ECO_STAMPS)/6_1_fill.sha: FORCE | $(ECO_PATCH) $(TOP_RESULTS)/6_final.odb
	@$(PYTHON) flow/scripts/stamp.py $@ $(ECO_PATCH) $(TOP_RESULTS)/6_final.odb $(ECO_HOOKS) $(TOP_CONFIGS) \
	  --setting "$(TOP_SETTINGS)"

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/6_1_fill.sha
	@mkdir -p $(ECO_RESULTS)
	rm -f $@
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPORT=$(abspath $(ECO_DIR)/eco.txt) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/msch/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco > $(ECO_DIR)/eco.log 2>&1; \
	  test -s $@ || (grep -m 5 "Error\|ERROR" $(ECO_DIR)/eco.log; tail -20 $(ECO_DIR)/eco.log; exit 1)
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	head -n 1 $(ECO_DIR)/eco.txt; grep "^cells removed\|^nets routed" $(ECO_DIR)/eco.txt

$(ECO_STAMPS)/6_final.sha: FORCE | $(ECO_RESULTS)/6_1_fill.odb
	@$(PYTHON) flow/scripts/stamp.py $@ $(ECO_RESULTS)/6_1_fill.odb $(TOP_CONFIGS) flow/msch/mesh_rc.tcl \
	  $(CHANNEL_DIR)/final.gds --setting "$(TOP_SETTINGS)"

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/6_final.sha
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	test -s $(ECO_RESULTS)/6_final.gds

$(ECO_DIR)/final.def: $(ECO_RESULTS)/6_final.odb flow/msch/final_def.tcl
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_CMD) flow/msch/final_def.tcl > $(ECO_DIR)/final_def.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/final_def.log; exit 1)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef

# sign-off's [frozen] section: the start layout and the cells that the ECO removed
eco_frozen = $(PYTHON) flow/scripts/eco_frozen.py $(1) --start $(TOP_DIR)/final.def --output $(2)
eco_frozen_compare = cmp -s $(1) signoff/msch.frozen.toml \
  || { echo "FAIL frozen: signoff/msch.frozen.toml is not the ECO's (make eco-frozen)"; exit 1; }

.PHONY: eco-frozen eco-frozen-check eco-frozen-check-fails
eco-frozen: $(ECO_DIR)/final.def
	$(call eco_frozen,$(ECO_DIR)/eco.txt,signoff/msch.frozen.toml)

eco-frozen-check: $(ECO_DIR)/final.def
	$(call eco_frozen,$(ECO_DIR)/eco.txt,$(ECO_DIR)/frozen.toml)
	@$(call eco_frozen_compare,$(ECO_DIR)/frozen.toml)
	@echo "frozen: signoff/msch.frozen.toml matches the ECO's report"

# The check must fail on an ECO report that names another removed cell.
eco-frozen-check-fails: $(ECO_DIR)/final.def
	awk '/^cells removed/ { removed = 1; print; next } removed && /^  / { $$1 = "  bogus_cell"; removed = 0 } 1' \
	  $(ECO_DIR)/eco.txt > $(ECO_DIR)/eco_bad.txt
	! cmp -s $(ECO_DIR)/eco.txt $(ECO_DIR)/eco_bad.txt
	$(call eco_frozen,$(ECO_DIR)/eco_bad.txt,$(ECO_DIR)/frozen_bad.toml)
	! ( $(call eco_frozen_compare,$(ECO_DIR)/frozen_bad.toml) ) > $(ECO_DIR)/frozen_bad.txt
	grep "^FAIL frozen" $(ECO_DIR)/frozen_bad.txt

.PHONY: synth-eco patch-eco route-eco final-eco
synth-eco: $(ECO_NETLIST)
patch-eco: $(ECO_PATCH)
route-eco: $(ECO_RESULTS)/6_1_fill.odb
final-eco: $(ECO_DIR)/final.def

# metal-only ECO of the routed top
# The patch of the functional ECO above is mapped onto the spare kinds alone and proved equal, and each mapped gate
# takes a placed spare. Only wiring changes: the nets whose pin lists change are routed on METAL_BOTTOM_LAYER to
# METAL_TOP_LAYER in a scratch session that holds every other wire, and their wiring is spliced into the layout.
METAL_STAMPS := $(METAL_DIR)/stamps
METAL_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=metal,$(TOP_FLOW))
METAL_START := $(TOP_RESULTS)/6_final.odb
METAL_MODULE := metal_patch
METAL_MAPPING := $(METAL_DIR)/mapping
METAL_BOTTOM_LAYER := M2
METAL_TOP_LAYER := M4
METAL_THREADS := 8
METAL_SETTINGS := METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_THREADS=$(METAL_THREADS)
METAL_ENV = METAL_LEFS="$(TOP_LEFS)" METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
  METAL_THREADS=$(METAL_THREADS)

# patch on the spare kinds
$(METAL_STAMPS)/mapping.sha: FORCE | $(ECO_PATCH)
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/scripts/stamp.py $@ $(ECO_PATCH) $(ECO_DIR)/patched.v flow/scripts/patch_fragment.py \
	  flow/scripts/cells_to_rtl.py flow/scripts/spare_count.py flow/spares.mk

$(METAL_MAPPING)/mapping.txt: $(METAL_STAMPS)/mapping.sha
	$(PYTHON) flow/scripts/patch_fragment.py --netlist $(ECO_DIR)/patched.v --patch $(ECO_PATCH) \
	  --lib $(SPARE_MAP_LIBS) --module $(METAL_MODULE) --output $(METAL_DIR)/patch_fragment.v \
	  --source "the functional ECO's patched netlist and patch list"
	$(MAKE) --no-print-directory spare-mapping SPARE_MAP_FRAGMENT=$(METAL_DIR)/patch_fragment.v \
	  SPARE_MAP_TOP=$(METAL_MODULE) SPARE_MAP_DIR=$(METAL_MAPPING)

# a placed spare for each gate
$(METAL_DIR)/assign.tcl: $(METAL_MAPPING)/mapping.txt $(TOP_DIR)/final.def flow/scripts/spare_assign.py
	$(PYTHON) flow/scripts/spare_assign.py --patch $(ECO_PATCH) --patched $(ECO_DIR)/patched.v \
	  --mapped $(METAL_MAPPING)/$(METAL_MODULE).v --def $(TOP_DIR)/final.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --output $@.new --report $(METAL_DIR)/assignment.txt
	mv $@.new $@

# connections, routing in the scratch session, splice, database
$(METAL_STAMPS)/patched.sha: FORCE | $(METAL_DIR)/assign.tcl $(METAL_START)
	@$(PYTHON) flow/scripts/stamp.py $@ $(METAL_DIR)/assign.tcl $(METAL_START) flow/msch/metal_eco.tcl \
	  --setting "$(METAL_SETTINGS)"

$(METAL_DIR)/patched.def: $(METAL_STAMPS)/patched.sha
	$(METAL_ENV) METAL_START=$(METAL_START) METAL_ASSIGN=$(METAL_DIR)/assign.tcl METAL_ODB=$(METAL_DIR)/patched.odb \
	METAL_DEF=$@.new METAL_NETS=$(METAL_DIR)/record.txt METAL_MARKS=$(METAL_DIR)/marks.txt \
	METAL_PIN_ORDER=$(METAL_DIR)/pin_order.txt \
	  $(PNR_CMD) flow/msch/metal_eco.tcl > $(METAL_DIR)/eco.log 2>&1 || (grep -m 5 "rror" $(METAL_DIR)/eco.log; exit 1)
	grep "^metal eco:" $(METAL_DIR)/eco.log
	mv $@.new $@

$(METAL_DIR)/routed_scratch.def: $(METAL_DIR)/patched.def flow/msch/metal_route.tcl
	$(METAL_ENV) METAL_DEF=$< METAL_NETS=$(METAL_DIR)/record.txt METAL_ROUTED_DEF=$@.new METAL_DRC=$(METAL_DIR)/route_drc.rpt \
	  $(PNR_CMD) flow/msch/metal_route.tcl > $(METAL_DIR)/route.log 2>&1 || (grep -m 5 "rror" $(METAL_DIR)/route.log; exit 1)
	grep "^metal route:" $(METAL_DIR)/route.log
	mv $@.new $@

$(METAL_DIR)/spliced.def: $(METAL_DIR)/routed_scratch.def flow/scripts/def_splice.py
	$(PYTHON) flow/scripts/def_splice.py --patched $(METAL_DIR)/patched.def --routed $< --nets $(METAL_DIR)/record.txt \
	  --drc $(METAL_DIR)/route_drc.rpt --pin-order $(METAL_DIR)/pin_order.txt --output $@.new
	mv $@.new $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_DIR)/spliced.def flow/msch/metal_final.tcl
	@mkdir -p $(METAL_RESULTS)
	$(METAL_ENV) METAL_DEF=$< METAL_MARKS=$(METAL_DIR)/marks.txt METAL_NETS=$(METAL_DIR)/record.txt METAL_ODB=$@.new \
	  $(PNR_CMD) flow/msch/metal_final.tcl > $(METAL_DIR)/final_db.log 2>&1 || (tail -20 $(METAL_DIR)/final_db.log; exit 1)
	grep "^metal final:" $(METAL_DIR)/final_db.log
	cp $(TOP_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	mv $@.new $@

# final report, extraction and GDS, as for any variant of the flow
$(METAL_STAMPS)/6_final.sha: FORCE | $(METAL_RESULTS)/6_1_fill.odb
	@$(PYTHON) flow/scripts/stamp.py $@ $(METAL_RESULTS)/6_1_fill.odb $(TOP_CONFIGS) flow/msch/mesh_rc.tcl \
	  $(CHANNEL_DIR)/final.gds --setting "$(TOP_SETTINGS)"

$(METAL_RESULTS)/6_final.odb: $(METAL_STAMPS)/6_final.sha
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report
	$(METAL_FLOW) do-gds
	test -s $(METAL_RESULTS)/6_final.gds

$(METAL_DIR)/final.def: $(METAL_RESULTS)/6_final.odb flow/msch/final_def.tcl
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_CMD) flow/msch/final_def.tcl > $(METAL_DIR)/final_def.log 2>&1 \
	  || (tail -20 $(METAL_DIR)/final_def.log; exit 1)
	cp $(METAL_RESULTS)/6_final.gds $(METAL_DIR)/final.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_DIR)/final.v
	cp $(METAL_RESULTS)/6_final.spef $(METAL_DIR)/final.spef

.PHONY: mapping-metal assign-metal route-metal final-metal
mapping-metal: $(METAL_MAPPING)/mapping.txt
assign-metal: $(METAL_DIR)/assign.tcl
route-metal: $(METAL_RESULTS)/6_1_fill.odb
final-metal: $(METAL_DIR)/final.def

# wiring that the metal-only ECO changed, by layer
.PHONY: wire-change-metal
wire-change-metal: $(METAL_DIR)/final.def
	$(PYTHON) flow/scripts/wire_change.py $(TOP_DIR)/final.def $< | tee $(METAL_DIR)/wire_change.txt

# The splice must stop on a router violation against another net.
.PHONY: splice-metal-fails
splice-metal-fails: $(METAL_DIR)/spliced.def
	sed '0,/srcs: net:\(\S*\) net:metal_branch_\S*/s//srcs: net:\1 net:another_net/' $(METAL_DIR)/route_drc.rpt \
	  > $(METAL_DIR)/bad_route_drc.rpt
	! cmp -s $(METAL_DIR)/route_drc.rpt $(METAL_DIR)/bad_route_drc.rpt
	! $(PYTHON) flow/scripts/def_splice.py --patched $(METAL_DIR)/patched.def --routed $(METAL_DIR)/routed_scratch.def \
	  --nets $(METAL_DIR)/record.txt --drc $(METAL_DIR)/bad_route_drc.rpt --pin-order $(METAL_DIR)/pin_order.txt \
	  --output $(METAL_DIR)/bad_spliced.def \
	  > $(METAL_DIR)/bad_splice.txt 2>&1
	grep "^def splice: the router left .* net:another_net" $(METAL_DIR)/bad_splice.txt

# spare cells on the top after a metal-only ECO
# The ECO's record names the spares it took, which are checked as logic and the rest as spares. The spares that its
# mapping needs must have stood within reach of the APB registers in the start layout. A flop of the patch takes a
# spare flop and a reset gate beside it.
SPARE_CHECK_METAL = $(PYTHON) scripts/check_spares.py $(addprefix --lef ,$(TOP_LEFS)) --config $(TOP_CONFIG) \
  $(SPARE_LIMITS) --need $(METAL_DIR)/spare_need.txt --near 'u_apb_regs.*' --used $(METAL_DIR)/record.txt

$(METAL_DIR)/spare_need.txt: $(METAL_MAPPING)/mapping.txt
	{ echo "# written by make from $(METAL_MAPPING)/mapping.txt: the spares that the metal-only ECO takes"; \
	  awk '$$1 ~ /x[0-9]/ && $$2 > 0 { sub(/x[0-9].*/, "", $$1); print tolower($$1), $$2 }; \
	    $$1 == "flops" && $$2 > 0 { sub(/x[0-9].*/, "", $$7); print "flop", $$2; print tolower($$7), $$2 }' \
	  $(METAL_MAPPING)/mapping.txt; } > $@

$(METAL_DIR)/spare_marks.txt: $(METAL_DIR)/final.def scripts/spares_dump.tcl
	DUMP_ODB=$(METAL_RESULTS)/6_final.odb DUMP_OUT=$@ $(PNR_CMD) scripts/spares_dump.tcl > $(METAL_DIR)/spare_marks.log 2>&1 \
	  || (tail -20 $(METAL_DIR)/spare_marks.log; exit 1)

.PHONY: spares-metal spares-metal-fails
spares-metal: $(METAL_DIR)/final.def $(METAL_DIR)/spare_marks.txt $(METAL_DIR)/spare_need.txt
	$(SPARE_CHECK_METAL) --def $< --marks $(METAL_DIR)/spare_marks.txt > $(METAL_DIR)/check_spares.txt; status=$$?; \
	  cat $(METAL_DIR)/check_spares.txt; exit $$status

# The check must fail with the first used spare still marked dont_touch, and with one input of that spare moved
# back onto its cluster's tie net.
spares-metal-fails: $(METAL_DIR)/final.def $(METAL_DIR)/spare_marks.txt $(METAL_DIR)/spare_need.txt
	spare=$$(sed -n 's/^used: *\([^ ]*\).*/\1/p' $(METAL_DIR)/record.txt) && test -n "$$spare" && \
	  awk -v spare=$$spare '$$1 == "inst" && $$2 == spare { $$4 = 1; found = 1 } 1; END { exit !found }' \
	  $(METAL_DIR)/spare_marks.txt > $(METAL_DIR)/bad_spare_used_mark.txt
	! $(SPARE_CHECK_METAL) --def $< --marks $(METAL_DIR)/bad_spare_used_mark.txt > $(METAL_DIR)/bad_spares_used_mark.txt
	grep "^FAIL used: spare_[0-9]*_[a-z0-9]* is still dont_touch" $(METAL_DIR)/bad_spares_used_mark.txt

# The DEF is read twice: the first pass finds an input of the spare in NETS, the second moves it.
	spare=$$(sed -n 's/^used: *\([^ ]*\).*/\1/p' $(METAL_DIR)/record.txt) && test -n "$$spare" && \
	  awk -v spare=$$spare -v tie=$${spare%_*}_tie_low ' \
	    FNR == 1 { pass++; nets = 0 }; \
	    /^NETS / { nets = 1 }; \
	    /^END NETS/ { nets = 0 }; \
	    pass == 1 && nets && pin == "" { for (i = 2; i < NF; i++) \
	      if ($$i == spare && $$(i - 1) == "(" && $$(i + 1) !~ /^(Y|QN)$$/) { pin = $$(i + 1); break } }; \
	    pass == 1 { next }; \
	    nets && !cut && index($$0, "( " spare " " pin " )") { sub("[(] " spare " " pin " [)] ?", ""); cut = 1 }; \
	    nets && $$1 == "-" && $$2 == tie { sub(tie " ", tie " ( " spare " " pin " ) "); added = 1 }; 1; \
	    END { exit !(cut && added) }' $< $< > $(METAL_DIR)/bad_spare_used_tie.def
	! $(SPARE_CHECK_METAL) --def $(METAL_DIR)/bad_spare_used_tie.def --marks $(METAL_DIR)/spare_marks.txt \
	  > $(METAL_DIR)/bad_spares_used_tie.txt
	grep "^FAIL used: input spare_[0-9]*_[a-z0-9]* [A-Z0-9]* is on tie net spare_[0-9]*_tie_low" \
	  $(METAL_DIR)/bad_spares_used_tie.txt

# worst path of each group after placement and its repair, one mode a session, clocks ideal
.PHONY: group-timing-top
group-timing-top: $(TOP_DIR)/placed.def
	for mode in func shift; do \
	  TIMING_LIBS="$(SLOW_CELL_LIBS) $(VIEW_SLOW_LIB)" TIMING_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
	  TIMING_SDC=constraints/$(TOP_LEVEL).$$mode.sdc TIMING_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) flow/scripts/group_timing_top.tcl > $(TOP_TIMING)_groups_$$mode.log 2>&1 || exit 1; \
	  if grep -q "not found\|does nothing" $(TOP_TIMING)_groups_$$mode.log; then \
	    grep "not found\|does nothing" $(TOP_TIMING)_groups_$$mode.log; exit 1; fi; \
	  grep "^group\|^tns\|^wns\|^worst slack\|^setup_failing" $(TOP_TIMING)_groups_$$mode.log; \
	done
	STAGE_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb STAGE_NETLIST=$(TOP_TIMING)_placed.v NETLIST_REMOVE_CELLS="TAPCELL*" \
	  $(PNR_CMD) flow/scripts/write_netlist.tcl > $(TOP_TIMING)_placed_netlist.log 2>&1
	$(PYTHON) scripts/check_slvt.py $(TOP_TIMING)_placed.v --block msch_channel
