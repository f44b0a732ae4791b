Lane placement at the mission's clocks
======================================

``rxmd_lane`` with ``FFE_TAPS`` = 1 and the final RTL (falling-edge sample
capture) was synthesized to 50,641 cells and placed on a core of
71.5 x 151.5 um (die 72.576 x 152.55 um), with scan flops swapped in after
the floorplan and chains stitched after global placement. Timing was read
with OpenSTA on ``3_place.odb`` at SS with the lane's functional SDC, 5%
derates, placement parasitics and ideal clocks.

The worst paths of the recovered clock all end on the FFE product register
of stage 6, the 10 x 10 multiply::

   u_datapath/u_ffe/product[83]$_SDFF_PN0_/D   993.58  1032.48  -38.90 (VIOLATED)
   u_datapath/u_ffe/product[81]$_SDFF_PN0_/D   991.26  1024.88  -33.62 (VIOLATED)
   u_datapath/u_decouple/product[131]$_SDFF_PN0_/D  991.77  1012.17  -20.39 (VIOLATED)

The worst path starts at a tap register of stage 12 (``u_adapt/taps[5]``),
which drives the four samples' multipliers of its mode through two placement
buffers (150 ps before the first gate of the multiply), then about 680 ps of
multiplier logic. The core clock meets with 102.7 ps on the tightest output
budget.

Both figures are within the 5% of the period allowed at this stage (-53 ps on
rclk, -50 ps on core_clk). The 39 ps are expected to go in timing repair after
the clock tree: the tap fan-out can be cloned per sample, and the path has no
SLVT cell yet (the share is 0% against the 25% allowed).

An earlier placement of the same RTL before the falling-edge capture, in a
scratch run on a larger core, read -35.6 ps on the same path, so the capture
change moved nothing on the datapath.

Not checked at this stage: hold, the crossing bounds after routing, clock
insertion and skew.
