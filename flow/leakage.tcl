source flow/stage.tcl
source flow/extraction.tcl
source flow/masters.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set started [clock seconds]
file delete $out/leakage.rpt $out/moves.rpt

# parasitics of the routed wires, which this stage leaves as they are
extract_routed $out/$top.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $out/$top.spef
}
read_constraints
set_max_transition $data_transition_aim [current_design]

# thresholds from the most to the least leaky
set threshold_order {SL L R}
set threshold_names {SL SLVT L LVT R RVT}

# a cell is moved only where every path through it keeps 20 ps of setup slack at every corner. The fill and
# extraction of the finish stage took 0.7 ps more off a moved cell's path, so the stage judges at 22 ps
set setup_floor 22.0
# cells with the most slack go first, so that those near the floor take what is left
set slack_bands {300 200 150 100 70 50 40 30 25}

# the timer's instances by their layout names, which escape brackets
proc layout_name {cell} {
  [sta::sta_to_db_inst $cell] getName
}
set sta_cells {}
foreach cell [get_cells *] {
  dict set sta_cells [layout_name $cell] $cell
}

# least value of a pin property over the instance's pins, empty where no pin is timed
proc pin_least {name property} {
  set least ""
  foreach pin [get_pins -of_objects [dict get $::sta_cells $name]] {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($least eq "" || $value < $least)} {
      set least $value
    }
  }
  return $least
}

# latest output arrival less latest input arrival: the swap's own cost is judged by its change
proc cell_delay {name} {
  set in ""
  set out ""
  foreach pin [get_pins -of_objects [dict get $::sta_cells $name]] {
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set out [expr {$out eq "" ? $arrival : max($out, $arrival)}]
    } else {
      set in [expr {$in eq "" ? $arrival : max($in, $arrival)}]
    }
  }
  if {$in eq "" || $out eq ""} {
    return 0.0
  }
  expr {$out - $in}
}

# master of the next threshold up, where the kit has one of the same footprint
proc partner {master} {
  global partners threshold_order
  if {[info exists partners] && [dict exists $partners $master]} {
    return [dict get $partners $master]
  }
  set found ""
  lassign [threshold_of $master] base tag
  set index [lsearch -exact $threshold_order $tag]
  if {$index >= 0 && $index < [llength $threshold_order] - 1} {
    set name ${base}_ASAP7_75t_[lindex $threshold_order [expr {$index + 1}]]
    if {[[ord::get_db] findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]] > 0
        && [footprint $name] eq [footprint $master]} {
      set found $name
    }
  }
  dict set partners $master $found
  return $found
}

# standard cells by threshold; a master of no known threshold stops the stage
proc threshold_counts {} {
  global block
  set counts {SL 0 L 0 R 0}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_physical $inst]} {
      continue
    }
    set tag [lindex [threshold_of [[$inst getMaster] getName]] 1]
    if {$tag eq ""} {
      error "leakage: [$inst getName] is a [[$inst getMaster] getName], of no known threshold"
    }
    dict incr counts $tag
  }
  return $counts
}

# worst slack by corner and limit violations, with scan_mode free as the electrical repair judges them
proc measure {} {
  global macro_pins
  set figures {}
  foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
      set slack [worst_slack $side -scene $corner]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "leakage: no $check slack at the $corner corner ($slack)"
      }
      dict set figures "$check $corner" $slack
    }
  }
  set least ""
  foreach pin $macro_pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  if {$least eq ""} {
    error "leakage: no setup slack at the SRAM macros' pins"
  }
  dict set figures "setup macros" $least
  unset_case_analysis [get_ports scan_mode]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports scan_mode]
  foreach limit {slew capacitance fanout} {
    if {![string is integer -strict [dict get $figures $limit]]} {
      error "leakage: no count of $limit violations ([dict get $figures $limit])"
    }
  }
  return $figures
}

# length and shape count of every routed net, to show that no wire changed
proc wire_state {} {
  global block
  set state {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set state [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $state
}

# buffers and inverters fed from a port, through each other
proc buffer_tree {port} {
  set cells {}
  set front [list [get_nets $port]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend cells [layout_name $cell]
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set front $next
  }
  return $cells
}

# data, address and enable inputs and data outputs of the SRAM macros
set macro_inputs {}
set macro_outputs {}
set macro_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master
      || !([string match $residual_pattern $name] || [string match $level_pattern $name])} {
    continue
  }
  incr macro_count
  foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      lappend macro_outputs $pin
    } elseif {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend macro_inputs $pin
    }
  }
}
if {![llength $macro_inputs] || ![llength $macro_outputs]} {
  error "leakage: no data pins found on the SRAM macros ($macro_count macros)"
}
set macro_pins [concat $macro_inputs $macro_outputs]

# before
set wires_before [wire_state]
set before [measure]
set counts_before [threshold_counts]

# cells that may move, and why the others stay
set scan_cells [concat [buffer_tree scan_en] [buffer_tree scan_mode]]
# synchronizer stages keep the threshold that synthesis gave them, for their settling time
set synchronizers {}
foreach inst [$block getInsts] {
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      dict set synchronizers [$inst getName] 1
    }
  }
}
# cells on paths that start or end at a macro pin keep their threshold, because those paths rest on the macro's
# typical-only timing view. In release 1.2 this stage took the worst setup slack into the macros at SS from 173 to 33 ps
set macro_paths {}
foreach cell [concat [get_fanin -to $macro_inputs -flat -only_cells -trace_arcs all] \
    [get_fanout -from $macro_outputs -flat -only_cells -trace_arcs all]] {
  if {[get_full_name $cell] ne ""} {
    dict set macro_paths [layout_name $cell] 1
  }
}
puts "leakage: [dict size $macro_paths] cells on paths from and to $macro_count SRAM macros"
set eligible {}
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_physical $inst]} {
    continue
  }
  set tag [lindex [threshold_of $master] 1]
  if {$tag eq [lindex $threshold_order end]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $sta_cells $name]} {
    error "leakage: $name is not in the timer's netlist"
  }
  set clocked 0
  set clock_pin 0
  foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
    if {[get_property $pin is_register_clock]} {
      set clocked 1
    }
    if {[get_property $pin is_clock]} {
      set clock_pin 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_pin 1
    }
  }
  if {[$inst isDoNotTouch]} {
    dict incr left "dont_touch"
  } elseif {[string match ICG* $master]} {
    dict incr left "clock gates"
  } elseif {$clocked && ([dict exists $synchronizers $name] || ![string match SDF* $master])} {
    dict incr left "synchronizers and registers outside the scan chains"
  } elseif {$clock_pin && !$clocked} {
    dict incr left "clock tree"
  } elseif {$name in $scan_cells} {
    dict incr left "scan_en and scan_mode buffer trees"
  } elseif {[partner $master] eq ""} {
    dict incr left "no master of the same footprint a threshold up"
  } elseif {[pin_least $name slack_max] eq ""} {
    dict incr left "no timed path"
  } elseif {[dict exists $macro_paths $name]} {
    dict incr left "on paths from and to the SRAM macros"
  } else {
    dict set eligible $name 1
  }
}
puts "leakage: [dict size $eligible] cells may move"

# every swap of a cell, as its masters in order, and the delay each step cost
set history {}
set step_cost {}

proc swap {name master} {
  global history sta_cells block
  if {![dict exists $history $name]} {
    dict set history $name [list [[[$block findInst $name] getMaster] getName]]
  }
  if {![replace_cell [dict get $sta_cells $name] $master]} {
    error "leakage: $name was not changed to $master"
  }
  dict lappend history $name $master
}

proc undo {name} {
  global history sta_cells step_cost
  set masters [dict get $history $name]
  set previous [lindex $masters end-1]
  if {![replace_cell [dict get $sta_cells $name] $previous]} {
    error "leakage: $name was not changed back to $previous"
  }
  dict set history $name [lrange $masters 0 end-1]
  dict set step_cost $name [lrange [dict get $step_cost $name] 0 end-1]
}

proc moved_cells {} {
  global history
  set names {}
  dict for {name masters} $history {
    if {[llength $masters] > 1} {
      lappend names $name
    }
  }
  return $names
}

# endpoints under the floor, with their slack and worst path
proc low_endpoints {} {
  global setup_floor
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack $path]
    }
  }
  return $found
}

# moved cells that load a net of the path without lying on it, and moved cells on the nets of the path
# cells' other inputs: the timer carries the worst slew of any input to a cell's output, so a slower side
# input slows the path too
proc side_loads {path} {
  set on_path {}
  set path_cells {}
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    lappend on_path [get_full_name $cell]
    lappend path_cells $cell
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  set side_nets {}
  foreach cell $path_cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ni $nets} {
        lappend side_nets $net
      }
    }
  }
  set moved [moved_cells]
  set loads {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [layout_name $cell]
      if {[get_full_name $cell] ni $on_path && $name in $moved} {
        lappend loads $name
      }
    }
  }
  foreach net $side_nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [layout_name $cell]
      if {[get_full_name $cell] ni $on_path && $name in $moved} {
        lappend loads $name
      }
    }
  }
  lsort -unique $loads
}

# a moved cell whose worst setup slack fell under the floor goes back a threshold: on each such path the
# swaps of this batch that cost most go first, until the path's deficit is covered. A moved cell's input
# load can also slow a path that it is not on, so an endpoint that falls under the floor, or under its
# slack before the stage, sends its path's moved side loads back
proc settle {batch} {
  global setup_floor step_cost refused endpoints_before
  set undone 0
  while 1 {
    set failing {}
    foreach name [moved_cells] {
      set slack [pin_least $name slack_max]
      if {$slack ne "" && $slack < $setup_floor} {
        dict lappend failing [format %.3f $slack] $name
      }
    }
    # paths with a swap of this batch go first: taking those back can lift the others too
    set fresh {}
    dict for {slack names} $failing {
      set ours [lmap name $names {expr {[dict exists $batch $name] ? $name : [continue]}}]
      if {[llength $ours]} {
        dict set fresh $slack $ours
      }
    }
    if {[dict size $fresh]} {
      set failing $fresh
    }
    dict for {slack names} $failing {
      set ranked [lsort -real -decreasing -index 1 [lmap name $names {list $name [lindex [dict get $step_cost $name] end]}]]
      set covered 0.0
      foreach entry $ranked {
        lassign $entry name cost
        undo $name
        dict set refused $name 1
        incr undone
        set covered [expr {$covered + $cost}]
        if {$covered >= $setup_floor - $slack} {
          break
        }
      }
    }
    if {[dict size $failing]} {
      continue
    }
    set loads {}
    dict for {endpoint entry} [low_endpoints] {
      lassign $entry slack path
      set limit $setup_floor
      if {[dict exists $endpoints_before $endpoint]} {
        set limit [expr {min($limit, [dict get $endpoints_before $endpoint])}]
      }
      if {$slack < $limit} {
        lappend loads {*}[side_loads $path]
      }
    }
    if {![llength $loads]} {
      return $undone
    }
    foreach name [lsort -unique $loads] {
      undo $name
      dict set refused $name 1
      incr undone
    }
  }
}

# moves by slack band; a cell taken back is not tried again, since later bands leave it less slack
set endpoints_before {}
dict for {endpoint entry} [low_endpoints] {
  dict set endpoints_before $endpoint [lindex $entry 0]
}
set refused {}
set band_lines {}
foreach band $slack_bands {
  set batch {}
  foreach name [dict keys $eligible] {
    if {[dict exists $refused $name]} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    set next [partner $master]
    if {$next eq ""} {
      continue
    }
    set slack [pin_least $name slack_max]
    if {$slack ne "" && $slack >= max($band, $setup_floor)} {
      lappend batch [list $name $next [cell_delay $name]]
    }
  }
  foreach entry $batch {
    lassign $entry name next delay
    swap $name $next
  }
  set names {}
  foreach entry $batch {
    lassign $entry name next delay
    dict lappend step_cost $name [expr {[cell_delay $name] - $delay}]
    dict set names $name 1
  }
  set undone [settle $names]
  lappend band_lines [format "  %6.0f ps  %7d %7d %7d" $band [llength $batch] $undone [llength [moved_cells]]]
  puts "leakage: band $band ps, [llength $batch] swapped, $undone taken back"
}

# hold at both corners: a moved cell on a path under 0 ps goes back a threshold until none is
set hold_undone 0
while {[worst_slack -min -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
  set found 0
  foreach name [moved_cells] {
    set slack [pin_least $name slack_min]
    if {$slack ne "" && $slack < 0} {
      undo $name
      incr hold_undone
      incr found
    }
  }
  if {!$found} {
    break
  }
}

# slew, capacitance and fanout: a moved cell that drives or loads a violating pin goes back a threshold
proc limit_violators {} {
  global out
  unset_case_analysis [get_ports scan_mode]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_violators.rpt
  set_case_analysis 0 [get_ports scan_mode]
  set channel [open $out/limits_violators.rpt]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|max fanout|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
      error "leakage: $out/limits_violators.rpt has a line that could not be read: $line"
    }
    lappend pins $pin
  }
  return $pins
}

set limit_undone 0
set limits_before [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
for {set round 1} {$round <= 5} {incr round} {
  set now [measure]
  if {[dict get $now slew] + [dict get $now capacitance] + [dict get $now fanout] <= $limits_before} {
    break
  }
  set moved [moved_cells]
  foreach pin [limit_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      continue
    }
    foreach net_pin [get_pins -quiet -of_objects $net] {
      set name [layout_name [get_cells -of_objects $net_pin]]
      if {$name in $moved} {
        undo $name
        incr limit_undone
        set moved [lsearch -all -inline -not -exact $moved $name]
      }
    }
  }
}

# a cell taken back for a limit loads its driver again and can slow a path near the floor, so the setup
# rules are settled once more over every moved cell
set late_undone [settle {}]

# the same checks on the result: any miss stops the stage
set after [measure]
set failures {}
foreach name [moved_cells] {
  set slack [pin_least $name slack_max]
  if {$slack eq "" || $slack < $setup_floor} {
    lappend failures "$name moved with $slack ps of setup slack"
  }
}
foreach corner {slow fast} {
  set floor [expr {min([dict get $before "setup $corner"], $setup_floor)}]
  if {[dict get $after "setup $corner"] < $floor} {
    lappend failures [format "setup at %s %.4f ps, under %.4f ps" $corner [dict get $after "setup $corner"] $floor]
  }
  if {[dict get $after "hold $corner"] < 0} {
    lappend failures [format "hold at %s %.1f ps" $corner [dict get $after "hold $corner"]]
  }
}
foreach limit {slew capacitance fanout} {
  if {[dict get $after $limit] > [dict get $before $limit]} {
    lappend failures "$limit violations [dict get $before $limit] before, [dict get $after $limit] after"
  }
}
set wires_after [wire_state]
if {$wires_after ne $wires_before} {
  lappend failures "routed wires changed"
}
foreach name [moved_cells] {
  set masters [dict get $history $name]
  if {[footprint [lindex $masters 0]] ne [footprint [lindex $masters end]]} {
    lappend failures "$name moved to a master of another footprint"
  }
}

# layout
save_stage $out
set counts_after [threshold_counts]

# moves by threshold pair
set pairs {}
set report [open $out/moves.rpt w]
foreach name [lsort [moved_cells]] {
  set masters [dict get $history $name]
  set from [lindex [threshold_of [lindex $masters 0]] 1]
  set to [lindex [threshold_of [lindex $masters end]] 1]
  dict incr pairs "[dict get $threshold_names $from] to [dict get $threshold_names $to]"
  puts $report "$name [lindex $masters 0] [lindex $masters end]"
}
close $report

set lines {}
lappend lines "input $::env(INPUT_DB), extracted once; scan_en free, scan_mode free for the limits"
lappend lines "setup floor for every moved cell [format %.0f $setup_floor] ps, judged over all corners"
lappend lines ""
lappend lines "timing              before     after"
foreach corner {slow fast} {
  foreach check {setup hold} {
    lappend lines [format "  %-4s %-5s %9.1f %9.1f ps" $corner $check [dict get $before "$check $corner"] [dict get $after "$check $corner"]]
  }
}
lappend lines [format "  macro pins %9.1f %9.1f ps, setup over all corners" [dict get $before "setup macros"] \
  [dict get $after "setup macros"]]
foreach limit {slew capacitance fanout} {
  lappend lines [format "  %-10s %9d %9d violations" $limit [dict get $before $limit] [dict get $after $limit]]
}
lappend lines ""
lappend lines "standard cells      before     after"
set total_before [tcl::mathop::+ {*}[dict values $counts_before]]
set total_after [tcl::mathop::+ {*}[dict values $counts_after]]
foreach tag $threshold_order {
  lappend lines [format "  %-6s %13d %9d" [dict get $threshold_names $tag] [dict get $counts_before $tag] [dict get $counts_after $tag]]
}
lappend lines [format "  %-6s %13d %9d" all $total_before $total_after]
lappend lines [format "  SLVT share %9.1f%% %8.1f%%" [expr {100.0 * [dict get $counts_before SL] / $total_before}] \
  [expr {100.0 * [dict get $counts_after SL] / $total_after}]]
lappend lines ""
lappend lines "cells moved [llength [moved_cells]] (names in moves.rpt)"
foreach pair {{SLVT to LVT} {SLVT to RVT} {LVT to RVT}} {
  lappend lines [format "  %-12s %7d" $pair [expr {[dict exists $pairs $pair] ? [dict get $pairs $pair] : 0}]]
}
lappend lines "cells below RVT left alone"
dict for {reason count} $left {
  lappend lines [format "  %7d %s" $count $reason]
}
lappend lines ""
lappend lines "band (least slack)  swapped  taken back  moved in all"
lappend lines {*}$band_lines
lappend lines "taken back for hold $hold_undone, for slew, capacitance and fanout $limit_undone, for setup after those $late_undone"
lappend lines "routed nets [dict size $wires_before], wires unchanged: [expr {$wires_after eq $wires_before ? "yes" : "no"}]"
lappend lines "run time [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  lappend lines "" "misses [llength $failures]"
  foreach failure [lrange $failures 0 19] {
    lappend lines "  $failure"
  }
  if {[llength $failures] > 20} {
    lappend lines "  and [expr {[llength $failures] - 20}] more"
  }
}
set report [open $out/leakage.rpt w]
puts $report [join $lines \n]
close $report
report_stage $out/figures.rpt

# a stage that leaves a miss stops the flow, and its database is set aside under another name
if {[llength $failures]} {
  file rename -force $out/$top.odb $out/${top}_failed.odb
  error "leakage: see $out/leakage.rpt"
}
