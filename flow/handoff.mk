# Hand-off views of both levels, written under build/handoff from the finished layouts, the partition's views and
# the sign-off reports. No target here starts a layout stage, so every input must already stand.

HANDOFF_DIR := build/handoff
HANDOFF_CHANNEL := $(HANDOFF_DIR)/msch_channel
HANDOFF_TOP := $(HANDOFF_DIR)/msch
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_PNR = $(PNR_CMD) -threads 4
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHANNEL_REPORT := build/signoff/msch_channel/report.json
TOP_REPORT := build/signoff/msch/report.json
CHANNEL_VIEW_FILES := $(addprefix $(CHANNEL_VIEWS)/msch_channel,.lef .v .spef .gds $(HANDOFF_CORNERS:%=_%.lib))
TOP_FINAL_FILES := $(TOP_RESULTS)/6_final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds

# The inputs are read where they stand and are never prerequisites, so make can't send a level back through layout.
handoff_require = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done

.PHONY: handoff handoff-sdc handoff-channel handoff-top
handoff: handoff-channel handoff-top

# constraints of each level and mode, the corner chosen when they are read
handoff-sdc:
	$(call handoff_require,$(CHANNEL_REPORT) $(TOP_REPORT))
	@mkdir -p $(HANDOFF_CHANNEL) $(HANDOFF_TOP)
	for mode in func shift; do \
	  $(PYTHON) flow/scripts/handoff_sdc.py --sdc constraints/msch_channel.$$mode.sdc --report $(CHANNEL_REPORT) \
	    --mode $$mode --output $(HANDOFF_CHANNEL)/msch_channel.$$mode.sdc || exit 1; \
	  $(PYTHON) flow/scripts/handoff_sdc.py --sdc constraints/msch.$$mode.sdc --report $(TOP_REPORT) \
	    --mode $$mode --output $(HANDOFF_TOP)/msch.$$mode.sdc || exit 1; \
	done

# partition
handoff-channel: handoff-sdc
	$(call handoff_require,$(CHANNEL_VIEW_FILES))
	cp $(CHANNEL_VIEW_FILES) $(HANDOFF_CHANNEL)/

# top: abstract, one timing view a corner, netlists, parasitics and the merged GDS
$(HANDOFF_TOP)/msch.lef: FORCE
	$(call handoff_require,$(TOP_RESULTS)/6_final.odb)
	@mkdir -p $(HANDOFF_WORK) $(dir $@)
	VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_LEF=$@ KEPT_TRACK_LAYER=M7 VIEW_SUPPLY_LAYERS="M8 M9" \
	  $(HANDOFF_PNR) flow/scripts/top_views.tcl > $(HANDOFF_WORK)/msch_lef.log 2>&1; status=$$?; \
	  grep "^top views\|^FAIL" $(HANDOFF_WORK)/msch_lef.log; exit $$status

# The timing views are written as the partition's are: propagated clocks, no source latency, no driving cells.
$(HANDOFF_TOP)/msch_%.lib: handoff-sdc
	$(call handoff_require,$(TOP_RESULTS)/6_final.odb $(TOP_DIR)/final.spef $(CHANNEL_VIEWS)/msch_channel_$*.lib)
	@mkdir -p $(HANDOFF_WORK)
	sed '/set_driving_cell/d' $(HANDOFF_TOP)/msch.func.sdc > $(HANDOFF_WORK)/msch_model_$*.sdc
	SCAN_EN_FREE=1 VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_DIR)/final.spef VIEW_CORNER=$* \
	VIEW_LIBS="$(CELL_LIBS_$*) $(CHANNEL_VIEWS)/msch_channel_$*.lib" VIEW_SDC=$(HANDOFF_WORK)/msch_model_$*.sdc \
	VIEW_LIB=$@ VIEW_LIBRARY=msch_$* \
	  $(HANDOFF_PNR) flow/scripts/top_views.tcl > $(HANDOFF_WORK)/msch_lib_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/msch_lib_$*.log; exit 1)
	grep -q 'cell *( *"*msch"* *)' $@

handoff-top: $(HANDOFF_TOP)/msch.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/msch_%.lib)
	$(call handoff_require,$(TOP_FINAL_FILES) $(CHANNEL_VIEWS)/msch_channel.v $(CHANNEL_VIEWS)/msch_channel.spef)
	cp $(TOP_DIR)/final.v $(HANDOFF_TOP)/msch.v
	cp $(TOP_DIR)/final.spef $(HANDOFF_TOP)/msch.spef
	cp $(TOP_DIR)/final.gds $(HANDOFF_TOP)/msch.gds
	cp $(CHANNEL_VIEWS)/msch_channel.v $(CHANNEL_VIEWS)/msch_channel.spef $(HANDOFF_TOP)/

# read-back of the hand-off views
# Each level is timed at every corner on its own timing view and LEF in a wrapper, with the hand-off constraints,
# and on its routed netlist with its parasitics and the project's constraints. The port slacks of the views must
# match sign-off for paths to outputs and the routed session for paths from inputs.
VIEWS_CHECK_DIR := $(HANDOFF_DIR)/check
# The hand-off constraints count from the derated mean arrival of the clock, the project's from the arrival at one
# register near the mean. The views measured at most 16.3 ps from the layout (the top's output setup at SS), and a
# view of the wrong corner is 100 ps or more off.
CHECK_VIEWS_MARGIN := 25
# The partition's routed netlist leaves 35 drivers without parasitics, so more than 100 means a SPEF went unread.
CHECK_MAX_UNANNOTATED := 100
# The resets are bounded by set_max_delay alone, which leaves them without an input delay and a check in the view.
CHECK_UNTIMED_msch := rst_n presetn u_msch/rst_n u_msch/presetn
CHECK_UNTIMED_msch_channel :=
# The hand-off constraints name the kit's BUFx2 as every port's driver, so its library is read with the view.
driver_lib = $(filter %_INVBUF_RVT_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))_nldm_220122.lib.gz,$(CELL_LIBS_$(1)))

# $(call check_corner,LEVEL,CORNER,VIEW_LIB,VIEW_LEF,ROUTED_LIBS,NETLIST,SPEF,FOLDER)
# The SRAM derate of the partition's constraints finds no SRAM in the view, which holds the SRAMs inside the model.
define check_corner
	CHECK_KIND=routed CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_REPORTS=$(strip $(8)) CHECK_LIBS="$(strip $(5))" \
	CHECK_NETLISTS=$(strip $(6)) CHECK_SPEF=$(strip $(7)) CHECK_SDC=constraints/$(1).func.sdc \
	CHECK_MAX_UNANNOTATED=$(CHECK_MAX_UNANNOTATED) \
	  $(HANDOFF_PNR) scripts/check_views.tcl > $(strip $(8))/routed_$(2).log 2>&1 \
	  || (grep "^FAIL\|rror" $(strip $(8))/routed_$(2).log; exit 1)
	CHECK_KIND=view CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_REPORTS=$(strip $(8)) \
	CHECK_LIBS="$(strip $(3)) $(call driver_lib,$(2))" CHECK_LEFS="$(TECH_LEF) $(strip $(4))" \
	CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1).func.sdc CHECK_UNTIMED="$(CHECK_UNTIMED_$(1))" \
	  $(HANDOFF_PNR) scripts/check_views.tcl > $(strip $(8))/view_$(2).log 2>&1 \
	  || (grep "^FAIL\|rror" $(strip $(8))/view_$(2).log; exit 1)
	! grep "not found\|does nothing" $(strip $(8))/routed_$(2).log $(strip $(8))/view_$(2).log \
	  | grep -v "cell '\*/fakeregfile_\*' not found"

endef

check_channel = $(call check_corner,msch_channel,$(1),$(HANDOFF_CHANNEL)/msch_channel_$(2).lib,\
  $(HANDOFF_CHANNEL)/msch_channel.lef,$(CELL_LIBS_$(1)) $(CHANNEL_MACRO_LIB),$(HANDOFF_CHANNEL)/msch_channel.v,\
  $(HANDOFF_CHANNEL)/msch_channel.spef,$(3))
check_top = $(call check_corner,msch,$(1),$(HANDOFF_TOP)/msch_$(1).lib,$(HANDOFF_TOP)/msch.lef,\
  $(CELL_LIBS_$(1)) $(CHANNEL_VIEWS)/msch_channel_$(1).lib,$(HANDOFF_TOP)/msch.v,$(HANDOFF_TOP)/msch.spef,$(2))
compare_views = $(PYTHON) scripts/compare_views.py --margin $(CHECK_VIEWS_MARGIN)

CHECK_INPUTS := $(addprefix $(HANDOFF_CHANNEL)/msch_channel,.lef .v .spef .func.sdc $(HANDOFF_CORNERS:%=_%.lib)) \
  $(addprefix $(HANDOFF_TOP)/msch,.lef .v .spef .func.sdc $(HANDOFF_CORNERS:%=_%.lib)) \
  $(CHANNEL_VIEWS)/msch_channel_ss.lib $(CHANNEL_VIEWS)/msch_channel_tt.lib $(CHANNEL_VIEWS)/msch_channel_ff.lib \
  $(CHANNEL_REPORT) $(TOP_REPORT) $(CHANNEL_MACRO_LIB)

.PHONY: check-views check-views-fails
check-views:
	$(call handoff_require,$(CHECK_INPUTS))
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)/msch_channel $(VIEWS_CHECK_DIR)/msch
	$(foreach corner,$(HANDOFF_CORNERS),$(call check_channel,$(corner),$(corner),$(VIEWS_CHECK_DIR)/msch_channel))
	$(foreach corner,$(HANDOFF_CORNERS),$(call check_top,$(corner),$(VIEWS_CHECK_DIR)/msch))
	status=0; \
	$(compare_views) --level msch_channel --report $(CHANNEL_REPORT) --checks $(VIEWS_CHECK_DIR)/msch_channel || status=1; \
	$(compare_views) --level msch --report $(TOP_REPORT) --checks $(VIEWS_CHECK_DIR)/msch || status=1; \
	exit $$status

# The check must fail on the partition's FF timing view read as its SS view.
check-views-fails:
	$(call handoff_require,$(CHECK_INPUTS))
	rm -rf $(VIEWS_CHECK_DIR)/wrong_corner && mkdir -p $(VIEWS_CHECK_DIR)/wrong_corner
	$(call check_channel,ss,ff,$(VIEWS_CHECK_DIR)/wrong_corner)
	! $(compare_views) --level msch_channel --report $(CHANNEL_REPORT) --checks $(VIEWS_CHECK_DIR)/wrong_corner \
	  --corners ss > $(VIEWS_CHECK_DIR)/wrong_corner/compare.txt
	cat $(VIEWS_CHECK_DIR)/wrong_corner/compare.txt
	grep "^FAIL msch_channel ss output_setup: view" $(VIEWS_CHECK_DIR)/wrong_corner/compare.txt
