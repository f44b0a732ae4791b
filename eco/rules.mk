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
