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
column with the memories in one stack above the PLL keep-out, and the band along the north
edge. runs/ holds the routed lane and the clock views of both levels.

**Status.** This revision changes the outline (a lane sized between 57% and
58% of its routed cells, and a narrower centre column with the three memories
in one stack on its west side), the elastic buffer's drain (now acknowledged
by the writer), the reset synchronizers (now scannable as chain segments) and
the lane's input boundary registers. Run `closure-1` built both levels from a
clean clone, stage by stage with the targets of `make signoff` (the lane at
commit `5fe02aa`, the top at `4048a37`, whose lane inputs are equal):

* The lane gives **SIGNOFF PASS** (27 checks, lock and the die-area goal
  among them).
* The top gives SIGNOFF FAIL with 28 checks passed (lock, DRC, LVS, slack,
  IR and the die-area goal among them) and one failed: clock slew at TT is
  61.7 ps against 60 ps on 8 of 2,397 clock pins of the pclk tree.
* Every own check passes except the column's utilization, 50.9% against a
  window of 51% to 52%. This revision narrows the column by one grid step.

Commit `5c98079` then changed the lane's RTL once more (its input boundary
registers leave reset with `core_rst_n`, for the lane bench run
`reset_cycles`). Run `lane-final-1` built that lane from a clean clone, and it
gives **SIGNOFF PASS** (27 checks); no top has been built on it yet. The block
is therefore **not signed off** at this revision: one `make signoff` from a
clean checkout must still give SIGNOFF PASS at both levels. The open items
stand in `signoff/pending`, and runs/outline.rst records this pass.

The RTL was frozen at commit `125bbbd`. Since then it changed for review
findings DR-11 (acknowledged drain, commit `aa8b269`) and DR-13 (reset
synchronizer segments, `8f1375f`), and for the lane bench run `reset_cycles`
(`5c98079`). Every later change must cite a report, a review finding or a
failing test.

## Targets and results

Figures come from run `closure-1` (lane at `5fe02aa`, top at `4048a37`)
unless the row names another run. Slacks are the worst per class from
`make level-timing` and `make flat-timing` (runs/slack_closure-1.txt), in
which lockup latches are reported apart from flop, memory and port endpoints.

| target | limit | measured | run |
|---|---|---|---|
| lane, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks, at `5fe02aa` and again at `5c98079` | `closure-1`, `lane-final-1`, sign-off with `--record` |
| top, every check | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `clocks` fails on clock slew at TT (61.7 ps against 60 ps on 8 pclk-tree pins, listed); setup +48.1 ps, hold +6.8 ps | `closure-1`, sign-off with `--record` |
| lane, func, setup / hold | SS, TT and FF, 5% OCV | core_clk +107.1 / +5.5 ps (FF); rclk flops +21.9 ps setup (SS), +6.7 ps hold (FF); rclk lockup latches 0.0 (borrowing) | `closure-1`, `make level-timing` |
| lane, shift, setup / hold | 100 MHz | flops +2,112.6 ps setup (SS), +6.7 ps hold (FF) | `closure-1`, `make level-timing` |
| top alone, setup / hold | as above | core_clk +49.0 ps (SS) / +6.8 ps (FF); rclk0..7 +177.7 / +306.8 ps; pclk +3,902.8 / +15.3 ps; shift +4,258.0 / +6.8 ps | `closure-1`, `make level-timing` |
| flat, setup / hold | as above | core_clk +52.6 ps (SS) / +6.8 ps (FF); rclk flops +21.9 / +6.7 ps; shift flops +4,258.0 / +5.6 ps (FF) | `closure-1`, `make flat-timing` |
| stream throughput | 90 Gb/s (bench at least 89.9) | 90.05 Gb/s | top bench run `workload` |
| testbenches | every run passes | 12 top runs and 12 lane runs pass on the RTL of this revision; lane and top gate-level runs pass | `signoff run --only bench`, `closure-1` gatesim |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 17 or better; top 26 and 18 | `signoff run --only mutants` |
| lane cells | 44,000 (twice the 22,000 estimate) | 50,200 synthesized | `closure-1`, sign-off |
| lane outline | die at most 11,600 um2 | 72.576 x 157.95 um, 11,463 um2 | `closure-1`, sign-off `goals` |
| top outline | die at most 113,200 um2 | 647.568 x 172.26 um, 111,550 um2; 647.136 x 172.26 um planned at this revision | `closure-1`, plan |
| utilization | lane 57% to 58%, column 51% to 52% | lane 57.7%; column 50.9% (listed) | `closure-1`, `make check-floorplan-routed` |
| SLVT share | 25% of cells at most | 0% at both levels | `make check-floorplan` |
| channels between partitions | 12 um at most | 4.32 um | `make check-floorplan` |
| rclk insertion and skew | 350 ps, 80 ps | 205.4 to 271.4 ps from each lane's rclk pin, skew 29.7 ps, in all eight lanes (flat, SS) | `closure-1`, `make clock-report` (runs/clock_report.txt) |
| core_clk insertion and skew | 595 ps, 100 ps | at most 542.1 ps from the top pin, skew 37.1 ps across partitions | `closure-1`, `make clock-report` |
| Gray pointer buses | 150 ps spread, 600 ps to first synchronizer | in every lane: launch to first synchronizer 124.1 to 308.6 ps, spread at most 32.7 ps | `closure-1`, `make gray-report` (runs/gray_report.txt) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.27% (`lane-final-1`); top 1.64% (VDD 1.46%, VSS 1.64%), with the bumps of this outline (`closure-1`) | sign-off `ir` |
| shift-mode hold buffers | none planned | 1,250 in the lane; the cause and why they stay are in runs/outline.rst | `closure-1` |

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the lane's flow through global placement with its constraint
and placement checks, `signoff run --early` at both levels, the floorplan
check and the test-control check. The function checks of lane and top run
beside the physical chain, each with 4 cores. A clean-clone trial of `.ci/run`
with an empty HOME passed in 19 minutes (1,147 s) on this machine, at commit
`67f04ee`.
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
| `tests/rbuf_write_edge/run.sh`, `tests/adapt_gate_open/run.sh` | `make proofs` (outside CI, about 7 minutes) | an output of `rxmd_rbuf` that changes when its low memory is written on the falling edge, or of `rxmd_adapt` that changes when its clock gate is forced open while every reset lasts two edges (equivalence proofs for two mutants that no bench run can catch) |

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
