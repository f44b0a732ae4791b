set_units -time ps -capacitance fF

# clocks
# In shift mode the top drives scan_clk onto core_clk through its own clock mux, so both ports carry one clock.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode high selects scan_clk at the lane clock mux and holds off the reset synchronizer clear.
# scan_en high selects SI on every scan flop and opens every clock gate.
# rclk reaches nothing but the deselected mux input, so it is held low as well.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports rclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports, a quarter of the shift period on each side of the lane boundary
# The falling-edge capture flops take fe_sample half a period after the rising edge, so half a period
# outside the lane would leave them nothing.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {fe_sample* core_rst_n rclk_rst_req_n eb_rd_rst_n eb_pop sym_rot* coef_addr* coef_we coef_wdata* adapt_cfg* scan_in*}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2500 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 2500 [all_outputs]
