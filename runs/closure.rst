Shift-mode hold, the top's clock tree and grid (runs ``make-signoff-1``, ``make-signoff-2``, ``top-next``)
==========================================================================================================

``make signoff`` was run twice from a clean clone, each time with the pinned
thread counts (6 for the lane, 4 for the top) and seed 1. Between the two, the
shift-mode hold repair, the top's clock tree and the top's power grid were
changed. Run ``top-next`` built the top with those changes on the views of the
lane of run ``lane-rebuild``, beside the second ``make signoff``.

First run (``make-signoff-1``, commit ``315c4c5``)
--------------------------------------------------

The lane was built from synthesis to GDS in 1 h 34 min. Its sign-off run gave
the figures of run ``lane-rebuild`` to the picosecond (setup -8.0 ps, shift hold
-45.6 ps at 213 endpoints), so the flow repeats exactly from a clean checkout.
The top stopped in global placement, in the scan stitching hook::

    Error: global_place.tcl, 78 scan chains: net u_eb/u_wr_gray_sync/_02_ reaches 0 chain loads instead of one

The lane's shift-mode hold repair had put an ``HB4xp67`` delay cell into a lane
chain, and the top's chain trace looked through ``BUF`` cells only. The trace now
takes ``HB`` cells as buffers, and the repair applies ``DONT_USE_CELLS``, which
bars them.

Shift-mode hold
---------------

Sign-off's shift-mode misses were gated registers (``u_adapt`` accumulators
behind the adaptation clock gate, fed from the ``u_shadow`` bytes on core_clk).
OpenSTA passes no clock edge through an ICG whose SE is held at 1, so under the
shift SDC, where ``scan_en`` is 1, the flow's repair left every gated register
untimed. On the routed lane of ``lane-rebuild`` with extracted parasitics:

==========================================  =================  ================
session                                     worst shift hold   endpoints
==========================================  =================  ================
shift SDC as written                        +9.9 ps            0
shift SDC, ``scan_en`` left free            -45.6 ps           255
sign-off, SS                                -45.6 ps           213
==========================================  =================  ================

``flow/common/shift_hold.tcl`` now leaves ``scan_en`` free, repairs hold on the
tree and again on the global route, and puts a ``BUFx2`` at each endpoint that
the repair leaves (RSZ-0064). On the tree it found 286 endpoints at -61.5 ps and
inserted 1,116 buffers; on the global route it found none. Flat timing also
leaves ``scan_en`` free in shift mode.

A repair on the routed lane was tried first. It reached -6.4 ps, but the
detailed router then routed every net again over the old wires (1,003,586
violations at 80% of the first pass), and with the guides of the untouched nets
cleared it still reported 458,741. The ECO was dropped in favour of the repair
before detailed routing.

Second run (``make-signoff-2``, commit ``3261d86``)
---------------------------------------------------

The lane was built in 1 h 17 min and signs off. Sign-off was then run again on
its results with ``--record``, with the three lane rows taken out of
``signoff/pending``::

    SIGNOFF PASS rxmd_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=====================  =================  =====================
figure                 ``lane-rebuild``   ``make-signoff-2``
=====================  =================  =====================
setup, func, SS        -8.0 ps            0.0 ps
hold, func, FF         +5.4 ps            +5.9 ps
hold, shift, SS / FF   -45.6 / -42.8 ps   +31.0 / +8.4 ps
clock skew             112 ps             86 ps
cell area              6,387.5 um2        6,470.0 um2
utilization            59.4%              60.2%
=====================  =================  =====================

The top of this run was built on that lane, with the top flow of run
``top-next`` below. Its detailed routing and finish ran on a loaded machine
and took 1 h 21 min. Its sign-off ended with 22 checks passed, DRC among them::

    FAIL  slack        fail setup/func/SS: -0.019743 ns, u_coef_store/frozen[0]$_SDFF_PN0_/QN to u_regs/apb_rdata[0]$_SDFFE_PN0P_/D; 3 of 6141 endpoints miss
    OPEN  electrical   fail slew/func/SS: 23 pins over; worst u_align/valid_q[7]$_SDFF_PN0_/D 0.4358 ns (at most 0.32)
    FAIL  grid, crossings, clocks, ir, and hold under slack: only pending rows with nothing left under them
    PASS  lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, power, macros, sdc, constrained, exceptions

Its own checks: test controls and scan shift (4 lane chains, 16 top chains)
pass; the routed floorplan check fails only the lane's utilization (59.7%);
flat timing misses func SS core_clk setup by 19.7 ps on 5 endpoints and shift
hold at FF by 13.1 ps on 30 endpoints, and passes rclk in every lane, func FF
and shift SS. Its clock and Gray reports were not read in this session.

Top (``top-next``)
------------------

Causes found on run ``top-route`` and fixed:

* The tree builder put the eight lanes on two nets of four lanes each, 230 um
  long, and left most leaf buffers in the band or the strip, up to 90 um from
  their registers. The lanes now get a balanced tree along the band, and every
  register-tree buffer is moved to the middle of its loads.
* The memories hung on a leaf 54 to 80 um away, and the lockup latches in the
  band stretched the register tree over the die. Both get branches of their own.
* The lanes' ``scan_clk`` pins were driven through placement buffers. They now
  get a copy of the lanes' branch fed ahead of the clock mux.
* The VSS rail of the strip's lowest row lay on the core edge, where pdngen
  drops its vias (PDN-0195). That row is removed. M8 and M9 straps stand at
  7.2 um and the memories get straps up to M8.
* ``scan_en`` into the lanes stood at 3.8 ns, because the views of run
  ``lane-route`` drove 3,454 scan enables from the port. The lane of
  ``lane-rebuild`` buffers them, and the top SDC sets the kit's 320 ps limit on
  the whole design, since the lane views carry none on their inputs.

At global routing the lanes' core_clk pins arrived within 4 ps of each other,
and the flow read -0.6 ps of setup at ``u_align``. Global routing had no
overflow and detailed routing ended with no violation.

::

    SIGNOFF FAIL rxmd_top (not signed off): 21 passed; failed: crossings, grid, ir, slack, clocks, record; open: electrical, levels

The failures under grid, ir, crossings and clocks and the hold failure under
slack are pending rows with nothing left under them, so those rows are removed.
The record failure is the change of the recorded figures.

==========================  ================  ================
figure                      ``top-route``     ``top-next``
==========================  ================  ================
setup, func, SS             -68.8 ps (54)     -34.4 ps (22)
hold, func, FF              -9.3 ps           +4.1 ps
port skew                   114 ps            19.6 ps
clock slew, TT              162.9 ps          19.9 ps
clock skew (sign-off)       179 ps            88 ps
VSS grid                    581 cut off       connected
IR drop                     5.64% (VDD)       1.76%
slew over 0.32 ns, SS       59 pins, 3.8 ns   25 pins, 0.45 ns
DRC, LVS, routing           pass              pass
cell area                   2,471.1 um2       2,260.9 um2
power                       118.8 mW          32.1 mW
==========================  ================  ================

The fall in power was not analysed. The lanes' power comes from their views,
which were written from a different lane database in each run.

Own checks on ``top-next`` with the lanes of ``lane-rebuild``:

==================  ======  ====================================================================
check               result  figures
==================  ======  ====================================================================
clock report        PASS    core_clk up to 533.1 ps from the top pin, 42.2 ps of skew; rclk up to 268.3 ps, 32.5 ps
Gray report         PASS    launch to first synchronizer 126.6 to 346.1 ps, spread at most 29.4 ps
flat timing         FAIL    func SS core_clk setup -34.4 ps (23), rclk setup -8.0 ps in every lane,
                            shift hold -9.3 ps at SS (33) and -27.7 ps at FF (1,319)
floorplan, routed   FAIL    lane utilization 59.0%; top column 37.8%; every other check passes
==================  ======  ====================================================================

The rclk setup and shift-hold misses of the flat run lie inside the lanes of
``lane-rebuild``, whose repair left the gated registers untimed. Flat timing
with the lane of ``make-signoff-2`` was not run.

Open
----

* Top setup in ``top-next``: -34.4 ps on 22 ``u_align`` endpoints from the
  lanes' ``eb_level`` and data, about 290 um of wire; the global-route estimate
  read -0.6 ps.
* Top slew: 25 pins up to 0.45 ns, on nets from the memories and the lanes into
  the column.
* The top of ``make-signoff-2``: setup -19.7 ps on 3 endpoints and slew up to
  0.44 ns on 23 pins; flat shift hold -13.1 ps at FF.

These three were closed in runs ``top-rerun-1`` to ``top-rerun-3``
(:doc:`top_rerun`).
