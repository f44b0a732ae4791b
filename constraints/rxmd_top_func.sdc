source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# recovered clocks, 937.5 MHz at +300 ppm
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rclk$lane -period 1066 [get_ports rclk$lane]
}
set_clock_uncertainty -setup 32 [get_clocks rclk*]
set_clock_uncertainty -hold 8 [get_clocks rclk*]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# functional mode: test_mode low selects core_clk, pclk and each lane's rclk at the clock muxes,
# and scan_en low makes every scan flop take D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The lane views give their inputs no transition limit, so a net into a lane would go unrepaired at
# any slew. The kit's own cell limit of 320 ps is set on the whole design, lane pins included.
set_max_transition 320 [current_design]

# front end, launched on rclk beside the block and counted from the rclk pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rclk$lane -max 430 [get_ports fe_sample$lane*]
  set_input_delay -clock rclk$lane -min 40 [get_ports fe_sample$lane*]
}

# link layer, from the mean arrival of core_clk at the registers
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports ll_ready]
set_input_delay {*}$outside -min 0 [get_ports ll_ready]
set_output_delay {*}$outside -max 500 [get_ports {ll_data* ll_flag* ll_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ll_data* ll_flag* ll_valid}]

# apb, from the mean arrival of pclk at the registers
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# apb bridge crossings
# The request and acknowledge levels pass rxmd_sync, and the address, data and read data they
# qualify are held until the other side answers. One core cycle settles every bit well before the
# second synchronizer stage lets the word be used.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# paired hold cut, the crossing has no common edge to hold against
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# same bound toward pclk for the acknowledge and the read data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# paired hold cut, the crossing has no common edge to hold against
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n enters two-stage synchronizers on core_clk and pclk, and presetn clears the pclk reset
# synchronizer, so both are bounded to one core cycle instead of being timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# paired hold cut, an asynchronous input has no launching edge
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan ports
# The chains shift only in shift mode, where they are timed against scan_clk. Here scan_en holds
# every scan flop on D, so the chain ends carry nothing and are only bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# paired hold cut, the chain inputs have no launching edge in this mode
set_false_path -hold -from [get_ports scan_in*]
# chain outputs, as above
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# paired hold cut, as above
set_false_path -hold -to [get_ports scan_out*]
