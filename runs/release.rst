Release 1.0 runs (``column-4`` to ``make-signoff-3``, ``floorplan-3`` to ``release-2``)
=======================================================================================

This pass took the top's pclk tree under the clock-slew limit at TT, tried
the column one grid step narrower, ran ``make signoff`` from clean clones,
and made the release runs. All builds used seed 1, 6 threads for the lane and
4 for the top.

========================  ==========================================================================
run                       what it was
========================  ==========================================================================
``column-4``              the top of commit ``be8c081`` (pclk leaves split, 40.608 um column) on the
                          lane of ``lane-final-1``; stopped in the repair at global routing
``make-signoff-3``        ``make signoff`` from a clean clone at ``be8c081``; the lane signed off,
                          the top stalled as ``column-4`` did and was stopped
``floorplan-3``           the top of ``0067272`` with the plan of ``4e8e281`` (41.040 um column) on
                          the lane of ``lane-final-1``, to GDS; its placed database wrote the
                          front-end pin order
``make-signoff-4``        ``make signoff`` from a clean clone at ``4e8e281``
``top-final-1``           the top of commit ``1c723ea`` on the lane of ``make-signoff-4``, to GDS
``release-1``             ``signoff run --release`` of the lane of ``make-signoff-4`` at commit
                          ``d84edf8``, and of the top of ``top-final-1`` at ``c953c8a``; the
                          machine was shut down during the top's run, and its builds were lost
``make-signoff-5``        ``make signoff`` from a clean clone at ``c953c8a``
``record-1``              ``signoff run --record`` of the top of ``make-signoff-5``, limited to the
                          checks that give the recorded figures; commit ``0e3ec9a`` holds them
``make-signoff-6``        ``make signoff`` from a clean clone at ``0e3ec9a``
``release-2``             ``signoff run --release`` of both levels at ``0e3ec9a``, on the databases
                          of ``make-signoff-5``
``handoff-2``             ``make views`` at ``0e3ec9a`` on the databases of ``make-signoff-5``
========================  ==========================================================================

pclk clock slew at TT
---------------------

Sign-off of ``closure-1`` read 61.7 ps of clock slew at TT on 8 of 2,397
clock pins, against 60 ps. All of them hang on one leaf of the pclk tree,
``clknet_3_7_0_apb_clk``. The tree builder gave the pclk registers, which
stand along the north strip near the APB pins, eight leaves of 8 to 18
registers spread over up to 70 um, each driven from one end. The flow's
repairs run at SS and FF only, so nothing saw the TT figure. The top's
clock-tree hook now splits every pclk leaf of more than 10 registers in
order of x and moves every pclk buffer to the middle of its loads, as it
already did for the core_clk register tree.

============================================  ========  =========
clock slew at TT, pclk registers              before    after
============================================  ========  =========
placement parasitics, clock-tree database     58.6 ps   27.4 ps
sign-off, routed top, every clock pin         61.7 ps   20.2 ps
============================================  ========  =========

The before column is run ``closure-1``; after is the clock-tree database
of ``floorplan-3`` and the sign-off of ``make-signoff-5``, whose worst TT
clock slew of any clock is 20.2 ps, on a pclk register.

The first version named each new leaf net like its buffer. OpenROAD accepts
that, but a Verilog netlist cannot hold a cell and a net of one name, so in
``make-signoff-4`` the top's final netlist failed sign-off's parasitics
check (four nets without parasitics) and its gate-level build, and the
project's scan-shift simulation of the top stopped in its Verilator build.
The nets now take a name of their own (``4334e01``).

A narrower column
-----------------

The plan of ``4048a37`` rounded the column to the nearest grid step,
40.608 um, planned at 51.7%. In ``column-4`` and again in
``make-signoff-3``, global routing closed with no overflow, but the repair
that follows it did not return: after an hour at full load on one thread,
OpenROAD's stack was in the router's incremental congestion search
(``FastRouteCore::getCongestionNets`` under ``updateDirtyRoutes`` in
``repair_design``). At 40.608 um the slivers between the keep-out and the
lanes are 0.3 um wide, and the congestion report of that search lists
horizontal overflow over lane 3 on nets from the port strip to the column
above the keep-out. The plan now rounds the width up, which gives 41.040 um
again. There the same repair took 11 s (``floorplan-3``). At 41.040 um
the column read 50.6% in ``make-signoff-4`` and 51.2% in ``top-final-1`` and
``make-signoff-5``, whose wider slew margin (below) added buffers in the
column, so the row in ``signoff/pending`` is closed.

======================  ===========  ==========  =================================
run                     column       planned     routed
======================  ===========  ==========  =================================
``top-rerun-3``         50.112 um    n/a         38.0%
``top-column-1``        41.904 um    n/a         50.5%
``closure-1``           41.040 um    51.4%       50.9%
``column-4``            40.608 um    51.7%       stalled at global routing
``make-signoff-4``      41.040 um    50.9%       50.6%
``top-final-1``         41.040 um    50.9%       51.2%
``make-signoff-5``      41.040 um    50.9%       51.2%
======================  ===========  ==========  =================================

Slew on the APB address path
----------------------------

Sign-off of ``make-signoff-4`` read 0.350 ns against the 0.32 ns limit at
SS on one pin, ``u_regs/_6126_/A1``. It is the end of a chain of three
BUFx2 that the repair put on the 300 um path from ``u_apb/address[1]`` to
the column, with 34.4 fF of wire on the last one. The repair at global
routing held every slew 30% under the limit (224 ps), so that net read at
least 1.56 times its estimate once routed. The top now repairs slew with
45% to spare. In ``make-signoff-5`` no pin is over the limit in any mode or
corner, and the worst is 0.251 ns at SS on ``u_align/_6326_/B``. The top's
cell area is 2,325.1 um2 there, against 2,252.5 um2 in ``closure-1``; the
slew buffers and the split pclk leaves account for the change together, and
were not counted apart.

The test-control check
----------------------

In ``make-signoff-4`` the repair fed the core_clk mux's inverter from
``test_mode`` and its AND gate from a buffer of it. The check found a mux's
select as the one net that enters two of its cells, so it could not run.
It now groups the entries by the sources that they trace back to. It passes
on the databases of ``closure-1``, ``make-signoff-4`` and ``make-signoff-5``,
and on the placed databases of ``make-signoff-5``, which are the ones that CI
checks. It fails on a scratch copy of the ``make-signoff-4`` top whose pclk
mux select comes from a flop.

Results
-------

``release-1`` gave **SIGNOFF PASS** for the lane (28 checks). The top's
release run had passed every check up to the gate-level simulation when the
machine was shut down; the run, its build and the own checks that ran beside
it were lost, and none of their figures is used here.

``make-signoff-5`` built both levels from a clean clone at ``c953c8a`` in
2 h 4 min: the lane to GDS in 40 min, the top to GDS in 59 min beside the
lane's sign-off, and the top's sign-off and the own checks in the last
23 min.

* The lane gives **SIGNOFF PASS** (28 checks), with the same figures as in
  ``make-signoff-4``: cell area 6,473 um2, die 11,463 um2, hold +7.2 ps.
* The top passes 29 checks and fails ``record``: its cell area is 2,325.1
  um2 against 2,252.5 um2 recorded (2% allowed), and 1,100 endpoints lie
  under timing exceptions against 1,110 recorded. The record held the
  figures of the top of ``closure-1``, built on the lane before commit
  ``5c98079`` and with the pclk tree and slew repair of that time. The fall
  by 10 excepted and 6 timed endpoints was not traced to the endpoints
  themselves.
* Every own check passes: floorplan (lane 57.7%, column 51.2%), front-end
  pin order, test controls, scan shift through all 4 lane chains and all 16
  top chains, flat and level timing, clock and Gray-bus reports, and the X
  check.

``record-1`` ran sign-off's placement, size, design, bench, routing, power,
slack, sdc, exceptions and constrained checks with ``--record`` on the top
of ``make-signoff-5`` and wrote its figures into runs/signoff.csv (commit
``0e3ec9a``). The lane's rows stand as they were; its figures had passed
``record`` in ``make-signoff-5``.

``make-signoff-6`` ran ``make signoff`` from a clean clone at ``0e3ec9a`` in
2 h 21 min, with a CI trial beside it for 16 of those minutes. Both levels
give **SIGNOFF PASS** (lane 28 checks, top 30 with ``record``), and every
own check passes. Its final netlists, DEF and SDC of both levels are equal
byte for byte to those of ``make-signoff-5``, its GDS of both levels compare
equal under KLayout's ``strmcmp``, and its slack tables are equal, so the
databases of ``release-2`` and ``handoff-2`` are those of this run.

``release-2`` ran ``signoff run --release`` at ``0e3ec9a`` on the databases
of ``make-signoff-5``, with 4 threads a level. The lane gives **SIGNOFF
PASS** (28 checks) and the top **SIGNOFF PASS** (30 checks, ``record``
among them, 18 of 18 figures within their bounds). A release counts the
mutants that the main bench catches alone. At the lane it catches 29 of 30
and 20 of 20. The survivor, mutant 9, holds the last stage of the rclk
reset synchronizer at 1 on the B input of its scan mux, which matters only
with ``scan_en`` high. The main bench also runs on the netlists, where
shifting would scramble every register, so that mux is tested by the
lane's extra bench (``tb/rxmd_lane_scan_tb.sv``, run ``reset_sync_scan``),
which catches it: 30 of 30 in ``make-signoff-5``. At the top the main bench
catches 26 of 30 and 20 of 20, as in ``make-signoff-5``. The top's run took
66 min. Its mutant check ended after 51 min and its DRC after 65.

``handoff-2`` ran ``make views`` at ``0e3ec9a`` on the databases of
``make-signoff-5`` in 7 min with 2 threads, and wrote every view of both
levels: GDS, LEF, Liberty at SS, TT and FF (one openroad session per corner),
the netlist with and without physical-only cells, SPEF, and the SDC of func
and shift with propagated clocks. The written SDC's reference registers sit
at the mean clock arrival: core_clk 480.8 ps and pclk 158.0 ps at SS, and
scan_clk 536.3 ps in shift mode.

=====================================  ===========================  ==================
figure                                 ``make-signoff-5``           limit
=====================================  ===========================  ==================
lane, sign-off                         SIGNOFF PASS, 28 checks
top, sign-off                          29 checks pass, ``record``
                                       fails
top setup, worst of every mode and     +45.5 ps (func, SS)          0
corner
top hold, worst                        +6.6 ps (func, FF)           0
lane hold, worst                       +7.2 ps (FF)                 0
flat setup, flops, func SS             core_clk +37.9 ps, rclk      0
                                       +23.2 ps
flat hold, func FF                     core_clk +6.6 ps, rclk       0
                                       +7.2 ps
clock slew at TT                       lane 18.0 ps, top 20.2 ps    60 ps
worst slew at SS                       lane 0.257 ns, top 0.251 ns  0.32 ns
static drop                            lane 0.27%, top 1.64%        1.0%, 2.0%
utilization                            lane 57.7%, column 51.2%     57% to 58%,
                                                                    51% to 52%
die                                    lane 11,463 um2, top         11,600 um2,
                                       111,550 um2                  113,200 um2
=====================================  ===========================  ==================

What failed or went unchecked
-----------------------------

* ``make-signoff-5``'s top failed ``record`` on figures that were recorded
  on an earlier build of the top. Why 10 excepted and 6 timed endpoints
  fewer are now counted was not traced to the endpoints themselves here. It
  is traced in :doc:`exception_change`.
* Top mutants 2 and 28 survive, and their reasons are in the specification.
  Lane mutant 9 survives the main bench alone and is caught by the extra
  bench.
* Not run: clock insertion at TT and FF, capture-cycle timing in test mode,
  and the top's release run on the ``make-signoff-6`` databases themselves,
  which equal those that it read.
