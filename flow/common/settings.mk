COMMON_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export COMMON_FLOW_DIR = $(COMMON_FLOW)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# timing corners, macros append their views to both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan and placement
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/global_place.tcl

# clock tree, the flow drops SDC_FILE after synthesis
export DESIGN_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(COMMON_FLOW)/cts.tcl

# repair, hold inside a lane reads up to 6 ps worse in flat timing at the top
export HOLD_SLACK_MARGIN = 10
# setup at sign-off read up to 10 ps worse than the flow's repair at global routing
export SETUP_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1

# clock tree, LVT buffers on M5 and M6 with double spacing on the upper half of the tree
# (the width tables of M5 and M6 allow no double width)
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L

# routing
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/pre_global_route.tcl

# The kit has no antenna rules and no diode cell, so the repair after detailed routing finds nothing
# to insert and only routes the whole block a second time.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
