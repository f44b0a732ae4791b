TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

include $(PROJECT_ROOT)/flow/common/settings.mk

export DESIGN_NAME = rxmd_top
export DESIGN_NICKNAME = rxmd_top

# sources, the lanes come in as hardened views
TOP_UNITS = rxmd_top rxmd_core_reset rxmd_reset_seq rxmd_align rxmd_rbuf rxmd_rbuf_ram \
            rxmd_coef_store rxmd_coef_ram rxmd_apb rxmd_regs \
            rxmd_sync rxmd_reset_sync rxmd_clock_mux rxmd_clock_gate
export VERILOG_FILES = $(TOP_UNITS:%=$(PROJECT_ROOT)/rtl/%.v)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rxmd_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# with SLVT offered, synthesis gave it 28% of the top's cells against a limit of 25%
export ASAP7_USE_VT = RVT LVT

# lane views and memories
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/top-flow/lane
export LANE_GDS ?= $(PROJECT_ROOT)/build/orfs/results/asap7/rxmd_lane/base/6_final.gds
MEMORIES = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(MEMORIES:%=$(PLATFORM_DIR)/lef/%.lef) $(LANE_VIEWS)/rxmd_lane.lef
export ADDITIONAL_LIBS = $(MEMORIES:%=$(PLATFORM_DIR)/lib/NLDM/%.lib) $(LANE_VIEWS)/rxmd_lane_slow.lib
SLOW_LIB_FILES += $(MEMORIES:%=$(PLATFORM_DIR)/lib/NLDM/%.lib) $(LANE_VIEWS)/rxmd_lane_slow.lib
FAST_LIB_FILES += $(MEMORIES:%=$(PLATFORM_DIR)/lib/NLDM/%.lib) $(LANE_VIEWS)/rxmd_lane_fast.lib

# floorplan, sizes come from the plan that follows synthesis
export TOP_PLAN_DIR = $(PROJECT_ROOT)/build/top-flow/plan
-include $(TOP_PLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl

# the hook places every macro and draws its halos as blockages, so the macro placer finds
# nothing to move, and its own halo only has to let a fixed lane fit the core
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60

# The top's chains pass through the lanes, so the top stitches its own flops behind them in a hook
# of its own, after moving stray core registers back into the column.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Leaves of at most 12 registers within 25 um, against the stock 30 within 50 um, keep the clock slew
# at the registers under 30 ps at SS once post_cts.tcl has moved each leaf buffer among its registers.
export CTS_ARGS := $(CTS_ARGS) -sink_clustering_size 12 -sink_clustering_max_diameter 25

# repair margins
# In run make-signoff-2 the repair at global routing left 7.7 ps of setup slack, and sign-off read
# -19.7 ps on the extracted wires, on long nets from the memories' side of the column to the registers'
# side. Slew at sign-off reached 0.44 ns against the 0.32 ns limit on 23 pins that the repair had left
# under it. The top repairs setup with 40 ps to spare.
# With 30% of slew margin, run make-signoff-4 left one pin at 0.350 ns on the extracted wires, at the
# end of a chain of BUFx2 along the 300 um APB address path, where 34.4 fF of wire sat on the last one.
# A net that the repair held under 224 ps thus read at least 1.56 times that after routing, and the top
# repairs slew with 45% to spare.
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 45

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl

# layout, the memories have no GDS of their own and the lanes come from their own run
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(LANE_GDS)
