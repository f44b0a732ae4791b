FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 6
OR_SEED = 1

# DFFHQx4 and DFFLQx4 have no scan twin. The list goes on make's command line because the platform
# overwrites one from a design config.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# the lane's work folder can be moved for a trial run, ORFS_WORK=/some/folder
ORFS_WORK = $(CURDIR)/build/orfs
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
       NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) DONT_USE_CELLS='$(DONT_USE_CELLS)'

LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rxmd_lane/config.mk
LANE_RESULTS = $(ORFS_WORK)/results/asap7/rxmd_lane/base
LANE_LOGS = $(ORFS_WORK)/logs/asap7/rxmd_lane/base
LANE_REPORTS = $(ORFS_WORK)/reports/asap7/rxmd_lane/base

.PHONY: bench-runs proofs views views-lane views-top fe-pin-order fe-pin-order-write signoff power-sources shift-hold-lane scan-shift-lane scan-shift-top flat-timing level-timing clock-report gray-report exception-endpoints xprop ci ci-function-lane ci-function-top ci-physical early-top ci-flow synth-lane floorplan-lane place-lane cts-lane route-lane shift-hold-grt-lane finish-lane early-lane picture-lane pictures

# CI: sign-off's function checks of each level beside the physical chain, at pinned core counts
CI_FUNCTION_CORES = 4

ci:
	$(MAKE) --no-print-directory -j3 ci-function-lane ci-function-top ci-physical

ci-function-lane:
	signoff run signoff/rxmd_lane.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/ci/lane-function

ci-function-top:
	signoff run signoff/rxmd_top.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/ci/top-function

ci-physical:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early-lane
	$(LANE) place
	$(MAKE) --no-print-directory abstract-lane
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory early-top
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-test-controls-placed

# lane stages
synth-lane:
	$(LANE) synth

floorplan-lane:
	$(LANE) floorplan

place-lane:
	$(LANE) place

cts-lane:
	$(LANE) cts
	$(MAKE) --no-print-directory shift-hold-lane

# hold under the shift constraints, on the clock tree and on the global route
shift-hold-lane:
	cp constraints/rxmd_lane_shift.sdc $(LANE_RESULTS)/4_cts_shift.sdc
	SHIFT_STAGE_DB=4_cts.odb SHIFT_SDC_NAME=4_cts_shift.sdc \
	  $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

shift-hold-grt-lane:
	cp constraints/rxmd_lane_shift.sdc $(LANE_RESULTS)/4_cts_shift.sdc
	SHIFT_STAGE_DB=5_1_grt.odb SHIFT_SDC_NAME=4_cts_shift.sdc \
	  $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold

route-lane:
	$(LANE) grt
	$(MAKE) --no-print-directory $(LANE_RESULTS)/5_1_shift_hold.done
	$(LANE) route

# the step rewrites 5_1_grt.odb, so a mark of its own tells whether it ran on the current route
$(LANE_RESULTS)/5_1_shift_hold.done: $(LANE_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory shift-hold-grt-lane
	touch $@

finish-lane: route-lane
	$(LANE) finish

# any other ORFS target of the lane, such as lane-clean_place or lane-gui_3_place
lane-%:
	$(LANE) $*

# constraint and placement check of the lane
CHECK_ODB = $(LANE_RESULTS)/3_3_place_gp.odb
CHECK_SDC = $(CURDIR)/constraints/rxmd_lane_func.sdc

ci-flow:
	$(LANE) synth
	$(LANE) floorplan
	$(LANE) 3_3_place_gp
	CHECK_ODB_FILE=$(abspath $(CHECK_ODB)) CHECK_SDC_FILE=$(abspath $(CHECK_SDC)) \
	  $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=ci_check
	@if grep -E '\[WARNING STA-0[0-9]+\].* not found' $(LANE_LOGS)/*.log; then \
	  echo "check failed: an SDC name matches nothing"; exit 1; fi

picture-lane:
	PICTURE_ODB=$(LANE_RESULTS)/3_3_place_gp.odb PICTURE_PPM=$(LANE_REPORTS)/3_3_place_gp.ppm \
	  openroad -exit -no_init -threads 1 flow/rxmd_lane/picture.tcl
	convert $(LANE_REPORTS)/3_3_place_gp.ppm $(LANE_REPORTS)/3_3_place_gp.png
	rm $(LANE_REPORTS)/3_3_place_gp.ppm

# routing, clock-tree and placement-density pictures of both final databases
# PICTURE_RUN=name puts the run's name into each picture's comment
PICTURE_LANE_RESULTS = $(LANE_RESULTS)
PICTURE_TOP_RESULTS = $(ORFS_WORK)/results/asap7/rxmd_top/base
PICTURE_DIR = $(CURDIR)/build/pictures
PICTURE_RUN =
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 1 flow/common/layout_pictures.tcl

pictures:
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(PICTURE_LANE_RESULTS)/6_final.odb PICTURE_PREFIX=$(PICTURE_DIR)/rxmd_lane PICTURE_WIDTH=600 \
	  PICTURE_CLOCKS='rclk 4 core_clk 2' $(PICTURE) > $(PICTURE_DIR)/rxmd_lane.log 2>&1 || \
	  { tail -n 5 $(PICTURE_DIR)/rxmd_lane.log; exit 1; }
	PICTURE_ODB=$(PICTURE_TOP_RESULTS)/6_final.odb PICTURE_PREFIX=$(PICTURE_DIR)/rxmd_top PICTURE_WIDTH=1000 \
	  PICTURE_CLOCKS='core_clk 2 pclk 3 $(foreach lane,0 1 2 3 4 5 6 7,rclk$(lane) 4)' $(PICTURE) > $(PICTURE_DIR)/rxmd_top.log 2>&1 || \
	  { tail -n 5 $(PICTURE_DIR)/rxmd_top.log; exit 1; }
	for level in rxmd_lane rxmd_top; do \
	  for view in route clocks density; do \
	    test -s $(PICTURE_DIR)/$${level}_$$view.png || { echo "pictures: $${level}_$$view.png missing"; exit 1; }; \
	    mogrify -colors 128 -define png:format=png8 -set comment "generated by flow/common/layout_pictures.tcl (make pictures) on $(if $(PICTURE_RUN),run $(PICTURE_RUN),the build of this checkout)" \
	      $(PICTURE_DIR)/$${level}_$$view.png; \
	  done; \
	done

early-lane:
	signoff run signoff/rxmd_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb

early-top:
	signoff run signoff/rxmd_top.toml --early $(CURDIR)/build/orfs/results/asap7/rxmd_top/base/3_3_place_gp.odb

-include flow/rxmd_top/rules.mk

# hand-off views from the final databases, into build/views/LEVEL
# The results folders may point at another build, for example VIEWS_LANE_RESULTS=/some/build/orfs/results/asap7/rxmd_lane/base.
VIEWS_LANE_RESULTS = $(LANE_RESULTS)
VIEWS_TOP_RESULTS = $(ORFS_WORK)/results/asap7/rxmd_top/base
VIEWS_DIR = $(CURDIR)/build/views
VIEWS_THREADS = 2
VIEWS_FILES = .gds .lef _ss.lib _tt.lib _ff.lib .v _physical.v .spef _func.sdc _shift.sdc _capture.sdc

# one openroad session for the layout views and one for each mode and corner
define write_views
	rm -rf $(VIEWS_DIR)/$(1) && mkdir -p $(VIEWS_DIR)/$(1)/logs
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	for step in layout func shift capture ss tt ff; do \
	  echo "views: $(1) $$step"; \
	  VIEWS_LEVEL=$(1) VIEWS_STEP=$$step VIEWS_RESULTS=$(2) VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views.tcl > $(VIEWS_DIR)/$(1)/logs/$$step.log 2>&1 || \
	    { tail -n 5 $(VIEWS_DIR)/$(1)/logs/$$step.log; exit 1; }; \
	done
	for suffix in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$(1)/$(1)$$suffix || { echo "views: $(1)$$suffix missing or empty"; exit 1; }; \
	done
	for mode in func shift capture; do \
	  grep -q '^set_propagated_clock' $(VIEWS_DIR)/$(1)/$(1)_$$mode.sdc || { echo "views: $(1)_$$mode.sdc has no propagated clocks"; exit 1; }; \
	done
	cd $(2) && sha1sum 6_final.odb 6_final.gds > $(VIEWS_DIR)/$(1)/sources.sha1
	echo "$(2)" >> $(VIEWS_DIR)/$(1)/sources.sha1
endef

views:
	$(MAKE) --no-print-directory views-lane
	$(MAKE) --no-print-directory views-top

views-lane:
	$(call write_views,rxmd_lane,$(VIEWS_LANE_RESULTS))

# the top's Liberty views read the lane's of the same corner
views-top:
	$(call write_views,rxmd_top,$(VIEWS_TOP_RESULTS))

# front-end pin order of the routed top and lane, against scripts/fe_pin_order.txt and the integration notes
PIN_ORDER = TOP_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb LANE_ODB=$(VIEWS_LANE_RESULTS)/6_final.odb

fe-pin-order:
	$(PIN_ORDER) openroad -exit -no_init -threads 1 scripts/fe_pin_order.tcl

fe-pin-order-write:
	$(PIN_ORDER) PIN_ORDER_WRITE=1 openroad -exit -no_init -threads 1 scripts/fe_pin_order.tcl

# Full build from a clean checkout to GDS at both levels, then sign-off and the own checks.
# Every step runs even when an earlier check fails, and the target fails at the end if any did.
SIGNOFF_OUT = $(CURDIR)/build/signoff-run
OWN_CHECKS = check-floorplan-routed fe-pin-order check-test-controls scan-shift-lane scan-shift-top flat-timing level-timing clock-report gray-report xprop

scan-shift-lane:
	scripts/scan_shift.sh lane

scan-shift-top:
	scripts/scan_shift.sh top

# supply bumps as sign-off's feed points, written into signoff/rxmd_top_power.toml
power-sources:
	TOP_ODB=$(CURDIR)/build/orfs/results/asap7/rxmd_top/base/6_final.odb openroad -exit -no_init -threads 1 scripts/power_sources.tcl

# own timing checks; TIMING_ARGS takes name=value settings of scripts/timing_run, such as results=/some/folder
TIMING_THREADS = 4
TIMING_ARGS =

flat-timing:
	scripts/timing_run flat threads=$(TIMING_THREADS) $(TIMING_ARGS)

# worst slack per clock and endpoint class at each level alone, in every mode and three corners
level-timing:
	scripts/timing_run level threads=$(TIMING_THREADS) $(TIMING_ARGS)

clock-report:
	scripts/timing_run clock threads=$(TIMING_THREADS) $(TIMING_ARGS)

gray-report:
	scripts/timing_run gray threads=$(TIMING_THREADS) $(TIMING_ARGS)

# endpoints under each exception of the top, with the lane's timing views, for tracing a change in their count
exception-endpoints:
	scripts/timing_run exceptions threads=$(TIMING_THREADS) $(TIMING_ARGS)

xprop:
	tests/xprop.sh

# own top bench runs and unit benches outside the sign-off list (tests/bench_runs.txt), four at a time
bench-runs:
	tests/bench_runs.sh

# equivalence proofs for two mutants that no bench run can catch, outside CI
proofs:
	JOBS=4 tests/rbuf_write_edge/run.sh
	tests/adapt_gate_open/run.sh

# The lane's sign-off runs beside the top's build, and the own checks beside the top's sign-off.
signoff:
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory place-lane cts-lane route-lane
	$(LANE) finish
	$(MAKE) --no-print-directory abstract-lane
	( signoff run signoff/rxmd_lane.toml > $(SIGNOFF_OUT)/rxmd_lane.log 2>&1; echo $$? > $(SIGNOFF_OUT)/rxmd_lane.rc ) & \
	status=0; \
	{ $(MAKE) --no-print-directory finish-top && \
	  $(MAKE) --no-print-directory power-sources; } > $(SIGNOFF_OUT)/top-build.log 2>&1 || built=no; \
	wait; \
	test "$$(cat $(SIGNOFF_OUT)/rxmd_lane.rc)" = 0 || status=1; \
	test -z "$$built" || { tail -n 20 $(SIGNOFF_OUT)/top-build.log; exit 1; }; \
	( signoff run signoff/rxmd_top.toml > $(SIGNOFF_OUT)/rxmd_top.log 2>&1; echo $$? > $(SIGNOFF_OUT)/rxmd_top.rc ) & \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 || status=1; \
	done; \
	wait; \
	test "$$(cat $(SIGNOFF_OUT)/rxmd_top.rc)" = 0 || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/*.log; \
	exit $$status
