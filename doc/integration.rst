Integration notes
=================

``rxmd_top`` is delivered as a hardened block for the ASAP7 kit. It contains
eight copies of the lane partition ``rxmd_lane`` along its south edge, the
top logic and three memories in a centre column, and a routing band along its
north edge. The front end of each lane connects on the south edge, the link
layer and the core clock on the north edge, and APB on the east edge. Ports
and registers are described in :doc:`interface`, and the behaviour behind them
in :doc:`specification`.

The current RTL, with the alignment, bridge, ``FROZEN`` and save repairs and
the elastic-buffer peak registers, is laid out with the 43.200 um column
(outline below) and signed off at both levels in runs ``make-signoff-10``
and ``make-signoff-11``, each one ``make signoff`` from a clean clone (at
commits ``95af7c6`` and ``3071c35``, which differ only in the bench). Both
give the same layout figures, and each figure below names the run that made
it. Their sign-off figures are in the README and runs/make_signoff_10.rst.
The release state is given in the README and in `Open items`_.

Outline
-------

The lanes stand on a strip of port buffers along the south edge, lanes 0 to 3
west of the column and lanes 4 to 7 east of it. Every lane is placed in R0 at
the same height, so its pins face the same edges as in its own view.

=================  ==================================  ============================================================
item               size (um)                           derivation
=================  ==================================  ============================================================
die                649.728 x 172.260                   eight lanes, six gaps and the column by strip, lane and band
lane               72.576 x 157.950                    from the lane view
lane pitch         76.896                              lane width and 4 um, on the 0.432 um grid
gap between lanes  4.320                               pitch less lane width
port-buffer strip  2.160                               y 0 to 2.160
centre column      43.200 wide, x 303.264 to 346.464   sized for its cells at 51%, at least the keep-out
routing band       12.150, y 160.110 to 172.260        die height less strip and lane
lane origins, x    0, 76.896, 153.792, 230.688,        lanes 0 to 7
                   346.464, 423.360, 500.256, 577.152
lane origins, y    2.160                               on the strip
=================  ==================================  ============================================================

The die height is the strip, the lane and a band of at least 12 um, rounded up
to whole rows of 0.27 um. The lane pitch is the lane width and 4 um, rounded
up to the 0.432 um grid on which sites and M5 tracks meet. The column is wide
enough for the 2,001 um2 of column cells of run ``top-column-1`` to fill 51.5%
of it above the keep-out, less the memories and their halos, and no narrower
than the keep-out. The memories stand on the column's west side with their
pins facing east, from the bottom ``u_coef_ram`` at y 32.400, ``u_rbuf_hi`` at
77.760 and ``u_rbuf_lo`` at 114.480, all at x 305.424 and mirrored (MY).

The abstract view blocks M1 to M9 over the whole outline, so no chip signal
may cross the block.

Pins
----

Every signal pin lies on the die edge, 0.024 x 0.24 um on M5 for the north and
south edges and 0.24 x 0.024 um on M4 for the east edge, centred on a track.

================================  =====  =====  ======================================================
ports                             edge   layer  order from west to east, or from north to south
================================  =====  =====  ======================================================
``rclk0`` to ``rclk7``,           south  M5     straight below the lane pin that each one feeds,
``fe_sample0`` to ``fe_sample7``                see `Front-end pin order`_
``ll_*``, ``core_clk``,           north  M5     centred on the die, 0.192 um apart, the first half
``rst_n``                                       of the ``ll_*`` pins by name, ``core_clk``, ``rst_n``,
                                                then the second half
``scan_clk``, ``test_mode``,      north  M5     ``scan_clk``, ``test_mode``, ``scan_en``, then
``scan_en``, ``scan_in``,                       ``scan_in`` and ``scan_out`` by name, 0.192 um apart,
``scan_out``                                    ending 2 um west of the ``ll_*`` pins
``pclk``, ``presetn``,            east   M4     ``pclk``, ``presetn``, then ``apb_*`` by name, from
``apb_*``                                       1 um below the north edge, 0.096 um apart
================================  =====  =====  ======================================================

Inside a lane the front-end pins sit on the lane's south edge with ``rclk``
in the middle, bits 0 to 55 of ``fe_sample`` to its west and bits 56 to 111
to its east, 0.576 um apart. Bit ``b`` carries bit ``b mod 7`` of sample
``b / 28`` of wire ``(b / 7) mod 4``. The top's pin for bit ``b`` of lane
``k`` is ``fe_samplek[b]`` and lies at the x of the lane pin plus the lane's
origin.

PLL keep-out
------------

The reference PLL of the port sits in a keep-out of 40 x 30 um, centred on the
south edge at the foot of the centre column, between lanes 3 and 4. In run
``make-signoff-10`` it spans x 304.864 to 344.864 um and y 0 to 30.000 um. It
carries a hard placement blockage, routing blockages on M1 to M7 and no rows,
so the block has no cell and no signal wire inside it. The rows beside it are
cut over the full column width. Only the M8 and M9 straps of the power mesh
cross it, so the PLL's own pins and wires must reach it from the south edge.

Clocks
------

==============  ========  ======  =========  ==========================================================
clock           port      edge    period     path inside the block
==============  ========  ======  =========  ==========================================================
core_clk        core_clk  north   1.000 ns   clock mux, then a balanced tree along the band to every
                                             lane's ``core_clk`` pin and the column's registers
rclk0 to rclk7  rclkk     south   1.066 ns   straight up into lane k at the middle of its south edge,
                                             then the lane's clock mux and tree
pclk            pclk      east    10 ns      clock mux, then the APB slave and bridge
scan_clk        scan_clk  north   10 ns      every clock mux, used in shift and capture
==============  ========  ======  =========  ==========================================================

The recovered clocks are 937.5 MHz nominal and are timed at +300 ppm. All
clocks are asynchronous to one another.

=====================================  ==================  ==================  ==================  ======
figure, flat timing, func mode         SS                  TT                  FF                  limit
=====================================  ==================  ==================  ==================  ======
core_clk, top pin to any register      440.6 to 544.3 ps   321.2 to 401.0 ps   249.2 to 323.8 ps   595 ps
core_clk skew across partitions        33.3 ps             32.8 ps             39.7 ps             100 ps
rclk, lane pin to any register         204.6 to 272.9 ps   149.7 to 197.4 ps   119.0 to 155.6 ps   350 ps
rclk, top pin to any register          234.7 to 306.8 ps   170.1 to 220.4 ps   134.2 to 172.8 ps
rclk skew in each lane                 32.6 ps             22.3 ps             17.4 ps             80 ps
=====================================  ==================  ==================  ==================  ======

These figures are from ``make clock-report`` on run ``make-signoff-10``
(runs/clock_report.txt, which gives them lane by lane; run ``make-signoff-9``
wrote the same file). The limits hold at
every corner, because the link layer balances against core_clk at each of
them.

In test mode the top drives each lane's ``scan_clk`` pin from a copy of the
lanes' core_clk branch that has no clock mux, so it leads the lane's
``core_clk`` pin, which carries scan_clk through the top's mux. The report
gives the difference of the two arrivals (``scan_clk`` pin less ``core_clk``
pin) for every lane, from the early and from the late arrivals:

======  ==================  ==================
corner  lanes 0 to 3        lanes 4 to 7
======  ==================  ==================
SS      -122.6 to -29.0 ps  -129.1 to -32.0 ps
TT      -84.5 to -14.7 ps   -90.3 to -17.3 ps
FF      -63.6 to -7.5 ps    -68.9 to -9.4 ps
======  ==================  ==================

A lane timed alone in shift or capture must therefore give its ``scan_clk``
port a source latency that covers -129.1 to -7.5 ps against ``core_clk``.
The report prints this window as ``set_clock_latency -source`` lines and
fails when the window falls outside the -130 to 0 ps that
``constraints/rxmd_lane_capture.sdc`` and the lane's shift constraints
state. At SS the window lies 0.9 ps inside that limit.

The link layer's registers must be balanced to the core_clk insertion inside
the block, because the stream budgets count from the mean arrival of core_clk
at the top's registers and not from the core_clk pin. The written SDC names
the register nearest that mean with ``-reference_pin``. In the routed top of
run ``make-signoff-10`` the mean is 496.3 ps at SS (reference register
``u_regs/store_request``), that of pclk 233.0 ps (``u_apb/prdata[21]``) and
that of scan_clk in shift mode 546.1 ps (``u_align/data_q[59]``), as
printed by ``make views`` on that run.
Sign-off of ``make-signoff-11`` found the port registers within 14.3 ps of
core_clk's mean arrival of 496.3 ps at SS, and within 15.5 ps of pclk's mean
of 233.0 ps.

The front end needs no such balance. Its window is counted from the
``rclkk`` pin itself, and the lane's tree insertion is absorbed inside the
lane, which captures on the falling edge of its balanced tree.

Resets
------

Both reset inputs are asynchronous and active low. Each is synchronized inside
the block, so it may be asserted at any time and released at any time after
its minimum length.

===========  ========  ==============  ===========================================
port         clock     minimum length  clears
===========  ========  ==============  ===========================================
``rst_n``    core_clk  100 ns          the core domain, then each lane in sequence
``presetn``  pclk      4 pclk cycles   the APB slave and bridge
===========  ========  ==============  ===========================================

The core domain enters reset 42 to 43 core cycles after ``rst_n`` falls, as
the specification derives in its section on resets. Once the core domain is
released, the block brings up each lane in this order: its coefficient load,
its recovered-clock domain (12 edges of a running ``rclkk``) and its buffer
read side. A lane whose recovered clock does not run stays in reset, and
``STATUS`` shows it as not up. ``ll_valid`` and ``apb_pready`` are low
throughout a core reset, so the chip needs no reset order between ``rst_n``
and ``presetn``. ``rst_n`` passes synchronizers on ``core_clk`` before it
clears anything, so ``core_clk`` must run for it to take effect. ``presetn``
clears the APB side's reset synchronizer at once and needs ``pclk`` only for
its release.

Interface budgets
-----------------

All budgets are at SS with 5% derates on cells and nets, early and late, and
hold also at FF. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output is loaded with 10 fF. The transition limit is 320 ps on the whole
design.

===========================  ======  =========  ====================  ===================================================
ports                        mode    clock      budget                how the SDC expresses it
===========================  ======  =========  ====================  ===================================================
``fe_samplek``               func    rclkk      valid 430 ps after    ``set_input_delay -clock rclkk -max 430`` and
                                                the rclk pin's edge,  ``-min 40``, against the clock at its pin
                                                held 40 ps
``ll_data``, ``ll_flag``,    func    core_clk   500 ps outside        ``set_output_delay -max 500`` and ``-min 0``, with
``ll_valid``                                                          ``-reference_pin`` at the mean arrival
``ll_ready``                 func    core_clk   500 ps outside        ``set_input_delay -max 500`` and ``-min 0``, with
                                                                      ``-reference_pin`` at the mean arrival
``apb_*`` inputs and         func    pclk       5 ns outside          input and output delays of 5000 ps and 0, with
outputs                                                               ``-reference_pin`` at the mean arrival
``rst_n``, ``presetn``       both               one core cycle        ``set_max_delay 1000 -ignore_clock_latency`` and
                                                                      ``set_false_path -hold``
``scan_in``, ``scan_out``    shift   scan_clk   3 ns outside          input and output delays of 3000 ps and 0, with
                                                                      ``-reference_pin`` at the mean arrival
``scan_in``, ``scan_out``    func               one core cycle        ``set_max_delay 1000 -ignore_clock_latency`` and
                                                                      ``set_false_path -hold``
functional ports             shift              one shift period      ``set_max_delay 10000 -ignore_clock_latency`` and
                                                                      ``set_false_path -hold``
===========================  ======  =========  ====================  ===================================================

Every exception carries its reason in the source constraints
(``constraints/rxmd_top_func.sdc``, ``constraints/rxmd_top_shift.sdc`` and
``constraints/rxmd_top_capture.sdc``).
The written SDC views contain the same constraints as the tool holds them, with
the reference pins resolved, but without the comments. Times are in ps and
capacitances in fF, the units of the kit's Liberty files, and the written SDC
sets no units of its own.

The clock muxes are held by ``set_case_analysis`` on ``test_mode`` and
``scan_en`` (0 and 0 in func, 1 and 1 in shift, 1 and 0 in capture), and the
recovered clocks are held at 0 in shift and capture. The APB bridge crossings between pclk and core_clk are bounded to one
core cycle and cut for hold, with their reason in the source constraints.

In ``make-signoff-11`` sign-off passed every budget above, with a worst setup
slack of +39.7 ps (func, SS) and a worst hold slack of +4.8 ps (func, FF). Slacks
on paths through the memories rest on their typical-only models and are
estimates.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.63 V at SS,
0.7 V at TT and 0.77 V at FF. There is no power domain, switch or level
shifter.

=====  ========  ==========  ======================================================
layer  width     pitch       use
=====  ========  ==========  ======================================================
M1 M2  0.018     0.54        rails
M5     0.12      5.4         straps over standard cells, 1.35 um pitch over memories
M6     0.288     5.4         straps, 2.7 um pitch over memories, the lanes' supply pins
M7     0.544     10.8        reaches the lanes' M6 pins, 3.24 um pitch over memories
M8     1.6       7.2         mesh
M9     1.6       7.2         mesh, the block's supply pins
=====  ========  ==========  ======================================================

Widths and pitches are in um. The M8 and M9 mesh reaches every lane and every
memory, and carries no signal. The chip connects to the M9 straps from above.

The static drop limit of 3% per rail is shared between the levels, because
their drops add.

===========  =====  ========  =============================
level        share  measured  run
===========  =====  ========  =============================
lane         1.0%   0.28%     ``make-signoff-11``
top          2.0%   1.64%     ``make-signoff-11``
===========  =====  ========  =============================

The top's drop was analysed with the supply fed at bump positions, which are
sign-off's sources. Bumps of 16 um stand in rows 50 um apart, VDD and VSS
alternate every 25 um along a row, so each rail has a bump every 50 um in
both directions. Each bump sits on the nearest M9 strap of its rail, with four
feed points on that strap under the bump. ``make power-sources`` places the
bumps by this rule on the final top's grid and writes them into the sign-off
configuration (``signoff/rxmd_top_power.toml``). On the routed top of
``make-signoff-11`` (649.728 x 172.26 um) it gives 52 bumps per rail, at
these centres (um), and the drop above was analysed with them (VDD 1.50%,
VSS 1.64%):

====  ======  ==========================================================================
rail  y       x
====  ======  ==========================================================================
VDD   11.13   14.4, 64.8, 115.2, 165.6, 208.8, 259.2, 309.6, 360.0, 410.4, 460.8, 511.2,
              561.6, 612.0
VDD   61.13   36.0, 86.4, 136.8, 187.2, 237.6, 288.0, 338.4, 388.8, 439.2, 489.6, 540.0,
              590.4, 640.8
VDD   111.13  as at 11.13
VDD   161.13  as at 61.13
VSS   11.13   40.0, 90.4, 140.8, 184.0, 234.4, 284.8, 335.2, 385.6, 436.0, 486.4, 536.8,
              587.2, 637.6
VSS   61.13   11.2, 61.6, 112.0, 162.4, 212.8, 263.2, 313.6, 364.0, 414.4, 464.8, 515.2,
              565.6, 608.8
VSS   111.13  as at 11.13
VSS   161.13  as at 61.13
====  ======  ==========================================================================

A chip whose bumps stand further apart than these must analyse the drop
again.

Each memory is assumed to draw 4 mW for the static drop analysis, which
sign-off adds to every memory instance. Sign-off's power analysis of the
workload gave 118.4 mW for the top in ``make-signoff-11`` at SS, and
10.81 mW for a lane. The top's figure counts each lane at that 10.81 mW
(86.5 mW), the three memories at 25.9 mW (13.9 mW from their typical-only
models and the 4 mW each above) and the top's own cells at 6.0 mW. The
memories' share is an estimate, and so is the top's drop of 1.64%, which it
feeds.

Scan
----

In shift mode ``test_mode`` selects ``scan_clk`` at every clock mux and holds
the reset synchronizers' clears off, and ``scan_en`` makes every scan flop
take its scan input and opens every clock gate. Both must be high while
shifting and low in functional operation.

===================  ===========================================================
item                 value
===================  ===========================================================
chains               16, from ``scan_in[k]`` to ``scan_out[k]``
content of a chain   two lane chains, then top flops
length               1,886 or 1,887 flops and synchronizer stages, shifted
                     in 1,885 to 1,887 cycles
lockup latches       5 on chains 0 to 7 and 11 to 14, 6 on chains 8, 9, 10
                     and 15, 4 of them in the two lane chains of each, 20 at
                     the top in all (``DLLx1`` to ``DLLx3``)
reset synchronizers  in the chains, each passed from its scan mux through
                     its stages in order: ``u_lanek/u_rclk_reset`` on chain
                     2k, ``u_core_reset/u_reset_sync`` on chain 14 and
                     ``u_pclk_reset`` on chain 15
shift clock          ``scan_clk``, 10 ns, rising edge
chain ends           3 ns outside on each side of the shift clock's mean arrival
===================  ===========================================================

The chains invert, because the kit's scan flop has only an inverted output
and the reset synchronizers' scan mux inverts as well. The figures are traced
on the final netlists of ``make-signoff-11`` by ``make scan-shift-top``, which
then shifted a pattern through every chain of that netlist and compared every
bit (1,951 to 1,953 a chain); all 16 chains passed.

Capture (``test_mode`` high, ``scan_en`` low, one ``scan_clk`` pulse at 10 ns)
is a timed mode of its own, with ``constraints/rxmd_top_capture.sdc`` and
``constraints/rxmd_lane_capture.sdc``. No path between registers is excepted
in it, synchronizer first stages included. The functional ports are bounded to
one period as in shift, because the tester applies the inputs before the pulse
and strobes the outputs after it, and the functional inputs are declared
static in capture in the sign-off configuration. No endpoint is masked for
pattern generation. The lane's shift and capture constraints give its
``scan_clk`` pin a clock of its own, ``scan_clk_pin``, with a source latency of
-130 to 0 ps against its ``core_clk`` pin, which covers the arrivals that the
top delivers to every lane at every corner. ``make clock-report`` fails when
the top's arrivals fall outside that window. runs/capture.rst records the
capture runs.

Views
-----

``make views`` writes the views of both levels from their final databases into
``build/views/rxmd_lane`` and ``build/views/rxmd_top``, and none of them is
kept in the repository. Each file below exists for both levels, named after the
level and followed by the suffix.

================  =============================================  =================  =====
suffix            view                                           corner             mode
================  =============================================  =================  =====
``.gds``          layout, the final GDS of the level             all                all
``.lef``          abstract, pins and obstructions                all                all
``_ss.lib``       timing model                                   SS, 0.63 V, 100 C  func
``_tt.lib``       timing model                                   TT, 0.7 V, 25 C    func
``_ff.lib``       timing model                                   FF, 0.77 V, 0 C    func
``.v``            netlist without physical-only cells            all                all
``_physical.v``   netlist with taps, fill, decap and supplies    all                all
``.spef``         parasitics of the kit's one extraction corner  all                all
``_func.sdc``     constraints after the clock tree               SS                 func
``_shift.sdc``    constraints after the clock tree               SS                 shift
``_capture.sdc``  constraints after the clock tree               SS                 capture
================  =============================================  =================  =====

Each Liberty view is written in an openroad session with its corner alone,
because with several corners loaded the fast view gets the slow corner's
delays. It is written from the functional constraints without their driving
cells, because the timing model would otherwise count the clock port's driver
into every arc. The top's Liberty views read the lane's view of the same
corner and the memories' typical views. The kit's extraction rules hold one
process corner, so one SPEF per level serves SS, TT and FF. The written SDC
depends on the corner only through the choice of each reference register,
which is made at SS.

==============  ====================  ==================================  ======================================
level           run                   databases                           state
==============  ====================  ==================================  ======================================
``rxmd_lane``   ``make-signoff-10``   final lane of ``make-signoff-10``   written, every file present
``rxmd_top``    ``make-signoff-10``   final top of ``make-signoff-10``    written, every file present, the SDC of
                                                                          all three modes with propagated clocks
==============  ====================  ==================================  ======================================

``make views`` checks that every file above exists and is not empty and that
the written SDC of each mode holds propagated clocks, and it records the
checksums of the databases that it read. On the databases of
``make-signoff-10`` at commit ``95af7c6``, ``make views-lane`` took 6 min and
``make views-top`` 3 min, with 2 threads each. The views of the release 1.0
layout were written by run ``handoff-2``.

Estimates
---------

The memories have a typical view only. Their timing at SS and FF is that view
with a 10% derate, so every figure that rests on it is an estimate:

* setup and hold on paths into and out of the memories at SS and FF, and the
  slacks of both modes at the top that such paths set;
* the top's timing models at SS and FF for any arc through a memory;
* the memories' share of the power and the static drop analysis built on it.

Open items
----------

* Not measured: current density in the mesh, and the drop with the chip's own
  bump plan.
* Figures that rest on the memories' typical-only models are estimates (see
  `Estimates`_).
* Mutants 19, 22 and 25 of the top survive the sign-off's mutant check.
  19 is proved equivalent, 22 only within ``rxmd_adapt``, and 25 changes
  nothing that a port shows. The specification's verification section gives
  the reasons.

Front-end pin order
-------------------

The table lists every front-end pin of the top from west to east, with the
lane pin that it feeds. The top pin's x and y are in the top's coordinates and
the lane pin's in the lane's own, both at the pin's centre, in um. The table is
written by ``make fe-pin-order-write`` from the top and lane databases, as is
``scripts/fe_pin_order.txt``, and ``make fe-pin-order`` fails when the
databases' order differs from either. This table was written from the placed
top and lane of run ``plan-trial-9`` (the 43.200 um column), and ``make
fe-pin-order`` finds all 904 pins of those databases, and of the routed ones
of runs ``make-signoff-10`` and ``make-signoff-11``, in this order.

=============== ==== ==== ====== === ===== ===== ======== =======  ============== ===== ===== ======== =======
port            lane wire sample bit edge  layer     x_um    y_um  lane_pin       edge  layer     x_um    y_um
=============== ==== ==== ====== === ===== ===== ======== =======  ============== ===== ===== ======== =======
fe_sample0[0]      0    0      0   0 south M5       3.996   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample0[1]      0    0      0   1 south M5       4.572   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample0[2]      0    0      0   2 south M5       5.148   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample0[3]      0    0      0   3 south M5       5.724   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample0[4]      0    0      0   4 south M5       6.300   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample0[5]      0    0      0   5 south M5       6.876   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample0[6]      0    0      0   6 south M5       7.452   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample0[7]      0    1      0   0 south M5       8.028   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample0[8]      0    1      0   1 south M5       8.604   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample0[9]      0    1      0   2 south M5       9.180   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample0[10]     0    1      0   3 south M5       9.756   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample0[11]     0    1      0   4 south M5      10.332   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample0[12]     0    1      0   5 south M5      10.908   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample0[13]     0    1      0   6 south M5      11.484   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample0[14]     0    2      0   0 south M5      12.060   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample0[15]     0    2      0   1 south M5      12.636   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample0[16]     0    2      0   2 south M5      13.212   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample0[17]     0    2      0   3 south M5      13.788   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample0[18]     0    2      0   4 south M5      14.364   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample0[19]     0    2      0   5 south M5      14.940   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample0[20]     0    2      0   6 south M5      15.516   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample0[21]     0    3      0   0 south M5      16.092   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample0[22]     0    3      0   1 south M5      16.668   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample0[23]     0    3      0   2 south M5      17.244   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample0[24]     0    3      0   3 south M5      17.820   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample0[25]     0    3      0   4 south M5      18.396   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample0[26]     0    3      0   5 south M5      18.972   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample0[27]     0    3      0   6 south M5      19.548   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample0[28]     0    0      1   0 south M5      20.124   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample0[29]     0    0      1   1 south M5      20.700   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample0[30]     0    0      1   2 south M5      21.276   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample0[31]     0    0      1   3 south M5      21.852   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample0[32]     0    0      1   4 south M5      22.428   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample0[33]     0    0      1   5 south M5      23.004   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample0[34]     0    0      1   6 south M5      23.580   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample0[35]     0    1      1   0 south M5      24.156   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample0[36]     0    1      1   1 south M5      24.732   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample0[37]     0    1      1   2 south M5      25.308   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample0[38]     0    1      1   3 south M5      25.884   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample0[39]     0    1      1   4 south M5      26.460   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample0[40]     0    1      1   5 south M5      27.036   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample0[41]     0    1      1   6 south M5      27.612   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample0[42]     0    2      1   0 south M5      28.188   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample0[43]     0    2      1   1 south M5      28.764   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample0[44]     0    2      1   2 south M5      29.340   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample0[45]     0    2      1   3 south M5      29.916   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample0[46]     0    2      1   4 south M5      30.492   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample0[47]     0    2      1   5 south M5      31.068   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample0[48]     0    2      1   6 south M5      31.644   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample0[49]     0    3      1   0 south M5      32.220   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample0[50]     0    3      1   1 south M5      32.796   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample0[51]     0    3      1   2 south M5      33.372   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample0[52]     0    3      1   3 south M5      33.948   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample0[53]     0    3      1   4 south M5      34.524   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample0[54]     0    3      1   5 south M5      35.100   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample0[55]     0    3      1   6 south M5      35.676   0.120  fe_sample[55]  south M5      35.676   0.120
rclk0              0  n/a    n/a n/a south M5      36.252   0.120  rclk           south M5      36.252   0.120
fe_sample0[56]     0    0      2   0 south M5      36.828   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample0[57]     0    0      2   1 south M5      37.404   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample0[58]     0    0      2   2 south M5      37.980   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample0[59]     0    0      2   3 south M5      38.556   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample0[60]     0    0      2   4 south M5      39.132   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample0[61]     0    0      2   5 south M5      39.708   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample0[62]     0    0      2   6 south M5      40.284   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample0[63]     0    1      2   0 south M5      40.860   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample0[64]     0    1      2   1 south M5      41.436   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample0[65]     0    1      2   2 south M5      42.012   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample0[66]     0    1      2   3 south M5      42.588   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample0[67]     0    1      2   4 south M5      43.164   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample0[68]     0    1      2   5 south M5      43.740   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample0[69]     0    1      2   6 south M5      44.316   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample0[70]     0    2      2   0 south M5      44.892   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample0[71]     0    2      2   1 south M5      45.468   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample0[72]     0    2      2   2 south M5      46.044   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample0[73]     0    2      2   3 south M5      46.620   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample0[74]     0    2      2   4 south M5      47.196   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample0[75]     0    2      2   5 south M5      47.772   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample0[76]     0    2      2   6 south M5      48.348   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample0[77]     0    3      2   0 south M5      48.924   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample0[78]     0    3      2   1 south M5      49.500   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample0[79]     0    3      2   2 south M5      50.076   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample0[80]     0    3      2   3 south M5      50.652   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample0[81]     0    3      2   4 south M5      51.228   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample0[82]     0    3      2   5 south M5      51.804   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample0[83]     0    3      2   6 south M5      52.380   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample0[84]     0    0      3   0 south M5      52.956   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample0[85]     0    0      3   1 south M5      53.532   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample0[86]     0    0      3   2 south M5      54.108   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample0[87]     0    0      3   3 south M5      54.684   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample0[88]     0    0      3   4 south M5      55.260   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample0[89]     0    0      3   5 south M5      55.836   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample0[90]     0    0      3   6 south M5      56.412   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample0[91]     0    1      3   0 south M5      56.988   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample0[92]     0    1      3   1 south M5      57.564   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample0[93]     0    1      3   2 south M5      58.140   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample0[94]     0    1      3   3 south M5      58.716   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample0[95]     0    1      3   4 south M5      59.292   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample0[96]     0    1      3   5 south M5      59.868   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample0[97]     0    1      3   6 south M5      60.444   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample0[98]     0    2      3   0 south M5      61.020   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample0[99]     0    2      3   1 south M5      61.596   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample0[100]    0    2      3   2 south M5      62.172   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample0[101]    0    2      3   3 south M5      62.748   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample0[102]    0    2      3   4 south M5      63.324   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample0[103]    0    2      3   5 south M5      63.900   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample0[104]    0    2      3   6 south M5      64.476   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample0[105]    0    3      3   0 south M5      65.052   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample0[106]    0    3      3   1 south M5      65.628   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample0[107]    0    3      3   2 south M5      66.204   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample0[108]    0    3      3   3 south M5      66.780   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample0[109]    0    3      3   4 south M5      67.356   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample0[110]    0    3      3   5 south M5      67.932   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample0[111]    0    3      3   6 south M5      68.508   0.120  fe_sample[111] south M5      68.508   0.120
fe_sample1[0]      1    0      0   0 south M5      80.892   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample1[1]      1    0      0   1 south M5      81.468   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample1[2]      1    0      0   2 south M5      82.044   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample1[3]      1    0      0   3 south M5      82.620   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample1[4]      1    0      0   4 south M5      83.196   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample1[5]      1    0      0   5 south M5      83.772   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample1[6]      1    0      0   6 south M5      84.348   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample1[7]      1    1      0   0 south M5      84.924   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample1[8]      1    1      0   1 south M5      85.500   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample1[9]      1    1      0   2 south M5      86.076   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample1[10]     1    1      0   3 south M5      86.652   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample1[11]     1    1      0   4 south M5      87.228   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample1[12]     1    1      0   5 south M5      87.804   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample1[13]     1    1      0   6 south M5      88.380   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample1[14]     1    2      0   0 south M5      88.956   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample1[15]     1    2      0   1 south M5      89.532   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample1[16]     1    2      0   2 south M5      90.108   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample1[17]     1    2      0   3 south M5      90.684   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample1[18]     1    2      0   4 south M5      91.260   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample1[19]     1    2      0   5 south M5      91.836   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample1[20]     1    2      0   6 south M5      92.412   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample1[21]     1    3      0   0 south M5      92.988   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample1[22]     1    3      0   1 south M5      93.564   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample1[23]     1    3      0   2 south M5      94.140   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample1[24]     1    3      0   3 south M5      94.716   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample1[25]     1    3      0   4 south M5      95.292   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample1[26]     1    3      0   5 south M5      95.868   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample1[27]     1    3      0   6 south M5      96.444   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample1[28]     1    0      1   0 south M5      97.020   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample1[29]     1    0      1   1 south M5      97.596   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample1[30]     1    0      1   2 south M5      98.172   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample1[31]     1    0      1   3 south M5      98.748   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample1[32]     1    0      1   4 south M5      99.324   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample1[33]     1    0      1   5 south M5      99.900   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample1[34]     1    0      1   6 south M5     100.476   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample1[35]     1    1      1   0 south M5     101.052   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample1[36]     1    1      1   1 south M5     101.628   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample1[37]     1    1      1   2 south M5     102.204   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample1[38]     1    1      1   3 south M5     102.780   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample1[39]     1    1      1   4 south M5     103.356   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample1[40]     1    1      1   5 south M5     103.932   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample1[41]     1    1      1   6 south M5     104.508   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample1[42]     1    2      1   0 south M5     105.084   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample1[43]     1    2      1   1 south M5     105.660   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample1[44]     1    2      1   2 south M5     106.236   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample1[45]     1    2      1   3 south M5     106.812   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample1[46]     1    2      1   4 south M5     107.388   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample1[47]     1    2      1   5 south M5     107.964   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample1[48]     1    2      1   6 south M5     108.540   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample1[49]     1    3      1   0 south M5     109.116   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample1[50]     1    3      1   1 south M5     109.692   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample1[51]     1    3      1   2 south M5     110.268   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample1[52]     1    3      1   3 south M5     110.844   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample1[53]     1    3      1   4 south M5     111.420   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample1[54]     1    3      1   5 south M5     111.996   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample1[55]     1    3      1   6 south M5     112.572   0.120  fe_sample[55]  south M5      35.676   0.120
rclk1              1  n/a    n/a n/a south M5     113.148   0.120  rclk           south M5      36.252   0.120
fe_sample1[56]     1    0      2   0 south M5     113.724   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample1[57]     1    0      2   1 south M5     114.300   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample1[58]     1    0      2   2 south M5     114.876   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample1[59]     1    0      2   3 south M5     115.452   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample1[60]     1    0      2   4 south M5     116.028   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample1[61]     1    0      2   5 south M5     116.604   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample1[62]     1    0      2   6 south M5     117.180   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample1[63]     1    1      2   0 south M5     117.756   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample1[64]     1    1      2   1 south M5     118.332   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample1[65]     1    1      2   2 south M5     118.908   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample1[66]     1    1      2   3 south M5     119.484   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample1[67]     1    1      2   4 south M5     120.060   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample1[68]     1    1      2   5 south M5     120.636   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample1[69]     1    1      2   6 south M5     121.212   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample1[70]     1    2      2   0 south M5     121.788   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample1[71]     1    2      2   1 south M5     122.364   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample1[72]     1    2      2   2 south M5     122.940   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample1[73]     1    2      2   3 south M5     123.516   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample1[74]     1    2      2   4 south M5     124.092   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample1[75]     1    2      2   5 south M5     124.668   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample1[76]     1    2      2   6 south M5     125.244   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample1[77]     1    3      2   0 south M5     125.820   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample1[78]     1    3      2   1 south M5     126.396   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample1[79]     1    3      2   2 south M5     126.972   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample1[80]     1    3      2   3 south M5     127.548   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample1[81]     1    3      2   4 south M5     128.124   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample1[82]     1    3      2   5 south M5     128.700   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample1[83]     1    3      2   6 south M5     129.276   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample1[84]     1    0      3   0 south M5     129.852   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample1[85]     1    0      3   1 south M5     130.428   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample1[86]     1    0      3   2 south M5     131.004   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample1[87]     1    0      3   3 south M5     131.580   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample1[88]     1    0      3   4 south M5     132.156   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample1[89]     1    0      3   5 south M5     132.732   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample1[90]     1    0      3   6 south M5     133.308   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample1[91]     1    1      3   0 south M5     133.884   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample1[92]     1    1      3   1 south M5     134.460   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample1[93]     1    1      3   2 south M5     135.036   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample1[94]     1    1      3   3 south M5     135.612   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample1[95]     1    1      3   4 south M5     136.188   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample1[96]     1    1      3   5 south M5     136.764   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample1[97]     1    1      3   6 south M5     137.340   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample1[98]     1    2      3   0 south M5     137.916   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample1[99]     1    2      3   1 south M5     138.492   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample1[100]    1    2      3   2 south M5     139.068   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample1[101]    1    2      3   3 south M5     139.644   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample1[102]    1    2      3   4 south M5     140.220   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample1[103]    1    2      3   5 south M5     140.796   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample1[104]    1    2      3   6 south M5     141.372   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample1[105]    1    3      3   0 south M5     141.948   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample1[106]    1    3      3   1 south M5     142.524   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample1[107]    1    3      3   2 south M5     143.100   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample1[108]    1    3      3   3 south M5     143.676   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample1[109]    1    3      3   4 south M5     144.252   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample1[110]    1    3      3   5 south M5     144.828   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample1[111]    1    3      3   6 south M5     145.404   0.120  fe_sample[111] south M5      68.508   0.120
fe_sample2[0]      2    0      0   0 south M5     157.788   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample2[1]      2    0      0   1 south M5     158.364   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample2[2]      2    0      0   2 south M5     158.940   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample2[3]      2    0      0   3 south M5     159.516   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample2[4]      2    0      0   4 south M5     160.092   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample2[5]      2    0      0   5 south M5     160.668   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample2[6]      2    0      0   6 south M5     161.244   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample2[7]      2    1      0   0 south M5     161.820   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample2[8]      2    1      0   1 south M5     162.396   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample2[9]      2    1      0   2 south M5     162.972   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample2[10]     2    1      0   3 south M5     163.548   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample2[11]     2    1      0   4 south M5     164.124   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample2[12]     2    1      0   5 south M5     164.700   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample2[13]     2    1      0   6 south M5     165.276   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample2[14]     2    2      0   0 south M5     165.852   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample2[15]     2    2      0   1 south M5     166.428   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample2[16]     2    2      0   2 south M5     167.004   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample2[17]     2    2      0   3 south M5     167.580   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample2[18]     2    2      0   4 south M5     168.156   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample2[19]     2    2      0   5 south M5     168.732   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample2[20]     2    2      0   6 south M5     169.308   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample2[21]     2    3      0   0 south M5     169.884   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample2[22]     2    3      0   1 south M5     170.460   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample2[23]     2    3      0   2 south M5     171.036   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample2[24]     2    3      0   3 south M5     171.612   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample2[25]     2    3      0   4 south M5     172.188   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample2[26]     2    3      0   5 south M5     172.764   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample2[27]     2    3      0   6 south M5     173.340   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample2[28]     2    0      1   0 south M5     173.916   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample2[29]     2    0      1   1 south M5     174.492   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample2[30]     2    0      1   2 south M5     175.068   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample2[31]     2    0      1   3 south M5     175.644   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample2[32]     2    0      1   4 south M5     176.220   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample2[33]     2    0      1   5 south M5     176.796   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample2[34]     2    0      1   6 south M5     177.372   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample2[35]     2    1      1   0 south M5     177.948   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample2[36]     2    1      1   1 south M5     178.524   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample2[37]     2    1      1   2 south M5     179.100   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample2[38]     2    1      1   3 south M5     179.676   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample2[39]     2    1      1   4 south M5     180.252   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample2[40]     2    1      1   5 south M5     180.828   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample2[41]     2    1      1   6 south M5     181.404   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample2[42]     2    2      1   0 south M5     181.980   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample2[43]     2    2      1   1 south M5     182.556   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample2[44]     2    2      1   2 south M5     183.132   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample2[45]     2    2      1   3 south M5     183.708   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample2[46]     2    2      1   4 south M5     184.284   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample2[47]     2    2      1   5 south M5     184.860   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample2[48]     2    2      1   6 south M5     185.436   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample2[49]     2    3      1   0 south M5     186.012   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample2[50]     2    3      1   1 south M5     186.588   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample2[51]     2    3      1   2 south M5     187.164   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample2[52]     2    3      1   3 south M5     187.740   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample2[53]     2    3      1   4 south M5     188.316   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample2[54]     2    3      1   5 south M5     188.892   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample2[55]     2    3      1   6 south M5     189.468   0.120  fe_sample[55]  south M5      35.676   0.120
rclk2              2  n/a    n/a n/a south M5     190.044   0.120  rclk           south M5      36.252   0.120
fe_sample2[56]     2    0      2   0 south M5     190.620   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample2[57]     2    0      2   1 south M5     191.196   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample2[58]     2    0      2   2 south M5     191.772   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample2[59]     2    0      2   3 south M5     192.348   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample2[60]     2    0      2   4 south M5     192.924   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample2[61]     2    0      2   5 south M5     193.500   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample2[62]     2    0      2   6 south M5     194.076   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample2[63]     2    1      2   0 south M5     194.652   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample2[64]     2    1      2   1 south M5     195.228   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample2[65]     2    1      2   2 south M5     195.804   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample2[66]     2    1      2   3 south M5     196.380   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample2[67]     2    1      2   4 south M5     196.956   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample2[68]     2    1      2   5 south M5     197.532   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample2[69]     2    1      2   6 south M5     198.108   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample2[70]     2    2      2   0 south M5     198.684   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample2[71]     2    2      2   1 south M5     199.260   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample2[72]     2    2      2   2 south M5     199.836   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample2[73]     2    2      2   3 south M5     200.412   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample2[74]     2    2      2   4 south M5     200.988   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample2[75]     2    2      2   5 south M5     201.564   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample2[76]     2    2      2   6 south M5     202.140   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample2[77]     2    3      2   0 south M5     202.716   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample2[78]     2    3      2   1 south M5     203.292   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample2[79]     2    3      2   2 south M5     203.868   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample2[80]     2    3      2   3 south M5     204.444   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample2[81]     2    3      2   4 south M5     205.020   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample2[82]     2    3      2   5 south M5     205.596   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample2[83]     2    3      2   6 south M5     206.172   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample2[84]     2    0      3   0 south M5     206.748   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample2[85]     2    0      3   1 south M5     207.324   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample2[86]     2    0      3   2 south M5     207.900   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample2[87]     2    0      3   3 south M5     208.476   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample2[88]     2    0      3   4 south M5     209.052   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample2[89]     2    0      3   5 south M5     209.628   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample2[90]     2    0      3   6 south M5     210.204   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample2[91]     2    1      3   0 south M5     210.780   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample2[92]     2    1      3   1 south M5     211.356   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample2[93]     2    1      3   2 south M5     211.932   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample2[94]     2    1      3   3 south M5     212.508   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample2[95]     2    1      3   4 south M5     213.084   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample2[96]     2    1      3   5 south M5     213.660   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample2[97]     2    1      3   6 south M5     214.236   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample2[98]     2    2      3   0 south M5     214.812   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample2[99]     2    2      3   1 south M5     215.388   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample2[100]    2    2      3   2 south M5     215.964   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample2[101]    2    2      3   3 south M5     216.540   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample2[102]    2    2      3   4 south M5     217.116   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample2[103]    2    2      3   5 south M5     217.692   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample2[104]    2    2      3   6 south M5     218.268   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample2[105]    2    3      3   0 south M5     218.844   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample2[106]    2    3      3   1 south M5     219.420   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample2[107]    2    3      3   2 south M5     219.996   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample2[108]    2    3      3   3 south M5     220.572   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample2[109]    2    3      3   4 south M5     221.148   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample2[110]    2    3      3   5 south M5     221.724   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample2[111]    2    3      3   6 south M5     222.300   0.120  fe_sample[111] south M5      68.508   0.120
fe_sample3[0]      3    0      0   0 south M5     234.684   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample3[1]      3    0      0   1 south M5     235.260   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample3[2]      3    0      0   2 south M5     235.836   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample3[3]      3    0      0   3 south M5     236.412   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample3[4]      3    0      0   4 south M5     236.988   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample3[5]      3    0      0   5 south M5     237.564   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample3[6]      3    0      0   6 south M5     238.140   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample3[7]      3    1      0   0 south M5     238.716   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample3[8]      3    1      0   1 south M5     239.292   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample3[9]      3    1      0   2 south M5     239.868   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample3[10]     3    1      0   3 south M5     240.444   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample3[11]     3    1      0   4 south M5     241.020   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample3[12]     3    1      0   5 south M5     241.596   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample3[13]     3    1      0   6 south M5     242.172   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample3[14]     3    2      0   0 south M5     242.748   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample3[15]     3    2      0   1 south M5     243.324   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample3[16]     3    2      0   2 south M5     243.900   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample3[17]     3    2      0   3 south M5     244.476   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample3[18]     3    2      0   4 south M5     245.052   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample3[19]     3    2      0   5 south M5     245.628   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample3[20]     3    2      0   6 south M5     246.204   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample3[21]     3    3      0   0 south M5     246.780   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample3[22]     3    3      0   1 south M5     247.356   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample3[23]     3    3      0   2 south M5     247.932   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample3[24]     3    3      0   3 south M5     248.508   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample3[25]     3    3      0   4 south M5     249.084   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample3[26]     3    3      0   5 south M5     249.660   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample3[27]     3    3      0   6 south M5     250.236   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample3[28]     3    0      1   0 south M5     250.812   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample3[29]     3    0      1   1 south M5     251.388   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample3[30]     3    0      1   2 south M5     251.964   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample3[31]     3    0      1   3 south M5     252.540   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample3[32]     3    0      1   4 south M5     253.116   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample3[33]     3    0      1   5 south M5     253.692   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample3[34]     3    0      1   6 south M5     254.268   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample3[35]     3    1      1   0 south M5     254.844   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample3[36]     3    1      1   1 south M5     255.420   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample3[37]     3    1      1   2 south M5     255.996   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample3[38]     3    1      1   3 south M5     256.572   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample3[39]     3    1      1   4 south M5     257.148   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample3[40]     3    1      1   5 south M5     257.724   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample3[41]     3    1      1   6 south M5     258.300   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample3[42]     3    2      1   0 south M5     258.876   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample3[43]     3    2      1   1 south M5     259.452   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample3[44]     3    2      1   2 south M5     260.028   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample3[45]     3    2      1   3 south M5     260.604   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample3[46]     3    2      1   4 south M5     261.180   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample3[47]     3    2      1   5 south M5     261.756   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample3[48]     3    2      1   6 south M5     262.332   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample3[49]     3    3      1   0 south M5     262.908   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample3[50]     3    3      1   1 south M5     263.484   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample3[51]     3    3      1   2 south M5     264.060   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample3[52]     3    3      1   3 south M5     264.636   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample3[53]     3    3      1   4 south M5     265.212   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample3[54]     3    3      1   5 south M5     265.788   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample3[55]     3    3      1   6 south M5     266.364   0.120  fe_sample[55]  south M5      35.676   0.120
rclk3              3  n/a    n/a n/a south M5     266.940   0.120  rclk           south M5      36.252   0.120
fe_sample3[56]     3    0      2   0 south M5     267.516   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample3[57]     3    0      2   1 south M5     268.092   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample3[58]     3    0      2   2 south M5     268.668   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample3[59]     3    0      2   3 south M5     269.244   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample3[60]     3    0      2   4 south M5     269.820   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample3[61]     3    0      2   5 south M5     270.396   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample3[62]     3    0      2   6 south M5     270.972   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample3[63]     3    1      2   0 south M5     271.548   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample3[64]     3    1      2   1 south M5     272.124   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample3[65]     3    1      2   2 south M5     272.700   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample3[66]     3    1      2   3 south M5     273.276   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample3[67]     3    1      2   4 south M5     273.852   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample3[68]     3    1      2   5 south M5     274.428   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample3[69]     3    1      2   6 south M5     275.004   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample3[70]     3    2      2   0 south M5     275.580   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample3[71]     3    2      2   1 south M5     276.156   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample3[72]     3    2      2   2 south M5     276.732   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample3[73]     3    2      2   3 south M5     277.308   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample3[74]     3    2      2   4 south M5     277.884   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample3[75]     3    2      2   5 south M5     278.460   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample3[76]     3    2      2   6 south M5     279.036   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample3[77]     3    3      2   0 south M5     279.612   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample3[78]     3    3      2   1 south M5     280.188   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample3[79]     3    3      2   2 south M5     280.764   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample3[80]     3    3      2   3 south M5     281.340   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample3[81]     3    3      2   4 south M5     281.916   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample3[82]     3    3      2   5 south M5     282.492   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample3[83]     3    3      2   6 south M5     283.068   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample3[84]     3    0      3   0 south M5     283.644   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample3[85]     3    0      3   1 south M5     284.220   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample3[86]     3    0      3   2 south M5     284.796   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample3[87]     3    0      3   3 south M5     285.372   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample3[88]     3    0      3   4 south M5     285.948   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample3[89]     3    0      3   5 south M5     286.524   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample3[90]     3    0      3   6 south M5     287.100   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample3[91]     3    1      3   0 south M5     287.676   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample3[92]     3    1      3   1 south M5     288.252   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample3[93]     3    1      3   2 south M5     288.828   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample3[94]     3    1      3   3 south M5     289.404   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample3[95]     3    1      3   4 south M5     289.980   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample3[96]     3    1      3   5 south M5     290.556   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample3[97]     3    1      3   6 south M5     291.132   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample3[98]     3    2      3   0 south M5     291.708   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample3[99]     3    2      3   1 south M5     292.284   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample3[100]    3    2      3   2 south M5     292.860   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample3[101]    3    2      3   3 south M5     293.436   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample3[102]    3    2      3   4 south M5     294.012   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample3[103]    3    2      3   5 south M5     294.588   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample3[104]    3    2      3   6 south M5     295.164   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample3[105]    3    3      3   0 south M5     295.740   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample3[106]    3    3      3   1 south M5     296.316   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample3[107]    3    3      3   2 south M5     296.892   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample3[108]    3    3      3   3 south M5     297.468   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample3[109]    3    3      3   4 south M5     298.044   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample3[110]    3    3      3   5 south M5     298.620   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample3[111]    3    3      3   6 south M5     299.196   0.120  fe_sample[111] south M5      68.508   0.120
fe_sample4[0]      4    0      0   0 south M5     350.460   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample4[1]      4    0      0   1 south M5     351.036   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample4[2]      4    0      0   2 south M5     351.612   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample4[3]      4    0      0   3 south M5     352.188   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample4[4]      4    0      0   4 south M5     352.764   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample4[5]      4    0      0   5 south M5     353.340   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample4[6]      4    0      0   6 south M5     353.916   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample4[7]      4    1      0   0 south M5     354.492   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample4[8]      4    1      0   1 south M5     355.068   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample4[9]      4    1      0   2 south M5     355.644   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample4[10]     4    1      0   3 south M5     356.220   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample4[11]     4    1      0   4 south M5     356.796   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample4[12]     4    1      0   5 south M5     357.372   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample4[13]     4    1      0   6 south M5     357.948   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample4[14]     4    2      0   0 south M5     358.524   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample4[15]     4    2      0   1 south M5     359.100   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample4[16]     4    2      0   2 south M5     359.676   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample4[17]     4    2      0   3 south M5     360.252   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample4[18]     4    2      0   4 south M5     360.828   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample4[19]     4    2      0   5 south M5     361.404   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample4[20]     4    2      0   6 south M5     361.980   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample4[21]     4    3      0   0 south M5     362.556   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample4[22]     4    3      0   1 south M5     363.132   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample4[23]     4    3      0   2 south M5     363.708   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample4[24]     4    3      0   3 south M5     364.284   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample4[25]     4    3      0   4 south M5     364.860   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample4[26]     4    3      0   5 south M5     365.436   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample4[27]     4    3      0   6 south M5     366.012   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample4[28]     4    0      1   0 south M5     366.588   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample4[29]     4    0      1   1 south M5     367.164   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample4[30]     4    0      1   2 south M5     367.740   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample4[31]     4    0      1   3 south M5     368.316   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample4[32]     4    0      1   4 south M5     368.892   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample4[33]     4    0      1   5 south M5     369.468   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample4[34]     4    0      1   6 south M5     370.044   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample4[35]     4    1      1   0 south M5     370.620   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample4[36]     4    1      1   1 south M5     371.196   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample4[37]     4    1      1   2 south M5     371.772   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample4[38]     4    1      1   3 south M5     372.348   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample4[39]     4    1      1   4 south M5     372.924   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample4[40]     4    1      1   5 south M5     373.500   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample4[41]     4    1      1   6 south M5     374.076   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample4[42]     4    2      1   0 south M5     374.652   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample4[43]     4    2      1   1 south M5     375.228   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample4[44]     4    2      1   2 south M5     375.804   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample4[45]     4    2      1   3 south M5     376.380   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample4[46]     4    2      1   4 south M5     376.956   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample4[47]     4    2      1   5 south M5     377.532   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample4[48]     4    2      1   6 south M5     378.108   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample4[49]     4    3      1   0 south M5     378.684   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample4[50]     4    3      1   1 south M5     379.260   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample4[51]     4    3      1   2 south M5     379.836   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample4[52]     4    3      1   3 south M5     380.412   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample4[53]     4    3      1   4 south M5     380.988   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample4[54]     4    3      1   5 south M5     381.564   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample4[55]     4    3      1   6 south M5     382.140   0.120  fe_sample[55]  south M5      35.676   0.120
rclk4              4  n/a    n/a n/a south M5     382.716   0.120  rclk           south M5      36.252   0.120
fe_sample4[56]     4    0      2   0 south M5     383.292   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample4[57]     4    0      2   1 south M5     383.868   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample4[58]     4    0      2   2 south M5     384.444   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample4[59]     4    0      2   3 south M5     385.020   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample4[60]     4    0      2   4 south M5     385.596   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample4[61]     4    0      2   5 south M5     386.172   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample4[62]     4    0      2   6 south M5     386.748   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample4[63]     4    1      2   0 south M5     387.324   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample4[64]     4    1      2   1 south M5     387.900   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample4[65]     4    1      2   2 south M5     388.476   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample4[66]     4    1      2   3 south M5     389.052   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample4[67]     4    1      2   4 south M5     389.628   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample4[68]     4    1      2   5 south M5     390.204   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample4[69]     4    1      2   6 south M5     390.780   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample4[70]     4    2      2   0 south M5     391.356   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample4[71]     4    2      2   1 south M5     391.932   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample4[72]     4    2      2   2 south M5     392.508   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample4[73]     4    2      2   3 south M5     393.084   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample4[74]     4    2      2   4 south M5     393.660   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample4[75]     4    2      2   5 south M5     394.236   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample4[76]     4    2      2   6 south M5     394.812   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample4[77]     4    3      2   0 south M5     395.388   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample4[78]     4    3      2   1 south M5     395.964   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample4[79]     4    3      2   2 south M5     396.540   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample4[80]     4    3      2   3 south M5     397.116   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample4[81]     4    3      2   4 south M5     397.692   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample4[82]     4    3      2   5 south M5     398.268   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample4[83]     4    3      2   6 south M5     398.844   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample4[84]     4    0      3   0 south M5     399.420   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample4[85]     4    0      3   1 south M5     399.996   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample4[86]     4    0      3   2 south M5     400.572   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample4[87]     4    0      3   3 south M5     401.148   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample4[88]     4    0      3   4 south M5     401.724   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample4[89]     4    0      3   5 south M5     402.300   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample4[90]     4    0      3   6 south M5     402.876   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample4[91]     4    1      3   0 south M5     403.452   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample4[92]     4    1      3   1 south M5     404.028   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample4[93]     4    1      3   2 south M5     404.604   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample4[94]     4    1      3   3 south M5     405.180   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample4[95]     4    1      3   4 south M5     405.756   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample4[96]     4    1      3   5 south M5     406.332   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample4[97]     4    1      3   6 south M5     406.908   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample4[98]     4    2      3   0 south M5     407.484   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample4[99]     4    2      3   1 south M5     408.060   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample4[100]    4    2      3   2 south M5     408.636   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample4[101]    4    2      3   3 south M5     409.212   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample4[102]    4    2      3   4 south M5     409.788   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample4[103]    4    2      3   5 south M5     410.364   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample4[104]    4    2      3   6 south M5     410.940   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample4[105]    4    3      3   0 south M5     411.516   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample4[106]    4    3      3   1 south M5     412.092   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample4[107]    4    3      3   2 south M5     412.668   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample4[108]    4    3      3   3 south M5     413.244   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample4[109]    4    3      3   4 south M5     413.820   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample4[110]    4    3      3   5 south M5     414.396   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample4[111]    4    3      3   6 south M5     414.972   0.120  fe_sample[111] south M5      68.508   0.120
fe_sample5[0]      5    0      0   0 south M5     427.356   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample5[1]      5    0      0   1 south M5     427.932   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample5[2]      5    0      0   2 south M5     428.508   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample5[3]      5    0      0   3 south M5     429.084   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample5[4]      5    0      0   4 south M5     429.660   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample5[5]      5    0      0   5 south M5     430.236   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample5[6]      5    0      0   6 south M5     430.812   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample5[7]      5    1      0   0 south M5     431.388   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample5[8]      5    1      0   1 south M5     431.964   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample5[9]      5    1      0   2 south M5     432.540   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample5[10]     5    1      0   3 south M5     433.116   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample5[11]     5    1      0   4 south M5     433.692   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample5[12]     5    1      0   5 south M5     434.268   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample5[13]     5    1      0   6 south M5     434.844   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample5[14]     5    2      0   0 south M5     435.420   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample5[15]     5    2      0   1 south M5     435.996   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample5[16]     5    2      0   2 south M5     436.572   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample5[17]     5    2      0   3 south M5     437.148   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample5[18]     5    2      0   4 south M5     437.724   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample5[19]     5    2      0   5 south M5     438.300   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample5[20]     5    2      0   6 south M5     438.876   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample5[21]     5    3      0   0 south M5     439.452   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample5[22]     5    3      0   1 south M5     440.028   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample5[23]     5    3      0   2 south M5     440.604   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample5[24]     5    3      0   3 south M5     441.180   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample5[25]     5    3      0   4 south M5     441.756   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample5[26]     5    3      0   5 south M5     442.332   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample5[27]     5    3      0   6 south M5     442.908   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample5[28]     5    0      1   0 south M5     443.484   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample5[29]     5    0      1   1 south M5     444.060   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample5[30]     5    0      1   2 south M5     444.636   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample5[31]     5    0      1   3 south M5     445.212   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample5[32]     5    0      1   4 south M5     445.788   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample5[33]     5    0      1   5 south M5     446.364   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample5[34]     5    0      1   6 south M5     446.940   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample5[35]     5    1      1   0 south M5     447.516   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample5[36]     5    1      1   1 south M5     448.092   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample5[37]     5    1      1   2 south M5     448.668   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample5[38]     5    1      1   3 south M5     449.244   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample5[39]     5    1      1   4 south M5     449.820   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample5[40]     5    1      1   5 south M5     450.396   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample5[41]     5    1      1   6 south M5     450.972   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample5[42]     5    2      1   0 south M5     451.548   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample5[43]     5    2      1   1 south M5     452.124   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample5[44]     5    2      1   2 south M5     452.700   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample5[45]     5    2      1   3 south M5     453.276   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample5[46]     5    2      1   4 south M5     453.852   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample5[47]     5    2      1   5 south M5     454.428   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample5[48]     5    2      1   6 south M5     455.004   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample5[49]     5    3      1   0 south M5     455.580   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample5[50]     5    3      1   1 south M5     456.156   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample5[51]     5    3      1   2 south M5     456.732   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample5[52]     5    3      1   3 south M5     457.308   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample5[53]     5    3      1   4 south M5     457.884   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample5[54]     5    3      1   5 south M5     458.460   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample5[55]     5    3      1   6 south M5     459.036   0.120  fe_sample[55]  south M5      35.676   0.120
rclk5              5  n/a    n/a n/a south M5     459.612   0.120  rclk           south M5      36.252   0.120
fe_sample5[56]     5    0      2   0 south M5     460.188   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample5[57]     5    0      2   1 south M5     460.764   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample5[58]     5    0      2   2 south M5     461.340   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample5[59]     5    0      2   3 south M5     461.916   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample5[60]     5    0      2   4 south M5     462.492   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample5[61]     5    0      2   5 south M5     463.068   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample5[62]     5    0      2   6 south M5     463.644   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample5[63]     5    1      2   0 south M5     464.220   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample5[64]     5    1      2   1 south M5     464.796   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample5[65]     5    1      2   2 south M5     465.372   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample5[66]     5    1      2   3 south M5     465.948   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample5[67]     5    1      2   4 south M5     466.524   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample5[68]     5    1      2   5 south M5     467.100   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample5[69]     5    1      2   6 south M5     467.676   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample5[70]     5    2      2   0 south M5     468.252   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample5[71]     5    2      2   1 south M5     468.828   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample5[72]     5    2      2   2 south M5     469.404   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample5[73]     5    2      2   3 south M5     469.980   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample5[74]     5    2      2   4 south M5     470.556   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample5[75]     5    2      2   5 south M5     471.132   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample5[76]     5    2      2   6 south M5     471.708   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample5[77]     5    3      2   0 south M5     472.284   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample5[78]     5    3      2   1 south M5     472.860   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample5[79]     5    3      2   2 south M5     473.436   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample5[80]     5    3      2   3 south M5     474.012   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample5[81]     5    3      2   4 south M5     474.588   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample5[82]     5    3      2   5 south M5     475.164   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample5[83]     5    3      2   6 south M5     475.740   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample5[84]     5    0      3   0 south M5     476.316   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample5[85]     5    0      3   1 south M5     476.892   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample5[86]     5    0      3   2 south M5     477.468   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample5[87]     5    0      3   3 south M5     478.044   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample5[88]     5    0      3   4 south M5     478.620   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample5[89]     5    0      3   5 south M5     479.196   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample5[90]     5    0      3   6 south M5     479.772   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample5[91]     5    1      3   0 south M5     480.348   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample5[92]     5    1      3   1 south M5     480.924   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample5[93]     5    1      3   2 south M5     481.500   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample5[94]     5    1      3   3 south M5     482.076   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample5[95]     5    1      3   4 south M5     482.652   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample5[96]     5    1      3   5 south M5     483.228   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample5[97]     5    1      3   6 south M5     483.804   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample5[98]     5    2      3   0 south M5     484.380   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample5[99]     5    2      3   1 south M5     484.956   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample5[100]    5    2      3   2 south M5     485.532   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample5[101]    5    2      3   3 south M5     486.108   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample5[102]    5    2      3   4 south M5     486.684   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample5[103]    5    2      3   5 south M5     487.260   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample5[104]    5    2      3   6 south M5     487.836   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample5[105]    5    3      3   0 south M5     488.412   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample5[106]    5    3      3   1 south M5     488.988   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample5[107]    5    3      3   2 south M5     489.564   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample5[108]    5    3      3   3 south M5     490.140   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample5[109]    5    3      3   4 south M5     490.716   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample5[110]    5    3      3   5 south M5     491.292   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample5[111]    5    3      3   6 south M5     491.868   0.120  fe_sample[111] south M5      68.508   0.120
fe_sample6[0]      6    0      0   0 south M5     504.252   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample6[1]      6    0      0   1 south M5     504.828   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample6[2]      6    0      0   2 south M5     505.404   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample6[3]      6    0      0   3 south M5     505.980   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample6[4]      6    0      0   4 south M5     506.556   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample6[5]      6    0      0   5 south M5     507.132   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample6[6]      6    0      0   6 south M5     507.708   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample6[7]      6    1      0   0 south M5     508.284   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample6[8]      6    1      0   1 south M5     508.860   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample6[9]      6    1      0   2 south M5     509.436   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample6[10]     6    1      0   3 south M5     510.012   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample6[11]     6    1      0   4 south M5     510.588   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample6[12]     6    1      0   5 south M5     511.164   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample6[13]     6    1      0   6 south M5     511.740   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample6[14]     6    2      0   0 south M5     512.316   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample6[15]     6    2      0   1 south M5     512.892   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample6[16]     6    2      0   2 south M5     513.468   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample6[17]     6    2      0   3 south M5     514.044   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample6[18]     6    2      0   4 south M5     514.620   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample6[19]     6    2      0   5 south M5     515.196   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample6[20]     6    2      0   6 south M5     515.772   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample6[21]     6    3      0   0 south M5     516.348   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample6[22]     6    3      0   1 south M5     516.924   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample6[23]     6    3      0   2 south M5     517.500   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample6[24]     6    3      0   3 south M5     518.076   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample6[25]     6    3      0   4 south M5     518.652   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample6[26]     6    3      0   5 south M5     519.228   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample6[27]     6    3      0   6 south M5     519.804   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample6[28]     6    0      1   0 south M5     520.380   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample6[29]     6    0      1   1 south M5     520.956   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample6[30]     6    0      1   2 south M5     521.532   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample6[31]     6    0      1   3 south M5     522.108   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample6[32]     6    0      1   4 south M5     522.684   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample6[33]     6    0      1   5 south M5     523.260   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample6[34]     6    0      1   6 south M5     523.836   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample6[35]     6    1      1   0 south M5     524.412   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample6[36]     6    1      1   1 south M5     524.988   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample6[37]     6    1      1   2 south M5     525.564   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample6[38]     6    1      1   3 south M5     526.140   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample6[39]     6    1      1   4 south M5     526.716   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample6[40]     6    1      1   5 south M5     527.292   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample6[41]     6    1      1   6 south M5     527.868   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample6[42]     6    2      1   0 south M5     528.444   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample6[43]     6    2      1   1 south M5     529.020   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample6[44]     6    2      1   2 south M5     529.596   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample6[45]     6    2      1   3 south M5     530.172   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample6[46]     6    2      1   4 south M5     530.748   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample6[47]     6    2      1   5 south M5     531.324   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample6[48]     6    2      1   6 south M5     531.900   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample6[49]     6    3      1   0 south M5     532.476   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample6[50]     6    3      1   1 south M5     533.052   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample6[51]     6    3      1   2 south M5     533.628   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample6[52]     6    3      1   3 south M5     534.204   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample6[53]     6    3      1   4 south M5     534.780   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample6[54]     6    3      1   5 south M5     535.356   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample6[55]     6    3      1   6 south M5     535.932   0.120  fe_sample[55]  south M5      35.676   0.120
rclk6              6  n/a    n/a n/a south M5     536.508   0.120  rclk           south M5      36.252   0.120
fe_sample6[56]     6    0      2   0 south M5     537.084   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample6[57]     6    0      2   1 south M5     537.660   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample6[58]     6    0      2   2 south M5     538.236   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample6[59]     6    0      2   3 south M5     538.812   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample6[60]     6    0      2   4 south M5     539.388   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample6[61]     6    0      2   5 south M5     539.964   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample6[62]     6    0      2   6 south M5     540.540   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample6[63]     6    1      2   0 south M5     541.116   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample6[64]     6    1      2   1 south M5     541.692   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample6[65]     6    1      2   2 south M5     542.268   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample6[66]     6    1      2   3 south M5     542.844   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample6[67]     6    1      2   4 south M5     543.420   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample6[68]     6    1      2   5 south M5     543.996   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample6[69]     6    1      2   6 south M5     544.572   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample6[70]     6    2      2   0 south M5     545.148   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample6[71]     6    2      2   1 south M5     545.724   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample6[72]     6    2      2   2 south M5     546.300   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample6[73]     6    2      2   3 south M5     546.876   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample6[74]     6    2      2   4 south M5     547.452   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample6[75]     6    2      2   5 south M5     548.028   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample6[76]     6    2      2   6 south M5     548.604   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample6[77]     6    3      2   0 south M5     549.180   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample6[78]     6    3      2   1 south M5     549.756   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample6[79]     6    3      2   2 south M5     550.332   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample6[80]     6    3      2   3 south M5     550.908   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample6[81]     6    3      2   4 south M5     551.484   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample6[82]     6    3      2   5 south M5     552.060   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample6[83]     6    3      2   6 south M5     552.636   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample6[84]     6    0      3   0 south M5     553.212   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample6[85]     6    0      3   1 south M5     553.788   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample6[86]     6    0      3   2 south M5     554.364   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample6[87]     6    0      3   3 south M5     554.940   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample6[88]     6    0      3   4 south M5     555.516   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample6[89]     6    0      3   5 south M5     556.092   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample6[90]     6    0      3   6 south M5     556.668   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample6[91]     6    1      3   0 south M5     557.244   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample6[92]     6    1      3   1 south M5     557.820   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample6[93]     6    1      3   2 south M5     558.396   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample6[94]     6    1      3   3 south M5     558.972   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample6[95]     6    1      3   4 south M5     559.548   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample6[96]     6    1      3   5 south M5     560.124   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample6[97]     6    1      3   6 south M5     560.700   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample6[98]     6    2      3   0 south M5     561.276   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample6[99]     6    2      3   1 south M5     561.852   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample6[100]    6    2      3   2 south M5     562.428   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample6[101]    6    2      3   3 south M5     563.004   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample6[102]    6    2      3   4 south M5     563.580   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample6[103]    6    2      3   5 south M5     564.156   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample6[104]    6    2      3   6 south M5     564.732   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample6[105]    6    3      3   0 south M5     565.308   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample6[106]    6    3      3   1 south M5     565.884   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample6[107]    6    3      3   2 south M5     566.460   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample6[108]    6    3      3   3 south M5     567.036   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample6[109]    6    3      3   4 south M5     567.612   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample6[110]    6    3      3   5 south M5     568.188   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample6[111]    6    3      3   6 south M5     568.764   0.120  fe_sample[111] south M5      68.508   0.120
fe_sample7[0]      7    0      0   0 south M5     581.148   0.120  fe_sample[0]   south M5       3.996   0.120
fe_sample7[1]      7    0      0   1 south M5     581.724   0.120  fe_sample[1]   south M5       4.572   0.120
fe_sample7[2]      7    0      0   2 south M5     582.300   0.120  fe_sample[2]   south M5       5.148   0.120
fe_sample7[3]      7    0      0   3 south M5     582.876   0.120  fe_sample[3]   south M5       5.724   0.120
fe_sample7[4]      7    0      0   4 south M5     583.452   0.120  fe_sample[4]   south M5       6.300   0.120
fe_sample7[5]      7    0      0   5 south M5     584.028   0.120  fe_sample[5]   south M5       6.876   0.120
fe_sample7[6]      7    0      0   6 south M5     584.604   0.120  fe_sample[6]   south M5       7.452   0.120
fe_sample7[7]      7    1      0   0 south M5     585.180   0.120  fe_sample[7]   south M5       8.028   0.120
fe_sample7[8]      7    1      0   1 south M5     585.756   0.120  fe_sample[8]   south M5       8.604   0.120
fe_sample7[9]      7    1      0   2 south M5     586.332   0.120  fe_sample[9]   south M5       9.180   0.120
fe_sample7[10]     7    1      0   3 south M5     586.908   0.120  fe_sample[10]  south M5       9.756   0.120
fe_sample7[11]     7    1      0   4 south M5     587.484   0.120  fe_sample[11]  south M5      10.332   0.120
fe_sample7[12]     7    1      0   5 south M5     588.060   0.120  fe_sample[12]  south M5      10.908   0.120
fe_sample7[13]     7    1      0   6 south M5     588.636   0.120  fe_sample[13]  south M5      11.484   0.120
fe_sample7[14]     7    2      0   0 south M5     589.212   0.120  fe_sample[14]  south M5      12.060   0.120
fe_sample7[15]     7    2      0   1 south M5     589.788   0.120  fe_sample[15]  south M5      12.636   0.120
fe_sample7[16]     7    2      0   2 south M5     590.364   0.120  fe_sample[16]  south M5      13.212   0.120
fe_sample7[17]     7    2      0   3 south M5     590.940   0.120  fe_sample[17]  south M5      13.788   0.120
fe_sample7[18]     7    2      0   4 south M5     591.516   0.120  fe_sample[18]  south M5      14.364   0.120
fe_sample7[19]     7    2      0   5 south M5     592.092   0.120  fe_sample[19]  south M5      14.940   0.120
fe_sample7[20]     7    2      0   6 south M5     592.668   0.120  fe_sample[20]  south M5      15.516   0.120
fe_sample7[21]     7    3      0   0 south M5     593.244   0.120  fe_sample[21]  south M5      16.092   0.120
fe_sample7[22]     7    3      0   1 south M5     593.820   0.120  fe_sample[22]  south M5      16.668   0.120
fe_sample7[23]     7    3      0   2 south M5     594.396   0.120  fe_sample[23]  south M5      17.244   0.120
fe_sample7[24]     7    3      0   3 south M5     594.972   0.120  fe_sample[24]  south M5      17.820   0.120
fe_sample7[25]     7    3      0   4 south M5     595.548   0.120  fe_sample[25]  south M5      18.396   0.120
fe_sample7[26]     7    3      0   5 south M5     596.124   0.120  fe_sample[26]  south M5      18.972   0.120
fe_sample7[27]     7    3      0   6 south M5     596.700   0.120  fe_sample[27]  south M5      19.548   0.120
fe_sample7[28]     7    0      1   0 south M5     597.276   0.120  fe_sample[28]  south M5      20.124   0.120
fe_sample7[29]     7    0      1   1 south M5     597.852   0.120  fe_sample[29]  south M5      20.700   0.120
fe_sample7[30]     7    0      1   2 south M5     598.428   0.120  fe_sample[30]  south M5      21.276   0.120
fe_sample7[31]     7    0      1   3 south M5     599.004   0.120  fe_sample[31]  south M5      21.852   0.120
fe_sample7[32]     7    0      1   4 south M5     599.580   0.120  fe_sample[32]  south M5      22.428   0.120
fe_sample7[33]     7    0      1   5 south M5     600.156   0.120  fe_sample[33]  south M5      23.004   0.120
fe_sample7[34]     7    0      1   6 south M5     600.732   0.120  fe_sample[34]  south M5      23.580   0.120
fe_sample7[35]     7    1      1   0 south M5     601.308   0.120  fe_sample[35]  south M5      24.156   0.120
fe_sample7[36]     7    1      1   1 south M5     601.884   0.120  fe_sample[36]  south M5      24.732   0.120
fe_sample7[37]     7    1      1   2 south M5     602.460   0.120  fe_sample[37]  south M5      25.308   0.120
fe_sample7[38]     7    1      1   3 south M5     603.036   0.120  fe_sample[38]  south M5      25.884   0.120
fe_sample7[39]     7    1      1   4 south M5     603.612   0.120  fe_sample[39]  south M5      26.460   0.120
fe_sample7[40]     7    1      1   5 south M5     604.188   0.120  fe_sample[40]  south M5      27.036   0.120
fe_sample7[41]     7    1      1   6 south M5     604.764   0.120  fe_sample[41]  south M5      27.612   0.120
fe_sample7[42]     7    2      1   0 south M5     605.340   0.120  fe_sample[42]  south M5      28.188   0.120
fe_sample7[43]     7    2      1   1 south M5     605.916   0.120  fe_sample[43]  south M5      28.764   0.120
fe_sample7[44]     7    2      1   2 south M5     606.492   0.120  fe_sample[44]  south M5      29.340   0.120
fe_sample7[45]     7    2      1   3 south M5     607.068   0.120  fe_sample[45]  south M5      29.916   0.120
fe_sample7[46]     7    2      1   4 south M5     607.644   0.120  fe_sample[46]  south M5      30.492   0.120
fe_sample7[47]     7    2      1   5 south M5     608.220   0.120  fe_sample[47]  south M5      31.068   0.120
fe_sample7[48]     7    2      1   6 south M5     608.796   0.120  fe_sample[48]  south M5      31.644   0.120
fe_sample7[49]     7    3      1   0 south M5     609.372   0.120  fe_sample[49]  south M5      32.220   0.120
fe_sample7[50]     7    3      1   1 south M5     609.948   0.120  fe_sample[50]  south M5      32.796   0.120
fe_sample7[51]     7    3      1   2 south M5     610.524   0.120  fe_sample[51]  south M5      33.372   0.120
fe_sample7[52]     7    3      1   3 south M5     611.100   0.120  fe_sample[52]  south M5      33.948   0.120
fe_sample7[53]     7    3      1   4 south M5     611.676   0.120  fe_sample[53]  south M5      34.524   0.120
fe_sample7[54]     7    3      1   5 south M5     612.252   0.120  fe_sample[54]  south M5      35.100   0.120
fe_sample7[55]     7    3      1   6 south M5     612.828   0.120  fe_sample[55]  south M5      35.676   0.120
rclk7              7  n/a    n/a n/a south M5     613.404   0.120  rclk           south M5      36.252   0.120
fe_sample7[56]     7    0      2   0 south M5     613.980   0.120  fe_sample[56]  south M5      36.828   0.120
fe_sample7[57]     7    0      2   1 south M5     614.556   0.120  fe_sample[57]  south M5      37.404   0.120
fe_sample7[58]     7    0      2   2 south M5     615.132   0.120  fe_sample[58]  south M5      37.980   0.120
fe_sample7[59]     7    0      2   3 south M5     615.708   0.120  fe_sample[59]  south M5      38.556   0.120
fe_sample7[60]     7    0      2   4 south M5     616.284   0.120  fe_sample[60]  south M5      39.132   0.120
fe_sample7[61]     7    0      2   5 south M5     616.860   0.120  fe_sample[61]  south M5      39.708   0.120
fe_sample7[62]     7    0      2   6 south M5     617.436   0.120  fe_sample[62]  south M5      40.284   0.120
fe_sample7[63]     7    1      2   0 south M5     618.012   0.120  fe_sample[63]  south M5      40.860   0.120
fe_sample7[64]     7    1      2   1 south M5     618.588   0.120  fe_sample[64]  south M5      41.436   0.120
fe_sample7[65]     7    1      2   2 south M5     619.164   0.120  fe_sample[65]  south M5      42.012   0.120
fe_sample7[66]     7    1      2   3 south M5     619.740   0.120  fe_sample[66]  south M5      42.588   0.120
fe_sample7[67]     7    1      2   4 south M5     620.316   0.120  fe_sample[67]  south M5      43.164   0.120
fe_sample7[68]     7    1      2   5 south M5     620.892   0.120  fe_sample[68]  south M5      43.740   0.120
fe_sample7[69]     7    1      2   6 south M5     621.468   0.120  fe_sample[69]  south M5      44.316   0.120
fe_sample7[70]     7    2      2   0 south M5     622.044   0.120  fe_sample[70]  south M5      44.892   0.120
fe_sample7[71]     7    2      2   1 south M5     622.620   0.120  fe_sample[71]  south M5      45.468   0.120
fe_sample7[72]     7    2      2   2 south M5     623.196   0.120  fe_sample[72]  south M5      46.044   0.120
fe_sample7[73]     7    2      2   3 south M5     623.772   0.120  fe_sample[73]  south M5      46.620   0.120
fe_sample7[74]     7    2      2   4 south M5     624.348   0.120  fe_sample[74]  south M5      47.196   0.120
fe_sample7[75]     7    2      2   5 south M5     624.924   0.120  fe_sample[75]  south M5      47.772   0.120
fe_sample7[76]     7    2      2   6 south M5     625.500   0.120  fe_sample[76]  south M5      48.348   0.120
fe_sample7[77]     7    3      2   0 south M5     626.076   0.120  fe_sample[77]  south M5      48.924   0.120
fe_sample7[78]     7    3      2   1 south M5     626.652   0.120  fe_sample[78]  south M5      49.500   0.120
fe_sample7[79]     7    3      2   2 south M5     627.228   0.120  fe_sample[79]  south M5      50.076   0.120
fe_sample7[80]     7    3      2   3 south M5     627.804   0.120  fe_sample[80]  south M5      50.652   0.120
fe_sample7[81]     7    3      2   4 south M5     628.380   0.120  fe_sample[81]  south M5      51.228   0.120
fe_sample7[82]     7    3      2   5 south M5     628.956   0.120  fe_sample[82]  south M5      51.804   0.120
fe_sample7[83]     7    3      2   6 south M5     629.532   0.120  fe_sample[83]  south M5      52.380   0.120
fe_sample7[84]     7    0      3   0 south M5     630.108   0.120  fe_sample[84]  south M5      52.956   0.120
fe_sample7[85]     7    0      3   1 south M5     630.684   0.120  fe_sample[85]  south M5      53.532   0.120
fe_sample7[86]     7    0      3   2 south M5     631.260   0.120  fe_sample[86]  south M5      54.108   0.120
fe_sample7[87]     7    0      3   3 south M5     631.836   0.120  fe_sample[87]  south M5      54.684   0.120
fe_sample7[88]     7    0      3   4 south M5     632.412   0.120  fe_sample[88]  south M5      55.260   0.120
fe_sample7[89]     7    0      3   5 south M5     632.988   0.120  fe_sample[89]  south M5      55.836   0.120
fe_sample7[90]     7    0      3   6 south M5     633.564   0.120  fe_sample[90]  south M5      56.412   0.120
fe_sample7[91]     7    1      3   0 south M5     634.140   0.120  fe_sample[91]  south M5      56.988   0.120
fe_sample7[92]     7    1      3   1 south M5     634.716   0.120  fe_sample[92]  south M5      57.564   0.120
fe_sample7[93]     7    1      3   2 south M5     635.292   0.120  fe_sample[93]  south M5      58.140   0.120
fe_sample7[94]     7    1      3   3 south M5     635.868   0.120  fe_sample[94]  south M5      58.716   0.120
fe_sample7[95]     7    1      3   4 south M5     636.444   0.120  fe_sample[95]  south M5      59.292   0.120
fe_sample7[96]     7    1      3   5 south M5     637.020   0.120  fe_sample[96]  south M5      59.868   0.120
fe_sample7[97]     7    1      3   6 south M5     637.596   0.120  fe_sample[97]  south M5      60.444   0.120
fe_sample7[98]     7    2      3   0 south M5     638.172   0.120  fe_sample[98]  south M5      61.020   0.120
fe_sample7[99]     7    2      3   1 south M5     638.748   0.120  fe_sample[99]  south M5      61.596   0.120
fe_sample7[100]    7    2      3   2 south M5     639.324   0.120  fe_sample[100] south M5      62.172   0.120
fe_sample7[101]    7    2      3   3 south M5     639.900   0.120  fe_sample[101] south M5      62.748   0.120
fe_sample7[102]    7    2      3   4 south M5     640.476   0.120  fe_sample[102] south M5      63.324   0.120
fe_sample7[103]    7    2      3   5 south M5     641.052   0.120  fe_sample[103] south M5      63.900   0.120
fe_sample7[104]    7    2      3   6 south M5     641.628   0.120  fe_sample[104] south M5      64.476   0.120
fe_sample7[105]    7    3      3   0 south M5     642.204   0.120  fe_sample[105] south M5      65.052   0.120
fe_sample7[106]    7    3      3   1 south M5     642.780   0.120  fe_sample[106] south M5      65.628   0.120
fe_sample7[107]    7    3      3   2 south M5     643.356   0.120  fe_sample[107] south M5      66.204   0.120
fe_sample7[108]    7    3      3   3 south M5     643.932   0.120  fe_sample[108] south M5      66.780   0.120
fe_sample7[109]    7    3      3   4 south M5     644.508   0.120  fe_sample[109] south M5      67.356   0.120
fe_sample7[110]    7    3      3   5 south M5     645.084   0.120  fe_sample[110] south M5      67.932   0.120
fe_sample7[111]    7    3      3   6 south M5     645.660   0.120  fe_sample[111] south M5      68.508   0.120
=============== ==== ==== ====== === ===== ===== ======== =======  ============== ===== ===== ======== =======
