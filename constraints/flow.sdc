source constraints/clocks.tcl
source grade/long_life.tcl

# scan_en is left free, so that repair covers the shift paths as well; the reset bypass is off
set_case_analysis 0 [get_ports scan_mode]

source constraints/interface.tcl

# the resets keep the function's bound on the wire to the first stage, and their hold check too, since in
# shift the tester drives them on the clocks and the first stage's SI is its D
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n presetn}]
