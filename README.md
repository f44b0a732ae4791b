# Sandbar-RXMD

Sandbar-RXMD is the receive mode decoder of one eight-lane chord-signaling
chip-to-chip port, implemented in ASAP7 from Verilog RTL with
OpenROAD-flow-scripts. Each lane carries three bits per symbol on an
orthogonal Hadamard code over four wires at 3.75 GBd. A lane partition
(`rxmd_lane`), hardened once and placed eight times, forms the three modes,
cancels mode conversion with an adaptive 3x3 matrix, equalizes each mode with
an FFE and a two-tap speculative DFE, slices, flags invalid codewords, adapts
every coefficient by sign-sign LMS and moves 12 bits per recovered-clock cycle
into the core clock. The top (`rxmd_top`) aligns the lanes on the far end's
markers, buffers the words in two register-file macros and sends a 96-bit
valid/ready stream at 90 Gb/s. A third macro keeps eight coefficient sets per
lane. Registers are on APB.

![routed top](runs/rxmd_top_route.png)

The routed top: eight lanes (as abstracts) along the south edge, the centre
column with the memories above the PLL keep-out, and the band along the north
edge. runs/ holds the routed lane and the clock views of both levels.

Both levels **sign off**. `signoff run` gave SIGNOFF PASS on the lane that
`make signoff` built from a clean checkout at commit `3261d86` (run
`make-signoff-2`, runs/closure.rst), and SIGNOFF PASS (28 checks) on the top
of run `top-rerun-3` (runs/top_rerun.rst), built with the flow of this
revision on that lane, starting from its clock-tree stage; the lane's
sign-off passed again on the same build, and every own check passes except the
lane's utilization. `make signoff` has not yet been run from a clean checkout
with this revision's top flow. The open items stand in `signoff/pending`.

The RTL was frozen at commit `125bbbd`. Commit `8f1375f` changed it once
since, for review finding DR-13: each reset synchronizer takes a scan mux in
front of its first stage and is stitched into the chains as one segment. The
sign-off figures below come from builds before that change, and the chains
with the segments have so far been built and checked through placement only.
Every later change must cite a report, a review finding or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk and rclk, lane | 1.0 GHz and 937.5 MHz (timed at 1.066 ns), SS and FF, 5% OCV | setup met in every mode and corner; hold +5.9 ps (func FF) | `make-signoff-2`, sign-off |
| rclk setup to flops, lane | as above | +24.3 ps (SS); the lockup latches read 0.0 ps while they borrow | `dev1`, `make level-timing` |
| scan shift, lane | 100 MHz | hold +31.0 ps (SS), +8.4 ps (FF) | `make-signoff-2`, sign-off |
| lane, every check | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `make-signoff-2`, sign-off with `--record` |
| top, all clocks | as above | setup +43.5 ps (func SS); hold +4.0 ps (FF); slew within 0.32 ns | `top-rerun-3`, sign-off |
| top, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks; lock compared in a run of its own | `top-rerun-3`, sign-off with `--record` |
| flat, all clocks | as above | setup +35.3 ps (core_clk, func SS); hold +4.0 ps (shift and func FF) | `top-rerun-3`, `make flat-timing` |
| stream throughput | 90 Gb/s (bench at least 89.9) | 90.05 Gb/s | top bench run `workload` |
| testbenches | every run passes | 12 top runs pass on the RTL; 10 of 12 lane runs pass, and `drain` and `reset_cycles` miss (listed in `signoff/pending`) | `signoff run --only bench` |
| coverage | 90% of lines and branches | top 100% and 100%; lane 100% and 100% over the ten passing runs (the check does not run while a run misses) | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 18; lane 30 and 17 over the ten passing runs (the check does not run while a run misses) | `signoff run --only mutants` |
| lane cells | 22,000 planned (limit 44,000) | 50,190 synthesized, 51,134 placed (FFE_TAPS 1) | `make-signoff-2`, sign-off |
| top cells | 10,000 planned (limit 20,000) | 14,873 synthesized, 16,905 placed (scan, clock tree and repair cells included) | `top-rerun-3`, sign-off |
| utilization | 58% lane, 52% top | lane 59.7% routed (60.2% in sign-off); top 38.0% routed over the column (listed) | `make-signoff-2`, `top-rerun-3`, `make check-floorplan-routed` |
| SLVT share | 25% of cells at most | 0% at both levels | `make check-floorplan` |
| channels between partitions | 12 um at most | 4.32 um | `make check-floorplan` |
| rclk insertion and skew | 350 ps, 80 ps | at most 272.5 ps from each lane's rclk pin, skew 34.0 ps, in all eight lanes (flat, SS, late arrivals; 268.8 and 32.6 ps in `top-rerun-3`) | `dev1-top`, `make clock-report` (runs/clock_report.txt) |
| core_clk insertion and skew | 595 ps, 100 ps | at most 513.0 ps from the top pin, skew 37.0 ps across partitions, lane pins reached at 262.2 to 325.4 ps (534.3 and 42.0 ps in `top-rerun-3`) | `dev1-top`, `make clock-report` |
| Gray pointer buses | 150 ps spread, 600 ps to first synchronizer | in every lane: launch to first synchronizer 126.6 to 296.6 ps, spread at most 19.8 ps (295.2 and 24.0 ps in `top-rerun-3`) | `dev1-top`, `make gray-report` (runs/gray_report.txt) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.23%; top 1.74% | `make-signoff-2` lane, `top-rerun-3`, sign-off `ir` |

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the lane's flow through global placement with its constraint
and placement checks, `signoff run --early` at both levels, the floorplan
check and the test-control check. It took 30 minutes (1,786 s) in a clean-clone trial on this machine.
Builds go to `build/`, which should be a link to a folder under `/var/cache`.

    make signoff

rebuilds both levels from a clean checkout to GDS (lane, lane views, top),
writes the supply bumps, runs `signoff run` on the lane and then the top, and
runs the project's own checks, with 6 threads for the lane and 4 for the top,
and writes its logs to `build/signoff-run/`. The lane's sign-off runs beside
the top's build, and the own checks beside the top's sign-off. Run
`make-signoff-2` built the lane in 1 h 17 min and the top in about 1 h 40 min
on a loaded machine, and its sign-off and own checks ran to the end; the first run stopped at the top's placement on a
scan-stitching fault (runs/closure.rst). The stages can be run alone:
`make place-lane cts-lane route-lane finish-lane`, `make abstract-lane`,
`make place-top cts-top finish-top`.

    make views

writes the hand-off views of both levels from their final databases into
`build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, the netlist with
and without physical-only cells, SPEF and the written SDC of both modes.
`VIEWS_LANE_RESULTS` and `VIEWS_TOP_RESULTS` point it at the results folders
of another build. The integration notes list the views and everything else that
chip integration needs.

The project needs the tools of this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3. Sign-off is the installed command `signoff`, configured
in `signoff/`. Only `SIGNOFF PASS` there signs the design off. The project's
own checks cover what it does not check:

| check | target | fails on |
|---|---|---|
| `scripts/check_floorplan.tcl` | `make check-floorplan`, `make check-floorplan-routed` | utilization, keep-out (cells and wires on M1 to M7), pin sides, macros, channels, routing layers, SLVT share, scan chains, a chain ending on a synchronizer's first stage or passing a reset synchronizer out of order |
| `scripts/check_test_controls.tcl` | `make check-test-controls` | a flop or latch driving a scan enable (a reset synchronizer's scan mux included), a clock gate's test enable or a clock mux select |
| `scripts/scan_shift.sh` | `make scan-shift-lane`, `make scan-shift-top` | a wrong bit shifted through any chain of a final netlist |
| `scripts/flat_timing.tcl` | `make flat-timing` | negative setup or hold slack per clock and endpoint class in flat timing of both netlists, each lane with its own SPEF, both modes, SS, TT and FF |
| `scripts/level_timing.tcl` | `make level-timing` | negative setup or hold slack per clock and endpoint class at each level alone (final netlist, its SPEF and constraints, the lane's view of the same corner at the top), both modes, SS, TT and FF |
| `scripts/clock_report.tcl` | `make clock-report` | rclk insertion and skew from each lane's pin, core_clk latency to each lane's pin and registers, skew across partitions, a missing lane |
| `scripts/gray_report.tcl` | `make gray-report` | launch-to-synchronizer delay of every Gray bit and spread of every bus per lane (the hand-off report), a missing lane, bus or bit |
| `scripts/fe_pin_order.tcl` | `make fe-pin-order` | a front-end pin of the routed top or lane whose place differs from the committed order (`scripts/fe_pin_order.txt`, written by `make fe-pin-order-write`) |
| `tests/xprop.sh` | `make xprop` | an unknown control output after reset in a four-state simulation |

The two timing checks write one line per level (`flat` for flat timing),
mode, corner, path group and endpoint class to `build/timing/level_slack.txt`
and `build/timing/flat_slack.txt`, with the worst setup and hold slack, the
total negative slack and the failing endpoints. The data pins of
level-sensitive cells (the scan lockup latches) form the class `latch`, and
every other endpoint (flops, memories, clock gates and ports) the class
`flop`. A latch that borrows time reports a setup slack of exactly 0.0, which
would otherwise hide the worst flop path of its clock. The paths into the
latches stay timed, and a negative slack fails the check in either class.

The clock and Gray-bus reports read the final databases in the func mode at SS
and write `build/timing/clock/clock.txt` and `build/timing/gray/gray.txt`,
whose first line names the run given as `TIMING_ARGS=run=NAME`. `TIMING_ARGS`
passes any setting of `scripts/timing_run` (for example `results=` for another
ORFS results folder, `lane_views=`, `out=`), and `TIMING_THREADS` sets the
thread count.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the memory models |
| `model/` | bit-accurate reference model |
| `tb/`, `tests/` | testbenches, generated vectors with their generator, X check |
| `constraints/` | SDC per level and mode |
| `flow/` | flow settings and Tcl hooks per level |
| `signoff/`, `designs/` | sign-off configuration and locked limits |
| `runs/` | run table, run records and pictures |
