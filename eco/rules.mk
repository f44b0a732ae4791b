ECO_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# The released top that the ECO starts from, and the patched top's netlist. Both can point at
# another build, for example ECO_START_ODB=/some/build/orfs/results/asap7/rxmd_top/base/6_final.odb.
ECO_START_ODB ?= $(ECO_TOP_ROOT)/build/orfs/results/asap7/rxmd_top/base/6_final.odb
ECO_NETLIST ?= $(ECO_TOP_ROOT)/build/eco/orfs/results/asap7/rxmd_top/eco/1_2_yosys.v
ECO_START = $(dir $(ECO_START_ODB))
ECO_TOP_RESULTS = $(ECO_TOP_ROOT)/build/orfs/results/asap7/rxmd_top/eco
ECO_TOP_THREADS = 4
ECO_TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_TOP_ROOT)/flow/rxmd_top/config.mk \
               WORK_HOME=$(ECO_TOP_ROOT)/build/orfs FLOW_VARIANT=eco NUM_CORES=$(ECO_TOP_THREADS) OR_SEED=$(OR_SEED) \
               DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_START_ODB=$(ECO_START_ODB) ECO_NETLIST=$(ECO_NETLIST) \
               ECO_CONSTRAINTS=$(ECO_TOP_ROOT)/constraints ECO_RESULTS=$(ECO_TOP_RESULTS)

.PHONY: eco-top eco-top-edit eco-top-hold eco-top-route eco-top-finish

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
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_TOP_ROOT)/eco/cones.tcl RUN_LOG_NAME_STEM=eco_1_cones \
	  ECO_CONES=$(ECO_TOP_RESULTS)/eco_cones.tcl
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_TOP_ROOT)/eco/edit.tcl RUN_LOG_NAME_STEM=eco_2_edit \
	  ECO_CONES=$(ECO_TOP_RESULTS)/eco_cones.tcl ECO_OUTPUT=$(ECO_TOP_RESULTS)/eco_2_edit.odb

# hold in each test mode whose constraints exist, a session each
eco-top-hold:
	cp $(ECO_TOP_RESULTS)/eco_2_edit.odb $(ECO_TOP_RESULTS)/eco_3_hold.odb
	for mode in shift capture; do \
	  if [ ! -f $(ECO_TOP_ROOT)/constraints/rxmd_top_$$mode.sdc ]; then echo "eco: no $$mode constraints"; continue; fi; \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_TOP_ROOT)/eco/hold.tcl RUN_LOG_NAME_STEM=eco_3_hold_$$mode ECO_MODE=$$mode \
	    ECO_INPUT=$(ECO_TOP_RESULTS)/eco_3_hold.odb ECO_OUTPUT=$(ECO_TOP_RESULTS)/eco_3_hold.odb || exit 1; \
	done

eco-top-route:
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_TOP_ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=eco_4_route \
	  ECO_INPUT=$(ECO_TOP_RESULTS)/eco_3_hold.odb

# final report, netlist, SPEF and GDS by the flow's own steps
eco-top-finish:
	cp $(ECO_START)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(ECO_TOP_ORFS) do-6_report
	$(ECO_TOP_ORFS) do-gds
