source flow/settings.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach library $libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
read_db $::env(INPUT_DB)
source $platform/setRC.tcl
set_dont_use $dont_use

# the layout tool's own commands, where the flow needs one
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# port budgets follow the mean clock arrival, so the constraints are read again whenever the tree changes
proc read_constraints {} {
  read_sdc constraints/flow.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

source flow/repair.tcl

proc save_stage {folder} {
  global top
  global_connect
  file mkdir $folder
  write_db $folder/$top.odb
  write_def $folder/$top.def
  write_verilog $folder/$top.v
}

proc picoseconds {value} {
  format %.1f $value
}

# late arrival at every register and macro clock pin, by corner
proc clock_arrivals {clock corner} {
  set arrivals {}
  set head "($clock ^) r "
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals $late
    }
  }
  return $arrivals
}

proc report_stage {file} {
  global out
  set report [open $file w]

  # setup and hold in function
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {slow fast} {
    puts $report [format "func %-4s setup wns %8s ps  tns %10s ps  hold worst %7s ps  tns %9s ps" $corner \
      [picoseconds [worst_slack -max -scene $corner]] [picoseconds [total_negative_slack -max -scene $corner]] \
      [picoseconds [worst_slack -min -scene $corner]] [picoseconds [total_negative_slack -min -scene $corner]]]
  }
  report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -format full_clock_expanded > $out/paths_setup.rpt
  unset_case_analysis [get_ports scan_en]

  # hold with scan_en free covers the shift paths too
  foreach corner {slow fast} {
    puts $report [format "scan %-4s hold worst %7s ps  tns %9s ps" $corner \
      [picoseconds [worst_slack -min -scene $corner]] [picoseconds [total_negative_slack -min -scene $corner]]]
  }
  report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack -format full_clock_expanded > $out/paths_hold.rpt

  # limits
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
  puts $report "violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"

  # clock trees over every register and macro clock pin
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
      puts $report "clock $name ideal"
      continue
    }
    foreach corner {slow fast} {
      set arrivals [clock_arrivals $name $corner]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      puts $report [format "clock %-4s %-4s sinks %6d  insertion %6.1f ps  skew %5.1f ps (late arrivals %.1f to %.1f)" \
        $name $corner [llength $arrivals] $latest [expr {$latest - $earliest}] $earliest $latest]
    }
    set worst_slew 0.0
    foreach pin [all_registers -clock $name -clock_pins] {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    puts $report [format "clock %-4s clock pin slew worst %.1f ps" $name $worst_slew]
  }

  # area and instances
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts $report [format "cells %d, cell area %.1f um2 (no macros, taps or fillers)" $cells $cell_area]
  close $report
}

# overflow of the last global route, read from its log by the tool's hook
proc report_overflow {log file} {
  if {[info commands global_route_overflow] eq ""} {
    set overflow "not read (no global_route_overflow hook)"
  } else {
    set overflow [global_route_overflow $log]
  }
  set report [open $file a]
  puts $report "global route overflow $overflow"
  close $report
}

# a clock net is a leaf where it reaches a register or macro clock pin, and a trunk otherwise
proc clock_net_kind {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [$inst findITerm SI] ne "NULL")} {
      return leaf
    }
  }
  return trunk
}
