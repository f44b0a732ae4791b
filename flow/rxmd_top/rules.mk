TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

FLOW_HOME ?= /opt/orfs/flow
OR_SEED ?= 1
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
TOP_THREADS = 4

TOP_BUILD = $(TOP_ROOT)/build/top-flow
TOP_RESULTS = $(TOP_ROOT)/build/orfs/results/asap7/rxmd_top/base
TOP_LANE_RESULTS = $(TOP_ROOT)/build/orfs/results/asap7/rxmd_lane/base
LANE_VIEWS ?= $(TOP_BUILD)/lane
TOP_PLAN = $(TOP_BUILD)/plan/floorplan.mk

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
           WORK_HOME=$(TOP_ROOT)/build/orfs FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) OR_SEED=$(OR_SEED) \
           DONT_USE_CELLS='$(DONT_USE_CELLS)' LANE_VIEWS=$(LANE_VIEWS)

.PHONY: synth-top place-top cts-top shift-hold-top shift-hold-grt-top finish-top top-% abstract-lane check-floorplan check-test-controls check-test-controls-placed check-floorplan-routed

synth-top:
	$(TOP_ORFS) synth

# a new plan invalidates the floorplan, so ORFS restarts there
$(TOP_PLAN): $(TOP_RESULTS)/1_synth.odb $(LANE_VIEWS)/rxmd_lane.lef $(TOP_FLOW_DIR)/plan.tcl
	mkdir -p $(dir $@)
	TOP_PLAN_DIR=$(dir $@) TOP_SYNTH_ODB=$(TOP_RESULTS)/1_synth.odb openroad -exit -no_init -threads $(TOP_THREADS) -log $(dir $@)plan.log $(TOP_FLOW_DIR)/plan.tcl
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb

place-top:
	$(TOP_ORFS) synth
	$(MAKE) -j1 --no-print-directory -f $(TOP_FLOW_DIR)/rules.mk $(TOP_PLAN)
	$(TOP_ORFS) place

cts-top: place-top
	$(TOP_ORFS) cts
	$(MAKE) -j1 --no-print-directory -f $(TOP_FLOW_DIR)/rules.mk shift-hold-top

# hold under the shift constraints, on the clock tree and on the global route
shift-hold-top:
	cp $(TOP_ROOT)/constraints/rxmd_top_shift.sdc $(TOP_RESULTS)/4_cts_shift.sdc
	SHIFT_STAGE_DB=4_cts.odb SHIFT_SDC_NAME=4_cts_shift.sdc \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

shift-hold-grt-top:
	cp $(TOP_ROOT)/constraints/rxmd_top_shift.sdc $(TOP_RESULTS)/4_cts_shift.sdc
	SHIFT_STAGE_DB=5_1_grt.odb SHIFT_SDC_NAME=4_cts_shift.sdc \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold

# the step rewrites 5_1_grt.odb, so a mark of its own tells whether it ran on the current route
$(TOP_RESULTS)/5_1_shift_hold.done: $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) -j1 --no-print-directory -f $(TOP_FLOW_DIR)/rules.mk shift-hold-grt-top
	touch $@

finish-top: cts-top
	$(TOP_ORFS) grt
	$(MAKE) -j1 --no-print-directory -f $(TOP_FLOW_DIR)/rules.mk $(TOP_RESULTS)/5_1_shift_hold.done
	$(TOP_ORFS) finish

# any other ORFS target of the top, such as top-do-4_cts
top-%:
	$(TOP_ORFS) $*

# lane views from its final, clock-tree or placed database, one corner a session
# the final stage writes no SDC of its own, so its views take the one from the fill step
LANE_SDC_STAGE = $(if $(filter 6_final,$(LANE_STAGE)),6_1_fill,$(LANE_STAGE))
LANE_STAGE = $(if $(wildcard $(TOP_LANE_RESULTS)/6_final.odb),6_final,$(if $(wildcard $(TOP_LANE_RESULTS)/4_cts.odb),4_cts,3_place))

abstract-lane:
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  LANE_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LANE_VIEW_DIR=$(LANE_VIEWS) \
	  LANE_ODB=$(TOP_LANE_RESULTS)/$(LANE_STAGE).odb LANE_SDC=$(TOP_LANE_RESULTS)/$(LANE_SDC_STAGE).sdc \
	  LANE_SPEF=$(TOP_LANE_RESULTS)/$(LANE_STAGE).spef \
	  openroad -exit -no_init -threads $(TOP_THREADS) -log $(LANE_VIEWS)/abstract_$$corner.log \
	    $(TOP_FLOW_DIR)/lane_abstract.tcl || exit 1; \
	done

check-floorplan:
	openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_ROOT)/scripts/check_floorplan.tcl

# no flop may drive a scan enable, a clock gate's test enable or a clock mux select
check-test-controls:
	LANE_LIB=$(LANE_VIEWS)/rxmd_lane_slow.lib \
	  openroad -exit -no_init -threads 1 $(TOP_ROOT)/scripts/check_test_controls.tcl

check-test-controls-placed:
	LANE_ODB=$(TOP_LANE_RESULTS)/3_place.odb TOP_ODB=$(TOP_RESULTS)/3_place.odb LANE_LIB=$(LANE_VIEWS)/rxmd_lane_slow.lib \
	  openroad -exit -no_init -threads 1 $(TOP_ROOT)/scripts/check_test_controls.tcl

check-floorplan-routed:
	LANE_ODB=$(TOP_LANE_RESULTS)/6_final.odb TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_ROOT)/scripts/check_floorplan.tcl
