kind = "block"
kit = "asap7"
# twice the 10,000-cell estimate for the top's own logic
cells = 20000

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# 937.5 MHz at +300 ppm
[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 1.066
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# drivers and loads
[[timing.port]]
name = "fe_sample*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ll_*", "apb_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# the front end launches on rclk beside the block, so its window counts from the rclk pin
[[timing.port]]
name = "fe_sample*"
modes = ["func"]
input_ns = [0.040, 0.430]
against = "pin"

# ready has the same 500 ps as the stream outputs
[[timing.port]]
name = "ll_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"

# the 3% static drop per rail is shared as 1.0% in a lane and 2.0% at the top
[limits]
ir_drop_pct = 2.0

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 4.0, fakeram_256x64 = 4.0 }

# 96 bits per recovered-clock cycle, from the workload's line 'FIGURE stream_gbps N'
[[goal]]
figure = "bench_stream_gbps"
min = 89.9

# the outline with 57% lanes and a 51% centre column of at most 45 um, about 663.6 x 170.5 um
[[goal]]
figure = "die_area_um2"
max = 113200
