Release 1.1 layout ECO
======================

The ECO top of release 1.1 is the routed top of release 1.0.1 with the
elastic-buffer peak registers (``EB_PEAK_LO``, ``EB_PEAK_HI``) added in
place. The frozen RTL and scripts still rebuild the released top, and the ECO
is a script on its final database. Its reference for equivalence is the
patched top synthesized with the released settings (``make eco-synth``).

Changes
-------

========================  ==========================================================
change                    cells
========================  ==========================================================
peak registers            40 flops ``u_regs/eb_peak[39:0]``, swapped to ``SDFHx1``
their fan-in              the gates of the patched netlist between the flops and the
                          released registers, lane pins and ports, without the
                          synthesis buffers (``u_regs/eb_peak_logic_*``)
read splice               one ``AO222`` ahead of each of the 20 read-data flops
                          (``apb_rdata`` bits 4:0, 12:8, 20:16, 28:24) and one
                          ``AND2`` ahead of ``apb_error``, with their select decode
clock                     ``clkbuf_eb_peak_leaf``, a copy of the leaf buffer of the
                          nearest read-data flop on the same branch net
repair                    buffers and sizes on the changed nets only
========================  ==========================================================

The released read mux is left as it is, because it already returns zero at
both new addresses. Each spliced ``AO222`` passes the released D input while
no peak register is read, the low word of the peaks at word address 0x00A and
the high word at 0x00B, in the decode cycle of a read and with the core reset
released. The ``AND2`` clears the error flag in the decode cycle of any access
to either address. The select decode reads the access address and write flops
directly, and the decode state of the one-hot access state machine. That
state bit is found as the only state flop that every registered address
decode (``u_regs/hit_*``) reads, so a different encoding of the machine
after synthesis stops the script instead of splicing the wrong state.

A register of the patched netlist is matched to the released top by its name
without the flop type that synthesis appends (``$_SDFFE_PN0P_``), since the
released and patched flops of ``apb_rdata`` differ there. A released
register or lane pin that feeds the copied gates is taken from the net of its
buffer tree that lies nearest the read-data flops.

Placement and scan
~~~~~~~~~~~~~~~~~~

Every new cell starts at the mean position of the read-data flops and is
then drawn, 20 rounds over, to the mean of the pins that it connects to,
held inside the column. The legalizer runs with every released cell
``LOCKED``, which are set back to ``PLACED`` after it, so no released cell
moves. Fill cells are removed before and placed again after routing.

The new flops follow the nearest core_clk flop of a top chain whose chain
successor is a core_clk flop too, in order of nearest neighbour. The chain
then changes clock nowhere new, so no lockup latch is added, and no chain
end moves. They take ``scan_en`` from the branch that reaches the read-data
flops, because the port net is buffered in the routed top.

Repair and routing
~~~~~~~~~~~~~~~~~~

A net counts as changed when it is new or its pins differ from the released
top. Only changed nets are open to the resizer. Released cells are marked
``dont_touch`` unless one of their inputs is on a changed net, because a
buffer can be put only ahead of a pin that may be touched. The functional
session repairs slew and hold, and each test mode whose constraints exist
(shift, capture) gets a hold session of its own. A session reads its
constraints once, with port budgets from the built tree, since OpenSTA
cannot replace an input delay that has a reference pin.

The route step runs in a session of its own, after the edits, so an
incremental global-routing window would see no changed net. Global routing
runs on the whole design and writes guides only. The changed nets lose their
wires, and so do the guides of every released net that passes more than
1 um from a new cell, because the detailed router routes every net that has
guides. The released wires near the new cells can then be moved, and all
others stay. The step stops on a changed net left without guides or wires.

Flow
----

=========================  ================================================================
target                     action
=========================  ================================================================
``make eco-synth``         patched top synthesized with the released settings
``make eco-top``           the four steps below, into ``build/orfs/results/asap7/rxmd_top/eco``
``make eco-top-edit``      cones, splice, clock leaf, scan, placement, functional repair
``make eco-top-hold``      hold in shift and capture, a session each
``make eco-top-route``     incremental global and detailed routing, fill
``make eco-top-finish``    the flow's final report and GDS merge (``6_final.*``)
``make eco-checks``        the own checks on the ECO top
``make eco-picture``       ``runs/eco_top_column.png``
=========================  ================================================================

``ECO_START_ODB`` names the released top's final database, by default the
one of this build. Its folder must also hold ``1_synth.sdc`` and
``6_final.sdc``. ``ECO_NETLIST`` names the patched netlist and
``ECO_LANE_RESULTS`` and ``ECO_LANE_VIEWS`` the lane that the checks use.

Checks
------

=============================  ==============================================================
target                         check on the ECO top
=============================  ==============================================================
``check-floorplan-eco``        floorplan and scan checks, column held to 51% to 52%
                               (``TOP_KIND=eco``)
``check-test-controls-eco``    no flop drives a scan enable, test enable or clock mux select
``scan-shift-eco``             shift simulation through every chain, new flops included
``level-timing-eco``           the top alone in every mode at SS, TT and FF
``flat-timing-eco``            top and lanes flat in every mode at SS, TT and FF
``clock-report-eco``           core_clk and rclk insertion and skew per lane
``gray-report-eco``            every Gray bus crossing
=============================  ==============================================================

``signoff/rxmd_top_eco.toml`` signs the ECO top off with the top's locked
limits and the patched design (``designs/rxmd_top_eco.json``). Its
``[frozen]`` table starts from the released top and keeps ports, pins, pin
order, outline, placement and clock tree, with the new flops and their leaf
excepted. Its own goals allow no released cell moved or removed and at most
400 cells added.
