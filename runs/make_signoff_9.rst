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

RESULTS

Not checked
-----------

NOT_CHECKED
