source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# capture mode: test_mode high puts every flop on scan_clk at the clock muxes and holds the reset
# synchronizers' clears off, and scan_en low makes every scan flop take D, so that one pulse loads
# every flop, latch and memory from its own logic
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the recovered clocks are deselected at every lane clock mux
set_case_analysis 0 [get_ports rclk*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# chain ends, 30% of the period on each side as in shift mode
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# asynchronous resets
# rst_n enters two-stage synchronizers whose stages are scan flops like any other, so it is bounded to one
# core cycle as in the functional mode instead of being timed against scan_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# paired hold cut, an asynchronous input has no launching edge
set_false_path -hold -from [get_ports {rst_n presetn}]

# functional ports
# The tester applies the functional inputs before the pulse and strobes the outputs after it, so they
# are bounded to one period as in shift mode and timed in the functional constraints.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {fe_sample* ll_ready apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
# paired hold cut, the tester settles these inputs before the pulse
set_false_path -hold -from [get_ports {fe_sample* ll_ready apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
# functional outputs, as above
set_max_delay 10000 -ignore_clock_latency -to [get_ports {ll_data* ll_flag* ll_valid apb_prdata* apb_pready apb_pslverr}]
# paired hold cut, as above
set_false_path -hold -to [get_ports {ll_data* ll_flag* ll_valid apb_prdata* apb_pready apb_pslverr}]
