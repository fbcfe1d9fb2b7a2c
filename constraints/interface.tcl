# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# residual input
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

# scan chains 0 to 6 run on clk and chain 7 on pclk
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 400 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 400 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# clk and pclk are asynchronous: each crossing passes a two-stage synchronizer, or is held while its
# handshake does, so a bound of one clk period takes the place of the setup and hold checks
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
