Lane outline, shift-mode hold and the centre column (runs ``lane-size-1``, ``lane-mux-1``, ``top-column-1``, ``closure-1``)
=========================================================================================================================

The lane of run ``make-signoff-2`` filled 59.7% of its core, and the top's
column 38.0%. This pass sized the lane from its routed cell area, looked for
the cause of its 1,116 shift-mode hold buffers, and rebuilt the column with
the three memories in one stack on its west side. All runs used seed 1, 6
threads for the lane and 4 for the top.

========================  ==========================================================================
run                       what it was
========================  ==========================================================================
``lane-size-1``           the lane of commit ``f9f0f48`` on a 155.52 um core, to GDS
``lane-mux-1``            the lane with the rclk mux moved and the reset synchronizer segments,
                          stopped at global routing
``top-column-1``          the top of commit ``f9f0f48`` with the single memory stack, on the views of
                          ``lane-size-1``'s clock-tree database, to GDS
``closure-1``             both levels at commit ``5fe02aa`` from a clean clone, stage by stage
========================  ==========================================================================

Shift-mode hold in the lane
---------------------------

In shift mode the lane's core_clk registers take scan_clk from the
``core_clk`` pin, through the top's clock mux, and its rclk registers from
the ``scan_clk`` pin through the lane's own mux. The lane's shift constraints
give both pins one edge. On the clock-tree database of ``lane-size-1``, with
``scan_en`` left free as the flow's repair sees it::

    worst slack min -71.84
    violating endpoints 260

    u_shadow/bytes[211] (core_clk tree)   CLK at 210.5 ps
    scan_clk (in)                              4.7
    u_rclk_mux/_3_/Y (AND2x2)                 64.4   17.0 fF, 112 ps slew
    u_rclk_mux/_4_/Y (AO21x2)                149.7
    u_adapt ... acc[7] (rclk tree)       CLK at 382.6 ps

On the clock-tree database of ``lane-mux-1``, 285 endpoints lie within
10 ps of zero: 257 D pins and 28 output ports, and no SI pin. 240 of the D
pins are the coefficient load from ``u_shadow`` into the ``u_adapt``
registers, and the rest are the buffer's core_clk registers into rclk-side
synchronizers. The cause is the 150 ps by which the rclk tree trails the
core_clk tree in shift mode:

* The placer left the mux's AND gate at the ``scan_clk`` pin on the north
  edge, and the tree builder moved the AO21 to the middle of the lane, so the
  gate drove 78 um of wire. The two cells took 145 ps at SS.
* The rclk tree is 70 ps deeper than the core_clk tree below its root,
  because its gated branch to the adaptation registers has four levels.

``flow/rxmd_lane/post_cts.tcl`` now moves the gate beside the AO21 and puts
a ``BUFx16f`` at the pin. On ``lane-mux-1`` the two cells and the buffer take
124 ps, and the worst endpoint before repair is 12 ps better:

==================================  ================  ================  ================
figure, clock-tree database         ``lane-size-1``   ``lane-mux-1``    ``closure-1``
==================================  ================  ================  ================
worst shift hold before repair      -71.8 ps          -59.9 ps          -54.8 ps
hold buffers of the shift repair    1,293             1,306             1,250
==================================  ================  ================  ================

The buffer count did not fall. Each of the 240 load paths is still about
55 ps short, which takes four ``BUFx2`` at SS. The remaining skew is the mux
itself and the deeper gated tree, and it can only be removed by a lead of the
lane's ``scan_clk`` pin over its ``core_clk`` pin at the top. That lead would
be made of cells, so it would be about 150 ps at SS and 75 ps at FF, while
the lane's shift constraints can state one value for every corner: at 150 ps
they would make the rclk-to-core_clk paths miss at FF, and at 75 ps they
would leave most of the buffers. The paths cannot be excepted either,
because the same D pins are sampled at the capture pulse of a scan test,
where ``scan_en`` is low. The buffers therefore stay, and the lane is sized
with them in its routed cell area.

Lane outline
------------

``lane-size-1`` put the lane of ``make-signoff-2`` on a 155.52 um core
(11,119 um2), sized at 58.2% of the 6,470 um2 of routed cells of that run.
It routed 6,460 um2 of cells, 58.1% of the core, so the core was raised by
four rows to 156.87 um (581 rows, 11,216 um2 of core, a die of 72.576 x
157.95 um). ``closure-1`` routed 6,472.2 um2 of cells on it, which the own
check reads as 57.7% and sign-off's ``goals`` check as a die of 11,463 um2
against the goal of at most 11,600 um2.

==========================  =================  =================  =================
figure                      ``make-signoff-2``  ``lane-size-1``    ``closure-1``
==========================  =================  =================  =================
core (um)                   71.496 x 151.47    71.496 x 155.52    71.496 x 156.87
die area (um2)              11,071             11,365             11,463
routed cell area (um2)      6,470.0            6,460              6,472.2
utilization (own check)     59.7%              58.1%              57.7%
==========================  =================  =================  =================

The centre column
-----------------

The three memories now stand in one stack on the column's west side above
the keep-out, the coefficient ram lowest, all with their pins east, and the
top's logic fills the column's east side and its north end. The plan
(``flow/rxmd_top/plan.tcl``) takes the rows beside the keep-out out over the
column's full width, so no row fragment is left that might miss the grid,
and sizes the column so that its cells fill the free area to 51.5%.

``top-column-1`` sized the column from the 2,010 um2 of column cells of
``top-rerun-3``, to 41.904 um. Global routing had no overflow, and the
repair left +7.6 ps of setup at SS, on a path inside ``u_align`` to
``u_align/sym_rot[1]``. The routed column held 2,001 um2 of cells, 50.5% of
its free area by the own check, under the window. The plan's free area had
counted the overlapping halos of neighbouring memories twice, so it now takes
the stack slab by slab, as the check does, and sizes from 2,001 um2. The
column of ``closure-1`` is 41.040 um wide, planned at 51.4%.

The floorplan check now fails on a row without a supply via on either of
its rails. It was seen to fail on a scratch copy of the top with a row of
five sites added beside the keep-out::

    FAIL  top   rows         1 of 556 rows without a supply via on a rail, first sliver_test (300.000 10.260 to 300.270 10.530) rail at 10.260

The utilization check holds a routed lane to 57% to 58% and a routed column
to 51% to 52%, and a placed one to the upper bound only. It failed above the
window on ``lane-size-1`` (58.1%), below it on ``top-column-1`` (50.5%), and
below it on a placed lane copied under a routed name (55.0%). The channel
check no longer counts the logic strip on a memory's pin side as a channel;
before that change it failed on ``top-column-1`` with the stack 23 to 31 um
from lane 4.

Run ``closure-1``
-----------------

A clean clone of commit ``5fe02aa`` built the lane with ``make place-lane
cts-lane route-lane``, ``make lane-finish`` and ``make abstract-lane`` (6
threads), was moved forward to ``4048a37``, whose lane inputs are equal, and
built the top with ``make finish-top`` (4 threads) and ``make
power-sources``. ``signoff run --record`` then ran on both levels in that
clone, and the own checks of ``make signoff`` ran from a checkout of
``f3d2987`` (the same flow, with the latch-apart timing reports and the pin
order check) on its build. This is the sequence of ``make signoff``, run
target by target, and not one ``make signoff`` invocation.

Lane sign-off::

    SIGNOFF PASS rxmd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

At global routing the top had no overflow and its repair left +40.9 ps of
setup at SS. Detailed routing ended with no violation. Top sign-off::

    FAIL  clocks       11 of 13 items passed, 660 s
            fail slew/func/TT: 61.677 ps (at most 60), u_pclk_reset/stage[0]$_DFF_PN0_/CLK; 8 of 2397 pins over
            fail slew/shift/TT: 61.677 ps (at most 60), u_pclk_reset/stage[0]$_DFF_PN0_/CLK; 8 of 2397 pins over
    SIGNOFF FAIL rxmd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +48.1 ps and hold +6.8 ps over every mode and corner,
static drop 1.46% on VDD and 1.64% on VSS with the 52 bumps a rail of this
outline, 117.6 mW. The clock slew miss is on the pclk tree at the east end, worst at the
first stage of the pclk reset synchronizer. The flow's repairs run at SS and
FF only. It is to be repaired by an
ECO on the routed database or by the tree's repair with a TT corner, and was
not yet looked at further.

==========================  ==========================================================
own check                   result on ``closure-1``
==========================  ==========================================================
check-floorplan-routed      FAIL: column 50.9% (51% to 52%); lane 57.7%, rows, chains,
                            chain ends, keep-out, pins, macros, channels, layers pass
fe-pin-order                PASS, 904 pins
check-test-controls         PASS
scan-shift-lane, -top       PASS, with the reset synchronizer segments named in order
level-timing, flat-timing   PASS, every mode, corner, clock and endpoint class
                            (runs/slack_closure-1.txt)
clock-report, gray-report   PASS (runs/clock_report.txt, runs/gray_report.txt)
xprop                       PASS
==========================  ==========================================================

The lane of commit ``5c98079``, whose input boundary registers leave reset
with ``core_rst_n``, was built the same way from a clean clone (run
``lane-final-1``) and signed off at ``67f04ee``::

    SIGNOFF PASS rxmd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its mutant check caught 29 of 30 and 18 of 20 in control. The survivor
inverts a bit of the reset value of ``adapt_cfg_q`` at the lane boundary.
That register leaves reset a cycle before the logic behind it, and the
recovered-clock domain that reads it is held in reset while the core side
is, so no bench can see the value. It is not yet proved equivalent.

A clean-clone trial of ``.ci/run`` with an empty HOME at ``67f04ee`` passed
in 1,147 s, against 1,786 s before the function checks of the two levels ran
side by side.
