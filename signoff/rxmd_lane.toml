include = "signoff/rxmd_lane.limits.toml"
design = "designs/rxmd_lane.json"

# In the test modes the scan_clk pin carries the core_clk pin's edge, with the window of arrivals that the
# top delivers as its own clock's source latency.
related_clocks = [["scan_clk", "scan_clk_pin"]]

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

[[mode]]
name = "capture"
sdc = ["constraints/rxmd_lane_capture.sdc"]

# one scan_clk pulse loads every flop in capture mode, timed as in shift
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, which moves the B input of the reset synchronizer's scan mux (u_rclk_reset/u_scan_mux) from its last stage onto a chain; with scan_en low the mux gives the first stage a 1 either way"

# The main bench runs on the netlists too, where shifting with scan_en high would scramble every
# register, so the scan mux of the reset synchronizer is tested in the RTL by a bench of its own.
[[extra_bench]]
top = "rxmd_lane_scan_tb"
files = ["tb/rxmd_lane_scan_tb.sv"]
plusargs = ["+run=reset_sync_scan"]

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
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control.frozen", "u_control.rotation_toggle", "u_eb.rd_gray_reg", "u_eb.wr_gray_reg", "u_eb.wr_overrun", "adapt_cfg_q[7]"]
reason = "freeze request and acknowledge, rotation toggle, Gray pointers and the overrun flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.wr_held"]
reason = "the writer's drain acknowledge returns to core_clk through a two-flop synchronizer, and the read side leaves a drain only once it and the cleared Gray pointer and overrun flag have each passed their own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rclk_rst_req_n_q", "u_eb.rd_drain", "u_rclk_reset.stage[11]"]
reason = "the rclk reset request clears its synchronizer at once, the read side's drain request holds the writer with its pointer and overrun cleared, and the last stage returns as rclk_rst_ack"

[[crossing]]
scheme = "qualified"
from = ["adapt_cfg_q"]
to = ["u_control.cfg"]
reason = "the adaptation settings are taken only in reset or while the synchronized freeze request is high, and software changes them only while frozen"

[[crossing]]
scheme = "qualified"
from = ["sym_rot_q"]
to = ["u_control.rotation"]
reason = "the rotation is taken one cycle after the synchronized toggle changes, and sym_rot is held 16 core cycles around each toggle"

[[crossing]]
scheme = "qualified"
from = ["u_eb.entries"]
to = ["u_eb.rd_word"]
reason = "buffer words are read only at addresses behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["u_shadow.bytes"]
to = ["u_datapath.u_adapt.g_coefficient[*].g_absent.kept", "u_datapath.u_adapt.g_coefficient[*].g_adapt.acc"]
reason = "the rclk domain loads the coefficient set only while its reset is asserted, which is not a synchronizer that the qualified scheme accepts, and the shadow is written only while that domain is in reset"

[[crossing]]
scheme = "other"
from = ["u_datapath.u_adapt.g_coefficient[*].g_absent.kept", "u_datapath.u_adapt.g_coefficient[*].g_adapt.acc"]
to = ["u_shadow.rdata"]
reason = "the live coefficients are read back only after adapt_frozen has acknowledged a freeze, when they no longer change"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, added when the chains are stitched"
