Clock and Gray-bus reports per lane
===================================

``runs/clock_report.txt`` and ``runs/gray_report.txt`` are the hand-off
reports of the clock trees and the Gray pointer buses. Both are written by
``make clock-report`` and ``make gray-report`` from flat timing of the final
netlists (each lane with its own SPEF), into ``build/timing/clock/clock.txt``
and ``build/timing/gray/gray.txt``, and their first line names the run. The
Gray report is taken in the func mode at SS. The clock report is taken in the
func mode at SS, TT and FF, and in the shift mode at the same corners for the
scan_clk arrivals at the lanes' clock pins. The copies in ``runs/`` are those
files of run ``make-signoff-5`` unchanged.

For each lane the clock report gives:

================  =============================================================
columns           figure
================  =============================================================
corner            SS, TT or FF
pin_min, max      arrival at the cells behind the lane's clock pin, from the
                  clock's top port (a hierarchical pin has no arrival of its own)
insert_min, max   from the lane pin to the lane's registers
lat_min, max      from the top port to the lane's registers
skew              spread of the late arrivals at the lane's registers
check             PASS or FAIL against the limits in the report's second line
================  =============================================================

The rclk rows are checked against 350 ps of insertion and 80 ps of skew, the
core_clk rows against 595 ps from the top pin, and the ``core_clk all`` row
against 595 ps and 100 ps of skew across the partitions, at every corner.

The shift-mode table gives, per corner and lane, the scan_clk arrival at the
cells behind the lane's ``core_clk`` and ``scan_clk`` pins and their
difference (``scan_clk`` less ``core_clk``) from the early and from the late
arrivals, and a ``window`` row with the lowest and highest difference over
the lanes. The window over every corner is printed as the lane's two
``set_clock_latency -source`` lines. When ``constraints/rxmd_lane_capture.sdc``
exists, or ``TIMING_ARGS=capture_sdc=FILE`` names a file, the report reads
the source latencies that file gives the lane's ``scan_clk`` and
``core_clk`` ports and fails when the top's window lies outside the window
they state. A named file that cannot be read, or that states no latency on
either port, fails as well.

Each mode and corner runs in its own session, which writes its part of the
report only when it ends. A last session joins the parts and fails when one
is missing. The Gray report gives
each lane's clock figures in its lane line, then every bit of both pointer
buses with its launch flop, its delay from the launch flop's clock pin to the
first synchronizer flop's D pin (late, with derates) and its arrival there. The
bus line gives the range of delays and the spread of the arrivals, with PASS
or FAIL against 600 ps and 150 ps. The buses expected are every multi-bit
``rxmd_sync`` of the lane's RTL, so a bus or bit that the netlist lacks fails
the report, as does a lane missing from the top's netlist.

Run ``dev1-top``
----------------

``make clock-report`` and ``make gray-report`` passed on the routed top of run
``dev1-top`` (:doc:`endpoint_timing`), with the routed lane of ``lane-size-1`` in all
eight places. Each session took about 4 minutes at 2 threads. In ps:

==========================================  =====================  =====================
figure, every lane                          ``dev1-top``           ``top-rerun-3``
==========================================  =====================  =====================
rclk from the lane pin to the registers     203.1 to 272.5         200.9 to 268.8
rclk skew in a lane                         34.0                   32.6
core_clk from the top pin to the lane pin   262.2 to 325.4         n/r
core_clk to the lane's registers            411.4 to 513.0         428.3 to 526.4
core_clk skew across the partitions         37.0                   42.0
Gray write pointer, delay and spread        126.6 to 131.6, 3.4    126.9 to 132.9, 5.7
Gray read pointer, delay and spread         282.6 to 296.6, 19.8   270.9 to 295.2, 24.0
==========================================  =====================  =====================

The ``top-rerun-3`` column is from the earlier reports of that run, which gave
no arrival at the lane pins ("n/r"). Every lane of ``dev1-top`` shows the
same rclk and Gray figures to 0.1 ps, because every lane is the same routed
block read with its SPEF, and the top's wire from each rclk port is short (28
to 31 ps). core_clk reaches ``u_lane4`` and ``u_lane5`` last (325.4 and 321.8 ps
at the pin).

Bad inputs
----------

Each was read with the clock-tree databases of run ``lane-size-1`` (the lane's
``4_cts.odb`` with placement parasitics, and a top built to its clock tree in
this clone on views of that lane), edited by small scripts outside the
repository.

===========================================================  =========================================================================
input                                                        reported
===========================================================  =========================================================================
top netlist without ``u_lane3`` (clock and Gray reports)     ``FAIL lane u_lane3 missing``, ``rclk3 u_lane3 missing ... FAIL`` in the
                                                             clock report, ``# u_lane3 missing`` in the Gray report
``u_eb/u_wr_gray_sync/stage1[*]`` renamed, SDC lines cut     ``FAIL u_lane0: Gray bus u_eb/u_wr_gray_sync not found in the netlist``,
                                                             in every lane
the same, with the lane SDC as committed                     ``FAIL stopped: lane SDC name u_eb/u_wr_gray_sync/stage1* (cells) matches
                                                             nothing in u_lane0``
``u_eb/u_rd_gray_sync/stage1[2]`` renamed                    ``FAIL u_lane0: u_eb/u_rd_gray_sync bit 2 has no first-stage flop``,
                                                             in every lane
twelve ``BUFx2`` ahead of ``u_eb/u_wr_gray_sync/stage1[0]``  ``FAIL u_lane0 u_eb/u_wr_gray_sync bit-to-bit arrival spread 337.8 ps,
                                                             limit max 150.0 ps``, in every lane
===========================================================  =========================================================================

The lane left out and the buffered bit were read again with the scripts as
committed, with the same failures and ``FAIL`` in the lane's rows and the
bus line (``u_lane0 u_eb/u_wr_gray_sync 5 of 5 bits, delay 126.5 to 464.3 ps,
arrival spread 337.8 ps, FAIL``).

The clock-tree top itself failed the clock report (core_clk at most 608.0 ps
from the top pin, 101.9 ps of skew across the partitions). It was neither
repaired nor routed, and its tree was balanced to views of the lane's
clock-tree database.

Every corner, run ``make-signoff-5``
------------------------------------

``scripts/timing_run clock threads=2 run=make-signoff-5
results=/var/cache/rxmd/ms5/build/orfs/results/asap7 out=build/timing`` read
the final databases of ``make-signoff-5`` and passed. Each of the six
sessions took 195 to 258 s at 2 threads. The SS rows equal those of the
report that the run itself wrote. In ps, worst over the lanes:

==========================================  ==============  ==============  ==============  =====
figure                                      SS              TT              FF              limit
==========================================  ==============  ==============  ==============  =====
rclk from the lane pin to the registers     207.0 to 271.3  151.2 to 196.3  120.0 to 155.0  350
rclk skew in a lane                         28.1            19.5            15.7            80
core_clk from the top pin to the lane pin   279.0 to 329.5  202.9 to 240.9  161.0 to 191.9
core_clk from the top pin to any register   416.2 to 528.5  298.1 to 384.5  231.4 to 304.1  595
core_clk skew across the partitions         52.2            43.7            40.2            100
scan_clk pin less core_clk pin, window      -79.0 to -59.0  -53.8 to -37.0  -39.4 to -24.8
==========================================  ==============  ==============  ==============  =====

The scan_clk pins lead at every corner, by 24.8 to 39.4 ps at FF, and lanes
4 to 7 lead least. The report's window lines are::

    set_clock_latency -source -min -79.0 [get_ports scan_clk]
    set_clock_latency -source -max -24.8 [get_ports scan_clk]

No lane capture constraints exist at this commit, so the report says
``window not compared``.

Bad inputs, none of them committed. The capture files were read by the report
session alone, on the parts of the run above:

==========================================================  ==============================================================
input                                                       reported
==========================================================  ==============================================================
``corners=fast rclk_insertion=150``                         ``FAIL  rclk0 insertion from the u_lane0/rclk pin at FF 155.0 ps,
                                                            limit max 150.0 ps``, in every lane, ``FAIL`` in the rows and
                                                            ``clock: FAIL``
a capture file with ``-min -60 -max -20`` on ``scan_clk``   ``FAIL  scan_clk window -79.0 to -24.8 ps outside -60.0 to
                                                            -20.0 ps``
a capture file with a latency on the clock only             ``FAIL  stopped: ... states no source latency on the scan_clk or
                                                            core_clk port``
``capture_sdc`` naming a missing file                       ``FAIL  stopped: capture constraints ... not readable``
the report session with no parts                            ``FAIL  stopped: part .../func_SS.txt missing, its session did
                                                            not finish``
==========================================================  ==============================================================

Capture files that state ``-85`` to ``-20`` ps on ``scan_clk`` (through a Tcl
variable), or 10 to 30 ps on ``core_clk`` and -70 to -10 ps on ``scan_clk``
in ns with ``-early`` and ``-late`` on separate lines (-100 to -20 ps
between the pins), passed.
