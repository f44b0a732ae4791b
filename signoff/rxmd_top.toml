include = "signoff/rxmd_top.limits.toml"
design = "designs/rxmd_top.json"

[files]
synth = "build/orfs/results/asap7/rxmd_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/rxmd_top/base/6_final.odb"
gds = "build/orfs/results/asap7/rxmd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxmd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxmd_top_shift.sdc"]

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
reason = "the top's own flops are swapped to scan flops and stitched into the lane chains in the layout"

# scan ends, which the locked limits leave to the implementation
[[timing.port]]
name = ["scan_in*", "scan_out*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clocks, resets and test controls, which the locked limits leave to the implementation
[[timing.port]]
name = ["core_clk", "rst_n", "pclk", "presetn", "rclk*", "scan_clk", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
