# msch_channel, the channel partition, in OpenROAD-flow-scripts
export PLATFORM = asap7
export DESIGN_NAME = msch_channel
export DESIGN_NICKNAME = msch_channel

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export VARIANT ?= 900
export CHANNEL_LEVEL ?= msch_channel_$(VARIANT)
export CHANNEL_BUILD ?= $(PROJECT_ROOT)/build/$(CHANNEL_LEVEL)

# design
export CHANNEL_SRAM ?= fakeregfile_64x64
export SYNTH_NETLIST_FILES = $(CHANNEL_BUILD)/synth/msch_channel.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(CHANNEL_LEVEL).func.sdc
export SCAN_EN_FREE = 1

# libraries
# RVT comes first, so taps, ties, fill and hold buffers are RVT; synthesis mixes all three thresholds.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(CHANNEL_SRAM).lef
export ADDITIONAL_LIBS = $(CHANNEL_BUILD)/macros/$(CHANNEL_SRAM).lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# Setup is repaired at SS and hold at SS and FF. The SRAM has one typical view, which stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# floorplan
# The core of each variant is set in its own file.
include $(PROJECT_ROOT)/flow/msch_channel/$(VARIANT).mk
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_MARGIN_SITES = 20
export FLOORPLAN_MARGIN_ROWS = 4
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export KEPT_TRACK_LAYER = M6
export KEPT_BAND_PERIOD = 80
export KEPT_BAND_TRACKS = 16
export MACRO_ROWS_HALO_X = 2
export SRAM_PIN_TRACK_OFFSET = 0.017
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 4
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_IN_BUFFER = BUFx2_ASAP7_75t_R

# placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# spare cells
# A cluster in every 15 um box of the core leaves no logic cell farther than 20 um from a spare of each kind. The
# pick loop and the bank timers get a second cluster in the boxes where their registers are densest.
export SPARE_CLUSTER = tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1 nand2 NAND2x1_ASAP7_75t_R 2 \
  nor2 NOR2x1_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 2 aoi22 AOI22x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 \
  xor2 XOR2x1_ASAP7_75t_R 1 buf BUFx4f_ASAP7_75t_R 1 and2 AND2x2_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTER_WIDTH = 2.6
export SPARE_AREA = core
export SPARE_PITCH_X = 15
export SPARE_PITCH_Y = 15
export SPARE_DENSE = u_channel_picker.* 5 SPARE_CLUSTER u_bank_timers.* 3 SPARE_CLUSTER
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# clock tree
export CHANNEL_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers, a few hundred cells, to bring the insertion delay under 250 ps at SS.
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_STAGES = 2
export CLOCK_TREE_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# No skew on purpose: the tree builder would otherwise spend up to the limit on data paths.
export CLOCK_TREE_MAX_SKEW = 0
# Balance of the leaves (flow/scripts/clock_balance.tcl): buffers with the delay each is counted at in front of a
# clock driver, no aim later than 232 ps so the insertion delay stays under 250 ps, and LVT for a leaf's own driver
# where the leaf is still 6 ps early.
export CLOCK_BALANCE_BUFFERS = 17 BUFx2_ASAP7_75t_SL 22 BUFx2_ASAP7_75t_L 27 BUFx2_ASAP7_75t_R
export CLOCK_BALANCE_OVER = -2
export CLOCK_BALANCE_STEP = 15
export CLOCK_BALANCE_ROUNDS = 6
export CLOCK_BALANCE_LATEST = 232
export CLOCK_BALANCE_VT_STEPS = 6 L
export CLOCK_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
export MIN_CLK_ROUTING_LAYER = M5
# Hold is repaired to 15 ps at both corners, because flat timing of the block reads hold inside a partition a few
# ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 15
# Setup is repaired to 60 ps at the tree and at global route, which leaves room for what routing and extraction take
# (18 ps from tree to sign-off in release 1.3): repair then gives the pick loop faster thresholds and drive.
export SETUP_SLACK_MARGIN = 60

# routing
export TRUNK_LAYERS = M5-M6
export TRUNK_ROUTING_TCL = $(PROJECT_ROOT)/tools/trunk_routing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(TRUNK_ROUTING_TCL)
export OR_SEED = 1
