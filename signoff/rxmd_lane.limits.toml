kind = "block"
kit = "asap7"
# twice the 22,000-cell estimate for a two-tap lane
cells = 44000

[timing]
# gray pointer buses allow 600 ps from launch flop to first synchronizer flop, and no lane crossing gets more
max_delay_ns = 0.6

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
name = "rclk"
modes = ["func"]
period_ns = 1.066
uncertainty_ns = [0.008, 0.032]

[routing]
top_layer = "M6"

# the 3% static drop per rail is shared as 1.0% in a lane and 2.0% at the top
[limits]
ir_drop_pct = 1.0

[power]
corner = "SS"

# the outline at 57% to 58% of 6,470 um2 of routed cells, a die of about 74.2 x 156.2 um
[[goal]]
figure = "die_area_um2"
max = 11600
