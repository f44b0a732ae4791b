Release 1.1 ECO on the release 1.0 top (run ``eco-1``)
====================================================

Run ``eco-1`` applied the ECO stage to the routed top of release 1.0 (the
``6_final.odb`` of the released build, SHA-1 ``394d3774ade8``) and its lane,
with the patched netlist of ``make eco-synth`` as the reference, 4 threads
and seed 1. The release 1.0.1 top was not yet built, so the ECO has not been
run on it. The stages ran as follows:

=======================  ==========  ==========================================================
step                     commit      notes
=======================  ==========  ==========================================================
``make eco-top``         ``e6aadbc``  edit, hold in shift and capture, route; detailed routing
                                      stopped by hand in its 11th iteration (38 violations,
                                      24 GB)
``make eco-top-route``   ``e6aadbc``  again with ``DETAILED_ROUTE_END_ITERATION=6``, then
                                      ``make eco-top-finish``; the new nets came out unrouted
``make eco-top-route``   ``41000a6``  global routing of the whole design, with
                                      ``DETAILED_ROUTE_END_ITERATION=4`` (30 min), then
                                      ``make eco-top-finish``
=======================  ==========  ==========================================================

Changes
-------

The edit step copied 40 registers and 191 gates from the patched netlist
(its 53 synthesis buffers left out), and added 18 inverters for the true
outputs of registers, 30 cells of read splice and select decode, the clock
leaf and 34 slew buffers on 15 nets. The decode state bit came out as
``u_regs/state[3]``. Hold needed no buffer in any mode. The new flops follow
``u_regs/access_wdata[26]`` on chain 13, which now holds 1,922 flops against
1,882 on the others, so a scan load takes 40 more cycles.

``signoff run signoff/rxmd_top_eco.toml --only frozen,equiv,placement,routing
-j 4 --out build/signoff-eco`` passed all four checks (``SIGNOFF PARTIAL``):

========================================  ===============
figure (sign-off)                         ``eco-1``
========================================  ===============
cells added                               314
cells removed, moved, resized             0, 0, 0
nets rerouted                             672
cell area                                 2,368.4 um2 (2,325.1 released)
========================================  ===============

``make scan-shift-eco`` passed on the final netlist (16 chains, 164 s).
The picture ``runs/eco_top_column.png`` shows the column from y = 81.7 to
167.0 um, with the new logic in red, the new flops in orange, the leaf in
yellow and the read-data flops in cyan. The new flops stand 30 to 60 um
north of the read-data flops, at both edges of the column and in the
register files' pin-side halo. The rounds that draw each cell to its pins
pulled them towards the lane buses, and the legalizer found room only there.

Routing
-------

The first trial of the route step kept the released nets' guides, and the
detailed router took up every net (190,898 guides, its first iteration as
long as the top's full route). With the guides of the unchanged nets
cleared, it stopped at 185 violations (M2 shorts and spacing) for seven
iterations, since released wires over new pins could not move. Keeping the
guides of the 5,265 released nets that pass within 1 um of a new cell took
that to 38. All 38 lie between released clock nets with the non-default
rule (``lane_clock_branch_*``, ``lane_scan_clk_*``, ``clk_regs``,
``apb_clk``) and the supply rails, most of them far from any new cell::

    violation type: Metal Spacing
        srcs: net:VDD net:lane_scan_clk_lane_clock_branch_2_net
        bbox = (186.6820, 164.3940) - (186.7190, 164.4210) on Layer M2

In the last route the router ended with the same 38 after its fifth
iteration, and sign-off's ``routing`` passed, since it holds nets with a
non-default rule to the LEF's spacing.

The second route of ``eco-1`` wrote a database whose 280 new nets had no
wires. The step had opened its incremental global-routing window after the
edits, which had been made in the earlier sessions, so the global router saw
no changed net and gave the new nets no guides. The detailed router then
routed only the released nets that still had guides. The route step now
routes the whole design globally (guides only, the released wires stay) and
stops on a changed net without guides or, after detailed routing, without
wires.

Timing and clock tree
---------------------

Before and after, from ``make level-timing TIMING_ARGS=levels=top`` and
``make level-timing-eco`` (the top alone with the lane views of the same
corner, extracted SPEF), worst slack over every clock and endpoint class, in
ps. Shift and capture give the same figures.

============  =================  =================  ===============  ===============
mode, corner  setup, released    setup, ``eco-1``   hold, released   hold, ``eco-1``
============  =================  =================  ===============  ===============
func SS       +45.5              -19.3 (3 paths)    +36.9            +36.8
func TT       +169.8             +167.5             +22.7            +22.8
func FF       +179.4             +179.4             +6.6             +6.5
shift SS      +767.3             +773.3             +41.8            +42.7
shift TT      +841.5             +845.1             +22.7            +22.8
shift FF      +881.2             +883.9             +6.6             +6.5
============  =================  =================  ===============  ===============

The three setup misses run from ``u_regs/access_address[1]`` through the
select decode and a spliced ``AO222`` into ``apb_rdata[24]`` and its
neighbours. The edit step repaired setup on placement estimates only, and the
decode's fan-out of 20 crosses the column to reach them.

The core_clk tree of the top, from ``flow/rxmd_top/timing_tree.tcl`` in the
func mode with the final SPEF:

==========================  ===============  ===============  ===============  ===============
figure                      SS, released     SS, ``eco-1``    FF, released     FF, ``eco-1``
==========================  ===============  ===============  ===============  ===============
insertion, max (ps)         528.5            553.3            304.1            321.0
skew across partitions      51.4             75.1             39.5             55.6
worst clock slew (ps)       26.2             95.6             18.0             75.8
pins over 60 ps             0                40               0                13
==========================  ===============  ===============  ===============  ===============

The slew and the added skew are those of the new leaf alone: one
``BUFx8`` drives all 40 flops, which lie up to 60 um apart. The flow's own
leaves hold at most 12 registers within 25 um.

Open
----

The ECO top is not signed off. These are open, and stand in
``signoff/pending``:

* setup at SS in func, -19.3 ps on 3 endpoints;
* clock slew at the new flops, 95.6 ps at SS against 60 ps. The leaf should
  be split as the flow splits the pclk leaves (``split_leaves``), with the
  flops placed beside the read-data flops instead of drawn to the lane buses;
* the copied cone takes the core reset from a new inverter on the output of
  ``u_core_reset/u_reset_sync/stage[1]``, which loads the released reset
  net. The released net ``core_rst_n`` carries the same signal and should
  be reused.

Not run on the final database: flat timing, the clock and Gray-bus reports,
the floorplan and test-control checks, and sign-off beyond the four checks
above. Flat timing and the clock report of the released top passed
(``build/timing-released``). Capture hold was repaired on placement estimates
and reads the same as shift.
