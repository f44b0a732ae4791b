Capture mode
============

Capture mode (``test_mode`` high, ``scan_en`` low, one ``scan_clk`` pulse at
10 ns) was added to sign-off, to ``make level-timing`` and ``make
flat-timing``, and to the views. Its constraints are those of shift with
``scan_en`` low, and their only exceptions are on ports.

Run ``capture-trial-1`` timed the final databases of ``make-signoff-5``
(release 1.0) with the capture constraints of commit ``df46ba8``: the own
timing scripts at SS, TT and FF, and sign-off's timing and crossing checks
(``signoff run --only timing,crossings``) at both levels.

Before
------

The top and the flat design met hold in capture, because the flow's hold
repair already ran with ``scan_en`` free on both levels. The lane alone did
not, once its ``scan_clk`` pin was given the window of arrivals that the
top delivers:

.. code-block:: text

   fail hold/capture/FF: -0.059689 ns (at least 0), u_eb/wr_held$_SDFF_PN0_/QN to
        u_eb/u_wr_held_sync/stage1$_DFF_P_/D; 9 of 6933 endpoints miss, by 0.4501 ns in all

The nine endpoints are the first stages of the synchronizers from the rclk
side into core_clk: ``u_wr_held_sync``, ``u_overrun_sync``,
``u_frozen_sync`` and the five bits of ``u_wr_gray_sync``. In the routed top
the lane's ``scan_clk`` pin leads its ``core_clk`` pin by 1.6 to 117.1 ps
over all lanes and corners (early and late arrivals with 5% derates), while
the lane had been repaired with both pins on one edge. A source latency of
-120 ps on the early side moves the launching rclk registers that much ahead
of the capturing core_clk registers.

The first constraints gave both pins one clock, with the window as the
``scan_clk`` pin's source latency. The port budgets then counted from a
register on the rclk tree, which the window moved as well, so that the
``scan_in``, ``eb_pop``, ``sym_rot`` and ``coef_wdata`` inputs into
core_clk registers missed hold by up to 59 ps in the analysis alone. The
``scan_clk`` pin was therefore made a clock of its own, ``scan_clk_pin``,
declared related to ``scan_clk`` in the lane's sign-off configuration, and
every port but ``fe_sample`` counts from the ``core_clk`` pin's registers.

Fix
---

The window is in the lane's shift constraints as well, which the lane's
hold repair after the clock tree and after global routing reads with
``scan_en`` free. That repair therefore covers capture at every place in the
band, and ``make signoff`` rebuilds it.

At the top, sign-off's crossing check found 337 paths from functional inputs
(APB and ``ll_ready``), which capture bounds without a clock, into scan_clk
registers. They are listed as static in capture mode, because the tester sets
them before the pulse.

Run ``make-signoff-7`` (``make signoff`` from a clean clone at ``df46ba8``,
fast-forwarded before any step read it to ``879cd67``, which changes only
runs/signoff.csv) rebuilt the lane with this repair. The repair at global
routing reported a worst shift hold of +5.4 ps, but the routed lane still
missed hold at FF on the same nine first stages (``make level-timing``,
capture, FF):

.. code-block:: text

   FAIL  lane capture FF scan_clk hold to flop endpoints: worst slack -8.9 ps, TNS -45.6 ps over 9 endpoints
   -8.9 u_eb/wr_gray_reg[4]$_SDFFE_PP0N_ u_eb/u_wr_gray_sync/stage1[4]$_DFF_P_

The first stages lost up to 19 ps between the estimate at global routing
and the extracted route, more than the flow's 10 ps hold margin. The run was
stopped after the lane, because its sign-off could not pass. The repair now
pads every path from the ``scan_clk_pin`` tree into the ``scan_clk`` tree to
35 ps, a buffer at a time, after the general hold repair (commit
``e516060``). This touches the nine first stages and about 20 more endpoints
of ``u_eb/rd_word`` and ``u_shadow/rdata`` under 35 ps.

Worst slack of ``capture-trial-1`` (ps, flops; lockup latches apart):

=====================  ========  ========  ========  ========
level                  setup SS  hold SS   hold TT   hold FF
=====================  ========  ========  ========  ========
lane alone, scan_clk   +4,260.9  -3.8      -39.5     -59.7
lane alone,            +1,983.3  +33.5     +18.8     +7.2
scan_clk_pin
top alone              +4,215.7  +41.8     +22.7     +6.6
flat                   +4,215.7  +33.5     +18.8     +6.6
=====================  ========  ========  ========  ========

Exceptions in capture
---------------------

The lane's capture constraints hold no exception. The top's hold six, all on
ports, each with its reason in ``constraints/rxmd_top_capture.sdc``:

* ``set_max_delay 1000`` with its paired ``set_false_path -hold`` from
  ``rst_n`` and ``presetn``, the asynchronous resets into their synchronizers;
* ``set_max_delay 10000`` with its paired hold cut from ``fe_sample*``,
  ``ll_ready`` and the APB inputs, which the tester sets before the pulse;
* ``set_max_delay 10000`` with its paired hold cut to ``ll_data*``,
  ``ll_flag*``, ``ll_valid`` and the APB outputs, which it strobes after the
  pulse.

No path between registers is excepted, and no endpoint is masked for pattern
generation.

After
-----

Run ``make-signoff-8`` (``make signoff`` from a clean clone at ``e516060``)
signs off both levels with capture timed at SS, TT and FF. Worst capture
slack by level, clock and corner (ps, flops; lockup latches apart), from
``make level-timing`` and ``make flat-timing`` on its databases
(runs/slack_make-signoff-8.txt):

=====================  ========  ========  ========  ========  ========  ========
level, clock           setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=====================  ========  ========  ========  ========  ========  ========
lane, scan_clk         +4,257.5  +4,395.0  +4,469.6  +14.5     +8.2      +3.7
lane, scan_clk_pin     +1,983.4  +2,011.6  +2,029.0  +34.2     +18.7     +7.1
top, scan_clk          +4,257.5  +4,387.9  +4,454.2  +39.8     +20.8     +2.9
flat, scan_clk         +4,253.4  +4,382.4  +4,454.0  +34.2     +18.7     +2.9
=====================  ========  ========  ========  ========  ========  ========

===========================  ========  ========
before and after, hold FF    lane      top
===========================  ========  ========
``capture-trial-1``          -59.7     +6.6
``make-signoff-7``           -8.9      n/r
``make-signoff-8``           +3.7      +2.9
===========================  ========  ========
