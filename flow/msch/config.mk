# msch, the block top, in OpenROAD-flow-scripts
export PLATFORM = asap7
export DESIGN_NAME = msch
export DESIGN_NICKNAME = msch

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export TOP_SCRIPTS = $(PROJECT_ROOT)/flow/msch
export TOP_BUILD ?= $(PROJECT_ROOT)/build/msch

# design
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/msch.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/msch.func.sdc
export SCAN_EN_FREE = 1

# libraries
# The partition enters by its abstract and its slow timing view.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(TOP_BUILD)/abstract/msch_channel.lef
export ADDITIONAL_LIBS = $(TOP_BUILD)/abstract/msch_channel_ss.lib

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
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/mesh_rc.tcl
