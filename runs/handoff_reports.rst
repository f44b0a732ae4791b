Clock and Gray-bus reports per lane
===================================

``runs/clock_report.txt`` and ``runs/gray_report.txt`` are the hand-off
reports of the clock trees and the Gray pointer buses. Both are written by
``make clock-report`` and ``make gray-report`` from flat timing of the final
netlists (each lane with its own SPEF) in the func mode at SS, into
``build/timing/clock/clock.txt`` and ``build/timing/gray/gray.txt``, and their
first line names the run. The copies in ``runs/`` are those files of run
``dev1-top`` unchanged.

For each lane the clock report gives:

================  =============================================================
columns           figure
================  =============================================================
pin_min, max      arrival at the cells behind the lane's clock pin, from the
                  clock's top port (a hierarchical pin has no arrival of its own)
insert_min, max   from the lane pin to the lane's registers
lat_min, max      from the top port to the lane's registers
skew              spread of the late arrivals at the lane's registers
check             PASS or FAIL against the limits in the report's second line
================  =============================================================

The rclk rows are checked against 350 ps of insertion and 80 ps of skew, the
core_clk rows against 595 ps from the top pin, and the ``core_clk all`` row
against 595 ps and 100 ps of skew across the partitions. The Gray report gives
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
