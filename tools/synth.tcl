set top $::env(TOP)
set out $::env(SYNTH_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, first threshold first: it sets the units and gives the flops
set libraries {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $library_dir/fakeram7_128x64.lib
read_liberty {*}$libraries

# DFFHQx4 and the flops with asynchronous pins have no scan twin, and scan flops come in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers pair by name with the RTL for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# cells keep their unit in their names
set_keep_hierarchy -all -across

# the level's defines, NAME=VALUE words (none for colusa_rc)
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir grade $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cell_usage.rpt
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# cells and area by unit
set units {u_res_buf u_transpose u_quant u_lane_ts u_lane_hor u_lane_ver u_table u_lvl_buf u_cost u_regs}
foreach unit [concat $units top] {
  set count($unit) 0
  set area($unit) 0.0
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit ni $units} {
    set unit top
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set report [open $out/units.rpt w]
puts $report [format "%-12s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [concat $units top] {
  puts $report [format "%-12s %8d %12.1f" $unit $count($unit) $area($unit)]
  incr total_cells $count($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-12s %8d %12.1f" total $total_cells $total_area]
close $report
