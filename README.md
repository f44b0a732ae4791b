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

![placed top](runs/rxmd_top_place.png)

The design is **not signed off**. Both levels are placed at the mission's
clocks. Clock trees, routing, GDS and the full sign-off run are still to come,
and the RTL is not frozen.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 1.0 GHz | -14.5 ps worst setup at top placement (SS, 5% OCV, ideal clocks) | runs/top_place.rst |
| rclk0..7 | 937.5 MHz, timed at 1.066 ns | -38.9 ps worst setup at lane placement (SS, 5% OCV, ideal clocks) | runs/lane_place.rst |
| stream throughput | 90 Gb/s (bench at least 89.9) | 90.05 Gb/s | top bench run `workload` |
| testbenches | every run passes | 12 top runs and 11 lane runs pass on the RTL | `signoff run --only bench` |
| mutants | 85% of 30, 70% of 20 in control | lane passes; top 24 of 30 (80%, listed in signoff/pending), control passes | `signoff run --only mutants` |
| lane cells | 22,000 planned | 50,641 synthesized (FFE_TAPS 1, the planned size is corrected) | runs/lane_size.rst |
| top cells | 10,000 planned | 14,788 synthesized | runs/top_place.rst |
| adaptation loop | 12 rclk cycles at most | 12 registers | doc/specification.rst, Lane datapath |
| alignment | 20 symbols of skew at -300, 0, +300 ppm | passes | bench runs `align_m300`, `workload`, `align_p300` |
| utilization | 58% lane, 52% top | lane 56.7% placed; top 34.5% over the column (listed in signoff/pending) | `make check-floorplan` in CI |
| SLVT share | 25% of cells at most | 0% at both levels | `make check-floorplan` in CI |
| channels between partitions | 12 um at most | 4.32 um | `make check-floorplan` in CI |
| rclk insertion and skew | 350 ps, 80 ps | 333 to 459 ps in a trial tree, not planned yet (listed in signoff/pending) | flow/rxmd_lane notes |
| core_clk insertion and skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| Gray pointer buses | 150 ps spread, 600 ps to first synchronizer | bounded in the SDC, not measured after routing | |
| static IR drop | 1.0% lane, 2.0% top | not measured | |

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the lane's flow through global placement with its constraint and
placement checks, `signoff run --early` at both levels, and the floorplan
check. It takes about 31 minutes on this machine. The stages of each level are `make synth-lane place-lane`,
`make abstract-lane place-top`, and `make check-floorplan`. Builds go to
`build/`, which should be a link to a folder under `/var/cache`.

The project needs the tools of this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog
and Python 3. Sign-off is the installed command `signoff`, configured in
`signoff/`. Only `SIGNOFF PASS` there signs the design off. The project's own
scripts cover what it does not check: `scripts/check_floorplan.tcl` and the
four-state reset check `tests/xprop.sh`.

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
