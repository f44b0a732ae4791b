include = ["signoff/rxmd_top.limits.toml", "signoff/rxmd_top_power.toml"]
design = "designs/rxmd_top_eco.json"

# the released top that the ECO starts from, -D released=FOLDER for another build
[vars]
released = "build/orfs/results/asap7/rxmd_top/base"

[files]
synth = "build/eco/orfs/results/asap7/rxmd_top/eco/1_2_yosys.v"
odb = "build/orfs/results/asap7/rxmd_top/eco/6_final.odb"
gds = "build/orfs/results/asap7/rxmd_top/eco/6_final.gds"

[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs/eb_peak*", "clkbuf_eb_peak_leaf"]
reason = "the 40 peak registers of EB_PEAK_LO and EB_PEAK_HI are new flops, clocked from a new leaf buffer beside the read-data registers' leaf on the same branch of the core_clk register tree"

[[mode]]
name = "func"
sdc = ["constraints/rxmd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxmd_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxmd_top_capture.sdc"]

# one scan_clk pulse loads every flop in capture mode, timed as in shift
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "rxmd_lane"
lef = "build/top-flow/lane/rxmd_lane.lef"
gds = "build/orfs/results/asap7/rxmd_lane/base/6_final.gds"
lib = { slow = "build/top-flow/lane/rxmd_lane_slow.lib", typical = "build/top-flow/lane/rxmd_lane_typical.lib", fast = "build/top-flow/lane/rxmd_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into the lane chains in the layout, which moves the B input of each reset synchronizer's scan mux (u_core_reset/u_reset_sync/u_scan_mux, u_pclk_reset/u_scan_mux) from its last stage onto a chain; with scan_en low the mux gives the first stage a 1 either way"

# scan ends, which the locked limits leave to the implementation
[[timing.port]]
name = ["scan_in*", "scan_out*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clocks, resets and test controls, which the locked limits leave to the implementation
[[timing.port]]
name = ["core_clk", "rst_n", "pclk", "presetn", "rclk*", "scan_clk", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain leaves a lane or passes from pclk to core_clk, added when the chains are stitched"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# clock-domain crossings at the top, those inside the lanes are listed in rxmd_lane.toml
[[crossing]]
scheme = "static"
from = ["ll_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["capture"]
reason = "in capture mode the tester sets the functional inputs before the scan_clk pulse and holds them through it, so they are bounded in the capture constraints and do not change at the pulse"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "the apb request toggles into core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.stage"]
reason = "presetn clears the pclk reset synchronizer at once and is released on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_reset_sync.stage1", "u_core_reset.u_request_sync.stage1"]
reason = "rst_n enters two-stage synchronizers on pclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write", "u_apb.wdata", "u_apb.address"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_address"]
reason = "the access is taken by core_clk only when the synchronized request toggles, and the bridge holds it until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apb_acknowledge"]
reason = "the acknowledge toggles back into pclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_error", "u_regs.apb_rdata"]
to = ["u_apb.pslverr", "u_apb.prdata"]
reason = "read data and error are taken by pclk only when the synchronized acknowledge toggles, and core_clk holds them until the next request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the chain inputs feed the scan input of each lane's first flop, which is read only in shift mode when scan_clk clocks both sides"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
