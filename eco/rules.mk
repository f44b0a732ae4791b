ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT := $(abspath $(ECO_DIR)/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco

.PHONY: eco-sources eco-synth eco-synth-released eco-area

# eco/PART.patch is applied to a fresh copy of PART/ in build/eco/PART, with its paths named from
# the repository root (a/rtl/..., b/rtl/...). Every hunk must match with no fuzz, so a patch that
# has gone stale stops the build here instead of being applied beside its place.
ECO_PARTS = rtl model tb
ECO_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)

eco-sources:
	test -f $(ECO_DIR)/rtl.patch
	rm -rf $(ECO_PARTS:%=$(ECO_BUILD)/%)
	mkdir -p $(ECO_BUILD)
	for part in $(ECO_PARTS); do \
	  test -f $(ECO_DIR)/$$part.patch || continue; \
	  cp -r $(ECO_ROOT)/$$part $(ECO_BUILD)/$$part && \
	  $(ECO_PATCH) -i $(ECO_DIR)/$$part.patch || exit 1; \
	done

# synthesis of the patched top and of the released one, side by side under build/eco/orfs
# The netlist of the patched top is build/eco/orfs/results/asap7/rxmd_top/eco/1_2_yosys.v.
ECO_THREADS = 4
ECO_LANE_VIEWS ?= $(ECO_ROOT)/build/top-flow/lane
ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ECO_BUILD)/orfs \
           NUM_CORES=$(ECO_THREADS) OR_SEED=$(OR_SEED) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
           LANE_VIEWS=$(ECO_LANE_VIEWS)
ECO_REPORTS = $(ECO_BUILD)/orfs/reports/asap7/rxmd_top

eco-synth: eco-sources
	$(ECO_ORFS) DESIGN_CONFIG=$(ECO_DIR)/config.mk ECO_RTL=$(ECO_BUILD)/rtl FLOW_VARIANT=eco synth

eco-synth-released:
	$(ECO_ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/rxmd_top/config.mk FLOW_VARIANT=released synth

# cells and cell area that the patch adds, from the two synthesis reports
eco-area:
	$(ECO_DIR)/synth_delta.sh $(ECO_REPORTS)/released/synth_stat.txt $(ECO_REPORTS)/eco/synth_stat.txt


# The released top that the ECO starts from, and the patched top's netlist. Both can point at
# another build, for example ECO_START_ODB=/some/build/orfs/results/asap7/rxmd_top/base/6_final.odb.
ECO_START_ODB ?= $(ECO_ROOT)/build/orfs/results/asap7/rxmd_top/base/6_final.odb
ECO_NETLIST ?= $(ECO_BUILD)/orfs/results/asap7/rxmd_top/eco/1_2_yosys.v
ECO_START = $(dir $(ECO_START_ODB))
ECO_TOP_RESULTS = $(ECO_ROOT)/build/orfs/results/asap7/rxmd_top/eco
ECO_TOP_THREADS = 4
ECO_TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/rxmd_top/config.mk \
               WORK_HOME=$(ECO_ROOT)/build/orfs FLOW_VARIANT=eco NUM_CORES=$(ECO_TOP_THREADS) OR_SEED=$(OR_SEED) \
               DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_START_ODB=$(ECO_START_ODB) ECO_NETLIST=$(ECO_NETLIST) \
               ECO_CONSTRAINTS=$(ECO_ROOT)/constraints ECO_RESULTS=$(ECO_TOP_RESULTS)

.PHONY: eco-top eco-top-edit eco-top-hold eco-top-route eco-top-finish eco-picture

# the ECO on the released top's final database, to the same file names as the top's own flow
eco-top:
	$(MAKE) --no-print-directory eco-top-edit
	$(MAKE) --no-print-directory eco-top-hold
	$(MAKE) --no-print-directory eco-top-route
	$(MAKE) --no-print-directory eco-top-finish

# new registers and their cones, the read splice, clock leaf, scan, placement and functional repair
eco-top-edit:
	test -s $(ECO_START_ODB) || { echo "eco: no released top at $(ECO_START_ODB)"; exit 1; }
	test -s $(ECO_NETLIST) || { echo "eco: no patched netlist at $(ECO_NETLIST)"; exit 1; }
	rm -rf $(ECO_TOP_RESULTS) && mkdir -p $(ECO_TOP_RESULTS)
	cp $(ECO_START)/1_synth.sdc $(ECO_TOP_RESULTS)/1_synth.sdc
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/cones.tcl RUN_LOG_NAME_STEM=eco_1_cones \
	  ECO_CONES=$(ECO_TOP_RESULTS)/eco_cones.tcl
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/edit.tcl RUN_LOG_NAME_STEM=eco_2_edit \
	  ECO_CONES=$(ECO_TOP_RESULTS)/eco_cones.tcl ECO_OUTPUT=$(ECO_TOP_RESULTS)/eco_2_edit.odb

# hold in each test mode whose constraints exist, a session each
eco-top-hold:
	cp $(ECO_TOP_RESULTS)/eco_2_edit.odb $(ECO_TOP_RESULTS)/eco_3_hold.odb
	for mode in shift capture; do \
	  if [ ! -f $(ECO_ROOT)/constraints/rxmd_top_$$mode.sdc ]; then echo "eco: no $$mode constraints"; continue; fi; \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/hold.tcl RUN_LOG_NAME_STEM=eco_3_hold_$$mode ECO_MODE=$$mode \
	    ECO_INPUT=$(ECO_TOP_RESULTS)/eco_3_hold.odb ECO_OUTPUT=$(ECO_TOP_RESULTS)/eco_3_hold.odb || exit 1; \
	done

eco-top-route:
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=eco_4_route \
	  ECO_INPUT=$(ECO_TOP_RESULTS)/eco_3_hold.odb

# final report, netlist, SPEF and GDS by the flow's own steps
eco-top-finish:
	cp $(ECO_START)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(ECO_TOP_ORFS) do-6_report
	$(ECO_TOP_ORFS) do-gds

# own checks on the ECO top, beside the lane it was built on
ECO_LANE_RESULTS ?= $(ECO_ROOT)/build/orfs/results/asap7/rxmd_lane/base
ECO_LANE_VIEWS ?= $(ECO_ROOT)/build/top-flow/lane
ECO_TIMING_OUT = $(ECO_ROOT)/build/timing-eco
ECO_TIMING = top_netlist=$(ECO_TOP_RESULTS)/6_final.v top_spef=$(ECO_TOP_RESULTS)/6_final.spef \
             lane_netlist=$(ECO_LANE_RESULTS)/6_final.v lane_spef=$(ECO_LANE_RESULTS)/6_final.spef \
             out=$(ECO_TIMING_OUT) threads=$(ECO_TOP_THREADS)
ECO_CHECKS = check-floorplan-eco check-test-controls-eco scan-shift-eco level-timing-eco flat-timing-eco \
             clock-report-eco gray-report-eco

.PHONY: eco-checks $(ECO_CHECKS)

eco-checks:
	status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-floorplan-eco:
	LANE_ODB=$(ECO_LANE_RESULTS)/6_final.odb TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb TOP_KIND=eco \
	  openroad -exit -no_init -threads $(ECO_TOP_THREADS) $(ECO_ROOT)/scripts/check_floorplan.tcl

check-test-controls-eco:
	LANE_ODB=$(ECO_LANE_RESULTS)/6_final.odb TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb LANE_LIB=$(ECO_LANE_VIEWS)/rxmd_lane_slow.lib \
	  openroad -exit -no_init -threads 1 $(ECO_ROOT)/scripts/check_test_controls.tcl

scan-shift-eco:
	SCAN_SHIFT_WORK=$(ECO_ROOT)/build/tb/scan_shift/eco \
	  $(ECO_ROOT)/scripts/scan_shift.sh top $(ECO_TOP_RESULTS)/6_final.v $(ECO_LANE_RESULTS)/6_final.v

# the lane is the released one, so only the top is timed alone
level-timing-eco:
	$(ECO_ROOT)/scripts/timing_run level levels=top level_netlist=$(ECO_TOP_RESULTS)/6_final.v \
	  level_spef=$(ECO_TOP_RESULTS)/6_final.spef lane_views=$(ECO_LANE_VIEWS) out=$(ECO_TIMING_OUT) \
	  threads=$(ECO_TOP_THREADS)

flat-timing-eco:
	$(ECO_ROOT)/scripts/timing_run flat $(ECO_TIMING)

clock-report-eco:
	$(ECO_ROOT)/scripts/timing_run clock $(ECO_TIMING)

gray-report-eco:
	$(ECO_ROOT)/scripts/timing_run gray $(ECO_TIMING)

# the column around the new cells, drawn as eco/picture.tcl says
eco-picture:
	PICTURE_ODB=$(ECO_TOP_RESULTS)/6_final.odb PICTURE_START=$(ECO_START_ODB) PICTURE_WIDTH=600 \
	  PICTURE_PPM=$(ECO_TOP_RESULTS)/eco_column.ppm openroad -exit -no_init -threads 1 $(ECO_ROOT)/eco/picture.tcl
	convert $(ECO_TOP_RESULTS)/eco_column.ppm $(ECO_ROOT)/runs/eco_top_column.png
	rm $(ECO_TOP_RESULTS)/eco_column.ppm
