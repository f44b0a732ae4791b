Hand-off views and front-end pin order (run ``handoff-1``)
==========================================================

The run wrote the hand-off views with ``make views`` and the front-end pin
order with ``make fe-pin-order-write``, with 2 threads, on the databases of
the new outline as each appeared: those of run ``lane-size-1`` and of run
``closure-1``, whose routed lane and top have not been through sign-off, and
a trial floorplan of its own:

=======================================  =====================================  ============================================
database                                 run                                    SHA-1
=======================================  =====================================  ============================================
lane, final, die 72.576 x 156.6 um       ``lane-size-1``, commit ``f9f0f48``    ``40892c07027158d43195e875a705ced6f765e29d``
lane, final, die 72.576 x 157.95 um      ``closure-1``, commit ``5fe02aa``      ``6440622026a4684c6015445f12f17673d86c03b8``
top, floorplan, die 648.0 x 172.26 um    this run, trial at commit ``eccc064``  not kept
top, floorplan, die 647.568 x 172.26 um  ``closure-1``, commit ``4048a37``      ``306f858cca4a1303189dcd6e6376af3c5c9523f0``
top, final, die 647.568 x 172.26 um      ``closure-1``, commit ``4048a37``      ``24b6670d17af466539818cd2e0931aa77b0fa1da``
=======================================  =====================================  ============================================

The SHA-1 is that of ``6_final.odb``, or of ``2_floorplan.odb`` for the
floorplans. Run ``closure-1`` moved from commit ``5fe02aa`` to
``4048a37`` between its lane and its top. The commits between change no lane
source and no lane flow setting.

The trial floorplan ran ``make synth-top``, the plan and the floorplan of the
top at commit ``eccc064`` on an abstract written from the ``closure-1`` lane's
clock-tree database (the routed lane did not exist yet), to fix the pin order
before the top of ``closure-1`` existed. Pins are placed in the floorplan and do not
move afterwards.

Lane views
----------

``make views-lane`` ran first on the lane of ``lane-size-1``, which was routed
an hour before that of ``closure-1``, and then on the latter. Each took 5 to
6 minutes. On the ``closure-1`` lane every Liberty view and the LEF equal the
views that ``make abstract-lane`` of ``closure-1`` wrote for its top.

On both lanes the SPEF equals the flow's ``6_final.spef`` and the netlist
without physical cells equals its ``6_final.v``, apart from their date lines.

On the ``lane-size-1`` lane, the first run's timing models differed from the top
flow's views by up to 46 ps, all on clock-to-output arcs::

    scan_out[3]  core_clk  cell_rise   360.97 ps   top flow's view 314.75 ps
    eb_data[8]   core_clk  cell_rise   379.91 ps   top flow's view 345.10 ps

The views session read the SPEF before the SDC, and the SDC's ``set_load`` on
the outputs is timed wrongly until the SPEF is read again. With a second
``read_spef`` after the SDC, every number of the three Liberty views equals
the top flow's view of the same corner (2,695 numbers each, largest difference
0.000).

============  ====================  ==========
Liberty view  first run             second run
============  ====================  ==========
SS            46.2 ps, 476 numbers  0.000
TT            37.0 ps, 476 numbers  0.000
FF            33.5 ps, 476 numbers  0.000
============  ====================  ==========

The table compares each view with the top flow's view of the same corner on
the ``lane-size-1`` lane, as the largest difference and the count of numbers that
differ by more than 0.1 ps.

The mean arrival at the lane's registers, printed by the SDC steps at SS:

========  =====  ================  ==============
clock     mode   ``lane-size-1``   ``closure-1``
========  =====  ================  ==============
core_clk  func   208.7 ps          212.2 ps
rclk      func   262.7 ps          263.7 ps
scan_clk  shift  278.8 ps          277.6 ps
========  =====  ================  ==============

The reference registers of the ``closure-1`` lane are ``u_shadow/bytes[95]`` for
core_clk and ``u_datapath/u_decouple/product[136]`` for scan_clk.

Top views
---------

Before any routed top existed, the top steps were run once on the ``closure-1``
top's clock-tree database with parasitics estimated from placement, to see
that every session runs and writes its file. ``make views-top`` then ran on
the final top of ``closure-1`` in 2 min 28 s, with its lane's views. The
SPEF and the netlist without physical cells equal the flow's ``6_final.spef``
and ``6_final.v``, apart from their date lines. The LEF is 647.568 x 172.26 um
and blocks M1 to M9. The SDC steps printed at SS::

    views: core_clk mean arrival at its registers 490.3 ps (SS)
    views: pclk mean arrival at its registers 216.6 ps (SS)
    views: reference register of core_clk at u_coef_store/gather_count[3]$_SDFFE_PN0P_/CLK
    views: scan_clk mean arrival at its registers 553.9 ps (SS)

The top's timing models were not compared with anything, since no other
timing model of the top exists. Their arcs through the lanes come from the
lane views, and those through the memories from the memories' typical views.

Scan chains
-----------

The preparation step of the shift test (``tb/scan/scan_shift.py prepare``)
traced the chains of the final netlists of ``closure-1``: 16 chains of 1,882 or
1,883 flops and stages, 5 or 6 lockup latches each, every reset synchronizer
passed in stage order (``u_lanek/u_rclk_reset`` on chain 2k,
``u_core_reset/u_reset_sync`` on chain 8, ``u_pclk_reset`` on chain 15). The
top holds 20 lockup latches, 7 ``DLLx1``, 6 ``DLLx2`` and 7 ``DLLx3`` after
repair, where the flow notes give 17. The shift simulation was not run.

Front-end pin order
-------------------

``make fe-pin-order-write`` first wrote ``scripts/fe_pin_order.txt`` from the
trial floorplan and the ``closure-1`` lane: 904 pins, 113 per lane, with
``rclkk`` at x = 36.252 um in the lane and at the lane's origin plus that in
the top. The check then passed against the file and the table in the
integration notes::

    PASS  fe-pin-order  904 pins in the committed order, fe_pin_order.txt and integration.rst

On a copy of the trial floorplan with the pins of ``fe_sample3[10]`` and
``fe_sample3[11]`` swapped (``place_pin``), it failed::

    FAIL  fe-pin-order  .../scripts/fe_pin_order.txt row 350: database has 'fe_sample3[11] 3 1 0 4 south M5 240.444 0.120 fe_sample[11] south M5 10.332 0.120', committed 'fe_sample3[10] 3 1 0 3 south M5 240.444 0.120 fe_sample[10] south M5 9.756 0.120'

The top of ``closure-1`` was then floorplanned at commit ``4048a37``, whose plan
sizes the column from 2,001 um2 of column cells instead of 2,010 um2. Its
column came out 0.432 um narrower (41.040 um), and the check failed on the
first pin of lane 4::

    FAIL  fe-pin-order  .../scripts/fe_pin_order.txt row 453: database has 'fe_sample4[0] 4 0 0 0 south M5 348.300 0.120 fe_sample[0] south M5 3.996 0.120', committed 'fe_sample4[0] 4 0 0 0 south M5 348.732 0.120 fe_sample[0] south M5 3.996 0.120'

The committed order was written again from that floorplan and the
``closure-1`` lane's final database. Lanes 0 to 3 are unchanged and lanes 4 to
7 moved 0.432 um west. The check passes on those databases, and again on the
routed top and lane of ``closure-1`` (``make fe-pin-order`` with
``VIEWS_TOP_RESULTS`` and ``VIEWS_LANE_RESULTS`` pointing at them).

A missing database fails as well (``FAIL  fe-pin-order  database ... not
readable``). Besides the order, the check fails when a top port reaches a
lane pin other than its own or passes a cell that is not a buffer, and when
the lane pin in the top's lane view lies elsewhere than in the lane database.

Bumps of the new die
--------------------

``scripts/power_sources.tcl`` ran on the floorplan of ``closure-1``, with its
output written outside the repository, so ``signoff/rxmd_top_power.toml``
still holds the bumps of ``top-rerun-3``::

    VDD: 52 bumps, 208 feed points
    VSS: 52 bumps, 208 feed points

The run on its routed top gave the same bumps. The integration
notes list the centres. ``signoff/rxmd_top_power.toml`` must be written again
from the final database before its drop analysis.

Not checked
-----------

* Sign-off, flat timing and the clock and Gray reports on ``closure-1``:
  they belong to its own run.
* The shift simulation of the final netlists of ``closure-1``.
* The lane's north pins and its routing were not compared between the
  lanes of ``lane-size-1`` and ``closure-1``. The front-end check passes with either
  lane, because the lane's south pins do not depend on its height.
