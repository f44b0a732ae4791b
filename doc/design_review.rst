Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. Each row is a failing case that they worked through, the fix that the
plan and this specification carry, and the test or run that covers it. Rows
R2-1 to R2-5 come from a second reading of the plan and the requirements, and
rows DR-11 to DR-13 from the review of the closure changes (a single memory
stack in a narrower column, the acknowledged drain and the scannable reset
synchronizers). Rows DR-14 to DR-17 come from the review of the post-release
plan: the scan capture mode of release 1.0.1 and the elastic-buffer peak
registers that release 1.1 adds to the routed top as an ECO. DR-14 and DR-16
are covered by the capture runs of release 1.0.1 (runs/capture.rst), DR-15 by
its column and by the ECO run, and DR-17 by the ECO run (runs/eco_top.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - After ``rst_n`` each lane loads its set from the coefficient store
       before software has written it. The memory returns X, the LMS loop
       never clears an X, and the stream and counters stay X.
     - serious
     - ``rxmd_coef_store`` writes the default set (zero terms, reference
       level 64) into all 256 words after the core reset and before the
       first load.
     - ``tests/xprop.sh`` (Icarus, four-state, memories X from time zero);
       top bench run ``align`` at -300 and +300 ppm, which locks from the
       default set.
   * - DR-2
     - After a retrain the writer fills the buffer while the read side is
       still in reset, so ``eb_level`` is not zero after the read release.
     - serious
     - The read side leaves its reset only through a drain that the writer
       acknowledges with its pointer and overrun cleared (see DR-11). Words
       that the writer takes while the read side is still in reset are
       discarded by that drain, so the buffer reads empty at the release.
     - lane bench run ``dr2`` at -300 and +300 ppm: read release 1 to 40
       core cycles after the recovered-clock domain, and the first word
       after the release is checked to be recent.
   * - DR-3
     - A clock-alive detector is either held by the reset it gates or stays
       X. A late ``rclk`` leaves the pipeline in reset for only four cycles.
     - serious
     - A 12-stage reset synchronizer, cleared at once by the request, whose
       last stage is the domain's reset and comes back as ``rclk_rst_ack``.
     - ``tests/xprop.sh`` with ``rclk5`` 200 ns late; top bench run
       ``retrain`` (late and stopped clocks).
   * - DR-4
     - The lane ORed its symbol flags before the top rotated, so an invalid
       symbol was charged to the wrong word or to two words.
     - serious
     - The lane rotates by ``sym_rot`` before the flag OR and the buffer
       write.
     - top bench run ``invalid``: all four offsets, an invalid codeword at
       every symbol position of every lane, ``ll_flag`` against the model.
   * - DR-5
     - A 46 um column holds the three SRAMs and the top logic at 96%
       utilization, with no pin edge facing logic.
     - serious
     - The column is sized from the macros and the top's cells, regfiles
       stacked on one side facing the coefficient RAM across a logic strip.
     - ``make check-floorplan`` on the placed top; top global placement
       density picture in runs/.
   * - DR-6
     - 3,000 scan flops and 19,000 other cells put a 46 x 98 um lane at 67%.
     - moderate
     - The lane outline is derived from the synthesized cell area.
     - first synthesis of ``rxmd_lane`` with cell, flop and area report;
       ``make check-floorplan`` in CI.
   * - DR-7
     - With a registered level and request, a buffer holding one word sees
       three requests before the level drops, and underflows.
     - moderate
     - ``eb_pop`` is a request with a fixed two-cycle return, and the top
       counts its requests in flight. The peak occupancy is derived in the
       specification.
     - lane bench run ``dr7`` at -300 and +300 ppm: every word once and in
       order, no underflow, peak occupancy asserted.
   * - DR-8
     - A corrupted marker on one lane holds the other seven for a whole
       marker period and overruns their buffers.
     - moderate
     - A hold is bounded at seven words. While a lane is down the others
       are read and their words dropped.
     - top bench run ``marker_stop``: one corrupted marker, and ``rclk6``
       stopped for 1 us while aligned.
   * - DR-9
     - Registered ``scan_en`` and ``test_mode`` at the lane boundary join a
       chain and switch the clock muxes while shifting.
     - moderate
     - Clocks, ``test_mode``, ``scan_en`` and the chain ends are not
       registered at the lane boundary.
     - by construction in ``rxmd_lane`` (the ports go straight to the clock
       mux and the scan flops). ``scripts/check_test_controls.tcl`` fails
       when a flop drives a scan enable, a clock gate's test enable or a
       clock mux select, and ``scripts/scan_shift.sh`` shifts a pattern
       through every chain of both final netlists.
   * - DR-10
     - A core reset just after a register write is acknowledged lets
       ``apb_pready`` rise in the middle of the reset.
     - moderate
     - The APB side sees the core reset and holds a request through it.
     - top bench run ``reset_transfer``: ``rst_n`` at each core cycle of an
       APB read, write and store access, random pclk phase.
   * - R2-1
     - Words lost from one lane after lock are joined with words sent six or
       more words apart and leave as valid.
     - serious
     - Every marker is checked after alignment. A missing marker, an
       overrun, a lane going down or a stalled read drops the alignment,
       stops the receive buffer's writes and drains all lanes.
     - top bench run ``marker_stop``.
   * - R2-2
     - A core reset next to a pclk edge clears part of the APB bridge and
       hangs it, and ``apb_pready`` can stay high into the core reset.
     - serious
     - ``rst_n`` reaches the pclk side through a two-stage synchronizer and
       only that affects the bridge. The core enters reset 42 core cycles
       after ``rst_n`` falls, once ``apb_pready`` is low.
     - top bench run ``reset_transfer``.
   * - R2-3
     - A retrain during a save resets the live coefficients halfway through
       the reads and stores a mixed set.
     - serious
     - A retrain waits for a save that has its freeze acknowledge and
       cancels one that has not.
     - top bench run ``apb_coef``: a retrain of lane 7 written while its
       acknowledged save is still served waits for it, and a save whose
       acknowledge cannot come (``rclk6`` stopped) is cancelled by a retrain.
   * - R2-4
     - An early branch for the capture registers that avoids delay cells
       breaks the 80 ps skew limit, and one that meets it needs 220 ps of
       delay cells on each of the 112 sample bits.
     - serious
     - ``rxmd_capture`` takes the samples on the falling edge of the
       balanced tree and again on the next rising edge, with no early
       branch and no loop cycle added.
     - lane timing at placement (``fe_sample`` setup and hold against the
       rclk pin), and ``make clock-report`` on the routed top: at most
       269 ps of rclk insertion from each lane's pin and 32.1 ps of skew.
   * - R2-5
     - Shifting a zero through the flop that drives a reset request clears
       a reset synchronizer and loses the pattern bits in it.
     - serious
     - The asynchronous clear of every reset synchronizer is held off while
       ``test_mode`` is high, and the synchronizers shift as segments behind
       a scan mux (DR-13).
     - lane bench run ``scan_clock`` runs the lane on ``scan_clk`` with
       ``test_mode`` high, and ``scripts/scan_shift.sh`` shifts through
       every chain of both netlists.
   * - DR-11
     - A drain that restarts the read pointer at zero while ``rclk`` is
       stopped leaves the writer at its old pointer, so stale words are read
       as valid once the clock returns, and a sticky overrun is never
       cleared. A drain that moves the read pointer to the synchronized write
       pointer changes every Gray bit at once and never clears the overrun.
     - serious
     - The read side leaves a drain only after the writer, through a
       synchronizer, reports itself held with its pointer and overrun
       cleared. A lane whose clock is stopped stays in drain.
     - top bench run ``drain``: ``rclk6`` stopped for 1 us while aligned, an
       overrun while aligned, and two drains close together, each checked
       word by word with one dropped alignment and no retrain. Lane bench
       run ``drain``: ``eb_level`` 0, no word returned and no overrun after
       a drain with ``rclk`` stopped, and no word read twice. On the RTL
       that restarted the read pointer the lane run missed (13 stale words,
       ``eb_level`` 14 after a drain with ``rclk`` stopped) and the top run
       passed, because the aligner searches again after a drain and drops
       what it reads. Both pass on the acknowledged drain.
   * - DR-12
     - A lane sized exactly at 58% of its routed cells has room for about 80
       more, and the last pass grew 7% after sizing. A column sized at 52%
       fails on any growth, and the slivers beside the keep-out are not
       free area.
     - moderate
     - The lane is sized between 57% and 58% of its routed cell area and
       the column between 51% and 52% of its own cells, with the rows
       beside the keep-out cut over the column's width.
     - ``scripts/check_floorplan.tcl`` on the routed databases holds the
       lane to 57% to 58% and the column to 51% to 52%, and fails on a row
       without a supply via. Run ``closure-1``: lane 57.7% (die 11,463
       um2); column in runs/outline.rst. Run ``make-signoff-5``: lane
       57.7%, column 51.2%, both inside their windows.
   * - DR-13
     - A reset synchronizer's first stage goes metastable when its clear
       releases. Stitched by location, it can end a chain or feed a flop
       other than its own next stage.
     - moderate
     - Each reset synchronizer takes a scan mux in front of its first stage
       and is stitched as one segment in stage order, entered at the mux and
       left from the last stage, so its first stage never ends a chain.
     - ``scripts/check_floorplan.tcl`` fails when a chain ends on the first
       stage of a synchronizer or passes a reset synchronizer out of order,
       and ``scripts/scan_shift.sh`` names every reset synchronizer that a
       chain passes, with its stage order In run ``make-signoff-5`` both
       pass: each lane's synchronizer (12 stages) is passed in order on
       chain 2k, the core's and pclk's (2 stages each) on chains 10 and 15,
       and every chain shifts.
   * - DR-14
     - In capture a lane timed alone sees one clock edge at both its
       ``core_clk`` and ``scan_clk`` pins. In the top the ``scan_clk`` pins
       are driven from a copy of the lanes' core_clk branch without the
       clock mux, so they arrive early, and by a different amount in each
       lane. A lane that meets hold alone can then miss it from its rclk
       registers into its core_clk registers, where no repair at the top
       can reach.
     - moderate
     - The lane's shift and capture constraints give its ``scan_clk`` port
       the window of arrivals that the top delivers, as a minimum and
       maximum source latency against ``core_clk``. Capture is timed flat
       with all eight lanes.
     - ``make flat-timing`` in capture at SS, TT and FF, in every lane, with
       flop and latch endpoints apart, and ``make clock-report``, which fails
       when the top's window falls outside the one in the lane's capture
       constraints. The window of the routed top of ``make-signoff-5``,
       an early arrival on one pin against a late one on the other, is
       -117.1 to -1.6 ps, and the lane's shift and capture constraints state
       -120 to 0 ps on a clock of the ``scan_clk`` pin's own. Run
       ``capture-trial-1`` showed the release 1.0 lane short of hold by
       59.7 ps at FF on nine synchronizer first stages under this window, and
       run ``make-signoff-7`` by 8.9 ps after the first repair. With the
       stages padded to 35 ps, the lane of ``make-signoff-8`` signs off with
       a worst hold of +3.7 ps in every mode. Open: the rebuilt top of that
       run delivers -127.8 ps at SS, 7.8 ps beyond the lane's window, so
       ``make clock-report`` fails there, while flat capture timing passes.
   * - DR-15
     - The released column holds 1,994 of 3,894 um2 of cells (51.2%). The
       ECO adds 40 scan flops and about 200 to 260 other cells (45 to 55
       um2) inside a frozen outline, which brings the column to about
       52.5%, above the specification's 52%.
     - serious
     - The column of release 1.0.1 is sized from its own cells and those of
       the ECO, rounded up to the grid. The released top is held to at most
       52% and the ECO top to 51% to 52%.
     - ``scripts/check_floorplan.tcl`` on the routed top of release 1.0.1
       and on the ECO top. The column of ``make-signoff-8`` is 41.472 um wide
       and holds 1,985 of 3,955 um2 (50.2%). With the 51.0 um2 that the
       ECO's patch adds in synthesis it would hold 51.5%. Open: the ECO has
       not been run on this top (run ``eco-1`` used the release 1.0 top).
   * - DR-16
     - With ``scan_en`` low, the capture pulse loads the first stage of
       every synchronizer from the crossing source. From the Gray read
       pointer register into its first stage in a lane, the rclk side
       clocks about 80 ps later at FF, so the stage can take the new pointer
       where pattern generation expects the old one, and a good die fails
       the test. An exception on the path would only hide the race.
     - serious
     - No path between registers is excepted in capture. Every first stage
       is timed and its hold repaired in the flow. An endpoint that cannot
       be timed is listed in the integration notes as masked for pattern
       generation.
     - Capture sign-off at FF with no exception between registers. The
       capture constraints' exceptions touch ports only and are listed in
       runs/capture.rst. Both levels of ``make-signoff-8`` sign off with
       capture timed at SS, TT and FF.
   * - DR-17
     - Copying the fan-in cones of the changed read-data bits brings the
       read mux slices in again (about 350 cells, 27 sources on bit 0), and
       removing the released slices deletes released cells. The ECO then
       exceeds its cell budget and fails the frozen placement check.
     - moderate
     - The released read mux is kept. One gate is placed ahead of the D pin
       of each of the 20 affected read-data registers, and one ahead of the
       error flag, to select the peak bits at the two new addresses. An
       equivalence check against the patched RTL, synthesized with the
       reference settings, proves the patch.
     - The ECO's ``[frozen]`` check (no released cell moved or removed), its
       goal of at most 400 added cells, and sign-off's ``equiv``. Run
       ``eco-1`` on the release 1.0 top passed ``frozen`` (314 cells added,
       none moved or removed), ``equiv``, ``placement`` and ``routing``.
       Open: setup at SS (-19.3 ps) and the new leaf's clock slew (95.6 ps)
       of that run, and the run on the release 1.0.1 top.

Two risks of the post-release plan needed a run. The 40 new flops hang on a
new leaf of the frozen core_clk tree. In run ``eco-1`` hold at FF stayed at
+6.5 ps, but the leaf's clock slew rose to 95.6 ps and the skew across
partitions to 75.1 ps, so the leaf must be split (open). In capture the pclk
registers clock ahead of the core_clk registers on scan_clk, and the APB
paths into the core side meet hold because the flow's hold repair already
runs with ``scan_en`` free: the top of release 1.0 met capture hold at FF
with +6.6 ps before any change (run ``capture-trial-1``).
