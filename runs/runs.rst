Runs
====

Each row is one run of the flow. Slacks are the worst setup slack at SS with
5% derates and the locked uncertainty, from placement parasitics with ideal
clocks, unless the row says otherwise. Hold is at FF before hold repair.
Overflow and DRC are not counted before global routing.

=========================  ==========  ==============  ========  ===========  ========  ========  ===  ===========
run                        level       stage reached   clock     WNS (ps)     TNS (ps)  hold      DRC  cell area
=========================  ==========  ==============  ========  ===========  ========  ========  ===  ===========
``lane-t2-synth``          rxmd_lane   synthesis       n/a       n/a          n/a       n/a       n/a  7,240 um2
``lane-t1-synth``          rxmd_lane   synthesis       n/a       n/a          n/a       n/a       n/a  6,002 um2
``lane-t1-booth-synth``    rxmd_lane   synthesis       n/a       n/a          n/a       n/a       n/a  5,989 um2
``lane-t1-place``          rxmd_lane   placement       rclk      -38.9        n/a       n/a       n/a  6,030 um2
                                                       core_clk  +102.7
``top-place``              rxmd_top    placement       core_clk  -14.5        -45.2     -21.0     n/a  1,859 um2
``lane-route``             rxmd_lane   GDS, sign-off   all       -10.1        -10.1     -53.3     0    6,315 um2
``lane-rebuild``           rxmd_lane   GDS, sign-off   all       -8.0         -8.0      -45.6     0    6,388 um2
``top-route``              rxmd_top    GDS, sign-off   all       -68.8        -1,646    -9.3      0    2,471 um2
``make-signoff-1``         rxmd_lane   GDS, sign-off   all       -8.0         -8.0      -45.6     0    6,388 um2
                           rxmd_top    placement       n/a       n/a          n/a       n/a       n/a  n/a
``make-signoff-2``         rxmd_lane   GDS, sign-off   all       0.0          0.0       +5.9      0    6,470 um2
                           rxmd_top    GDS, sign-off   all       -19.7        -26       +2.4 (1)  0    n/a
``top-next``               rxmd_top    GDS, sign-off   all       -34.4        -410      +4.1      0    2,261 um2
``top-rerun-1``            rxmd_top    GDS             all       -51.4 (2)    -1,030    n/r       0    n/r
``top-rerun-2``            rxmd_top    global route    core_clk  +33.7 (3)    0         n/r       n/a  n/r
``top-rerun-3``            rxmd_top    GDS, sign-off   all       +43.5        0         +4.0      0    2,248 um2
``lane-size-1``            rxmd_lane   GDS             n/r       n/r          n/r       n/r       0    6,460 um2
``lane-mux-1``             rxmd_lane   global route    n/r       n/r          n/r       n/r       n/a  n/r
``top-column-1``           rxmd_top    GDS             core_clk  +7.6 (4)     0         n/r       0    n/r
``closure-1``              rxmd_lane   GDS, sign-off   all       0.0          0.0       +5.5      0    6,472 um2
                           rxmd_top    GDS, sign-off   all       +49.0 (5)    0         +6.8 (5)  0    n/r
``lane-final-1``           rxmd_lane   GDS, sign-off   all       0.0          0.0       +7.2      0    6,473 um2
``column-4``               rxmd_top    global route    n/r       n/r          n/r       n/r       n/a  n/r
``make-signoff-3``         rxmd_lane   GDS, sign-off   all       n/r          n/r       n/r       0    n/r
                           rxmd_top    global route    n/r       n/r          n/r       n/r       n/a  n/r
``floorplan-3``            rxmd_top    GDS, sign-off   all       +51.5 (6)    0         +6.9      n/r  n/r
``make-signoff-4``         rxmd_lane   GDS, sign-off   all       0.0          0.0       +7.2      0    6,473 um2
                           rxmd_top    GDS, sign-off   all       n/r (7)      n/r       n/r       n/r  n/r
``top-final-1``            rxmd_top    GDS             n/r       n/r          n/r       n/r       n/r  n/r
``release-1``              rxmd_lane   sign-off        all       0.0          0.0       +7.2      0    6,473 um2
                           rxmd_top    sign-off        n/a (8)   n/a          n/a       n/a       n/a  n/a
``make-signoff-5``         rxmd_lane   GDS, sign-off   all       0.0          0.0       +7.2      0    6,473 um2
                           rxmd_top    GDS, sign-off   all       +45.5        0         +6.6      0    2,325 um2
``make-signoff-6``         rxmd_lane   GDS, sign-off   all       0.0          0.0       +7.2      0    6,473 um2
                           rxmd_top    GDS, sign-off   all       +45.5        0         +6.6      0    2,325 um2
``release-2``              rxmd_lane   sign-off        all       0.0          0.0       +7.2      0    6,473 um2
                           rxmd_top    sign-off        all       +45.5        0         +6.6      0    2,325 um2
``closure-1-rebuild``      rxmd_lane   GDS             n/r       n/r          n/r       n/r       n/r  n/r
                           rxmd_top    detailed route  n/r       n/r          n/r       n/r       n/r  n/r
``make-signoff-7``         rxmd_lane   GDS             all       n/r          n/r       -8.9 (9)  0    n/r
``make-signoff-8``         rxmd_lane   GDS, sign-off   all       0.0          0.0       +3.7      0    6,474 um2
                           rxmd_top    GDS, sign-off   all       +34.8        0         +2.9      0    2,310 um2
``release-3``              rxmd_lane   sign-off        all       0.0          0.0       +3.7      0    6,474 um2
                           rxmd_top    sign-off        all       +34.8        0         +2.9      0    2,310 um2
``make-signoff-9`` (10)    rxmd_lane   GDS, sign-off   all       0.0          0.0       +4.2      0    6,471 um2
                           rxmd_top    GDS, sign-off   all       +39.7        0         +4.8      0    2,473 um2
``make-signoff-10`` (11)   rxmd_lane   GDS, sign-off   all       0.0          0.0       +4.2      0    6,471 um2
                           rxmd_top    GDS, sign-off   all       +39.7        0         +4.8      0    2,473 um2
``make-signoff-11`` (11)   rxmd_lane   GDS, sign-off   all       0.0          0.0       +4.2      0    6,471 um2
                           rxmd_top    GDS, sign-off   all       +39.7        0         +4.8      0    2,473 um2
``release-4`` (11)         rxmd_lane   sign-off        all       0.0          0.0       +4.2      0    6,471 um2
                           rxmd_top    sign-off        all       +39.7        0         +4.8      0    2,473 um2
=========================  ==========  ==============  ========  ===========  ========  ========  ===  ===========

(1) The hold figure of the ``make-signoff-2`` top is the flat run's func FF
core_clk hold, because its sign-off had not written its figures when the
session closed, and its DRC column is the router's count.

(2) Level timing of the final netlist; sign-off was not run on ``top-rerun-1``.
(3) The flow's own figure after the repair at global routing; the run was stopped in detailed routing.

The ``lane-route``, ``lane-rebuild``, ``top-route``, ``make-signoff``, ``top-next`` and ``top-rerun-3`` rows give sign-off's figures on the routed level with
extracted parasitics: the worst setup of every mode and corner, and the worst
hold (shift mode, SS, for the lane rows up to ``lane-rebuild``; of every mode
and corner in the later rows). Global routing had no overflow.

Records: :doc:`lane_size` (the first three rows), :doc:`lane_place`,
:doc:`top_place`, :doc:`lane_route`, :doc:`top_route`, :doc:`flat_timing`,
:doc:`own_checks`, :doc:`closure`, :doc:`top_rerun`, :doc:`endpoint_timing`, :doc:`handoff_reports`,
:doc:`handoff_views` (views and pin order, no flow run), :doc:`exception_change`
(``closure-1-rebuild``, the lane of ``5fe02aa`` and the top of ``4048a37``
rebuilt to trace the top's exception counts), :doc:`bench_repairs` (bench
tests of the aligner, bridge, store and freeze repairs, no flow run).

(4) The flow's figure after the repair at global routing.
(5) ``make level-timing`` on the final netlist and SPEF (func, core_clk, SS
setup and FF hold); sign-off's own figures of the top are in
runs/outline.rst. ``lane-final-1`` is the lane of commit ``5c98079`` (one
RTL change after ``closure-1``), built and signed off from a clean clone;
no top has been built on it. Records: runs/outline.rst.
(6) Sign-off run only for ``clocks`` and ``slack``.
(7) Stopped during DRC; its failures are given in runs/release.rst.
(8) Stopped by a shutdown of the machine, with no verdict; the lane row is
the lane of ``make-signoff-4`` under ``--release``.
The rows from ``column-4`` to ``release-2`` are recorded in
runs/release.rst. Their lane setup of 0.0 ps is a lockup latch that borrows
time; the worst setup to a flop is in runs/slack_make-signoff-5.txt.

(9) ``make level-timing`` of the routed lane, capture mode, FF; the run was
stopped after the lane. The rows ``make-signoff-7`` to ``release-3`` are
recorded in runs/capture.rst and runs/release.rst. Their hold is of every
mode at FF, capture included.

(10) The repaired RTL in a new layout, recorded in runs/make_signoff_9.rst,
with the bench tests of the repairs in runs/bench_repairs.rst.

(11) One ``make signoff`` each from a clean clone, at commits ``95af7c6``
and ``3071c35`` (the bench's new step), SIGNOFF PASS at both levels with
every own check passing, and ``signoff run --release`` on the databases of
the second, recorded in runs/make_signoff_10.rst.
