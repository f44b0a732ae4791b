Bench tests for seven defects of the top
========================================

Each defect has a test that is written from the specification and the
defect's description and was run on the RTL of commit ``936b3fd`` (before
the repairs) and on a scratch merge of that commit with the aligner repair
(``c014923``, ``34d7f0f``), the store, bridge and freeze repairs
(``d8cb2a3``, ``e3fb307``, ``d31e82b``) and the bench. The short tests sit
in runs of the sign-off list. The long ones and the unit bench are own runs
(``tests/bench_runs.txt``, ``make bench-runs``), described in the
specification, section Verification.

The sign-off runs were run by ``signoff run signoff/rxmd_top.toml --only
design,bench -j 4``. The own runs were run with the bench binary of those
sign-off builds (the same sources), two at a time, and the unit bench was
built on its own with Verilator. ``make bench-runs`` itself builds the top
bench in more than 30 minutes on this machine, against about 3 for the
sign-off build of the same files, so it was not run to its end, and its
failure on the unrepaired RTL is shown only by the runs below.

Results
-------

=========================  ===============================  ==========================================  ==============================
defect                     run and seed                     ``936b3fd``                                 repaired RTL
=========================  ===============================  ==========================================  ==============================
first alignment overruns   own ``first_align``, seeds 1-4   miss in all four: ``OVERRUN 08``, peak 14   no overrun and no peak above
                                                            on lane 3 (seed 1, bring-ups 2, 3 and 6),   13; seeds 3 and 4 still drop
                                                            ``OVERRUN 40`` (seeds 2, 3), ``OVERRUN      the alignment (see below)
                                                            10`` (seed 4)
relock overruns            own ``relock``, seeds 1-24       12 of 24 miss (``a lane overran in the      24 of 24 pass
                                                            relock of lanes 1``, seed 10)
clock stopped in a         ``marker_stop`` seed 12          ``OVERRUN reads 6a``                        the step passes; the run then
realignment                                                                                             misses at a later step
long marker periods        own ``long_period``, 16, 257,    4,095, 32,768 and 65,535 miss (``no         257, 4,095, 32,768 and 65,535
                           4,095, 32,768, 65,535 words      alignment within 10.0 periods of 4095       pass, aligned 3.0 to 3.1
                                                            words``); 257 passes in 4.1 periods         periods after the change
``presetn`` during a       ``reset_transfer`` seed 6        ``ID reads 00000000 (pslverr 0) in the      pass
waiting access                                              first access after presetn met a waiting
                                                            access``
``FROZEN`` of a lane in    ``resets`` seed 5 (random        ``FROZEN with no rclk edge since power-up   pass
reset                      start)                           reads 0000007d``
save right after a save    own unit ``save_after_save``,    all four: ``acknowledge 0 and freeze 1      all four pass, 1,536 bytes
                           seeds 1-4                        while byte 3 is read``                      read, none early
=========================  ===============================  ==========================================  ==============================

The run ``long_period`` at 16 words missed on both RTLs at first because the
alignment returned before the bench had read the drop. The check now starts
at the first marker word after the drop. That version was run on the
repaired RTL only, where it passes with the alignment 12.5 periods after the
change. At 16 words that figure includes the APB read of the drop, about 8
periods, and the run's limit has 500 ns of margin over the bound, so the run
does not hold the repaired RTL to 10 periods at this length.

The reported bring-up of the first alignment (skews rounded to whole
symbols, the reported phases) passes on ``936b3fd`` with peaks of 8 at most,
so the rounding does not reproduce the report. The random bring-ups of the
same run do.

Sign-off runs on the repaired RTL
---------------------------------

Eleven of the twelve runs passed on the aligner of ``c014923``. Run
``marker_stop`` missed at step "every rclk stopped for 200 ns" with seeds 3,
5, 7 and 12 and passed with seed 21::

    BENCH FAIL marker_stop: no alignment within 3000 ns (5 alignments, stream state 2)
    STATUS 0002fdff OVERRUN 00 ALIGN_DROPS 5

A monitor on the aligner (a scratch build, not committed) showed lane 1 of
seed 12 cycling for the whole 3 us: at rotation 1 it found the marker at
offset 3, confirmed it a period later and moved to rotation 0, and the
verify check at rotation 0 failed and stepped it back to 1. A find at offset
``q`` from rotation ``r`` with ``r + q`` above 3 puts the marker in the
current word, not the previous one, and the confirm state counted the verify
place from the previous word, so the check fell one word late. A first
search starts at rotation 0 and never wraps, so every first alignment had
locked. The stopped clock left two markers within four words at the seam,
the second find at offset 0 stepped lane 1 off its rotation, and the wrap
did the rest. Commit ``fcc1adb`` counts the verify place from the current
word when the rotation wraps. Seeds 3, 5, 7, 12 and 21 to 23 then pass.

Two bench faults that the repaired aligner's timing showed were mended on
the way: a realignment whose gap is a whole number of 512-word stream
lengths is now told by time, and the step with lane 5 beyond the hold bound
now expects the drain of a run-out hold, with a burst on lane 5 to check the
clear bits of ``OVERRUN``.

On ``936b3fd`` the bench check passed 22 of 25 items, and the three runs
that miss are those with the new cases, at the lines in the table. The
twelve runs took 45 s together on ``936b3fd`` before the new cases and 49 s
on the repaired RTL with them (``reset_transfer`` 12.3 s, from 11.3 s). Both
are over the 40 s that sign-off asks for.

First alignment with random skews
---------------------------------

``first_align`` seeds 3 and 4 dropped the alignment during the first
alignment with a peak of 11 on one lane, and seed 6 (run later) never
aligned in bring-up 6. The monitor showed lane 0 of seed 6 ten words behind
lane 7, where the skews of the run (0 and 20 symbols) allow six. The bench
moves each lane's clock to a new phase before a bring-up and dropped part of
an edge per lane each time, so the lanes' edge counts drifted apart from one
bring-up to the next. Since ``fcc1adb`` the move also sets the edge count
from the time of the edge. On the aligner of ``fcc1adb`` with the mended
bench, seeds 1 to 32 (288 bring-ups) align with no drop and no overrun, and
the largest peak is 10 (42 lane readings), seen 2 to 6 cycles after the
deskew. A variant of the level bound that allows 11 while a lane is read
gave the same results and was not kept.

Mutants
-------

Sign-off's mutant check on ``fcc1adb`` (``--only
lock,design,bench,coverage,mutants``) caught 24 of 30 top mutants, below
the 85% that it asks for. Four survivors were new aligner logic. Their
effect was read from sign-off's mutated bench build, run with
``first_align`` seeds 1 to 8 and a bench that prints the time from
``STATUS`` showing every lane up to the first aligned word:

======  ======================================================  ==========================================
mutant  change                                                  ``first_align``, seeds 1 to 8
======  ======================================================  ==========================================
0       one lane may never start a hold                          seeds 1, 2 and 5 never align a bring-up
24      a confirmed candidate steps the rotation by one          aligned 143 to 517 ns after every lane up
25      deskew starts with lane 4 not locked                     same times as the RTL
26      a held marker of lane 2 is not kept in deskew            aligned 142 to 289 ns after every lane up
RTL                                                             aligned 107 to 221 ns after every lane up
======  ======================================================  ==========================================

The case's data holds the marker's symbols only at the markers, so the
search rules give a lock within three periods of any start and the
alignment on the next marker, 303 ns with the hold and the output path.
``first_align`` checks that bound since ``65c6ece``, and its seed 1 follows
sign-off run ``align_p300`` (``+first_align_seed=1``, since ``9524734``),
because sign-off takes twelve runs a bench at most. With seed 1, mutant 0 never aligns a bring-up and mutant 24
takes up to 515 ns, so both fail the run. Mutants 25 and 26 change only the
lock time within the bound, and no test was found for them.
