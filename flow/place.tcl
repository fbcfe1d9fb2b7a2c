source flow/settings.tcl
source flow/repair.tcl
set out $::env(STAGE_DIR)
file mkdir $out

proc stop_on_lines {file pattern what} {
  set channel [open $file]
  set found [regexp -all -inline -line $pattern [read $channel]]
  close $channel
  if {[llength $found]} {
    error "$what:\n[join $found \n]"
  }
}

proc write_stage {name} {
  global out top
  global_connect
  file mkdir $out/$name
  write_db $out/$name/$top.odb
  write_def $out/$name/$top.def
  write_verilog $out/$name/$top.v
}

foreach library $libraries {
  read_liberty $library
}
read_db $::env(FLOORPLAN_DB)
source flow/regions.tcl

# every name in the constraints must match
log_begin $out/constraints.log
read_sdc constraints/flow.sdc
log_end
stop_on_lines $out/constraints.log {^.*(not found|STA-0366|STA-0367|STA-0368).*$} "constraints name objects that do not exist"

source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl

# every endpoint and port is timed
check_setup -verbose > $out/check_setup.rpt
stop_on_lines $out/check_setup.rpt {^(?!generated-by).+$} "check_setup finds gaps in the constraints"

# every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# port buffers; buffer_ports skips inputs under case analysis, so scan_mode gets its own
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_mode -buffer_name input_buffer_scan_mode -net_name net_buffered_scan_mode

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_electrical
write_stage place_global
set legalization [open $out/legalization.rpt w]
puts $legalization [format "global placement: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# legalizing stretches wires, so the slew limits are repaired again on the legal places
detailed_placement
estimate_parasitics -placement
puts $legalization [format "legalized:        wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $legalization
repair_electrical
detailed_placement
estimate_parasitics -placement

# setup repair ahead of the tree, so the tree starts from a netlist that meets the period
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
check_placement -verbose
write_stage place_detail

# timing in function at the slow corner, clocks still ideal
set_case_analysis 0 [get_ports scan_en]
set report [open $out/timing.rpt w]
puts $report [format "wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "%-9s %-6s %-60s %s" slack depth start end]
set worst [lrange [lsort -real -index 0 [lmap path_end [find_timing_paths -path_delay max -group_path_count 10] {
  list [sta::time_sta_ui [$path_end slack]] $path_end
}]] 0 9]
foreach {slack path_end} [concat {*}$worst] {
  set data {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      lappend data $pin
    }
  }
  set cells {}
  foreach pin [lrange $data 1 end-1] {
    lappend cells [get_full_name [$pin instance]]
  }
  set start [lindex $data 0]
  if {![$start is_top_level_port]} {
    set start [$start instance]
  }
  set depth [llength [lsort -unique $cells]]
  if {![[lindex $data 0] is_top_level_port]} {
    incr depth -1
  }
  puts $report [format "%-9.1f %-6d %-60s %s" $slack $depth [get_full_name $start] [get_full_name [lindex $data end]]]
}
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# utilization of the L: cells, taps and macros over the core box less the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set die_xs [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] {lindex $point 0}]]
set die_ys [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] {lindex $point 1}]]
set notch_width [expr {[$core_box xMax] - [lindex $die_xs 1] + $core_margin * $dbu}]
set notch_height [expr {[$core_box yMax] - [lindex $die_ys 1] + $core_margin * $dbu}]
set core_area [expr {([$core_box dx] * [$core_box dy] - $notch_width * $notch_height) / double($dbu) / $dbu}]
set used 0.0
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set used [expr {$used + $area}]
  if {![$master isBlock]} {
    set cells [expr {$cells + $area}]
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set report [open $out/utilization.rpt w]
puts $report [format "L core %.1f um2, cells taps and macros %.1f um2, utilization %.1f%%" $core_area $used [expr {100 * $used / $core_area}]]
puts $report [format "rows %.1f um2, cells and taps %.1f um2, density %.1f%% (target %.0f%%)" $rows $cells [expr {100 * $cells / $rows}] [expr {100 * $place_density}]]
close $report
report_design_area
