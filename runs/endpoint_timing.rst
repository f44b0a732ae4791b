Timing by endpoint class (runs ``lane-size-1`` and ``dev1-top``)
=========================================================

In every lane rclk and scan_clk row of the earlier slack tables the setup
slack read 0.0 ps. The worst path of those groups ends at a scan lockup latch
(``DLLx1``) that borrows time, and OpenSTA reports such a path with a slack of
exactly 0.0, so the worst flop-to-flop setup slack of the clock was not seen.
On the routed lane of run ``lane-size-1`` the rclk latch ``scan_lockup_3_1`` borrows
130.8 ps of the 505.5 ps it may borrow at SS, from the falling-edge capture
flop ``u_datapath/u_capture/falling[0]``.

``make level-timing`` and ``make flat-timing`` now split every path group into
two endpoint classes. The data pins of level-sensitive cells
(``all_registers -level_sensitive``) form the class ``latch``, and every other
endpoint (flops, memories, clock gates and ports) the class ``flop``. The worst
flop endpoint is found by walking the group's endpoints in slack order past the
latch endpoints, and the worst latch endpoint by a search to the latch data
pins. Either class fails the check on a negative setup or hold slack. No
exception was added, so the func-mode paths into the lockup latches are still
timed. Each session writes ``slack.txt``, ``worst_setup.rpt`` and
``worst_hold.rpt`` (the worst path of each group and class), and
``scripts/timing_run`` collects the lines into ``build/timing/level_slack.txt``
or ``build/timing/flat_slack.txt``.

``scripts/timing_run`` kept its exit status in a variable that each session
overwrote, so a failed session was forgotten when a later one passed. With the
corners ``bogus slow``, the old script ended with ``level: PASS`` and status 0,
and it now ends with ``level: FAIL`` and status 1. The run records that report a
pass list the figures of every session, and none of them is negative.

Runs
----

Run ``lane-size-1`` is a build of the lane of commit ``f9f0f48`` from
synthesis to GDS on a 156.6 um die (runs/outline.rst). Its routed netlist, SPEF and lane views were
copied into this clone's build folder and read there. The earlier checks ran on
its clock-tree database (``4_cts.odb``, written out as a netlist with placement
parasitics from ``estimate_parasitics -placement``), and on a top placed and
given its clock tree in this clone from views of that database.

Lane level timing, routed lane of ``lane-size-1``, in ps:

=====  ======  ============  =========  ==============  ==============
mode   corner  clock         endpoints  setup           hold
=====  ======  ============  =========  ==============  ==============
func   SS      core_clk      flop       +112.7          +37.4
func   SS      core_clk      latch      +371.6          +68.3
func   SS      rclk          flop       +24.3           +28.3
func   SS      rclk          latch      0.0             +78.6
func   TT      core_clk      flop       +189.2          +18.4
func   TT      core_clk      latch      +405.6          +39.6
func   TT      rclk          flop       +210.1          +15.8
func   TT      rclk          latch      0.0             +47.1
func   FF      core_clk      flop       +229.1          +4.4
func   FF      core_clk      latch      +423.5          +26.6
func   FF      rclk          flop       +183.7          +6.6
func   FF      rclk          latch      0.0             +32.2
shift  SS      scan_clk      flop       +2,108.2        +28.3
shift  SS      scan_clk      latch      0.0             +68.3
shift  TT      scan_clk      flop       +2,135.4        +15.8
shift  TT      scan_clk      latch      0.0             +39.6
shift  FF      scan_clk      flop       +2,151.9        +6.6
shift  FF      scan_clk      latch      0.0             +26.6
=====  ======  ============  =========  ==============  ==============

The ``set_max_delay`` paths (group ``path_delay``) pass with +103.9 ps at SS.
The worst rclk flop path at SS runs from ``u_datapath/u_adapt/matrix[17]`` to
``u_datapath/u_decouple/product[152]``. The scan_clk flop setup slack is large
because the shift period is 10 ns. On the clock-tree database the old script
gave rclk setup 0.0 ps at func SS, and the new one +0.3 ps (flop) and 0.0 ps
(latch).

Flat timing at func SS on the clock-tree databases (all eight lanes from one
lane netlist and SPEF) gave one ``flop`` and one ``latch`` line for each of
core_clk, rclk0 to rclk7 and pclk, rclk at +0.3 ps (flop) and 0.0 ps (latch)
in every lane. It failed on core_clk setup (-20.3 ps on 148 endpoints) because
that top had no repair after its clock tree. Level timing of that top gave
latch lines for core_clk, pclk and scan_clk (the top's own lockup latches)
and failed on core_clk setup at SS, core_clk hold at FF and scan_clk hold at
TT and FF, for the same reason.

Routed top (run ``dev1-top``)
-----------------------------

Run ``dev1-top`` built the top in this clone with this revision's top flow
(``make finish-top`` at 2 threads, 5,611 s from synthesis to the final
report) on the routed lane of ``lane-size-1`` and its views. Sign-off was not run on
it. ``make level-timing`` and ``make flat-timing`` passed in every session,
in ps:

=====  =====  ======  ============  =========  =================  =================
level  mode   corner  clock         endpoints  setup              hold
=====  =====  ======  ============  =========  =================  =================
top    func   SS      core_clk      flop       +21.7              +37.5
top    func   SS      core_clk      latch      +269.4             +107.7
top    func   SS      rclk0..7      flop       +240.1 to 240.3    +305.6 to 305.7
top    func   SS      pclk          flop       +4,204.1           +56.9
top    func   SS      pclk          latch      +4,616.5           +80.9
top    func   TT      core_clk      flop       +152.4             +19.3
top    func   TT      core_clk      latch      +325.0             +72.7
top    func   FF      core_clk      flop       +214.5             +6.2
top    func   FF      core_clk      latch      +353.5             +56.8
top    func   FF      pclk          flop       +4,431.7           +16.3
top    shift  SS      scan_clk      flop       +4,259.8           +42.8
top    shift  FF      scan_clk      flop       +4,443.0           +6.2
top    shift  FF      scan_clk      latch      +4,583.2           +30.1
flat   func   SS      core_clk      flop       +21.7              +37.1
flat   func   SS      core_clk      latch      +261.0             +68.3
flat   func   SS      rclk0..7      flop       +24.3              +28.3
flat   func   SS      rclk0..7      latch      0.0                +78.6
flat   func   SS      pclk          flop       +4,204.1           +56.9
flat   func   TT      core_clk      flop       +152.7             +21.8
flat   func   TT      rclk0..7      flop       +192.0 to 192.2    +15.8
flat   func   FF      core_clk      flop       +215.0             +6.2
flat   func   FF      core_clk      latch      +348.2             +26.6
flat   func   FF      rclk0..7      flop       +170.9 to 171.1    +6.6
flat   func   FF      rclk0..7      latch      0.0                +32.2
flat   func   FF      pclk          flop       +4,431.7           +16.3
flat   shift  SS      scan_clk      flop       +4,217.0           +28.3
flat   shift  SS      scan_clk      latch      0.0                +68.3
flat   shift  FF      scan_clk      flop       +4,440.2           +6.2
flat   shift  FF      scan_clk      latch      0.0                +26.6
=====  =====  ======  ============  =========  =================  =================

Every row not shown (the other TT rows, the top's shift SS latch row, and the
pclk latch, asynchronous and path_delay rows) is positive. The lane's views hide its latches, so the
top level has no rclk latch line. Flat, the scan_clk latch setup reads 0.0 ps,
since the lane's lockup latches borrow in shift mode too, while the chains'
flops keep more than 4 ns.

Bad inputs
----------

====================================================  ==============================================================================
input                                                 reported
====================================================  ==============================================================================
lane SDC copy, rclk 1000 ps, hold uncertainty 90 ps   ``FAIL lane func SS rclk setup to flop endpoints: worst slack -65.7 ps``,
                                                      ``FAIL lane func SS rclk hold to latch endpoints: worst slack -3.5 ps``
SPEF path that does not exist (level)                 ``FAIL stopped: SPEF ... not readable``
netlist path that does not exist (level)              ``FAIL stopped: netlist ... not readable``
no SPEF for ``u_lane3`` (flat)                        ``FAIL no SPEF for u_lane3``
corners ``bogus slow``                                ``level: FAIL``, status 1
====================================================  ==============================================================================
