Release 1.0.1 runs (``make-signoff-7`` to ``handoff-3``)
=========================================================

Release 1.0.1 adds the capture mode to sign-off and sizes the top's column for
the release 1.1 ECO. The RTL is that of release 1.0.

=====================  ==========================================================================
run                    what was run
=====================  ==========================================================================
``capture-trial-1``    the capture constraints on the final databases of ``make-signoff-5``
                       (runs/capture.rst)
``make-signoff-7``     ``make signoff`` from a clean clone at ``df46ba8``, fast-forwarded to
                       ``879cd67`` (runs/signoff.csv only) before any step read it; stopped
                       after the lane, whose capture hold at FF was -8.9 ps
``make-signoff-8``     ``make signoff`` from a clean clone at ``e516060``, started 21:57
``release-3``          ``signoff run --release`` on the databases of ``make-signoff-8``: lane at
                       ``5b1a5ce``, top at ``ffe8b79``
``handoff-3``          ``make views`` on the same databases at ``ffe8b79``, 26 min
``ci-trial-3``         ``.ci/run`` from a clean clone at ``5b1a5ce`` with an empty HOME, 1,151 s,
                       beside the builds above
``ci-trial-4``         the same at ``e3abff6``, 987 s
=====================  ==========================================================================

make-signoff-8
--------------

The lane was built in 63 min and signed off while the top was built (52 min).
Both levels give SIGNOFF PASS with func, shift and capture timed at SS, TT
and FF:

.. code-block:: text

   SIGNOFF PASS rxmd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxmd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ====================  ====================
figure                          lane                  top
==============================  ====================  ====================
worst setup                     0.0 ps (latch)        +34.8 ps
worst hold (FF)                 +3.7 ps               +2.9 ps
cell area                       6,473.7 um2           2,309.8 um2
die                             72.576 x 157.95 um    648.000 x 172.26 um
static drop                     0.27%                 1.63%
clock slew at TT                18.6 ps               23.3 ps
power, workload at SS           10.77 mW              117.8 mW
==============================  ====================  ====================

The top's column is 41.472 um wide and holds 1,985 of 3,955 um2 of cells
(50.2%). The record check passed at both levels against the figures written
by ``--record`` with the capture mode (commit ``879cd67``).

Own checks. ``check-floorplan-routed``, ``check-test-controls``,
``scan-shift-lane`` and ``scan-shift-top`` passed in the run. ``fe-pin-order``
failed:

.. code-block:: text

   FAIL  fe-pin-order  scripts/fe_pin_order.txt row 453: database has 'fe_sample4[0] 4 0 0 0 south M5
         348.732 0.120 ...', committed 'fe_sample4[0] 4 0 0 0 south M5 348.300 0.120 ...'

The column grew by one 0.432 um grid step, so every pin of lanes 4 to 7 lies
0.432 um further east. The committed order had been written from the release
1.0 outline and was not written again before the run. Commit ``eb70fed``
writes it from these databases, and ``make fe-pin-order`` then passes. The
run's flat timing was still in progress when the session ended, so
``level-timing``, ``clock-report``, ``gray-report``, ``fe-pin-order`` and
``xprop`` were run beside it on the same databases from a checkout at
``eb70fed``. ``level-timing``, ``gray-report``, ``fe-pin-order`` and ``xprop``
pass. ``clock-report`` fails on the window of the ``scan_clk`` pins:

.. code-block:: text

   FAIL  scan_clk window -127.8 to -7.4 ps outside -120.0 to 0.0 ps of constraints/rxmd_lane_capture.sdc

The window is -127.8 to -31.1 ps at SS, -88.2 to -15.7 ps at TT and -66.2 to
-7.4 ps at FF. The lane's constraints took -117.1 ps from the top of release
1.0, and the rebuilt top's tree delivers 10.7 ps more at SS. The report
measures at the first cell behind each pin, so the lane's own wire from the
pin to that cell is counted as well. Flat capture timing, on the real
arrivals, holds +34.2 ps at SS. The next step is to widen the lane's window to
-130 ps, rebuild, and compare again. A clean ``make signoff`` with every own
check passing at one commit is still to be run.

Hold at FF fell from +6.6 ps (release 1.0) to +2.9 ps at the top, on the
path from ``u_coef_store/ram_enable`` into the coefficient memory's enable,
and from +7.2 ps to +3.7 ps in the lane, on ``scan_in[2]`` into
``u_shadow/bytes[204]``. Both are above zero at every corner.

release-3
---------

``signoff run --release`` on the databases of ``make-signoff-8`` passed at
both levels:

.. code-block:: text

   SIGNOFF PASS rxmd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxmd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane ran at ``5b1a5ce`` and the top at ``ffe8b79``. The top's checkout
moved to ``eb70fed`` during the run, which changes only the pin order file and
the integration notes. The top took 88 min beside other work, most of it in
DRC and the mutant check.
