Own checks on the routed design
===============================

Each of the project's own checks ran on the final databases and netlists of
runs ``lane-route`` and ``top-route`` (the lane of ``lane-rebuild`` where
named), and each was run once on a bad input to see it fail.

=========================  =====================================  ========  ===============================================
check                      result on the routed design            time      bad input, and what it reported
=========================  =====================================  ========  ===============================================
``check-floorplan-routed``  FAIL: lane utilization 58.3%; every   1 min     copies with a wire drawn into the keep-out
                           other item passes (keep-out clean,               (``FAIL top keep-out 1 shapes on M1 to M7
                           top 42.2% of the column, SLVT 0%,                inside``), an M7 via in a lane, an M8 via
                           channels 4.32 um, chains complete)               at the top
``check-test-controls``    PASS at both levels                    20 s      a flop between ``scan_en`` and every SE pin,
                                                                            one SE tied low (``FAIL lane scan-enable``)
``scan-shift-lane``        PASS, 4 chains (``lane-route`` and     157 s     one SE tied low (478 wrong bits), two SI
                           ``lane-rebuild``)                                connections swapped (flop count differs)
``scan-shift-top``         PASS, 16 chains of 1,873 to 1,875      476 s     (the same script as the lane's)
                           shift cycles
``flat-timing``            FAIL, see :doc:`flat_timing`           27 min    the SPEF of ``u_lane3`` missing
                                                                            (``FAIL no SPEF for u_lane3``)
``clock-report``           FAIL: core_clk 692.9 ps and 238.7 ps   7 min     fails on the real design
                           of skew; rclk passes in every lane
``gray-report``            PASS in every lane                     6 min     12 buffers added before one synchronizer bit
                                                                            (``arrival spread 336.5 ps``)
``xprop``                  PASS, all clocks and ``rclk5`` late    13 s      the coefficient store's fill writing nothing
                                                                            (``FAIL no word left the stream``)
=========================  =====================================  ========  ===============================================

The bad inputs of the scan, timing and floorplan checks were databases and
netlists of earlier placed and clock-tree runs, edited by small scripts
outside the repository, and that of ``xprop`` a copy of the RTL with the fill
disabled. The clock report was not given a separate bad input,
because it fails on the design itself.

Hand-off reports: ``runs/gray_report.txt`` (every Gray bit of every lane with
its delay from the launch flop and its arrival at the first synchronizer flop)
and ``runs/clock_report.txt`` (clock insertion per partition), both written
by the scripts named in their first line.
