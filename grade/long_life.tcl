# setup: on-chip variation 1.05 times end of life 1.06
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# the macros have a typical view only, so they take 10% each way (with aging late)
set_timing_derate -late -cell_delay 1.166 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]

# transition limits
set_max_transition 90 [current_design]
set_max_transition 60 -clock_path [all_clocks]
