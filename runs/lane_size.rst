Lane size and FFE_TAPS
======================

The first synthesis of ``rxmd_lane`` at full size, with ``FFE_TAPS`` = 2 and
the project's settings (hierarchical, RVT and LVT, SS corner, ``-noabc``, no
stock adder map, DFFHQx4 barred), gave 61,268 cells and 7,240 um2, of which
1,037 um2 are flops. The plan counted 22,000 cells for the lane. Yosys's own
statistics split it as follows::

   Chip area for module '\rxmd_decouple': 1979.584920      16781 cells
   Chip area for module '\rxmd_dfe':       718.006680       6475 cells
   Chip area for module '$paramod\rxmd_ffe\FFE_TAPS=...10': 2426.607720
   Chip area for top module '\rxmd_lane': 7239.859380     61268 cells

The flop count (about 2,900) is as planned. The logic is not: the 48
multipliers (24 in the matrix, 24 in the FFE) take 600 to 800 cells each in
this kit and flow, where the plan's 4,000 cells per tap assumed about 330.

Each tap removed takes 12 multipliers away. Synthesis was repeated with one
tap, and with one tap and Booth multipliers (``SYNTH_WRAPPED_OPERATORS``):

=====================  ========  ==========  =======================
run                    cells     area (um2)  note
=====================  ========  ==========  =======================
FFE_TAPS 2             61,268    7,240       first synthesis
FFE_TAPS 1             50,495    6,002
FFE_TAPS 1, Booth      48,437    5,989       same area, not taken
FFE_TAPS 1, final RTL  50,641    6,030       falling-edge capture
=====================  ========  ==========  =======================

``FFE_TAPS`` is set to 1, the count nearest the planned 22,000. The lane is
still 2.3 times the planned size, so the planned size is corrected to about
50,000 cells per lane and about 415,000 for the design (eight lanes and
about 15,000 at the top). The locked ``cells`` of the lane (44,000) allows
1.5 times that in the synthesized netlist, so the size check still holds.
Function was neither padded nor cut: the pre-cursor tap is kept and the
third and fourth post-cursor taps are left out.

Not tried: fewer pipeline resets in stages 2 to 8 (about 1,500 cells) and
keeping 30 thresholds instead of 60 (1,000 to 1,500 cells). Neither would
bring the lane near the plan.
