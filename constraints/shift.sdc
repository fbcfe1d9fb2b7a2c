create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

source grade/long_life.tcl

# the resets come straight from rst_n and presetn
set_case_analysis 1 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# interface.tcl is not sourced here: OpenSTA can't replace an input delay that has a reference pin, and the
# scan ports, scan_en and the resets take the test environment's budgets in this mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# residual input, with the budgets of function
set residual_in [get_ports {res_valid res_data* res_first res_hdr*}]
set_input_delay {*}$core -max 400 $residual_in
set_input_delay {*}$core -min 0 $residual_in
set_output_delay {*}$core -max 400 [get_ports res_ready]
set_output_delay {*}$core -min 0 [get_ports res_ready]

# context load
set context_in [get_ports {ctx_valid ctx_data* ctx_last}]
set_input_delay {*}$core -max 350 $context_in
set_input_delay {*}$core -min 0 $context_in
set_output_delay {*}$core -max 350 [get_ports ctx_ready]
set_output_delay {*}$core -min 0 [get_ports ctx_ready]

# level output
set level_out [get_ports {lvl_valid lvl_data* lvl_first lvl_tag*}]
set_output_delay {*}$core -max 350 $level_out
set_output_delay {*}$core -min 0 $level_out
set_input_delay {*}$core -max 350 [get_ports lvl_ready]
set_input_delay {*}$core -min 0 [get_ports lvl_ready]

# cost output
set cost_out [get_ports {cost_valid cost_data*}]
set_output_delay {*}$core -max 550 $cost_out
set_output_delay {*}$core -min 0 $cost_out

# apb
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# tester inputs
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 6000 $scan_core_in
set_input_delay {*}$core -min 3000 $scan_core_in
set_input_delay {*}$apb -max 6000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$core -max 6000 [get_ports rst_n]
set_input_delay {*}$core -min 3000 [get_ports rst_n]
set_input_delay {*}$apb -max 6000 [get_ports presetn]
set_input_delay {*}$apb -min 3000 [get_ports presetn]

# scan_en reaches the registers and clock gates of both domains, so it is timed against each shift clock
set_input_delay {*}$core -max 6000 [get_ports scan_en]
set_input_delay {*}$core -min 3000 [get_ports scan_en]
set_input_delay {*}$apb -max 6000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 3000 -add_delay [get_ports scan_en]

# tester strobe
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 6200 $scan_core_out
set_output_delay {*}$core -min 2500 $scan_core_out
set_output_delay {*}$apb -max 6200 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 2500 [get_ports {scan_out[7]}]

# clk and pclk stay asynchronous in test: each crossing passes a two-stage synchronizer, or is held while its
# handshake does, so one clk period (10 ns here) bounds it in place of the setup and hold checks
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
