include = "signoff/rxmd_lane.limits.toml"
design = "designs/rxmd_lane.json"

[files]
synth = "build/orfs/results/asap7/rxmd_lane/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/rxmd_lane/base/6_final.odb"
gds = "build/orfs/results/asap7/rxmd_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxmd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxmd_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

# lane port budgets: every functional port is registered at the boundary,
# and the top keeps 600 ps of each core_clk cycle for its own side
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "fe_sample*"
modes = ["func"]
input_ns = [0.040, 0.430]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "rclk_rst_req_n", "eb_rd_rst_n", "eb_pop", "sym_rot*", "coef_addr*", "coef_we", "coef_wdata*", "adapt_cfg*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rclk_rst_ack", "eb_overrun", "eb_data*", "eb_flag", "eb_valid", "eb_level*", "coef_rdata*", "adapt_frozen", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
