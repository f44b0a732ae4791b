Runs make-signoff-10 and make-signoff-11: one command from a clean clone
=========================================================================

Each run is ``make signoff`` in a fresh clone of the repository under
``/var/cache``, with ``build`` a link to an empty folder there, started once
and left to end. The runs shared this machine (15 cores) with each other and
with Verilator builds of the top bench.

* ``make-signoff-10``: commit ``95af7c6``, 18:42 to 22:03 (3 h 21 min), exit
  status 0. This is the RTL,
  flow and bench of run ``make-signoff-9``, whose steps had run at several
  commits.
* ``make-signoff-11``: commit ``3071c35``, 19:50 to 23:11 (3 h 21 min), exit
  status 0. It differs from ``95af7c6`` only in the top bench (the last step
  of run ``marker_stop``) and the specification, which the layout does not
  read.

Run make-signoff-10
-------------------

=================================  ===========================================================
step                               time and result
=================================  ===========================================================
lane to GDS                        18:42 to 19:45 (63 min, beside two bench builds)
lane sign-off                      19:45 to 19:55, SIGNOFF PASS, 28 checks
top to GDS, supply bumps           19:47 to 20:39 (52 min; detailed route 36 min, 0 violations)
top sign-off                       20:39 to 21:09 (31 min, DRC 1,837 s), SIGNOFF PASS, 30 checks
own checks, one after another      20:39 to 22:03, all pass
=================================  ===========================================================

The figures equal those of ``make-signoff-9``, so the flow repeats at its
fixed thread counts.

=================================  ===========================================================
item                               result
=================================  ===========================================================
lane sign-off                      hold +4.2 ps, cell area 6,471 um2, power 10.81 mW,
                                   50,200 synthesized cells
top sign-off                       setup +39.7 ps (SS), hold +4.8 ps (FF), cell area
                                   2,472.7 um2, power 118.41 mW, 15,974 synthesized cells,
                                   wire length 216,310 um, 17,473 timed endpoints; ``record``
                                   passes 19 of 19 against runs/signoff.csv; mutants 26 of 30
                                   (survivors 19, 22, 25 and 26) and 20 of 20 in control
``check-floorplan-routed``         pass; lane 57.7%, column 51.2%
``fe-pin-order``                   pass, 904 pins in the committed order
``check-test-controls``            pass
``scan-shift-lane``, ``-top``      pass, 4 and 16 chains (81 s and 225 s)
``flat-timing``                    pass in func, shift and capture at SS, TT and FF (40 min)
``level-timing``                   pass; the table equals runs/slack_make-signoff-9.txt
``clock-report``                   pass; the report equals runs/clock_report.txt
``gray-report``                    pass; the report equals runs/gray_report.txt
``xprop``                          pass
=================================  ===========================================================

Flat timing, worst over each class (runs/slack_make-signoff-10.txt, ps):

==========================  ================  ================
clock and class             setup at SS       hold at FF
==========================  ================  ================
core_clk flops              +39.7             +7.5
rclk0..7 flops              +8.2              +6.5
rclk0..7 lockup latches     0.0 (borrowing)   +24.6
pclk flops                  +3,874.1          +4.8
asynchronous                +802.5            +27.4
scan_clk flops, shift       +4,236.9          +4.8
scan_clk flops, capture     +4,236.9          +4.8
scan_clk lockup latches     0.0 (borrowing)   +24.1
==========================  ================  ================

``make views-lane`` (20:20 to 20:26) and ``make views-top`` (21:12 to 21:15)
wrote the hand-off views of both levels from this run's final databases,
with 2 threads, and every file that the target checks was there and not
empty.

Run make-signoff-11
-------------------

=================================  ===========================================================
step                               time and result
=================================  ===========================================================
lane to GDS                        19:50 to 20:41 (51 min)
lane sign-off                      20:41 to 20:55, SIGNOFF PASS, 28 checks
top to GDS, supply bumps           20:43 to 21:49 (66 min)
top sign-off                       21:49 to 22:18 (29 min, DRC 1,738 s), SIGNOFF PASS,
                                   30 checks
own checks, one after another      21:49 to 23:11, all pass; the flat and level slack
                                   tables, the clock report and the Gray report equal those
                                   of ``make-signoff-10`` line for line
=================================  ===========================================================

Both levels give the figures of ``make-signoff-10``, the bench's included
(``relock_after_marker_words`` 192). The top's mutant check draws the same
30 and 20 mutants and catches 27 of 30 and 20 of 20 in control logic. Run
``marker_stop`` seed 12 now catches mutant 26; the survivors are 19, 22 and
25, whose answers are in the specification's section on mutants.

Other runs at these commits
---------------------------

* ``release-4``: ``signoff run --release`` on the databases of
  ``make-signoff-11`` at ``3071c35``, each level with its own ``--out``.
  Lane 22:36 to 22:42 and top 22:36 to 22:57, beside the own checks of that
  run: **SIGNOFF PASS** at both levels (28 and 30 checks).

* ``make bench-runs`` at ``eb312cd``, in a fresh clone, with the committed
  list and one more line that names an unknown run (``RUNS=``): the 37 runs
  of the list pass (15 s of runs, four at a time, after a 33 min build
  beside the sign-off runs), and the unknown run fails the target. The
  same target at ``3071c35`` had failed every run, because it took
  Verilator's notice of ``$finish`` for the last line of each log.
* ``.ci/run`` in a fresh clone at ``c50d205`` with an empty HOME: passed in
  1,229 s, beside the runs above (run ``ci-trial-5``).
* ``.ci/run`` in a fresh clone at ``a4077e0`` with an empty HOME: passed in
  857 s (run ``ci-trial-6``).
