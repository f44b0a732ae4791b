set_units -time ps -capacitance fF

# clocks
# The top drives scan_clk onto the core_clk pin through its own clock mux, and onto the scan_clk pin from a
# copy of the lanes' core_clk branch without the mux's AND gate. Both pins carry one edge, but the scan_clk
# pin leads by an amount that changes along the band and with the corner, so it is a clock of its own with
# that window as source latency. The window is the earliest and latest arrival at the scan_clk pin against
# the core_clk pin over all eight lanes at SS, TT and FF in the routed top of run make-signoff-8
# (-127.8 to -7.4 ps), widened to the next 5 ps, so that the lane's own hold repair holds in every place.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_clk_pin -period 10000 [get_ports scan_clk]
set_clock_latency -source -early -130 [get_clocks scan_clk_pin]
set_clock_latency -source -late 0 [get_clocks scan_clk_pin]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_pin}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_pin}]

# capture mode
# test_mode high selects scan_clk at the lane clock mux and holds off the reset synchronizer clear.
# scan_en low selects D on every scan flop, so that one pulse loads every flop from its own logic.
# rclk reaches nothing but the deselected mux input, so it is held low as well.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports rclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports, as in shift mode, because the tester applies inputs before the pulse and strobes outputs after it
# The falling-edge capture flops take fe_sample half a period after the rising edge, so half a period
# outside the lane would leave them nothing. Every other port is registered on the core_clk pin's tree.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival scan_clk]
set inputs [get_ports {core_rst_n rclk_rst_req_n eb_rd_rst_n eb_pop sym_rot* coef_addr* coef_we coef_wdata* adapt_cfg* scan_in*}]
set_input_delay {*}$core_side -min 0 $inputs
set_input_delay {*}$core_side -max 2500 $inputs
set_output_delay {*}$core_side -min 0 [all_outputs]
set_output_delay {*}$core_side -max 2500 [all_outputs]
set sample_side [at_mean_arrival scan_clk_pin]
set_input_delay {*}$sample_side -min 0 [get_ports fe_sample*]
set_input_delay {*}$sample_side -max 2500 [get_ports fe_sample*]
