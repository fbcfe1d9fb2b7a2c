# scan_mode is held at 0 by case analysis in the flow's constraints, and the repair leaves the nets behind a
# constant alone; sign-off judges their slew and load in both modes, so the repair runs with scan_mode free
proc repair_electrical {args} {
  unset_case_analysis [get_ports scan_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
}
