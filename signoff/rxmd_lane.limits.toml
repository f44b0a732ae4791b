kind = "block"
kit = "asap7"
# planned 22,000 cells with FFE_TAPS = 2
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
