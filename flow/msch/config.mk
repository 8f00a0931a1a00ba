# msch, the block top, in OpenROAD-flow-scripts
export PLATFORM = asap7
export DESIGN_NAME = msch
export DESIGN_NICKNAME = msch

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export TOP_SCRIPTS = $(PROJECT_ROOT)/flow/msch
export VARIANT ?= 900
export CHANNEL_LEVEL ?= msch_channel_$(VARIANT)
export TOP_LEVEL ?= msch_$(VARIANT)
export TOP_BUILD ?= $(PROJECT_ROOT)/build/$(TOP_LEVEL)
export CHANNEL_BUILD ?= $(PROJECT_ROOT)/build/$(CHANNEL_LEVEL)

# design
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/msch.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(TOP_LEVEL).func.sdc
export SCAN_EN_FREE = 1

# libraries
# The partition enters by its LEF and one timing view a corner, from the folder that TOP_VIEWS names.
export TOP_VIEWS ?= $(TOP_BUILD)/abstract
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(CHANNEL_LEVEL).lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/$(CHANNEL_LEVEL)_ss.lib
export ADDITIONAL_GDS = $(CHANNEL_BUILD)/final.gds
export GDS_ALLOW_EMPTY = fake.*

# corners
# Setup is repaired at SS, hold at SS and FF, each with the partition's view of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/$(CHANNEL_LEVEL)_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/$(CHANNEL_LEVEL)_ff.lib

# floorplan
# Sizes in um: the strip along the north and south edges for the port buffers, the spine between the rows, the
# channels between partitions and the margin at the east and west ends.
export TOP_EDGE_STRIP = 4
export TOP_SPINE = 20
export TOP_CHANNEL = 10
export TOP_END_MARGIN = 5
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export KEPT_TRACK_LAYER = M7
export KEPT_BAND_PERIOD = 64
export KEPT_BAND_TRACKS = 16
# The row halo beside a partition covers half of the widest channel and the end margins, so no row too short
# for a tap is left in a channel.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
# Chains 16 and 17 run through the top's clk flops and chain 18 through its pclk flops.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out

# placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export SCAN_STITCH_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/place_repair_done.tcl
# Slew is repaired only on the placement's estimates (the repair after global routing is timing alone), so it
# keeps a fifth of each limit in hand for the routed wire; two long configuration nets across the spine came out
# 12% over the limit without it.
export SLEW_MARGIN = 20

# spare cells
# One cluster every 16 um along the spine's centre leaves no spine cell farther than 20 um from a spare of each
# kind. The batch controller gets one more where its registers are densest. The APB slave gets four clusters of
# gates, sized by release 1.1's change of its TIMEOUT and ID registers, which mapped onto the spare kinds needs
# 8 NAND2, 13 NOR2, 4 INV, 1 AOI22, 4 OAI22 and 6 AND2 within reach of its registers, and two spare flops each, which
# take the clock of the nearest register, pclk, so eight pclk flops stand within reach for a change with state.
export SPARE_CLUSTER = tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1 nand2 NAND2x1_ASAP7_75t_R 1 \
  nor2 NOR2x1_ASAP7_75t_R 1 inv INVx1_ASAP7_75t_R 1 aoi22 AOI22x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 \
  xor2 XOR2x1_ASAP7_75t_R 1 buf BUFx4f_ASAP7_75t_R 1 and2 AND2x2_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 1
export SPARE_GATE_CLUSTER = tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1 nand2 NAND2x1_ASAP7_75t_R 2 \
  nor2 NOR2x1_ASAP7_75t_R 4 inv INVx1_ASAP7_75t_R 1 aoi22 AOI22x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 \
  and2 AND2x2_ASAP7_75t_R 2 flop SDFHx1_ASAP7_75t_R 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTER_WIDTH = 2.6
export SPARE_AREA = spine
export SPARE_PITCH_X = 16
export SPARE_PITCH_Y = 16
export SPARE_DENSE = u_apb_regs.* 4 SPARE_GATE_CLUSTER u_batch_ctrl.* 1 SPARE_CLUSTER
# the variant's own settings
include $(PROJECT_ROOT)/flow/msch/$(VARIANT).mk

# clock tree
# The trunk and the spine taps are the block's own (clock_trunk.tcl); the tree builder grows the trees under the
# taps, the clock gates and the APB clock, and the spine taps are then delayed to the partitions' mean arrival.
export TOP_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_STAGE = 32
export CLOCK_VIEW_LIB = $(TOP_VIEWS)/$(CHANNEL_LEVEL)_ss.lib
export CLOCK_TREE_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_TREE_MAX_SKEW = 0
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 30 ps after placement, the tree and global route, for what routing and extraction take.
export SETUP_SLACK_MARGIN = 30
export SCAN_OUTPUT_DELAY_CHAINS = 16 17
export SCAN_OUTPUT_DELAY_STAGES = 6

# routing
# The flow's repair after global routing is replaced by timing repair alone (route_repair.tcl). Its design repair
# buffers nearly every net that runs into or over a partition for sharper edges against crosstalk, which no limit
# asks for, and those buffers overflowed the spine.
export FASTROUTE_TCL = $(TOP_SCRIPTS)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_repair.tcl
# Every clock net of the core clock's trunk and upper tree is held to M6 and M7.
export TRUNK_LAYERS = M6-M7
export TRUNK_ROUTING_TCL = $(PROJECT_ROOT)/tools/trunk_routing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(TRUNK_ROUTING_TCL)
export OR_SEED = 1

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/mesh_rc.tcl
