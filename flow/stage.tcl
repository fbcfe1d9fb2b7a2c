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

# clock nets are left alone by the electrical repair, so a clock net whose loads see too slow an edge is
# mended here: its driver is sized up, or a buffer of the driver's size, halfway between the driver and those
# loads, takes them over
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slow_clock_loads {limit} {
  set loads {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [sta_pin $iterm]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        dict lappend loads [$net getName] $iterm
      }
    }
  }
  return $loads
}

# larger sizes of a clock buffer, or of a clock gate within ICGx2 to ICGx5 at its own threshold
proc larger_clock_cells {master} {
  global clock_cells
  set index [lsearch -exact $clock_cells $master]
  if {$index >= 0} {
    return [lrange $clock_cells [expr {$index + 1}] end]
  }
  if {[regexp {^ICGx([2-5])(_ASAP7_75t_\w+)$} $master -> size suffix]} {
    return [lmap larger [lrange {2 3 4 5} [expr {$size - 1}] end] {string cat ICGx $larger $suffix}]
  }
  return {}
}

proc worst_load_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# a port has no size to change, so a clock net that a port drives is given a clock buffer of the smallest size at
# the port, which takes over every load of the net
proc buffer_clock_port {net} {
  global clock_cells
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "clock net [$net getName] has neither a driving cell nor a port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [sta_pin $iterm]
    }
  }
  set name [$port getName]
  set box [$port getBBox]
  set buffer [insert_buffer -buffer_cell [lindex $clock_cells 0] -load_pins $loads \
    -location [list [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]] \
    -buffer_name clkbuf_port_$name -net_name clknet_port_$name]
  set inst [$block findInst [get_full_name $buffer]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
      puts "clock loads: [$net getName] driven by [$inst getName] at its port, [llength $loads] loads on [[$iterm getNet] getName]"
    }
  }
  return $inst
}

# a port has no size to change, so where a port drives one clock buffer, that buffer is moved toward the
# port until its input reads the aim; a buffer at the port would add a level to every arrival of the clock
proc move_clock_port_load {net aim} {
  set block [ord::get_db_block]
  set port [lindex [$net getBTerms] 0]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {$port eq "" || [llength $loads] != 1} {
    return 0
  }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  set box [$port getBBox]
  lassign [$inst getLocation] x y
  set unit [$block getDbUnitsPerMicron]
  for {set step 1} {$step < 10} {incr step} {
    set part [expr {$step / 10.0}]
    $inst setLocation [expr {round($x + $part * ([$box xCenter] - $x))}] [expr {round($y + $part * ([$box yCenter] - $y))}]
    estimate_parasitics -placement
    set worst [worst_load_slew [list $iterm]]
    if {$worst <= $aim} {
      lassign [$inst getLocation] moved_x moved_y
      puts [format "clock loads: %s load %s moved %.1f um toward its port, at %.1f ps" [$net getName] [$inst getName] \
        [expr {hypot($moved_x - $x, $moved_y - $y) / $unit}] $worst]
      return 1
    }
  }
  $inst setLocation $x $y
  estimate_parasitics -placement
  return 0
}

# a stronger driver makes every load of the net earlier, where a split makes the split loads later, so each
# net's driver is first sized up; a net that no size mends keeps its driver and is split, or with keep_sharpest
# keeps the size that gave its loads the sharpest edge. A buffer given to a port keeps its sharpest size
proc upsize_clock_drivers {loads aim {keep_sharpest 0}} {
  set block [ord::get_db_block]
  dict for {name pins} $loads {
    set net [$block findNet $name]
    if {[$net getFirstOutput] eq "NULL"} {
      set driver [buffer_clock_port $net]
      set original [[$driver getMaster] getName]
      set sizes [concat [list $original] [larger_clock_cells $original]]
      set keep 1
    } else {
      set driver [[$net getFirstOutput] getInst]
      set original [[$driver getMaster] getName]
      set sizes [larger_clock_cells $original]
      set keep $keep_sharpest
    }
    set sharpest $original
    set sharpest_slew [worst_load_slew $pins]
    set mended 0
    foreach cell $sizes {
      replace_cell [get_cells [$driver getName]] $cell
      set worst [worst_load_slew $pins]
      if {$worst < $sharpest_slew} {
        set sharpest $cell
        set sharpest_slew $worst
      }
      if {$worst <= $aim} {
        puts "clock loads: $name driver sized from $original to $cell, loads at [format %.1f $worst] ps"
        set mended 1
        break
      }
    }
    if {!$mended} {
      set kept [expr {$keep ? $sharpest : $original}]
      replace_cell [get_cells [$driver getName]] $kept
      if {$kept ne $original} {
        puts "clock loads: $name driver sized from $original to $kept, loads still at [format %.1f $sharpest_slew] ps"
      }
    }
  }
}

proc split_clock_nets {loads limit prefix} {
  global clock_cells
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  dict for {name pins} $loads {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set cell [[$driver getMaster] getName]
    if {$cell ni $clock_cells} {
      set cell [lindex $clock_cells end-2]
    }
    set xs [lmap iterm $pins {[[$iterm getInst] getBBox] xCenter}]
    set ys [lmap iterm $pins {[[$iterm getInst] getBBox] yCenter}]
    set x [expr {([[$driver getBBox] xCenter] + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $unit}]
    set y [expr {([[$driver getBBox] yCenter] + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $unit}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {sta_pin $iterm}] -location [list $x $y] \
      -buffer_name ${prefix}_buffer -net_name ${prefix}_net]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "clock loads: $name split, [llength $pins] loads over [format %.1f $limit] ps behind a $cell"
  }
}
