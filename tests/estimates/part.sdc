if {[llength [get_ports -quiet clk]]} {
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  create_clock -name clk -period 1000
}
set_input_delay 300 -clock clk [delete_from_list [all_inputs] [get_ports -quiet clk]]
set_output_delay 300 -clock clk [all_outputs]
