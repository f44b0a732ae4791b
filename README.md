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

**Status: release 1.0, tagged `v1.0`.** Both levels are signed off.

* `make signoff` from a clean clone at commit `c953c8a` (run `make-signoff-5`,
  2 h 4 min) built both levels to GDS. The lane gives **SIGNOFF PASS** (28
  checks). The top passed 29 checks and failed one, `record`: its cell area
  (2,325.1 um2) and its count of endpoints under timing exceptions (1,100)
  had moved from the figures recorded on the top of run `closure-1` (2,252.5
  um2 and 1,110). Every own check passed.
* A sign-off run with `--record` on the same top wrote its figures into
  runs/signoff.csv (commit `0e3ec9a`, run `record-1`).
* `make signoff` from a clean clone at `0e3ec9a` (run `make-signoff-6`,
  2 h 21 min) gives **SIGNOFF PASS** at both levels (lane 28 checks, top 30),
  and every own check passes. Its netlists, DEF, SDC and slack tables equal
  those of `make-signoff-5`, and its GDS compares equal.
* `signoff run --release` at `0e3ec9a` (run `release-2`) gives **SIGNOFF
  PASS** at both levels, and `make views` wrote every view of both levels
  (run `handoff-2`). Later commits change only runs/ and doc/ and this file.
* `signoff/pending` holds no sign-off row: no check is skipped, waived or
  unmet. Its one row is the project's own top run `relock`, which is not in
  the sign-off list and misses (lane 0 overruns after another lane relocks,
  a limit of the deskew given in the specification).

runs/release.rst records this pass.

The RTL was frozen at commit `125bbbd`. Since then it changed for review
findings DR-11 (acknowledged drain, commit `aa8b269`) and DR-13 (reset
synchronizer segments, `8f1375f`), and for the lane bench run `reset_cycles`
(`5c98079`). Every later change must cite a report, a review finding or a
failing test.

## Targets and results

Figures come from run `make-signoff-5` (a clean clone at commit `c953c8a`)
unless the row names another run. Slacks are the worst per class from
`make level-timing` and `make flat-timing` (runs/slack_make-signoff-5.txt),
in which lockup latches are reported apart from flop, memory and port
endpoints. Hold is worst at FF in every row.

| target | limit | measured | run |
|---|---|---|---|
| lane, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup 0.0 (a borrowing lockup latch), hold +7.2 ps | `make-signoff-5`, `make-signoff-6`, `release-2` |
| top, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +45.5 ps (func, SS), hold +6.6 ps (func, FF) | `make-signoff-6`, `release-2`; `make-signoff-5` failed only `record` |
| lane alone, func | SS, TT and FF, 5% OCV | core_clk flops +122.9 ps setup (SS), +8.9 ps hold (FF); rclk flops +23.2 ps setup (SS), +7.2 ps hold (FF); rclk lockup latches 0.0 setup (borrowing), +27.7 ps hold | `make level-timing` |
| lane alone, shift | 100 MHz | scan_clk flops +2,112.0 ps setup (SS), +7.2 ps hold (FF); lockup latches 0.0 setup (borrowing), +26.2 ps hold | `make level-timing` |
| top alone | as above | core_clk flops +45.5 ps (SS) / +6.6 ps (FF); rclk0..7 +179.4 / +304.0 ps; pclk +4,157.5 / +14.1 ps; asynchronous +794.9 / +26.8 ps; shift +4,215.7 / +6.6 ps | `make level-timing` |
| flat | as above | core_clk flops +37.9 ps (SS) / +6.6 ps (FF); rclk0..7 flops +23.2 ps (SS) / +7.2 ps (FF), lockup latches 0.0 / +27.7 ps; pclk +4,157.5 / +14.1 ps; shift flops +4,215.7 / +6.6 ps, lockup latches 0.0 / +26.2 ps | `make flat-timing` |
| stream throughput | 90 Gb/s (bench at least 89.9) | 90.05 Gb/s | top bench run `workload` |
| testbenches | every run passes | 12 lane runs and 12 top runs pass on the RTL, and every run of the gate-level builds (24 items at each level) | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| mutants | 85% of all, 70% in control | lane 30 of 30 and 20 of 20; top 27 of 30 and 20 of 20 in run `top-mutants-2` (28 caught by the level probe of run `invalid`; survivor 19 shown equivalent by `make proofs`; 22 proved equivalent only within `rxmd_adapt`, its reset condition asserted at the top only where the bench drives it; 2 open, with its reason in the specification) | sign-off `mutants` |
| lane cells | 44,000 (twice the 22,000 estimate) | 50,200 synthesized | sign-off `design` |
| lane outline | die at most 11,600 um2 | 72.576 x 157.95 um, 11,463 um2 | sign-off `goals` |
| top outline | die at most 113,200 um2 | 647.568 x 172.26 um, 111,550 um2 | sign-off `goals` |
| utilization | lane 57% to 58%, column 51% to 52% | lane 57.7%; column 51.2% (1,994 of 3,894 um2) | `make check-floorplan-routed` |
| SLVT share | 25% of cells at most | 0% at both levels | `make check-floorplan` |
| channels between partitions | 12 um at most | 4.32 um | `make check-floorplan` |
| rclk insertion and skew | 350 ps, 80 ps | 207.0 to 271.3 ps from each lane's rclk pin, skew 28.1 ps, in all eight lanes (flat, SS) | `make clock-report` (runs/clock_report.txt) |
| core_clk insertion and skew | 595 ps, 100 ps | 416.2 to 528.5 ps from the top pin, skew 52.2 ps across all registers of the block | `make clock-report` |
| Gray pointer buses | 150 ps spread, 600 ps to first synchronizer | in every lane: launch to first synchronizer 125.8 to 306.0 ps, spread at most 12.8 ps | `make gray-report` (runs/gray_report.txt) |
| clock slew at TT | 60 ps | lane 18.0 ps, top 20.2 ps | sign-off `clocks` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.27%; top 1.64% (VDD 1.54%, VSS 1.64%) at the bumps of this outline | sign-off `ir` |
| power, workload at SS | none | top 117.9 mW (112.0 mW of it in the memories, an estimate on typical-only models), lane 10.77 mW | sign-off `power` |
| shift-mode hold buffers | none planned | in the lane 1,379 from the repair on the clock tree and 54 from the one at global routing (1,250 on the clock tree in `closure-1`); the cause and why they stay are in runs/outline.rst | flow logs of the lane |

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the lane's flow through global placement with its constraint
and placement checks, `signoff run --early` at both levels, the floorplan
check and the test-control check. The function checks of lane and top run
beside the physical chain, each with 4 cores. A clean-clone trial of `.ci/run`
with an empty HOME passed in 16 minutes (950 s) on this machine, at commit
`22f02bd`, held to 11 of its 15 cores while another build ran beside it.
Builds go to `build/`, which should be a link to a folder under `/var/cache`.

    make signoff

rebuilds both levels from a clean checkout to GDS (lane, lane views, top),
writes the supply bumps, runs `signoff run` on the lane and then the top, and
runs the project's own checks, with 6 threads for the lane and 4 for the top,
and writes its logs to `build/signoff-run/`. The lane's sign-off runs beside
the top's build, and the own checks beside the top's sign-off. Run
`make-signoff-5` took 2 h 4 min on this machine: 40 min for the lane to GDS,
59 min for the top to GDS beside the lane's sign-off, and 23 min for the
top's sign-off beside the own checks. The stages can be run alone:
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
