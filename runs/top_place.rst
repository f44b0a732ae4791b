Top placement at the mission's clocks
=====================================

``rxmd_top`` was synthesized to 14,788 cells (2,366 flops, 18% LVT, no SLVT)
with the eight lanes as a hardened view from the placed lane (LEF, and one
Liberty file per corner written in its own session) and the three memories as
black boxes. It was placed on a 708.588 x 180.9 um die, as derived in the rxmd_top
implementation notes, section Outline. The lane view used here was made from an earlier
lane with two FFE taps (79.164 x 166.59 um); the lane is now 72.576 x
152.55 um and the plan is derived again from it on every run.

Placed timing at SS with 5% derates (10% on the memories) and ideal clocks::

   worst slack max -14.50
   worst slack min -20.95
   tns max -45.19

   u_align/stopped[4]$_SDFFE_PN0P_/D  928.8  943.3  -14.5 (VIOLATED)

The worst path starts at ``u_lane7/eb_level[0]`` and crosses about 330 um of
the die through three repeaters into the aligner. ``eb_level`` is the only lane
output that the top uses without its own register, because the request rule
needs it in the same cycle. A first run read -170 ps, because the placer had
pulled the aligner's lane-facing registers out into wide islands of the
routing band. The islands were narrowed to the lane gaps, which brought the
registers back into the column.

The hold figure is before hold repair (``u_lane4`` into ``u_coef_store``).

Top utilization over the column less memories, halos and keep-out is 30.7%,
not 52%: with lanes 150 to 167 um tall the column needs only about 37 um for
the top logic, but the 40 um keep-out and the memory stack need 50 um.
