Run make-signoff-9: the repaired RTL in a new layout
=====================================================

The run builds both levels of the RTL with the alignment, bridge, ``FROZEN``
and save repairs and the elastic-buffer peak registers, with the recipe of
``make signoff``, in one clone under ``/var/cache``.

* The lane was built to GDS at commit ``4270371`` (40 min, 12:45 to 13:25)
  and its sign-off passed there. No lane input changes from that commit to
  the last one of the run, so the lane's databases stand for every later
  commit. Its sign-off was run again at ``e8c1d70``.
* The top was built from commit ``e8c1d70`` on, with the steps of the
  recipe after the lane's flow (lane views, top to GDS, supply bumps, the
  top's sign-off beside the own checks). The clone moved to ``65c6ece`` and
  ``9524734`` while the top was routed. Those commits change only the bench
  and the design's run list, which the layout does not read.

Global route of the top
-----------------------

The first top of the run, at ``4270371``, failed global routing with 494
overflows (GRT-0116), all between x 340 and 380 um and y 0 and 40 um, at the
foot of the column beside lane 4. Global placement had put logic of the
coefficient store (AOI, NAND and OR cells of the save buffer) and repair
buffers in the strip under lane 4, at x 355 to 362 um, and their nets
reached the column only past the keep-out's east corner, where the lane and
the keep-out leave no tracks on M1 to M6.

A soft blockage over the whole strip (``029044b``) made global placement
diverge (GPL-0305) with the placement area 21.4% over the cells, since it
took 1,310 um2 of free area. It was reverted. The placement hook now moves
any cell that global placement leaves in the strip without a port net into
the column above the keep-out (``e8c1d70``). On the RTL of ``fcc1adb`` the
hook found no such cell, and global routing had no overflow, so this run
does not show whether the hook cures the first top's spill.

Results
-------

=================================  ===========================================================
item                               result
=================================  ===========================================================
lane sign-off                      SIGNOFF PASS, 28 checks, hold +4.2 ps, cell area 6,471 um2,
                                   power 10.81 mW (the lane flow took 40 min)
top sign-off                       29 of 30 checks pass; ``record`` fails (figures of the
                                   release 1.0 top); setup +39.7 ps, hold +4.8 ps,
                                   mutants 26 of 30, power 118.4 mW, cell area 2,473 um2
top global route                   no overflow; detailed route clean, 0 antenna violations
``check-floorplan-routed``         pass; column 51.2% (2,149 of 4,201 um2), lane 57.7%
``fe-pin-order``                   pass, 904 pins in the committed order
``check-test-controls``            pass
``scan-shift-lane``, ``-top``      pass, 4 and 16 chains
``level-timing``                   pass; top core_clk +39.7 ps setup (SS), +7.5 ps hold (FF);
                                   lane core_clk +104.1 / +4.2 ps (runs/slack_make-signoff-9.txt)
``clock-report``                   pass; scan_clk window -129.1 to -7.5 ps against -130 to 0
                                   (runs/clock_report.txt)
``gray-report``                    pass, 270.0 to 349.1 ps, spread at most 27.9 ps
                                   (runs/gray_report.txt)
``flat-timing``                    func and shift pass at SS, TT and FF (core_clk +39.7 ps
                                   setup at SS, +7.5 ps hold at FF); capture not finished
``xprop``                          pass
=================================  ===========================================================

The recipe runs the own checks one after another beside the top's
sign-off. ``level-timing``, ``clock-report``, ``gray-report`` and ``xprop``
were started beside that sequence on the same databases, so that they
finished within the session.

The first top sign-off of the run failed its bench: run ``align_p300``, which
now holds ``first_align`` seed 1, checked words still in flight from its
first part against the new case's model (9 bad words). Commit ``e3dfc80``
puts the core in reset first, and the top's sign-off was run again. Its
mutant check catches 26 of 30 top mutants and 20 of 20 in control logic.
It failed ``record`` alone, whose figures were those of the release 1.0 top
(cell area 2,472.7 against 2,325.1 um2, synthesized cells 15,974 against
14,842, wire length 216,310 against 207,280 um, timed endpoints 17,473
against 17,062). Run ``record-2`` (``signoff run --record --only
design,bench,size,placement,routing,slack,exceptions,constrained,power``)
wrote this run's figures to runs/signoff.csv, the same values. No full
sign-off of the top ran after it within the session.

Not checked
-----------

* The steps of ``make signoff`` were not run as one command from a clean
  clone: the lane flow ran at ``4270371`` and the rest by a script with the
  same steps, in a clone that moved forward with the commits named above.
* The scan_clk window lies 0.9 ps inside the lane's -130 ps at SS.
* ``bench-runs`` was not run as a make target. Its runs were run with a
  bench binary of the same sources (runs/bench_repairs.rst).
* No ``signoff run --release`` and no ``make views`` on this layout.
