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
edge. runs/ holds the routed lane, and the clock trees and placement density
of both levels.

**Status: repairs of the alignment, the APB bridge, `FROZEN` and
back-to-back saves, in a new layout of both levels, signed off at both
levels (runs `make-signoff-10`, `make-signoff-11` and `release-4`); not tagged.** The elastic-buffer peak
registers (`EB_PEAK_LO`, `EB_PEAK_HI`) that release 1.1 added to the routed
top as an ECO are now part of the RTL, so the top is laid out anew, with its
column widened to 43.200 um for them.

* Run `make-signoff-10` is one `make signoff` in a fresh clone at commit
  `95af7c6`, 3 h 21 min beside other runs. The lane gives **SIGNOFF PASS**
  (28 checks) and the top **SIGNOFF PASS** (30 checks; setup +39.7 ps at SS,
  hold +4.8 ps at FF, mutants 26 of 30 and 20 of 20). Every own check
  passes: `check-floorplan-routed`, `fe-pin-order`, `check-test-controls`,
  `scan-shift-lane`, `scan-shift-top`, `flat-timing` (func, shift and
  capture at SS, TT and FF), `level-timing`, `clock-report`, `gray-report`
  and `xprop`. Its figures equal those of run `make-signoff-9`, whose steps
  had run at several commits. `make views` wrote the hand-off views of both
  levels from its databases.
* Commit `3071c35` adds a step to the top bench's run `marker_stop` that
  catches top mutant 26. Run `make-signoff-11`, `make signoff` in a fresh
  clone at that commit, gives **SIGNOFF PASS** at both levels with the same
  figures, every own check passes, and its mutant check catches 27 of 30
  top mutants (26 by `marker_stop`) and 20 of 20 in control logic. Run
  `release-4` (`signoff run --release` on its databases) gives SIGNOFF PASS
  at both levels (runs/make_signoff_10.rst).
* The ECO of release 1.1 is no longer part of the build. Its scripts and
  patches stay in `eco/`, outside the build and CI, and run at commit
  `4218047` (`make eco-synth eco-top eco-checks` there, described in
  `eco/README.rst`). Release 1.1 was not signed off: run `eco-1` missed
  setup at SS by 19.3 ps and clock slew on its new leaf (runs/eco_top.rst).
* Release 1.0 is tag `v1.0` at commit `cdd81c7`, built from commit `0e3ec9a`,
  and the top of release 1.0.1 (run `make-signoff-8`) gave SIGNOFF PASS at both
  levels under `--release` (run `release-3`). Their figures stay in runs/ as
  history.

runs/bench_repairs.rst, runs/make_signoff_9.rst and runs/make_signoff_10.rst
record the repairs, the new layout and its sign-off.

## Closed and open

Closed, each by the run named:

| item | outcome | run |
|---|---|---|
| deskew: a hold that runs out leaves no backlog, and no lane overruns in deskew | a failed hold drains every lane; own run `relock` passes 24 of 24 seeds, `first_align` 32 of 32 seeds (288 bring-ups) with no overrun and peaks of 10 at most | own runs (runs/bench_repairs.rst) |
| search at long marker periods | a find at offset 1 to 3 is confirmed one period later; own runs `long_period` at 16, 257, 4,095, 32,768 and 65,535 words pass | own runs |
| a confirmed find whose rotation wraps past 3 | the verify place counts from the current word; sign-off run `marker_stop` seed 12 passes | sign-off `bench` |
| `presetn` during an access that waits in the core | an access cut by `presetn` is never answered; `reset_transfer` passes | sign-off `bench` |
| `FROZEN` of a lane whose `rclk` never ran | masked while the lane's recovered-clock domain is in reset; `resets` seed 5 passes | sign-off `bench` |
| a save right after a save of the same lane | a save waits for a freeze acknowledge that follows its own freeze; unit bench `save_after_save` passes 4 of 4 seeds | own runs |
| scan_clk window of the top inside the lane's (DR-14) | the lane's shift and capture constraints state -130 to 0 ps, from the -127.8 to -7.4 ps of `make-signoff-8`; the new top delivers -129.1 to -7.5 ps | `make clock-report`, `make-signoff-9` |
| sign-off of the new layout | SIGNOFF PASS at both levels (lane 28 checks, top 30), also under `--release`; every own check passes, flat timing in func, shift and capture | `make-signoff-10`, `make-signoff-11`, `release-4` |
| one `make signoff` from a clean clone at one commit | ran as one command at `95af7c6` and again at `3071c35`, 3 h 21 min each | `make-signoff-10`, `make-signoff-11` |
| top mutant 26 (lane 2's held marker lost in deskew) | run `marker_stop` ends with seven lanes five words ahead of the eighth, and the mutant fails it | sign-off `mutants`, `make-signoff-11` |
| release 1.0 | SIGNOFF PASS at both levels, tag `v1.0` at `cdd81c7` | `make-signoff-6`, `release-2` |

Open, with their runs, described in the integration notes, section 'Open
items':

| item | state | run |
|---|---|---|
| top mutants 19, 22 and 25 | 19 shown equivalent, 22 proved only within `rxmd_adapt`, 25 (the change of mutant 2 of the older draws) changes nothing that a port shows | sign-off `mutants` |
| current density in the mesh, drop with the chip's own bump plan | no run | none |
| memory power and drop on typical-only models | estimates | `make-signoff-8` |

## Targets and results

Figures come from run `make-signoff-8` (a clean clone at commit `e516060`,
the layout of release 1.0.1) unless the row names another run. Rows that
name `make-signoff-10` are of the current layout, from the run's sign-off,
its own checks, runs/slack_make-signoff-10.txt (flat timing), and the level
timing, clock and Gray reports of run `make-signoff-9`
(runs/slack_make-signoff-9.txt, runs/clock_report.txt, runs/gray_report.txt),
which run `make-signoff-10` repeats line for line. Slacks are the worst per class from
`make level-timing` and `make flat-timing` (runs/slack_make-signoff-8.txt),
in which lockup latches are reported apart from flop, memory and port
endpoints. Hold is worst at FF in every row.

| target | limit | measured | run |
|---|---|---|---|
| lane, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks in func, shift and capture; setup 0.0 (a borrowing lockup latch), hold +4.2 ps | `make-signoff-10` |
| top, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks in func, shift and capture; setup +39.7 ps (func, SS), hold +4.8 ps (FF) | `make-signoff-10` |
| lane alone, func | SS, TT and FF, 5% OCV | core_clk flops +104.1 ps setup (SS), +4.2 ps hold (FF); rclk flops +8.2 ps setup (SS), +6.5 ps hold (FF); rclk lockup latches 0.0 setup (borrowing), +24.6 ps hold | `make level-timing`, `make-signoff-10` |
| lane alone, shift and capture | 100 MHz | scan_clk flops at least +4,257.5 ps setup (SS), hold +4.7 ps in shift and +3.7 ps in capture (FF); scan_clk_pin flops +1,983.4 ps / +7.1 ps; lockup latches 0.0 setup (borrowing), at least +26.1 ps hold | `make level-timing` |
| top alone | as above | core_clk flops +39.7 ps (SS) / +7.5 ps (FF); rclk0..7 +178.6 / +305.3 ps; pclk +3,874.1 / +4.8 ps; asynchronous +802.5 / +27.4 ps; shift and capture +4,257.5 / +4.8 ps | `make level-timing`, `make-signoff-10` |
| flat | as above | core_clk flops +39.7 ps (SS) / +7.5 ps (FF); rclk0..7 flops +8.2 / +6.5 ps, lockup latches 0.0 / +24.6 ps; pclk +3,874.1 / +4.8 ps; asynchronous +802.5 / +27.4 ps; shift and capture flops +4,236.9 / +4.8 ps, lockup latches 0.0 / +24.1 ps | `make flat-timing`, `make-signoff-10` |
| stream throughput | 90 Gb/s (bench at least 89.9) | 90.05 Gb/s | top bench run `workload` |
| testbenches | every run passes | 12 lane runs and 12 top runs pass on the RTL, and every run of the gate-level builds (24 items at each level); run `align_p300` holds `first_align` seed 1 | sign-off `bench`, `gatesim`, `make-signoff-10` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| mutants | 85% of all, 70% in control | lane 30 of 30 and 20 of 20; top 27 of 30 and 20 of 20 (survivor 19 shown equivalent by `make proofs`; 22 proved equivalent only within `rxmd_adapt`; 25 changes nothing that a port shows; 26 caught by run `marker_stop`) | sign-off `mutants`, `make-signoff-11` |
| lane cells | about 50,000 a lane as the plan was corrected after the first synthesis; sign-off reads the planned size as 44,000 (twice the first estimate of 22,000), an estimate that the synthesized count may exceed by half (66,000) | 50,200 synthesized | sign-off `design` |
| lane outline | die at most 11,600 um2 | 72.576 x 157.95 um, 11,463 um2 | sign-off `goals` |
| top outline | die at most 113,200 um2 | 649.728 x 172.26 um, 111,922 um2 | sign-off `goals`, `make-signoff-10` |
| utilization | lane 57% to 58%; column at most 52% | lane 57.7%; column 51.2% (2,149 of 4,201 um2) | `make check-floorplan-routed`, `make-signoff-10` |
| SLVT share | 25% of cells at most | 0% at both levels | `make check-floorplan-routed`, `make-signoff-11` |
| channels between partitions | 12 um at most | 4.32 um | `make check-floorplan-routed`, `make-signoff-11` |
| rclk insertion and skew | 350 ps, 80 ps at every corner | 204.6 to 272.9 ps from each lane's rclk pin, skew 32.6 ps (SS); 149.7 to 197.4 ps, 22.3 ps (TT); 119.0 to 155.6 ps, 17.4 ps (FF); all eight lanes, flat | `make clock-report`, `make-signoff-10` (runs/clock_report.txt) |
| core_clk insertion and skew | 595 ps, 100 ps at every corner | 440.6 to 544.3 ps from the top pin, skew 33.3 ps across all registers of the block (SS); 321.2 to 401.0 ps, 32.8 ps (TT); 249.2 to 323.8 ps, 39.7 ps (FF) | `make clock-report`, `make-signoff-10` |
| scan_clk window at the lanes' clock pins | inside the -130 to 0 ps of the lane's shift and capture constraints | -129.1 to -29.0 ps (SS), -90.3 to -14.7 ps (TT), -68.9 to -7.5 ps (FF), at the first cell behind each pin; 0.9 ps inside the limit at SS | `make clock-report`, `make-signoff-10` |
| Gray pointer buses | 150 ps spread, 600 ps to first synchronizer | in every lane: launch to first synchronizer 270.0 to 349.1 ps, spread at most 27.9 ps | `make gray-report`, `make-signoff-10` (runs/gray_report.txt) |
| clock slew at TT | 60 ps | lane 19.3 ps, top 32.1 ps | sign-off `clocks`, `make-signoff-11` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.28%; top 1.64% (VDD 1.50%, VSS 1.64%) at the bumps of this outline | sign-off `ir`, `make-signoff-11` |
| power, workload at SS | none | top 118.4 mW: eight lanes at the 10.81 mW of the lane's own run, the three memories 25.9 mW (13.9 mW from their typical-only models and the 4 mW each that the configuration adds, an estimate), the top's cells 6.0 mW | sign-off `power`, `make-signoff-11` |
| shift-mode hold buffers | none planned | in the lane 1,367 from the repair on the clock tree, 26 that pad the synchronizer inputs from the scan_clk pin to 35 ps, and 51 from the repair at global routing; the cause and why they stay are in runs/outline.rst and runs/capture.rst | flow logs of the lane, `make-signoff-8` |

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the lane's flow through global placement with its constraint
and placement checks, `signoff run --early` at both levels, the floorplan
check and the test-control check. The function checks of lane and top run
beside the physical chain, each with 4 cores. A clean-clone trial of `.ci/run`
with an empty HOME passed in 14 minutes (857 s) on this machine at commit
`a4077e0` (run `ci-trial-6`), and in 21 minutes at `c50d205` beside a
sign-off run and a bench build (run `ci-trial-5`).
Builds go to `build/`, which should be a link to a folder under `/var/cache`.

    make signoff

rebuilds both levels from a clean checkout to GDS (lane, lane views, top),
writes the supply bumps, runs `signoff run` on the lane and then the top, and
runs the project's own checks, with 6 threads for the lane and 4 for the top,
and writes its logs to `build/signoff-run/`. The lane's sign-off runs beside
the top's build, and the own checks beside the top's sign-off. It takes 2 to
4.5 hours on a machine of this kind. Run `make-signoff-5` took 2 h 4 min on an
idle machine: 40 min for the lane to GDS, 59 min for the top to GDS beside
the lane's sign-off, and 23 min for the top's sign-off beside the own checks.
Run `make-signoff-8`, beside other builds, took 63 min for the lane, 52 min
for the top and 26 min for the top's sign-off, and its flat timing in three
modes took 37 min beside it. Run `make-signoff-10`, beside another `make
signoff` and bench builds, took 3 h 21 min: 63 min for the lane, 52 min for
the top, 31 min for the top's sign-off, and 84 min for the own checks one
after another. A clean run of release 1.0 took 4 h 16 min
on another machine of this kind. The stages can be run alone:
`make place-lane cts-lane route-lane finish-lane`, `make abstract-lane`,
`make place-top cts-top finish-top`.

    make views

writes the hand-off views of both levels from their final databases into
`build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, the netlist with
and without physical-only cells, SPEF and the written SDC of both modes.
`VIEWS_LANE_RESULTS` and `VIEWS_TOP_RESULTS` point it at the results folders
of another build. The integration notes list the views and everything else that
chip integration needs.

    make pictures

writes the routing, clock-tree and placement-density pictures of both final
databases into `build/pictures/`. The lane's rclk tree is drawn in red from
its south pin, its core_clk tree in cyan from its north pin, and the cells on
its signal ports in yellow. At the top, core_clk is cyan, pclk magenta and the
rclk nets red. `PICTURE_LANE_RESULTS` and `PICTURE_TOP_RESULTS` point it at
another build, and `PICTURE_RUN` names the run in each picture's comment. The
pictures in runs/ are those of run `make-signoff-9`, and `make pictures` on the databases of run `make-signoff-11` drew the same pixels; runs/rxmd_top_place.png (placement of an earlier run) and the ECO column picture are older.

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
| `scripts/clock_report.tcl` | `make clock-report` | rclk insertion and skew from each lane's pin, core_clk latency to each lane's pin and registers, skew across partitions, each at SS, TT and FF; the scan_clk window at the lanes' clock pins outside the one that the lane's capture constraints state; a missing lane or corner |
| `scripts/gray_report.tcl` | `make gray-report` | launch-to-synchronizer delay of every Gray bit and spread of every bus per lane (the hand-off report), a missing lane, bus or bit |
| `scripts/exception_endpoints.tcl` | `make exception-endpoints` | an exception of the top that covers no endpoint, or a false path on setup, whose paths it cannot count (it lists the endpoints under each exception and every timed endpoint) |
| `scripts/fe_pin_order.tcl` | `make fe-pin-order` | a front-end pin of the routed top or lane whose place differs from the committed order (`scripts/fe_pin_order.txt`, written by `make fe-pin-order-write`) |
| `tests/bench_runs.sh` | `make bench-runs` (outside CI, about 35 minutes with its build) | a run of `tests/bench_runs.txt` (the top bench's `relock`, `first_align` and `long_period` seeds, unit bench `save_after_save`) whose last line is not `BENCH PASS` or whose log shows `BENCH FAIL` or an error; a failed build or a missing tool |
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

The clock report reads the final databases in the func mode at SS, TT and FF,
and in the shift mode for the arrivals of scan_clk at each lane's `core_clk`
and `scan_clk` pins, one session each, and joins them in
`build/timing/clock/clock.txt`. The Gray-bus report reads them in the func
mode at SS and writes `build/timing/gray/gray.txt`. The first line of each
names the run given as `TIMING_ARGS=run=NAME`. `TIMING_ARGS`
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
