# Flow targets for the channel partition, included by the top-level Makefile.
# Every stage writes its database and DEF under build/msch_channel and reruns only when the content of one of
# its inputs changes (flow/scripts/stamp.py).

include tools/tools.mk

# variant
# VARIANT selects the product: 900 (release 2.0, three entries per bank at 900 MHz) or e6 (six entries per bank at
# 800 MHz). Its level names key every build, stamp, sign-off and hand-off folder, and its design files, constraints,
# flow settings and sign-off configurations carry the same names.
VARIANTS := 900 e6
VARIANT ?= 900
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is "$(VARIANT)", not one of $(VARIANTS))
endif
include flow/variants/$(VARIANT).mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 8
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow libraries, every threshold
SLOW_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(CELL_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(CELL_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CELL_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells that layout can't swap to scan flops, asynchronous and latch cells, and the platform's own exclusions.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

RTL_SOURCES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: FORCE
FORCE:

# ---- msch_channel

CHANNEL_DIR := build/$(CHANNEL_LEVEL)
CHANNEL_CONFIG := flow/msch_channel/config.mk
CHANNEL_CONFIGS := $(CHANNEL_CONFIG) flow/msch_channel/$(VARIANT).mk
CHANNEL_SDC := constraints/$(CHANNEL_LEVEL).func.sdc
CHANNEL_NETLIST := $(CHANNEL_DIR)/synth/msch_channel.v
CHANNEL_MACRO_LIB := $(CHANNEL_DIR)/macros/$(CHANNEL_SRAM).lib
CHANNEL_RESULTS := $(CHANNEL_DIR)/orfs/results/asap7/msch_channel/base
CHANNEL_REPORTS := $(CHANNEL_DIR)/orfs/reports/asap7/msch_channel/base
CHANNEL_STAMPS := $(CHANNEL_DIR)/stamps
CHANNEL_SETTINGS := VARIANT=$(VARIANT) ENTRIES=$(ENTRIES) DONT_USE=$(DONT_USE) FLOW_THREADS=$(FLOW_THREADS)

CHANNEL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHANNEL_CONFIG)) PROJECT_ROOT=$(CURDIR) CHANNEL_BUILD=$(abspath $(CHANNEL_DIR)) \
  WORK_HOME=$(abspath $(CHANNEL_DIR)/orfs) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
  VARIANT=$(VARIANT) CHANNEL_LEVEL=$(CHANNEL_LEVEL) CHANNEL_SRAM=$(CHANNEL_SRAM) DONT_USE_CELLS="$(DONT_USE)" \
  $(PNR_FLOW_ARGS)

$(CHANNEL_MACRO_LIB): $(CELL_LIBRARY_DIR)/$(CHANNEL_SRAM).lib flow/scripts/strip_internal_power.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/scripts/strip_internal_power.py $< $@

# synthesis
$(CHANNEL_STAMPS)/synth.sha: FORCE | $(CHANNEL_MACRO_LIB)
	@$(PYTHON) flow/scripts/stamp.py $@ $(RTL_SOURCES) $(CHANNEL_SDC) $(CHANNEL_MACRO_LIB) tools/synth.tcl \
	  --setting "$(CHANNEL_SETTINGS)"

$(CHANNEL_NETLIST): $(CHANNEL_STAMPS)/synth.sha
	@mkdir -p $(CHANNEL_DIR)/synth
	rm -rf $(CHANNEL_DIR)/synth/stages
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=msch_channel SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(CHANNEL_SDC) SYNTH_SDC_DIR=/opt/signoff SCAN_EN_FREE=1 \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS=$(CHANNEL_MACRO_LIB) SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(CELL_LEFS) $(PLATFORM_DIR)/lef/$(CHANNEL_SRAM).lef" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" \
	SYNTH_STAGES=$(CHANNEL_DIR)/synth/stages SYNTH_REPORTS=$(CHANNEL_DIR)/synth SYNTH_NETLIST=$@.new \
	  $(SYNTH_CMD) > $(CHANNEL_DIR)/synth/synth.log 2>&1 || (tail -20 $(CHANNEL_DIR)/synth/synth.log; exit 1)
	mv $@.new $@
	$(PYTHON) flow/scripts/cell_report.py $@ > $(CHANNEL_DIR)/synth/cell_report.txt
	@cat $(CHANNEL_DIR)/synth/cell_report.txt

# layout stages: name, previous database, hook scripts
define channel_stage
$(CHANNEL_STAMPS)/$(1).sha: FORCE | $(2)
	@$(PYTHON) flow/scripts/stamp.py $$@ $(2) $(3) $(CHANNEL_CONFIGS) flow/scripts/layer_rc.tcl $(CHANNEL_MACRO_LIB) \
	  --setting "$(CHANNEL_SETTINGS)"

$(CHANNEL_RESULTS)/$(1).odb: $(CHANNEL_STAMPS)/$(1).sha
	$(4)
	$(CHANNEL_FLOW) do-$(1)
	STAGE_ODB=$$@ STAGE_DEF=$(CHANNEL_RESULTS)/$(1).def $(PNR_CMD) flow/scripts/write_def.tcl > /dev/null
endef

FLOORPLAN_HOOKS := $(addprefix flow/scripts/,floorplan_size.tcl floorplan.tcl macro_place.tcl pins.tcl kept_tracks.tcl scan_swap.tcl)
PLACE_HOOKS := flow/scripts/padding.tcl

$(eval $(call channel_stage,1_synth,$(CHANNEL_NETLIST),$(CHANNEL_SDC) $(CHANNEL_MACRO_LIB),\
  mkdir -p $(CHANNEL_RESULTS) && cp $(CHANNEL_NETLIST) $(CHANNEL_RESULTS)/1_2_yosys.v && cp $(CHANNEL_SDC) $(CHANNEL_RESULTS)/1_2_yosys.sdc))
$(eval $(call channel_stage,2_1_floorplan,$(CHANNEL_RESULTS)/1_synth.odb,$(FLOORPLAN_HOOKS)))
$(eval $(call channel_stage,2_2_floorplan_macro,$(CHANNEL_RESULTS)/2_1_floorplan.odb,))
$(eval $(call channel_stage,2_3_floorplan_tapcell,$(CHANNEL_RESULTS)/2_2_floorplan_macro.odb,))
$(eval $(call channel_stage,2_4_floorplan_pdn,$(CHANNEL_RESULTS)/2_3_floorplan_tapcell.odb,flow/scripts/pdn.tcl,\
  ))
$(eval $(call channel_stage,3_1_place_gp_skip_io,$(CHANNEL_RESULTS)/2_4_floorplan_pdn.odb,,\
  cp $(CHANNEL_RESULTS)/2_4_floorplan_pdn.odb $(CHANNEL_RESULTS)/2_floorplan.odb && cp $(CHANNEL_RESULTS)/2_1_floorplan.sdc $(CHANNEL_RESULTS)/2_floorplan.sdc))
$(eval $(call channel_stage,3_2_place_iop,$(CHANNEL_RESULTS)/3_1_place_gp_skip_io.odb,))
$(eval $(call channel_stage,3_3_place_gp,$(CHANNEL_RESULTS)/3_2_place_iop.odb,$(PLACE_HOOKS) $(addprefix flow/scripts/,global_place_done.tcl spares.tcl scan_stitch.tcl)))
$(eval $(call channel_stage,3_4_place_resized,$(CHANNEL_RESULTS)/3_3_place_gp.odb,$(PLACE_HOOKS)))
$(eval $(call channel_stage,3_5_place_dp,$(CHANNEL_RESULTS)/3_4_place_resized.odb,$(PLACE_HOOKS)))

$(CHANNEL_DIR)/placed.def: $(CHANNEL_RESULTS)/3_5_place_dp.odb
	cp $(CHANNEL_RESULTS)/3_5_place_dp.odb $(CHANNEL_RESULTS)/3_place.odb
	cp $(CHANNEL_RESULTS)/2_floorplan.sdc $(CHANNEL_RESULTS)/3_place.sdc
	cp $(CHANNEL_RESULTS)/3_5_place_dp.def $@

# clock tree, routing and fill
CTS_HOOKS := $(addprefix flow/scripts/,clock_trunk.tcl clock_tree_done.tcl clock_balance.tcl padding.tcl) $(CHANNEL_SDC)
ROUTE_HOOKS := flow/scripts/padding.tcl flow/scripts/route_setup.tcl tools/trunk_routing.tcl

$(eval $(call channel_stage,4_1_cts,$(CHANNEL_DIR)/placed.def,$(CTS_HOOKS)))
$(eval $(call channel_stage,5_1_grt,$(CHANNEL_RESULTS)/4_1_cts.odb,$(ROUTE_HOOKS),\
  cp $(CHANNEL_RESULTS)/4_1_cts.odb $(CHANNEL_RESULTS)/4_cts.odb))
$(eval $(call channel_stage,5_2_route,$(CHANNEL_RESULTS)/5_1_grt.odb,tools/trunk_routing.tcl))
$(eval $(call channel_stage,5_3_fillcell,$(CHANNEL_RESULTS)/5_2_route.odb,))
$(eval $(call channel_stage,6_1_fill,$(CHANNEL_RESULTS)/5_3_fillcell.odb,,\
  cp $(CHANNEL_RESULTS)/5_3_fillcell.odb $(CHANNEL_RESULTS)/5_route.odb && cp $(CHANNEL_RESULTS)/5_1_grt.sdc $(CHANNEL_RESULTS)/5_route.sdc))

# final database, netlist, parasitics and GDS
$(CHANNEL_STAMPS)/6_final.sha: FORCE | $(CHANNEL_RESULTS)/6_1_fill.odb
	@$(PYTHON) flow/scripts/stamp.py $@ $(CHANNEL_RESULTS)/6_1_fill.odb $(CHANNEL_CONFIGS) flow/scripts/layer_rc.tcl \
	  $(CHANNEL_MACRO_LIB) --setting "$(CHANNEL_SETTINGS)"

$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_STAMPS)/6_final.sha
	cp $(CHANNEL_RESULTS)/5_route.sdc $(CHANNEL_RESULTS)/6_1_fill.sdc
	cp $(CHANNEL_RESULTS)/5_route.sdc $(CHANNEL_RESULTS)/6_final.sdc
	$(CHANNEL_FLOW) do-6_report
	$(CHANNEL_FLOW) do-gds
	test -s $(CHANNEL_RESULTS)/6_final.gds

$(CHANNEL_DIR)/final.def: $(CHANNEL_RESULTS)/6_final.odb
	cp $(CHANNEL_RESULTS)/6_final.def $@
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_DIR)/final.gds

.PHONY: synth-channel place-channel cts-channel grt-channel route-channel final-channel
synth-channel: $(CHANNEL_NETLIST)
place-channel: $(CHANNEL_DIR)/placed.def
cts-channel: $(CHANNEL_RESULTS)/4_1_cts.odb
grt-channel: $(CHANNEL_RESULTS)/5_1_grt.odb
route-channel: $(CHANNEL_RESULTS)/5_2_route.odb
final-channel: $(CHANNEL_DIR)/final.def

# checks and reports on the placed partition
CHANNEL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/$(CHANNEL_SRAM).lef
CHANNEL_TIMING := $(CHANNEL_DIR)/timing

.PHONY: check-channel check-channel-fails timing-channel picture-channel early-channel equivalence-channel
check-channel: $(CHANNEL_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< $(addprefix --lef ,$(CHANNEL_LEFS)) \
	  --netlist $(CHANNEL_NETLIST) $(addprefix --config ,$(CHANNEL_CONFIGS)) > $(CHANNEL_DIR)/check_floorplan.txt; \
	  status=$$?; cat $(CHANNEL_DIR)/check_floorplan.txt; exit $$status

# The check must fail on a layout with an SRAM turned away from the logic and a pin moved off its edge.
check-channel-fails: $(CHANNEL_DIR)/placed.def
	sed -e '0,/fakeregfile_[0-9x]* + FIXED ( \([0-9]*\) \([0-9]*\) ) FN/s//&X/' -e 's/) FNX/) N/' \
	  -e '0,/+ FIXED ( \([0-9]*\) 42 ) N ;/s//+ FIXED ( \1 500 ) N ;/' $< > $(CHANNEL_DIR)/placed_bad.def
	! $(PYTHON) scripts/check_floorplan.py --def $(CHANNEL_DIR)/placed_bad.def $(addprefix --lef ,$(CHANNEL_LEFS)) \
	  --netlist $(CHANNEL_NETLIST) $(addprefix --config ,$(CHANNEL_CONFIGS))

# The outline must stay the fixed one: a die one site wider fails.
	awk '$$1 == "DIEAREA" && !done { $$7 += 54; done = 1 } 1; END { exit !done }' $< > $(CHANNEL_DIR)/placed_wide.def
	! $(PYTHON) scripts/check_floorplan.py --def $(CHANNEL_DIR)/placed_wide.def $(addprefix --lef ,$(CHANNEL_LEFS)) \
	  --netlist $(CHANNEL_NETLIST) $(addprefix --config ,$(CHANNEL_CONFIGS)) > $(CHANNEL_DIR)/placed_wide.txt
	grep "^FAIL die" $(CHANNEL_DIR)/placed_wide.txt

timing-channel: $(CHANNEL_DIR)/placed.def
	for mode in func shift; do \
	  TIMING_LIBS="$(SLOW_CELL_LIBS) $(CHANNEL_MACRO_LIB)" TIMING_ODB=$(CHANNEL_RESULTS)/3_5_place_dp.odb \
	  TIMING_SDC=constraints/$(CHANNEL_LEVEL).$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) TIMING_REPORTS=$(CHANNEL_TIMING)/$$mode \
	    $(PNR_CMD) flow/scripts/placement_timing.tcl > $(CHANNEL_TIMING)_$$mode.log 2>&1 || exit 1; \
	  if grep -q "not found\|does nothing" $(CHANNEL_TIMING)_$$mode.log; then \
	    grep "not found\|does nothing" $(CHANNEL_TIMING)_$$mode.log; exit 1; fi; \
	  if grep -q "unconstrained\|no clock" $(CHANNEL_TIMING)/$$mode/check_setup.txt; then \
	    cat $(CHANNEL_TIMING)/$$mode/check_setup.txt; exit 1; fi; \
	  echo "$$mode:"; cat $(CHANNEL_TIMING)/$$mode/summary.txt; \
	done

picture-channel: $(CHANNEL_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHANNEL_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(CHANNEL_DIR)/placed.png \
	PICTURE_WIDTH=1400 openroad -exit flow/scripts/picture.tcl > $(CHANNEL_DIR)/picture.log 2>&1
	test -s $(CHANNEL_DIR)/placed.png

early-channel: $(CHANNEL_DIR)/placed.def
	signoff run signoff/$(CHANNEL_LEVEL).toml --early $< --out build/signoff/early-$(CHANNEL_LEVEL)

# equivalence of the placed netlist with the RTL, scan held off
CHANNEL_EQUIV := $(CHANNEL_DIR)/equivalence
equivalence-channel: $(CHANNEL_DIR)/placed.def
	rm -rf $(CHANNEL_EQUIV) && mkdir -p $(CHANNEL_EQUIV)/in
	$(call equiv_reference,msch_channel,$(RTL_DEFINES),$(SLOW_CELL_LIBS) $(CHANNEL_MACRO_LIB),scan_out,$(CHANNEL_EQUIV)/in/reference.v,$(RTL_SOURCES)) \
	  > $(CHANNEL_EQUIV)/reference.log 2>&1
	STAGE_ODB=$(CHANNEL_RESULTS)/3_5_place_dp.odb STAGE_NETLIST=$(CHANNEL_EQUIV)/placed.v NETLIST_REMOVE_CELLS="TAPCELL*" \
	  $(PNR_CMD) flow/scripts/write_netlist.tcl > $(CHANNEL_EQUIV)/netlist.log 2>&1
	$(PYTHON) flow/scripts/drop_port.py $(CHANNEL_EQUIV)/placed.v $(CHANNEL_EQUIV)/in/netlist.v msch_channel scan_out
	cp -r $(CHANNEL_DIR)/synth/stages $(CHANNEL_EQUIV)/in/stages
	sed -e 's|@TOP@|msch_channel|' -e "s|@LIBERTY@|$(foreach lib,$(SLOW_CELL_LIBS) $(CHANNEL_MACRO_LIB),'$(abspath $(lib))',)|" \
	  -e 's|,\]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(FLOW_THREADS)|' $(EQUIV_JOB) > $(CHANNEL_EQUIV)/job.yaml
	cd $$(realpath $(CHANNEL_EQUIV)) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; tail -n 5 run.log; exit $$status

# insertion delay and skew at SS, on the routed layout with its extracted parasitics once it exists
CLOCK_CHECK = CLOCK_LIBS="$(SLOW_CELL_LIBS) $(CHANNEL_MACRO_LIB)" CLOCK_SDC=$(CHANNEL_SDC) CLOCK_NAME=clk \
  CLOCK_LAYER_RC=flow/scripts/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_MIN_REGISTERS=4000 \
  CLOCK_MAX_LATENCY=250 CLOCK_MAX_SKEW=100 SCAN_EN_FREE=1

.PHONY: clock-channel clock-channel-fails
clock-channel: $(CHANNEL_RESULTS)/4_1_cts.odb
	$(CLOCK_CHECK) CLOCK_ODB=$(if $(wildcard $(CHANNEL_RESULTS)/6_final.spef),$(CHANNEL_RESULTS)/6_final.odb,$<) \
	CLOCK_SPEF=$(wildcard $(CHANNEL_RESULTS)/6_final.spef) \
	  $(PNR_CMD) scripts/clock_latency.tcl > $(CHANNEL_DIR)/clock_latency.log 2>&1; status=$$?; \
	  grep -v "^\[\|generated-by" $(CHANNEL_DIR)/clock_latency.log; exit $$status

# the same figures at each stage from the tree on: the tree and global route on estimated wires, the final layout on
# its extracted parasitics
.PHONY: clock-stages-channel
clock-stages-channel: $(CHANNEL_DIR)/final.def
	for stage in 4_1_cts 5_1_grt 6_final; do \
	  spef=$$(test $$stage = 6_final && echo $(CHANNEL_RESULTS)/6_final.spef); \
	  $(CLOCK_CHECK) CLOCK_ODB=$(CHANNEL_RESULTS)/$$stage.odb CLOCK_SPEF=$$spef \
	    $(PNR_CMD) scripts/clock_latency.tcl > $(CHANNEL_DIR)/clock_latency_$$stage.log 2>&1 || exit 1; \
	  echo "== $$stage"; grep "^registers\|^insertion\|^earliest\|^mean\|^skew" $(CHANNEL_DIR)/clock_latency_$$stage.log; \
	done

# The check must fail on the placed layout, whose clock net has no tree.
clock-channel-fails: $(CHANNEL_DIR)/placed.def
	! $(CLOCK_CHECK) CLOCK_ODB=$(CHANNEL_RESULTS)/3_5_place_dp.odb CLOCK_SPEF= \
	  $(PNR_CMD) scripts/clock_latency.tcl > $(CHANNEL_DIR)/clock_latency_bad.log 2>&1
	grep "^FAIL" $(CHANNEL_DIR)/clock_latency_bad.log

# manufacturability rules on the routed layout: trunk layers, kept tracks, padding
LAYOUT_CHECK = $(PYTHON) scripts/check_layout.py $(addprefix --lef ,$(CHANNEL_LEFS)) --config $(CHANNEL_CONFIG)

.PHONY: layout-channel layout-channel-fails slvt-channel slvt-channel-fails
layout-channel: $(CHANNEL_DIR)/final.def
	$(LAYOUT_CHECK) --def $< > $(CHANNEL_DIR)/check_layout.txt; status=$$?; cat $(CHANNEL_DIR)/check_layout.txt; exit $$status

# The check must fail on three bad layouts: the trunk's M6 bar moved to M4, a wire laid on a kept M6 track,
# and every scan flop moved one site west into its padding.
layout-channel-fails: $(CHANNEL_DIR)/final.def
	sed '/^    - clock_net_trunk /,/;$$/s/NEW M6 (/NEW M4 (/' $< > $(CHANNEL_DIR)/bad_trunk.def
	! $(LAYOUT_CHECK) --def $(CHANNEL_DIR)/bad_trunk.def > $(CHANNEL_DIR)/bad_trunk.txt
	grep "^FAIL trunk" $(CHANNEL_DIR)/bad_trunk.txt
	sed '0,/^      NEW M6 (/s//      NEW M6 ( 20000 496 ) ( 30000 * )\n      NEW M6 (/' $< > $(CHANNEL_DIR)/bad_kept.def
	! $(LAYOUT_CHECK) --def $(CHANNEL_DIR)/bad_kept.def > $(CHANNEL_DIR)/bad_kept.txt
	grep "^FAIL kept tracks" $(CHANNEL_DIR)/bad_kept.txt
	awk '/^    - .* SDFHx[0-9]+_ASAP7_75t_[A-Z]+ / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) -= 54; break } } 1' \
	  $< > $(CHANNEL_DIR)/bad_padding.def
	! $(LAYOUT_CHECK) --def $(CHANNEL_DIR)/bad_padding.def > $(CHANNEL_DIR)/bad_padding.txt
	grep "^FAIL padding" $(CHANNEL_DIR)/bad_padding.txt

# spare cells on the routed layout: mix, amount, reach, ties, scan chains, supplies and marks
SPARE_LIMITS := --min-share 1.25 --max-share 2.0 --reach 20
SPARE_CHECK = $(PYTHON) scripts/check_spares.py $(addprefix --lef ,$(CHANNEL_LEFS)) --config $(CHANNEL_CONFIG) $(SPARE_LIMITS)

$(CHANNEL_DIR)/spare_marks.txt: $(CHANNEL_DIR)/final.def scripts/spares_dump.tcl
	DUMP_ODB=$(CHANNEL_RESULTS)/6_final.odb DUMP_OUT=$@ $(PNR_CMD) scripts/spares_dump.tcl > $(CHANNEL_DIR)/spare_marks.log 2>&1 \
	  || (tail -20 $(CHANNEL_DIR)/spare_marks.log; exit 1)

.PHONY: spares-channel spares-channel-fails
spares-channel: $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/spare_marks.txt
	$(SPARE_CHECK) --def $< --marks $(CHANNEL_DIR)/spare_marks.txt > $(CHANNEL_DIR)/check_spares.txt; status=$$?; \
	  cat $(CHANNEL_DIR)/check_spares.txt; exit $$status

# The check must fail on the layout without its south-west cluster.
spares-channel-fails: $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/spare_marks.txt
	$(PYTHON) scripts/drop_spare_cluster.py $< $(CHANNEL_DIR)/bad_spares.def --cluster 0
	grep -v " spare_0_" $(CHANNEL_DIR)/spare_marks.txt > $(CHANNEL_DIR)/bad_spare_marks.txt
	! $(SPARE_CHECK) --def $(CHANNEL_DIR)/bad_spares.def --marks $(CHANNEL_DIR)/bad_spare_marks.txt > $(CHANNEL_DIR)/bad_spares.txt
	grep "^FAIL reach" $(CHANNEL_DIR)/bad_spares.txt

# SLVT share of the final netlist
CHANNEL_FINAL_NETLIST := $(CHANNEL_RESULTS)/6_final.v
slvt-channel: $(CHANNEL_DIR)/final.def
	$(PYTHON) scripts/check_slvt.py $(CHANNEL_FINAL_NETLIST)

# The check must fail on the netlist with every RVT cell turned SLVT.
slvt-channel-fails: $(CHANNEL_DIR)/final.def
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHANNEL_FINAL_NETLIST) > $(CHANNEL_DIR)/bad_slvt.v
	! $(PYTHON) scripts/check_slvt.py $(CHANNEL_DIR)/bad_slvt.v > $(CHANNEL_DIR)/bad_slvt.txt
	grep "^FAIL SLVT" $(CHANNEL_DIR)/bad_slvt.txt

# abstract, netlist and GDS of the routed partition
# The timing views and the parasitics that go with them are written from the partition's sign-off run
# (flow/handoff.mk), and the top reads those.
CHANNEL_VIEWS := $(CHANNEL_DIR)/views
VIEW_SOURCE := $(CHANNEL_RESULTS)/6_final

$(CHANNEL_VIEWS)/msch_channel.lef: $(CHANNEL_DIR)/final.def flow/scripts/views.tcl
	@mkdir -p $(dir $@)
	VIEW_ODB=$(VIEW_SOURCE).odb VIEW_LEF=$@ KEPT_TRACK_LAYER=M6 \
	  $(PNR_CMD) flow/scripts/views.tcl > $(CHANNEL_VIEWS)/lef.log 2>&1 || (tail -20 $(CHANNEL_VIEWS)/lef.log; exit 1)

$(CHANNEL_VIEWS)/msch_channel.v: $(CHANNEL_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $(VIEW_SOURCE).v $@
	cp $(CHANNEL_DIR)/final.gds $(CHANNEL_VIEWS)/msch_channel.gds

.PHONY: views-channel
views-channel: $(CHANNEL_VIEWS)/msch_channel.lef $(CHANNEL_VIEWS)/msch_channel.v

# routed picture, cells coloured by unit, power hidden, SRAMs labelled
.PHONY: picture-channel-routed
picture-channel-routed: $(CHANNEL_DIR)/final.def flow/scripts/unit_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/unit_picture.py --def $< $(addprefix --lef ,$(CHANNEL_LEFS)) \
	  --png $(CHANNEL_DIR)/routed_units.png --width 1400 > $(CHANNEL_DIR)/routed_units.txt
	cat $(CHANNEL_DIR)/routed_units.txt


# worst path of each group after the clock tree, one mode a session
.PHONY: group-timing-channel
group-timing-channel: $(CHANNEL_RESULTS)/4_1_cts.odb
	for mode in func shift; do \
	  TIMING_LIBS="$(SLOW_CELL_LIBS) $(CHANNEL_MACRO_LIB)" TIMING_ODB=$< TIMING_SDC=constraints/$(CHANNEL_LEVEL).$$mode.sdc \
	  TIMING_MODE=$$mode TIMING_LAYER_RC=flow/scripts/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) flow/scripts/group_timing_channel.tcl > $(CHANNEL_TIMING)_groups_$$mode.log 2>&1 || exit 1; \
	  if grep -q "not found\|does nothing" $(CHANNEL_TIMING)_groups_$$mode.log; then \
	    grep "not found\|does nothing" $(CHANNEL_TIMING)_groups_$$mode.log; exit 1; fi; \
	  grep "^group\|^tns\|^wns\|^worst slack\|^setup_failing" $(CHANNEL_TIMING)_groups_$$mode.log; \
	done
	STAGE_ODB=$< STAGE_NETLIST=$(CHANNEL_TIMING)_cts.v NETLIST_REMOVE_CELLS="TAPCELL*" \
	  $(PNR_CMD) flow/scripts/write_netlist.tcl > $(CHANNEL_TIMING)_cts_netlist.log 2>&1
	$(PYTHON) scripts/check_slvt.py $(CHANNEL_TIMING)_cts.v
