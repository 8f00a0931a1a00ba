# Hand-off views of both levels, written under build/handoff from each level's finished layout and sign-off run.
# No target here starts a layout stage or a sign-off run, so every input must already stand.

HANDOFF_DIR := build/handoff
HANDOFF_CHANNEL := $(HANDOFF_DIR)/$(CHANNEL_LEVEL)
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP_LEVEL)
HANDOFF_WORK := $(HANDOFF_DIR)/work/$(VARIANT)
# each level's hand-off files are named after the level of the variant, not after the module
name_msch_channel := $(CHANNEL_LEVEL)
name_msch := $(TOP_LEVEL)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PNR = $(PNR_CMD) -threads 4
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHANNEL_SIGNOFF := build/signoff/$(CHANNEL_LEVEL)
TOP_SIGNOFF := build/signoff/$(TOP_LEVEL)
CHANNEL_REPORT := $(CHANNEL_SIGNOFF)/report.json
TOP_REPORT := $(TOP_SIGNOFF)/report.json
CHANNEL_FINAL_ODB := $(VIEW_SOURCE).odb
CHANNEL_FINAL_DEF := $(CHANNEL_DIR)/final.def
TOP_FINAL_DEF := $(TOP_FINAL_DIR)/final.def
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
signoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(call upper,$(corner)).spef)
CHANNEL_VIEW_FILES := $(addprefix $(CHANNEL_VIEWS)/msch_channel,.lef .v .gds)
TOP_FINAL_FILES := $(TOP_FINAL_ODB) $(TOP_FINAL_DIR)/final.v $(TOP_FINAL_DEF) $(TOP_FINAL_DIR)/final.gds

# The inputs are read where they stand and are never prerequisites, so make can't send a level back through layout.
handoff_require = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done

# Each level's views come from its own sign-off run, the partition's right after its run, so that the top's layout
# and sign-off read the partition's signed-off views: partition, its sign-off and views, top, its sign-off and views.
.PHONY: handoff handoff-layout-channel handoff-layout-top handoff-sdc-channel handoff-sdc-top handoff-channel handoff-top
handoff: handoff-channel handoff-top

# netlists, parasitics and GDS
# The parasitics are sign-off's own extraction of each level, which its timing was judged on. The router's
# extraction moves a port's slack by up to 25 ps at the top and 15 ps in the partition, either way, and a view
# written from it carries that to the chip. On ASAP7 sign-off extracts every corner with one rule set, so one file
# a level is handed over, and the three must be equal.
signoff_spef_check = @for spef in $(call signoff_spefs,$(1)); do cmp -s $(1)/parasitics/SS.spef $$spef \
  || { echo "handoff: $$spef differs from $(1)/parasitics/SS.spef"; exit 1; }; done

handoff-layout-channel:
	$(call handoff_require,$(CHANNEL_REPORT) $(CHANNEL_FINAL_DEF) $(CHANNEL_VIEW_FILES) $(call signoff_spefs,$(CHANNEL_SIGNOFF)))
	$(PYTHON) flow/scripts/signoff_layout.py --report $(CHANNEL_REPORT) --layout $(CHANNEL_FINAL_DEF)
	$(call signoff_spef_check,$(CHANNEL_SIGNOFF))
	@mkdir -p $(HANDOFF_CHANNEL) $(HANDOFF_WORK)
	for file in $(CHANNEL_VIEW_FILES); do cp $$file $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)$${file##*/msch_channel}; done
	cp $(CHANNEL_SIGNOFF)/parasitics/SS.spef $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).spef
	$(PYTHON) flow/scripts/view_variant.py write --lef $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).lef --variant $(VARIANT) \
	  --entries $(ENTRIES) --sram $(CHANNEL_SRAM) --output $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).variant

handoff-layout-top:
	$(call handoff_require,$(TOP_REPORT) $(TOP_FINAL_FILES) $(call signoff_spefs,$(TOP_SIGNOFF)) \
	  $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).v $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).spef)
	$(PYTHON) flow/scripts/signoff_layout.py --report $(TOP_REPORT) --layout $(TOP_FINAL_DEF)
	$(call signoff_spef_check,$(TOP_SIGNOFF))
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	cp $(TOP_FINAL_DIR)/final.v $(HANDOFF_TOP)/$(TOP_LEVEL).v
	cp $(TOP_FINAL_DIR)/final.gds $(HANDOFF_TOP)/$(TOP_LEVEL).gds
	cp $(TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TOP)/$(TOP_LEVEL).spef
	cp $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).v $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).spef $(HANDOFF_TOP)/

# constraints of each level and mode, the corner chosen when they are read
# The arrivals at each clock's reference register are measured on the routed netlist of each level, mode and
# corner. The top times the partitions through the partition's signed-off views, as its layout and sign-off did.
handoff_libs_msch_channel = $(CELL_LIBS_$(1)) $(CHANNEL_MACRO_LIB)
handoff_libs_msch = $(CELL_LIBS_$(1)) $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)_$(1).lib

# $(call handoff_arrivals,LEVEL,MODE,CORNER)
define handoff_arrivals
	ARRIVAL_LEVEL=$(1) ARRIVAL_LIBS="$(strip $(call handoff_libs_$(1),$(3)))" ARRIVAL_NETLIST=$(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).v \
	ARRIVAL_SPEF=$(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).spef ARRIVAL_SDC=constraints/$(name_$(1)).$(2).sdc \
	ARRIVAL_OUTPUT=$(HANDOFF_WORK)/$(1)_$(2)_$(3).arrivals \
	  $(HANDOFF_PNR) flow/scripts/handoff_arrivals.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	  || (grep "^FAIL\|rror" $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; exit 1)

endef

# $(call handoff_constraints,LEVEL,MODE,REPORT)
define handoff_constraints
	$(PYTHON) flow/scripts/handoff_sdc.py --sdc constraints/$(name_$(1)).$(2).sdc --report $(3) --mode $(2) \
	  --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF_WORK)/$(1)_$(2)_$(corner).arrivals) \
	  --output $(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).$(2).sdc

endef

handoff-sdc-channel: handoff-layout-channel
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_arrivals,msch_channel,$(mode),$(corner))))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,msch_channel,$(mode),$(CHANNEL_REPORT)))

handoff-sdc-top: handoff-layout-top
	$(call handoff_require,$(HANDOFF_CORNERS:%=$(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)_%.lib))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_arrivals,msch,$(mode),$(corner))))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,msch,$(mode),$(TOP_REPORT)))

# timing views
# Each is written in a session with one corner loaded, from the functional constraints without their driving
# cells, which the model would otherwise count into every arc, and with the scan enable free, so that it also
# holds the shift arcs. Clocks are propagated and carry no source latency.
# $(call handoff_view,LEVEL,CORNER,DATABASE,VIEW)
define handoff_view
	sed '/set_driving_cell/d' $(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).func.sdc > $(HANDOFF_WORK)/$(1)_model_$(2).sdc
	SCAN_EN_FREE=1 VIEW_ODB=$(3) VIEW_SPEF=$(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).spef VIEW_CORNER=$(2) \
	VIEW_LIBS="$(strip $(call handoff_libs_$(1),$(2)))" VIEW_SDC=$(HANDOFF_WORK)/$(1)_model_$(2).sdc \
	VIEW_LIB=$(4) VIEW_LIBRARY=$(1)_$(2) \
	  $(HANDOFF_PNR) flow/scripts/top_views.tcl > $(HANDOFF_WORK)/$(1)_lib_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)_lib_$(2).log; exit 1)
	grep -q 'cell *( *"*$(1)"* *)' $(4)
endef

# partition
$(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)_%.lib: handoff-sdc-channel
	$(call handoff_require,$(CHANNEL_FINAL_ODB) $(CHANNEL_MACRO_LIB))
	$(call handoff_view,msch_channel,$*,$(CHANNEL_FINAL_ODB),$@)

handoff-channel: $(HANDOFF_CORNERS:%=$(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)_%.lib)

# The top counts each partition at the workload power of the partition's own sign-off run.
PARTITION_POWER = $(PYTHON) scripts/check_partition_power.py --report $(CHANNEL_REPORT) \
  --macro msch_channel
.PHONY: partition-power partition-power-fails
partition-power:
	$(PARTITION_POWER) --config signoff/$(TOP_LEVEL).toml

# The check must fail on the top's configuration with the figure 0.1 mW off.
partition-power-fails:
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) -c "import re, sys; text = open('signoff/$(TOP_LEVEL).toml').read(); \
	  print(re.sub(r'(macro_mw\.msch_channel = )([0-9.]+)', lambda m: m.group(1) + '%.2f' % (float(m.group(2)) + 0.1), text), end='')" \
	  > $(HANDOFF_WORK)/power_bad.toml
	! $(PARTITION_POWER) --config $(HANDOFF_WORK)/power_bad.toml > $(HANDOFF_WORK)/power_bad.txt
	grep "^FAIL partition power" $(HANDOFF_WORK)/power_bad.txt

# top: abstract and one timing view a corner
$(HANDOFF_TOP)/$(TOP_LEVEL).lef: FORCE
	$(call handoff_require,$(TOP_FINAL_ODB))
	@mkdir -p $(HANDOFF_WORK) $(dir $@)
	VIEW_ODB=$(TOP_FINAL_ODB) VIEW_LEF=$@ KEPT_TRACK_LAYER=M7 VIEW_SUPPLY_LAYERS="M8 M9" \
	  $(HANDOFF_PNR) flow/scripts/top_views.tcl > $(HANDOFF_WORK)/msch_lef.log 2>&1; status=$$?; \
	  grep "^top views\|^FAIL" $(HANDOFF_WORK)/msch_lef.log; exit $$status

$(HANDOFF_TOP)/$(TOP_LEVEL)_%.lib: handoff-sdc-top
	$(call handoff_require,$(TOP_FINAL_ODB) $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)_$*.lib)
	$(call handoff_view,msch,$*,$(TOP_FINAL_ODB),$@)

handoff-top: $(HANDOFF_TOP)/$(TOP_LEVEL).lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/$(TOP_LEVEL)_%.lib)

# read-back of the hand-off views
# Each level is timed in each mode at every corner on its own timing view and LEF in a wrapper, with the hand-off
# constraints, and on its routed netlist with the hand-off parasitics and the project's constraints. Each port's
# setup and hold slack in the view may read at most CHECK_MAX_OPTIMISM better than on the routed netlist, because
# the chip times against the views and an optimistic view hides a miss, and at most CHECK_MAX_PESSIMISM worse. The
# routed session's worst output slacks must equal sign-off's within CHECK_SIGNOFF_AGREEMENT. The views measured at
# most 3.0 ps better and 2.8 ps worse than the layout, both at the partition's inputs, the routed session at most
# 0.4 ps from sign-off, and a view of the wrong corner reads 130 ps or more better.
VIEWS_CHECK_DIR := $(HANDOFF_DIR)/check/$(VARIANT)
CHECK_MAX_OPTIMISM := 5
CHECK_MAX_PESSIMISM := 25
CHECK_SIGNOFF_AGREEMENT := 2
# Sign-off's parasitics leave 35 drivers of the partition and 2 of the top unannotated, so more than 100 means
# a SPEF went unread.
CHECK_MAX_UNANNOTATED := 100
# The resets are bounded by set_max_delay alone, which leaves them without an input delay and a check in the view.
CHECK_UNTIMED_msch := rst_n presetn u_msch/rst_n u_msch/presetn
CHECK_UNTIMED_msch_channel :=
# The hand-off constraints name the kit's BUFx2 as every port's driver, so its library is read with the view.
driver_lib = $(filter %_INVBUF_RVT_$(call upper,$(1))_nldm_220122.lib.gz,$(CELL_LIBS_$(1)))

# $(call check_session,LEVEL,MODE,CORNER,VIEW_LIB,FOLDER)
# The SRAM derate of the partition's constraints finds no SRAM in the view, which holds the SRAMs inside the model.
define check_session
	CHECK_KIND=routed CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_REPORTS=$(5) \
	CHECK_LIBS="$(strip $(call handoff_libs_$(1),$(3)))" CHECK_NETLISTS=$(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).v \
	CHECK_SPEF=$(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).spef CHECK_SDC=constraints/$(name_$(1)).$(2).sdc \
	CHECK_MAX_UNANNOTATED=$(CHECK_MAX_UNANNOTATED) \
	  $(HANDOFF_PNR) scripts/check_views.tcl > $(5)/routed_$(2)_$(3).log 2>&1 \
	  || (grep "^FAIL\|rror" $(5)/routed_$(2)_$(3).log; exit 1)
	CHECK_KIND=view CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_REPORTS=$(5) \
	CHECK_LIBS="$(4) $(call driver_lib,$(3))" CHECK_LEFS="$(TECH_LEF) $(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).lef" \
	CHECK_SDC=$(HANDOFF_DIR)/$(name_$(1))/$(name_$(1)).$(2).sdc CHECK_UNTIMED="$(CHECK_UNTIMED_$(1))" \
	  $(HANDOFF_PNR) scripts/check_views.tcl > $(5)/view_$(2)_$(3).log 2>&1 \
	  || (grep "^FAIL\|rror" $(5)/view_$(2)_$(3).log; exit 1)
	! grep "not found\|does nothing" $(5)/routed_$(2)_$(3).log $(5)/view_$(2)_$(3).log \
	  | grep -v "cell '\*/fakeregfile_\*' not found"

endef

check_level = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call check_session,$(1),$(mode),$(corner),$(HANDOFF_DIR)/$(name_$(1))/$(name_$(1))_$(corner).lib,$(VIEWS_CHECK_DIR)/$(1))))
compare_views = $(PYTHON) scripts/compare_views.py --optimism $(CHECK_MAX_OPTIMISM) \
  --pessimism $(CHECK_MAX_PESSIMISM) --agreement $(CHECK_SIGNOFF_AGREEMENT)

CHECK_INPUTS := $(foreach level,msch_channel msch,$(addprefix $(HANDOFF_DIR)/$(name_$(level))/$(name_$(level)),.lef .v .spef \
    $(HANDOFF_MODES:%=.%.sdc) $(HANDOFF_CORNERS:%=_%.lib))) \
  $(CHANNEL_REPORT) $(TOP_REPORT) $(CHANNEL_MACRO_LIB)

.PHONY: check-views check-views-fails check-views-fails-optimistic
check-views:
	$(call handoff_require,$(CHECK_INPUTS))
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)/msch_channel $(VIEWS_CHECK_DIR)/msch
	$(call check_level,msch_channel)
	$(call check_level,msch)
	status=0; \
	$(compare_views) --level msch_channel --report $(CHANNEL_REPORT) --checks $(VIEWS_CHECK_DIR)/msch_channel \
	  > $(VIEWS_CHECK_DIR)/msch_channel/compare.txt || status=1; \
	$(compare_views) --level msch --report $(TOP_REPORT) --checks $(VIEWS_CHECK_DIR)/msch \
	  --untimed $(CHECK_UNTIMED_msch) > $(VIEWS_CHECK_DIR)/msch/compare.txt || status=1; \
	cat $(VIEWS_CHECK_DIR)/msch_channel/compare.txt $(VIEWS_CHECK_DIR)/msch/compare.txt; exit $$status

# The check must fail on the partition's FF timing view read as its SS view.
check-views-fails:
	$(call handoff_require,$(CHECK_INPUTS))
	rm -rf $(VIEWS_CHECK_DIR)/wrong_corner && mkdir -p $(VIEWS_CHECK_DIR)/wrong_corner
	$(call check_session,msch_channel,func,ss,$(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)_ff.lib,$(VIEWS_CHECK_DIR)/wrong_corner)
	! $(compare_views) --level msch_channel --report $(CHANNEL_REPORT) --checks $(VIEWS_CHECK_DIR)/wrong_corner \
	  --modes func --corners ss > $(VIEWS_CHECK_DIR)/wrong_corner/compare.txt
	cat $(VIEWS_CHECK_DIR)/wrong_corner/compare.txt
	grep "^FAIL msch_channel func ss output_setup: " $(VIEWS_CHECK_DIR)/wrong_corner/compare.txt

# The check must fail on a copy of the partition's SS timing view whose clock-to-output delays are 10 ps shorter.
OPTIMISTIC_DIR := $(VIEWS_CHECK_DIR)/optimistic
check-views-fails-optimistic:
	$(call handoff_require,$(CHECK_INPUTS))
	rm -rf $(OPTIMISTIC_DIR) && mkdir -p $(OPTIMISTIC_DIR)
	$(PYTHON) scripts/faster_view.py --faster 10 $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL)_ss.lib \
	  $(OPTIMISTIC_DIR)/msch_channel_ss.lib
	$(call check_session,msch_channel,func,ss,$(OPTIMISTIC_DIR)/msch_channel_ss.lib,$(OPTIMISTIC_DIR))
	! $(compare_views) --level msch_channel --report $(CHANNEL_REPORT) --checks $(OPTIMISTIC_DIR) \
	  --modes func --corners ss > $(OPTIMISTIC_DIR)/compare.txt
	cat $(OPTIMISTIC_DIR)/compare.txt
	grep "^FAIL msch_channel func ss output_setup .*ps optimistic$$" $(OPTIMISTIC_DIR)/compare.txt

# abstract of each level against another build's, whose LEFs stand in the folder ABSTRACT_BASE
# Outline, pins, pin order, pin layers and pin shapes must be equal; obstructions may differ.
.PHONY: abstract-compare abstract-compare-fails
abstract-compare:
	@test -n "$(ABSTRACT_BASE)" || { echo "abstract: name the other build's LEF folder in ABSTRACT_BASE"; exit 1; }
	$(call handoff_require,$(ABSTRACT_BASE)/$(CHANNEL_LEVEL).lef $(ABSTRACT_BASE)/$(TOP_LEVEL).lef \
	  $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).lef $(HANDOFF_TOP)/$(TOP_LEVEL).lef)
	$(PYTHON) scripts/compare_abstract.py $(ABSTRACT_BASE)/$(CHANNEL_LEVEL).lef $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).lef
	$(PYTHON) scripts/compare_abstract.py $(ABSTRACT_BASE)/$(TOP_LEVEL).lef $(HANDOFF_TOP)/$(TOP_LEVEL).lef

# The block's and the partition's hand-off LEFs of each variant stay its release's byte for byte: their SHA-256
# stand in ABSTRACT_RELEASE_SUMS, release 1.3's from run 025's build for the 900 MHz grade. The six-entry
# derivative has no release yet.
ABSTRACT_RELEASE_SUMS_900 := flow/release_1_3_lef.sha256
ABSTRACT_RELEASE_SUMS := $(ABSTRACT_RELEASE_SUMS_$(VARIANT))
.PHONY: abstract-release abstract-release-fails
abstract-release:
	@test -n "$(ABSTRACT_RELEASE_SUMS)" || { echo "FAIL abstract: variant $(VARIANT) has no released abstract"; exit 1; }
	$(call handoff_require,$(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).lef $(HANDOFF_TOP)/$(TOP_LEVEL).lef)
	grep -v '^#' $(ABSTRACT_RELEASE_SUMS) | sha256sum -c -

# The check must fail on the block's LEF with one pin shape moved.
abstract-release-fails:
	@test -n "$(ABSTRACT_RELEASE_SUMS)" || { echo "FAIL abstract: variant $(VARIANT) has no released abstract"; exit 1; }
	$(call handoff_require,$(HANDOFF_TOP)/$(TOP_LEVEL).lef)
	@mkdir -p $(HANDOFF_WORK)/release_lef
	sed '0,/^ *RECT /s/\(^ *RECT\)  *[0-9.]*/\1 0.5/' $(HANDOFF_TOP)/$(TOP_LEVEL).lef > $(HANDOFF_WORK)/release_lef/$(TOP_LEVEL).lef
	grep ' $(HANDOFF_TOP)/$(TOP_LEVEL).lef$$' $(ABSTRACT_RELEASE_SUMS) \
	  | sed 's| $(HANDOFF_TOP)/| $(HANDOFF_WORK)/release_lef/|' > $(HANDOFF_WORK)/release_lef/sums
	! sha256sum -c $(HANDOFF_WORK)/release_lef/sums > $(HANDOFF_WORK)/release_lef/check.txt 2>&1
	grep "$(TOP_LEVEL).lef: FAILED" $(HANDOFF_WORK)/release_lef/check.txt

# The comparison must fail on the partition's LEF with one pin shape moved.
abstract-compare-fails:
	$(call handoff_require,$(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).lef)
	@mkdir -p $(HANDOFF_WORK)
	sed '0,/^ *RECT /s/\(^ *RECT\)  *[0-9.]*/\1 0.5/' $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).lef > $(HANDOFF_WORK)/moved_pin.lef
	! $(PYTHON) scripts/compare_abstract.py $(HANDOFF_CHANNEL)/$(CHANNEL_LEVEL).lef $(HANDOFF_WORK)/moved_pin.lef \
	  > $(HANDOFF_WORK)/moved_pin.txt
	grep "^FAIL abstract: msch_channel .*: shapes" $(HANDOFF_WORK)/moved_pin.txt
