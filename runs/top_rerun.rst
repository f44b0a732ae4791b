Top setup, slew and flat shift hold (runs ``top-rerun-1`` to ``top-rerun-3``)
============================================================================

The three runs rebuilt the top on the lane of run ``make-signoff-2`` (the lane
that signs off), with the views written from it one corner a session, 4
threads and seed 1. Each started from a stage of an earlier run, as the table
says, so no run here is a ``make signoff`` from a clean checkout. The lane's
inputs did not change after commit ``3261d86``, and its sign-off was run again
beside ``top-rerun-3`` on the same files.

=================  ==============================  ==========================================
run                started from                    changes
=================  ==============================  ==========================================
``top-rerun-1``    ``make-signoff-2``, placement   scan_clk twin behind a copy of both clock
                   after global placement (3_4)    mux cells; setup margin 40 ps and slew
                                                   margin 30% at the top
``top-rerun-2``    ``make-signoff-2``, global      as 1, and the column's cells follow their
                   placement (3_3)                 registers into the column
``top-rerun-3``    ``top-rerun-2``, placed (4_1)   as 2, and the twin behind a copy of the
                                                   mux's AO21 only
=================  ==============================  ==========================================

``top-rerun-2`` was stopped in detailed routing once ``top-rerun-3`` had
passed its global routing, since the two share their placement.

Setup and slew
--------------

In ``make-signoff-2`` the repair at global routing left +7.7 ps, and sign-off
read -19.7 ps; its worst path, ``u_coef_store/frozen[0]`` to
``u_regs/apb_rdata[0]``, ran through four wire buffers and two placement buffers
along the band. Slew over the 0.32 ns limit stood on 23 pins, up to 0.44 ns,
where the repair had seen none. ``top-rerun-1`` repaired with 40 ps of setup
margin and 30% of slew margin (``SETUP_SLACK_MARGIN``, ``SLEW_MARGIN``; the
tree step's ``repair_design`` now takes them too). Its global-routing repair
stopped at -68.7 ps on 41 endpoints, and level timing of its final netlist
read -51.4 ps on 33 endpoints and no slew miss. The worst path at global
routing (``report_checks`` on its database, with the cells' locations read
from it), in ps::

    u_align/data_q[7]$_SDFF_PN0_/CLK   540.6
    ... wire5491 ... wire5484  (8 buffers, x from 297 to 84 um along the band)
    u_align/place4946/A               925.4   x 57 um
    u_align/place4945, place4944      ...     back east to x 208 um
    u_align/_6810_/A                 1141.8   x 306 um (in the column)
    u_align/stopped[4]$_SDFFE_PN0P_/D 1551.5  slack -78.7 ps

The register lies in the column, and so do all of its loads, but the
buffers between them were at x = 57 to 208 um. Timing-driven global placement
had put ``data_q[7]`` beside the lane pin that feeds it and buffered its output
there; the hook that then moves registers back into the column
(``column_registers.tcl``) left the buffers and some logic behind. Of the
column units' cells, 233 were in that state (``u_align``, ``u_coef_store``,
``u_regs``, ``u_reset_seq``). ``flow/rxmd_top/column_cells.tcl`` now moves each
cell outside the column whose nets reach only column cells (or other such
cells) to the middle of its neighbours, clamped to the column; cells on a net
to a lane, a port, the apb unit or a net of more than 40 pins stay.

==================================  ==================  ==================  ==================
figure                              ``make-signoff-2``  ``top-rerun-1``     ``top-rerun-3``
==================================  ==================  ==================  ==================
setup after the tree (flow, SS)     n/r                 +14.9 ps (20 under the margin)  +40.1 ps
setup at global routing (flow, SS)  +7.7 ps             -68.7 ps (41)       +33.8 ps (1 under the margin)
slew misses at global routing       14, repaired        62, repaired        41, repaired
setup, func SS (sign-off)           -19.7 ps (3)        -51.4 ps (33) (1)   +43.5 ps
slew over 0.32 ns (sign-off)        23 pins, 0.44 ns    none (1)            none
==================================  ==================  ==================  ==================

(1) Level timing (``scripts/level_timing.tcl``) on the final netlist and SPEF;
sign-off was not run on ``top-rerun-1``. "n/r": not read.

Flat shift hold
---------------

In shift mode a lane's scan_clk pin clocks its rclk registers and its core_clk
pin, through the top's clock mux and tree, the rest. The lane's shift
constraints give both pins one edge. In ``make-signoff-2`` the scan_clk pins
hung on a copy of the lanes' branch fed from ahead of the mux, so they led the
core_clk pins by the mux delay (87 ps at FF), and flat timing missed hold from
rclk registers to core_clk registers (``u_eb/wr_overrun`` to its synchronizer)
by 13.1 ps on 30 endpoints.

``top-rerun-1`` fed the copy from a copy of both mux cells (the AND gate's
other input tied high, the AO21's A inputs tied low). Flat timing at FF then
missed hold the other way, from core_clk to rclk registers
(``u_shadow/bytes[95]`` to ``u_adapt`` accumulators in ``u_lane6`` and
``u_lane7``), by 0.7 ps on 2 endpoints: the two branches share nothing below
the scan_clk input buffer, and the 5% derates on their 170 ps put the capture
pin 17 ps after the launch pin. ``top-rerun-3`` drops the AND copy, so the
scan_clk pins lead by the AND gate's delay (about 20 ps at FF).

``top-rerun-3``: sign-off and own checks
----------------------------------------

The tail of ``make signoff`` was run on the build of ``top-rerun-3``:
``make power-sources``, ``signoff run`` on the lane and on the top (the top
with ``--record``), and every own check. The bumps written equal the committed
``signoff/rxmd_top_power.toml``. The build folder had no copy of the locked
limits beside it, so both sign-off runs report the lock check as not
applicable; the lock was compared in separate runs (``signoff run ... --only lock``, PASS at both
levels).

Top sign-off, with ``--record``::

    SIGNOFF PASS rxmd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lane sign-off on the same build::

    SIGNOFF PASS rxmd_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

=========================  ================  =================
figure (top sign-off)      ``top-next``      ``top-rerun-3``
=========================  ================  =================
setup, func SS / TT / FF   -34.4 ps / n/r    +43.5 / +152.9 / +175.0 ps
hold, func SS / TT / FF    n/r               +39.8 / +20.6 / +4.0 ps
hold, shift SS / TT / FF   n/r               +39.8 / +20.6 / +4.0 ps
setup, shift SS            n/r               +746.6 ps
slew over 0.32 ns, SS      25 pins           none
clock skew (sign-off)      88 ps             49.1 ps
port skew                  19.6 ps           16.5 ps
clock slew                 19.9 ps           20.1 ps
IR drop                    1.76%             1.74%
cell area                  2,260.9 um2       2,248.0 um2
placed cells               n/r               16,905
power                      32.1 mW           117.5 mW (111.6 mW in the memories)
DRC, LVS, routing          pass              pass
=========================  ================  =================

The power of ``top-next`` was not analysed, and no figure of it is compared
here.

Own checks:

==========================  ======  ====================================================================
check                       result  figures
==========================  ======  ====================================================================
check-floorplan-routed      FAIL    lane utilization 59.7% (at most 58%); top column 38.0%; keep-out,
                                    pins, layers, SLVT (0%), scan chains pass
check-test-controls         PASS    both levels
scan-shift-lane             PASS    4 chains
scan-shift-top              PASS    16 chains, 3,814 shift cycles
flat-timing                 PASS    six sessions, both modes at SS, TT and FF
level-timing                PASS    twelve sessions, both levels, both modes at SS, TT and FF
clock-report                PASS    core_clk at most 534.3 ps from the top pin, 42.0 ps of skew across
                                    partitions; rclk at most 268.8 ps from each lane pin, 32.6 ps
gray-report                 PASS    launch to first synchronizer 126.9 to 295.2 ps, spread at most 24.0 ps
xprop                       PASS    all clocks, and rclk5 late
==========================  ======  ====================================================================

The hand-off reports ``runs/gray_report.txt`` and ``runs/clock_report.txt``
are from this run.

Worst slack per mode, corner and clock, in ps (setup / hold). Level figures
are ``make level-timing`` (each level alone, its SPEF and constraints, the
lane's view of the same corner at the top); flat figures are
``make flat-timing`` (both final netlists, each lane copy with its own SPEF).
A setup slack of 0.0 is a path into a lockup latch that borrows time.

=====  =====  ======  ============  ================  ================  ================
level  mode   corner  clock         setup             hold              source
=====  =====  ======  ============  ================  ================  ================
lane   func   SS      core_clk      +118.6            +27.5             level timing
lane   func   SS      rclk          0.0               +31.0             level timing
lane   func   TT      core_clk      +196.0            +14.2             level timing
lane   func   TT      rclk          0.0               +17.8             level timing
lane   func   FF      core_clk      +237.2            +5.9              level timing
lane   func   FF      rclk          0.0               +8.4              level timing
lane   shift  SS      scan_clk      0.0               +31.0             level timing
lane   shift  TT      scan_clk      0.0               +17.8             level timing
lane   shift  FF      scan_clk      0.0               +8.4              level timing
top    func   SS      core_clk      +43.5             +39.8             level timing
top    func   SS      rclk0..7      +236.0            +310.5            level timing
top    func   SS      pclk          +4,234.3          +55.5             level timing
top    func   TT      core_clk      +153.6            +20.6             level timing
top    func   TT      rclk0..7      +195.8            +377.6            level timing
top    func   TT      pclk          +4,375.5          +30.4             level timing
top    func   FF      core_clk      +212.8            +4.0              level timing
top    func   FF      rclk0..7      +175.0            +416.0            level timing
top    func   FF      pclk          +4,455.8          +15.1             level timing
top    shift  SS      scan_clk      +4,278.3          +39.8             level timing
top    shift  TT      scan_clk      +4,391.5          +20.6             level timing
top    shift  FF      scan_clk      +4,454.7          +4.0              level timing
flat   func   SS      core_clk      +35.3             +39.8             flat timing
flat   func   SS      rclk0..7      0.0               +31.0             flat timing
flat   func   SS      pclk          +4,234.3          +55.5             flat timing
flat   func   TT      core_clk      +154.0            +20.6             flat timing
flat   func   TT      rclk0..7      0.0               +17.8             flat timing
flat   func   TT      pclk          +4,375.5          +30.4             flat timing
flat   func   FF      core_clk      +209.3            +4.0              flat timing
flat   func   FF      rclk0..7      0.0               +8.4              flat timing
flat   func   FF      pclk          +4,455.8          +15.1             flat timing
flat   shift  SS      scan_clk      0.0               +31.0             flat timing
flat   shift  TT      scan_clk      0.0               +17.8             flat timing
flat   shift  FF      scan_clk      0.0               +4.0              flat timing
=====  =====  ======  ============  ================  ================  ================

The lane rows are from the lane of ``make-signoff-2``, the top and flat rows
from ``top-rerun-3`` on it. The recovery and removal groups and the
``set_max_delay`` paths also pass in every session. Sign-off's own worst
figures agree with these at the top (setup +43.5 ps at func SS, hold +4.0 ps
at FF) and at the lane (hold +5.9 ps at func FF).
