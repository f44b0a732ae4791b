Flat timing of the routed top (run ``top-route``)
=================================================

``make flat-timing`` read the final netlists of run ``top-route`` and of the
lane of run ``lane-route``, each of the eight lane copies with the lane's own
SPEF (``read_spef -path u_laneK``), the top's SPEF and a flat SDC per mode
(the top's constraints and each lane's exceptions repeated under its instance
name), one corner a session, and timed every mode at SS and FF with 5% OCV.
The four sessions took 363 to 440 s each.

=====  ======  ============  ================  ===============  ==========
mode   corner  clock         worst setup (ps)  worst hold (ps)  endpoints
=====  ======  ============  ================  ===============  ==========
func   SS      core_clk      -61.4             +33.2            50 setup
func   SS      rclk0..7      -10.1 to -10.3    +30.0 to +30.2   2 setup each
func   SS      pclk          +4,180.5          +52.5
func   FF      core_clk      +143.0            -5.1             4 hold
func   FF      rclk0..7      0.0               +7.3 to +7.4
func   FF      pclk          +4,422.1          +15.5
shift  SS      scan_clk      0.0               -133.2           73 hold
shift  FF      scan_clk      0.0               -94.3            118 hold
=====  ======  ============  ================  ===============  ==========

The core_clk setup TNS is -1,393.5 ps at SS, the shift hold TNS -4,887.6 ps at
SS and -2,779.5 ps at FF. A setup slack of 0.0 at FF and in shift mode is a
path into a latch that borrows time.

The rclk misses are the lane's own FFE product bit (-8 to -10 ps in the lane
alone) in every copy. The core_clk setup misses are the ``ll_ready`` paths
that sign-off reports at the top (-68.8 ps there). The worst shift hold path
runs inside ``u_lane6`` from ``adapt_cfg_q[7]`` to the first stage of its
freeze synchronizer. Flat, scan_clk reaches the lane's core_clk pin through
the top's clock mux and core_clk tree (358 ps, with 250 ps of slew at the
pin), and the lane's rclk mux through the top's scan_clk net, which the flow
buffered as a signal with three ``BUFx2`` placement buffers (417 ps to the lane
pin). The capture flop then sees its clock 218 ps after the launch flop. The
top's flow builds no tree for scan_clk, because the functional constraints
hold it constant, and the lane's shift constraints give its two clock pins one
edge. scan_clk needs a tree at the top, balanced with the core_clk spine at
each lane.
