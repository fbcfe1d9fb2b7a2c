source constraints/clocks.tcl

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
