LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)

include $(PROJECT_ROOT)/flow/common/settings.mk

export DESIGN_NAME = rxmd_lane
export DESIGN_NICKNAME = rxmd_lane

# sources
TOP_ONLY = rxmd_top rxmd_core_reset rxmd_reset_seq rxmd_align rxmd_rbuf rxmd_rbuf_ram \
           rxmd_coef_store rxmd_coef_ram rxmd_apb rxmd_regs
export VERILOG_FILES = $(filter-out $(TOP_ONLY:%=$(PROJECT_ROOT)/rtl/%.v),$(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rxmd_lane_func.sdc

# floorplan
export DIE_AREA = 0 0 72.576 157.95
export CORE_AREA = 0.54 0.54 72.036 157.41
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.65

# clock tree, the rclk mux's scan side is rebuilt before the repairs
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
