set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rclk -period 1066 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 32 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rclk}]

# functional mode
# test_mode low selects rclk at the lane clock mux and keeps the reset synchronizer clear live.
# scan_en low selects the D input of every scan flop and leaves the clock gates to their enables.
# scan_clk reaches nothing but the deselected mux input, so it is held low as well.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# front end samples, launched on rclk beside the lane and timed from the rclk pin
set_input_delay -clock rclk -min 40 [get_ports fe_sample*]
set_input_delay -clock rclk -max 430 [get_ports fe_sample*]

# core_clk ports, scan ends included because every chain starts and ends on core_clk flops
# The top keeps 600 ps of the 1000 ps period for its own flop, route and buffers, so the lane has 400 ps
# less the 30 ps uncertainty. Every port is registered at the lane boundary, and 370 ps covers one
# clock-to-output or setup time plus the route to a pin of the 153 um tall lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n rclk_rst_req_n eb_rd_rst_n eb_pop sym_rot* coef_addr* coef_we coef_wdata* adapt_cfg* scan_in*}]
set core_outputs [get_ports {rclk_rst_ack eb_overrun eb_data* eb_flag eb_valid eb_level* coef_rdata* adapt_frozen scan_out*}]
set_input_delay {*}$outside -min 0 $core_inputs
set_input_delay {*}$outside -max 600 $core_inputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max 600 $core_outputs

# crossings from rclk to core_clk

# Gray write pointer, one bit changes per word and each bit needs at most 600 ps to its first synchronizer stage
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_cells u_eb/u_wr_gray_sync/stage1*]
set_false_path -hold -from [get_clocks rclk] -to [get_cells u_eb/u_wr_gray_sync/stage1*]

# sticky overrun flag into a two-stage synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_cells u_eb/u_overrun_sync/stage1*]
set_false_path -hold -from [get_clocks rclk] -to [get_cells u_eb/u_overrun_sync/stage1*]

# drain acknowledge into a two-stage synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_cells u_eb/u_wr_held_sync/stage1*]
set_false_path -hold -from [get_clocks rclk] -to [get_cells u_eb/u_wr_held_sync/stage1*]

# freeze acknowledge into a two-stage synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_cells u_control/u_frozen_sync/stage1*]
set_false_path -hold -from [get_clocks rclk] -to [get_cells u_control/u_frozen_sync/stage1*]

# last reset synchronizer stage into a two-stage synchronizer for rclk_rst_ack
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_cells u_control/u_rclk_rst_sync/stage1*]
set_false_path -hold -from [get_clocks rclk] -to [get_cells u_control/u_rclk_rst_sync/stage1*]

# An entry is read only after the write pointer that covers it has passed the synchronizer, so it has been
# stable for at least two core cycles when rd_word takes it.
set_max_delay 600 -ignore_clock_latency -from [get_cells u_eb/entries*] -to [get_cells u_eb/rd_word*]
set_false_path -hold -from [get_cells u_eb/entries*] -to [get_cells u_eb/rd_word*]

# live coefficients are read back only while the freeze acknowledge is high, when they do not change
set_max_delay 600 -ignore_clock_latency -from [get_clocks rclk] -to [get_cells u_shadow/rdata*]
set_false_path -hold -from [get_clocks rclk] -to [get_cells u_shadow/rdata*]

# crossings from core_clk to rclk

# Gray read pointer, one bit changes per read and each bit needs at most 600 ps to its first synchronizer stage
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_eb/u_rd_gray_sync/stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_eb/u_rd_gray_sync/stage1*]

# drain request of the read side into a two-stage synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_eb/u_rd_drain_sync/stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_eb/u_rd_drain_sync/stage1*]

# rotation change strobe into a two-stage synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_control/u_rotation_sync/stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_control/u_rotation_sync/stage1*]

# freeze request into a two-stage synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_control/u_freeze_sync/stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_control/u_freeze_sync/stage1*]

# sym_rot is held for 16 core cycles after a change and taken only after the synchronized strobe
set_max_delay 600 -ignore_clock_latency -from [get_cells sym_rot_q*] -to [get_cells u_control/rotation\[*]
set_false_path -hold -from [get_cells sym_rot_q*] -to [get_cells u_control/rotation\[*]

# adaptation controls change only while the lane is up or frozen, and are taken only in reset or while the synchronized freeze is high
set_max_delay 600 -ignore_clock_latency -from [get_cells adapt_cfg_q*] -to [get_cells u_control/cfg*]
set_false_path -hold -from [get_cells adapt_cfg_q*] -to [get_cells u_control/cfg*]

# the coefficient shadow is written only while the rclk domain is in reset and is static after its release
set_max_delay 600 -ignore_clock_latency -from [get_cells u_shadow/bytes*] -to [get_clocks rclk]
set_false_path -hold -from [get_cells u_shadow/bytes*] -to [get_clocks rclk]

# the reset request clears the 12-stage synchronizer without a clock, and its release is resynchronized on rclk
set_max_delay 600 -ignore_clock_latency -from [get_cells rclk_rst_req_n_q*] -to [get_cells u_rclk_reset/stage*]
set_false_path -hold -from [get_cells rclk_rst_req_n_q*] -to [get_cells u_rclk_reset/stage*]

# scan lockup latches, present once the chains are stitched after global placement
set lockups [get_cells -quiet scan_lockup*]
if {[llength $lockups] > 0} {
  # Each latch joins the core_clk and rclk parts of one chain, and its path to the next SI matters only in shift mode.
  set_max_delay 600 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
