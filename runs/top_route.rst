Top to GDS (run ``top-route``)
==============================

The top was built from synthesis to GDS against the views of the lane of run
``lane-route`` (4 threads, seed 1), with the register column, the top's scan
chains, the memories on their own clock buffers and the shift-mode hold
stage. ``signoff run signoff/rxmd_top.toml --record`` then ran every check.

Placement and clock tree
------------------------

The first placed top, on the earlier lane view, had 213 core registers in the band's islands, up to
300 um from the column, and its register tree spanned 480 x 180 um with ten
buffer levels, 500 to 720 ps from the pin. A region that held the registers
in the column during global placement made the placer diverge::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The registers are now moved back into the column after global placement
(232 in this run). Hung on the nearest register leaf, the memories' clock
pins read 934 ps of latency against 498 ps at the registers, because the leaf
stood 70 to 85 um away and drove them without a buffer. Each memory now has a
``BUFx12f`` of its own beside its clock pins.

The tree builder balanced the register tree to the lanes' clock tree paths
with two delay buffers. After the tree the repair left setup at -6.9 ps and
hold 81 ps short of its 10 ps margin on scan inputs of ``u_rbuf``, and the
shift-mode stage repaired 160 endpoints (-81.4 ps, 250 buffers). Global
routing had no overflow (M2 26%, M7 0.8% of the resources), and detailed
routing ended with no violation.

The final report stopped on the grid's drop analysis::

    [WARNING PSM-0020] M9 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

``flow/rxmd_top/pre_final_report.tcl`` now gives M8 and M9 their resistance.

Sign-off
--------

::

    FAIL  grid         fail connected/VSS: 581 pins and shapes are cut off: PHY_EDGE_ROW_0_west_Left_12/VSS, FILLER_0_2/VSS, ...
    FAIL  crossings    fail synchroniser/u_regs.apb_acknowledge: ... stage 1 of 2 (u_apb.u_ack_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_top_15_1, u_apb.u_ack_sync.stage2
    FAIL  electrical   fail slew/func/SS: 59 pins over; worst wire5433/Y 3.835 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.068817 ns, ll_ready to u_rbuf/prefetch[33]$_SDFFE_PN0P_/D; 54 of 6141 endpoints
                       fail hold/func/FF: -0.009289 ns, u_lane1/scan_out[1] to scan_lockup_top_2_0/D; 2 of 6119 endpoints
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.11409 ns (at most 0.05), u_rbuf/prefetch[74]$_SDFFE_PN0P_/CLK at 0.6078, mean 0.4937; 37 of 211 port registers over
                       fail slew/func/TT: 162.91 ps (at most 60), u_regs/apb_rdata[29]$_SDFFE_PN0P_/CLK; 581 of 2401 pins over
    FAIL  ir           fail drop/VDD: 5.6413 % (at most 2), 35.5 mV at u_rbuf/u_ram/u_rbuf_lo (309.604, 49.344)
    PASS  placement, size, structure, design, parasitics, corners, equiv, macros, bench, coverage, gatesim, constrained, exceptions, sdc, routing, power, lvs, mutants, rtl

What each miss comes from, as far as it was read:

* grid: the cells of the lowest row, in the port-buffer strip, have their VSS
  rail cut from the straps. The strip's rows are not reached by the M5
  straps of the top's grid.
* crossings: the stitching put the pclk part of chain 15 last with the first
  stage of the acknowledge synchronizer at its end, so the lockup latch takes
  that stage's output. ``flow/rxmd_top/scan_chains.tcl`` now swaps such a
  flop with an earlier one of its clock. This database predates the change.
* electrical: two repair buffers (``wire5433``, ``wire5434``) drive long nets
  along the band, 3.8 ns of slew at SS.
* slack: ``ll_ready`` to the receive buffer's prefetch registers misses its
  500 ps budget by 69 ps, and two lane exits reach their lockup latches 9 ps
  early at FF.
* clocks: the receive buffer's port registers sit 114 ps after the mean
  arrival of their clock. The clock slew at the apb read data registers is the
  pclk tree's.
* ir: the drop of 5.6% lies at the lower register file, fed through the M5
  straps of the memory grid, and VSS is not in one piece (the grid item).
  The static drop limit of the top is 2.0%.

==========================  ================  ================
figure                      ``top-place``     ``top-route``
==========================  ================  ================
setup, func, SS             -14.5 ps          -68.8 ps
hold, func, FF              -21.0 ps          -9.3 ps
cell area                   1,859 um2         see sign-off
column utilization          34.5%             42.2% (limit 52%)
router violations           n/a               0
static IR drop, VDD         n/a               5.64%
==========================  ================  ================

The slacks of ``top-route`` are sign-off's with extracted parasitics and the
lane's timing views. Flat timing across both netlists is in
:doc:`flat_timing`.
