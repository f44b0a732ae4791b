Excepted and timed endpoints of the top, ``closure-1`` against ``make-signoff-5``
==================================================================================

Sign-off of the top of run ``closure-1`` recorded 1,110 excepted and 11,681
timed endpoints. Run ``make-signoff-5`` read 1,100 and 11,675, which failed
its ``record`` check until run ``record-1`` wrote the new figures. Sign-off
counts an endpoint once for every exception that covers it, over both modes
at SS, and counts the timed endpoints of each mode and adds the two modes.

The endpoints that moved are scan inputs and lockup latches. The top's
chains are stitched by location after global placement, and the two builds
placed the top differently because the lane and its views had changed. Three
chains of ``closure-1`` passed through pclk flops that the chains of
``make-signoff-5`` leave out. No constraint changed between the two builds,
and no exception lost or gained a functional endpoint.

Rebuild of ``closure-1``
------------------------

The databases of ``closure-1`` no longer exist. The run had built the lane at
commit ``5fe02aa`` and the top at ``4048a37``, whose lane inputs are the
same (runs/outline.rst). Its figures were committed later, at ``e41e62b`` and
``7a09bc1``. Commit ``e41e62b`` is not that build, because it also carries the
lane change of ``5c98079`` (input boundary registers reset with
``core_rst_n``) and the 40.608 um column plan of ``5c35328``. The rebuild
therefore took a clean clone at ``5fe02aa`` and ran ``make place-lane
cts-lane route-lane``, ``make lane-finish`` and ``make abstract-lane``, then
moved the clone to ``4048a37`` and ran ``make finish-top``, each with
``NUM_CORES=4 TOP_THREADS=4`` under ``nice -n 10``. No sign-off ran on it.

``make exception-endpoints`` (``scripts/exception_endpoints.tcl``) reads the
top's final netlist with the lane's timing view at SS and the top's
constraints of one mode. For every exception it lists the endpoints of the
paths that its ``-from``, ``-through`` and ``-to`` select, and it lists every
endpoint of a setup or hold path. It fails when an exception covers no
endpoint, and when a false path cuts setup, whose paths it cannot see. On
the databases of ``make-signoff-5`` it gives each exception the count that
sign-off's audit gives it, and 11,675 timed endpoints. On the rebuild it
gives 1,110 and 11,681, the figures recorded for ``closure-1``. Its
per-exception lists were compared line by line::

    scripts/timing_run exceptions run=make-signoff-5 results=/var/cache/rxmd/ms5/build/orfs/results/asap7 \
      lane_views=/var/cache/rxmd/ms5/build/top-flow/lane out=build/exceptions/ms5
    scripts/timing_run exceptions run=closure-1-rebuild top_netlist=build/exceptions/c1/top_route.v \
      lane_views=/var/cache/rxmd/c1/build/top-flow/lane out=build/exceptions/c1

The rebuild was stopped once the top was routed, before its finish stage, so
its netlist was written from ``5_route.odb`` without tap cells. The netlist of
its global route gave the same lists.

Endpoints per exception
-----------------------

=====  ===================================================  =============  ==================  ====  ======
mode   exception (line of the constraints file)             ``closure-1``  ``make-signoff-5``  left  joined
=====  ===================================================  =============  ==================  ====  ======
func   ``set_max_delay`` pclk to core_clk (67)              47             45                  3     1
func   ``set_false_path -hold`` pclk to core_clk (69)       47             45                  3     1
func   ``set_max_delay`` core_clk to pclk (71)              38             35                  4     1
func   ``set_false_path -hold`` core_clk to pclk (73)       38             35                  4     1
func   resets, both exceptions (78, 80)                     4 each         4 each
func   scan inputs and outputs, four exceptions (85 to 91)  16 each        16 each
shift  resets, both exceptions (40, 42)                     3 each         3 each
shift  functional inputs, both exceptions (47, 49)          292 each       292 each
shift  functional outputs, both exceptions (51, 53)         139 each       139 each
both   sum over the exceptions                              1,110          1,100
func   timed endpoints                                      6,289          6,286               3
shift  timed endpoints                                      5,392          5,389               3
=====  ===================================================  =============  ==================  ====  ======

Lines 67 and 69 cover the same endpoints, and so do 71 and 73:

===========================================  =====  ==================================================
endpoint                                     line   driven from, ``closure-1`` / ``make-signoff-5``
===========================================  =====  ==================================================
``u_align/period[13]/SI``                    67     latch ``scan_lockup_top_8_1`` (pclk) /
                                                    ``u_align/period[3]`` (core_clk), left
``u_align/valid_q[4]/SI``                    67     latch ``scan_lockup_top_12_1`` (pclk) /
                                                    ``u_align/overrun[7]``, left
``u_coef_store/save_buffer[226]/SI``         67     latch ``scan_lockup_top_15_1`` (pclk) /
                                                    ``u_coef_store/save_buffer[152]``, left
``u_coef_store/save_buffer[254]/SI``         67     ``u_coef_store/save_buffer[118]`` /
                                                    latch ``scan_lockup_top_15_1``, joined
``u_apb/address[6]/SI``                      71     latch ``scan_lockup_top_12_0`` (core_clk) /
                                                    ``u_pclk_reset/stage[1]`` (pclk), left
``u_apb/address[8]/SI``                      71     latch ``scan_lockup_top_10_1`` (core_clk) /
                                                    ``u_apb/wdata[19]``, left
``u_apb/wdata[26]/SI``                       71     latch ``scan_lockup_top_8_0`` (core_clk) /
                                                    ``u_apb/prdata[30]``, left
``u_apb/wdata[7]/SI``                        71     latch ``scan_lockup_top_15_0`` (core_clk) /
                                                    ``u_apb/wdata[24]``, left
``u_apb/pslverr/SI``                         71     ``u_apb/write`` /
                                                    latch ``scan_lockup_top_15_0``, joined
===========================================  =====  ==================================================

The timed endpoints that left in both modes are the D pins of
``scan_lockup_top_8_1``, ``scan_lockup_top_10_1`` and
``scan_lockup_top_12_1``. The top of ``closure-1`` holds 20 lockup latches
and that of ``make-signoff-5`` 17.

Cause
-----

In ``closure-1`` chains 8, 10 and 12 each entered a run of pclk flops in the
APB slave and left it again, through one lockup latch each way, and chain
15 entered the pclk flops at ``u_apb/wdata[7]``. In ``make-signoff-5`` only
chain 15 reaches the pclk flops, entering at ``u_apb/pslverr`` and leaving
into ``u_coef_store/save_buffer[254]``. Each crossing puts one scan input
under a clock-to-clock exception in the func mode, and each extra latch
adds one timed endpoint in each mode.

The chains follow the placement. The floorplans of the two builds and their
placements before global placement (``3_2_place_iop.odb``) are equal cell for
cell, and so is the top's floorplan SDC. Global placement differs: its first
timing-driven repair resized 102 cells in the rebuild and 103 in
``make-signoff-5``, and only 43 of about 15,270 cells stand at the same place
afterwards. The lane differs between the two builds (the RTL of ``5c98079``
and its own layout), and so do its views: the abstract has the same pins with
a few obstruction edges moved by 5 nm, and the timing view has the same pins
and arcs with other values.

The top's global placement with its scan stitching was run again in a second
clone, with ``make top-do-3_3_place_gp`` at 4 threads:

=========================================================  ===========================  ================
top flow, floorplan database, lane views and database       cells placed as in           top lockup
                                                            ``make-signoff-5``           latches
=========================================================  ===========================  ================
``4048a37``, rebuild's floorplan, lane of the rebuild       43 of 15,265 (the rebuild)   20
``4048a37``, rebuild's floorplan, lane of                   45 of 15,289                 n/r
``make-signoff-5``
``c953c8a``, rebuild's floorplan, lane of                   45 of 15,289                 n/r
``make-signoff-5``
``4048a37``, floorplan of ``make-signoff-5`` (its lane      15,281 of 15,281             17
abstract inside), lane of ``make-signoff-5``
=========================================================  ===========================  ================

With the timing view of ``make-signoff-5`` alone, the first repair resized
103 cells with the same area as in ``make-signoff-5``, and the second repair
still differed (110 cells against 109). With the floorplan database of
``make-signoff-5`` as well, which holds that lane's abstract, the flow of
``closure-1`` placed every cell where ``make-signoff-5`` did and stitched
the same chains, with ``scan_lockup_top_15_1`` as the only latch back into
core_clk. The change is thus caused by the lane's new views alone. The top
flow's changes after ``4048a37`` (the split pclk leaves, the slew margin of
45%, the column's plan) do not move a cell before the chains are stitched.

Whether each exception still matches its reason
-----------------------------------------------

* Lines 67 and 69 (pclk to core_clk). The 44 functional endpoints of
  ``make-signoff-5`` are the bridge's request synchronizer and the address,
  write data and write flag that it qualifies, as the reason says. The scan
  input of ``u_coef_store/save_buffer[254]`` is a chain crossing, which the
  reason does not name. It carries nothing in the func mode, where
  ``scan_en`` is held low, and it is timed against scan_clk in shift, so the
  1 ns bound does no harm. Which scan inputs fall under the exception
  depends on where the chains cross clocks, and that changes with the
  placement.
* Lines 71 and 73 (core_clk to pclk). The 34 functional endpoints are the
  acknowledge synchronizer, the 32 read-data registers and the error flag,
  as the reason says. The scan input of ``u_apb/pslverr`` is a chain crossing,
  as above.
* Lines 78 and 80 (``rst_n``, ``presetn``). The first stages of the core and
  pclk reset synchronizers and the clears of the pclk synchronizer, as the
  reason says.
* Lines 85 to 91 (scan ports). The 16 first scan inputs and the 16 chain
  outputs, as the reason says.
* Shift lines 40 to 53. The reset synchronizers, the D pins behind the
  functional inputs (receive buffer, APB slave) and the functional outputs,
  as the reasons say. Their counts did not change.

Not done
--------

* The rebuild ran with 4 threads for the lane, against 6 in ``closure-1``,
  and its top was not finished. It gives the recorded endpoint counts
  exactly. Its cell area, slack and GDS were not compared with those of
  ``closure-1``, whose databases are gone.
* The placements of the second clone were not carried past the stitching.
* No constraint was changed. The reasons of lines 67 and 71 do not mention
  the chain crossings that they cover.
