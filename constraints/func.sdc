create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

source grade/long_life.tcl

# scan shift and the reset bypass are off in function
set_case_analysis 0 [get_ports scan_en]
# scan_mode selects the reset pins over the synchronizers
set_case_analysis 0 [get_ports scan_mode]

source constraints/interface.tcl

# rst_n and presetn are asynchronous and enter only their reset synchronizers, so the wire to the
# first stage is bounded in place of a setup check
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
