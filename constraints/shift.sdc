create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

source grade/long_life.tcl

# every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the resets come straight from rst_n and presetn
set_case_analysis 1 [get_ports scan_mode]

source constraints/interface.tcl

# the tester drives the reset pins on its own clocks in test
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 4500 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
