source flow/stage.tcl
source flow/extraction.tcl
source flow/masters.tcl
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl
set block [ord::get_db_block]
file delete $out/eco.rpt

# parasitics of the routed wires; the rules hold one RC set, which serves every corner
proc extract_and_read {spef} {
  extract_routed $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  read_constraints
  set_max_transition $::data_transition_aim [current_design]
}

# worst slack by corner, and limit violations with scan_mode free as repair_electrical sees them; a figure
# that is not a number stops the stage
proc measure {} {
  set figures {}
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach {check side} {setup -max hold -min} {
      set slack [worst_slack $side -scene $name]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "no $check slack at the $name corner ($slack)"
      }
      dict set figures "$check $name" $slack
    }
  }
  unset_case_analysis [get_ports scan_mode]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  dict set figures "clock loads" [tcl::mathop::+ 0 {*}[lmap pins [dict values [slow_clock_loads $::eco_clock_slew]] {llength $pins}]]
  dict set figures "clock limit" [tcl::mathop::+ 0 {*}[lmap pins [dict values [slow_clock_loads $::clock_slew_limit]] {llength $pins}]]
  set_case_analysis 0 [get_ports scan_mode]
  foreach limit {slew capacitance fanout {clock loads} {clock limit}} {
    if {![string is integer -strict [dict get $figures $limit]]} {
      error "no count of $limit violations ([dict get $figures $limit])"
    }
  }
  return $figures
}

proc misses {figures} {
  set missed {}
  dict for {key value} $figures {
    if {[lindex $key 0] in {setup hold} ? $value < 0 : $value > 0} {
      lappend missed $key
    }
  }
  return $missed
}

proc figure_lines {figures} {
  set lines {}
  foreach corner [sta::corners] {
    set name [$corner name]
    lappend lines [format "  %-4s setup %8.1f ps  hold %8.1f ps" $name \
      [dict get $figures "setup $name"] [dict get $figures "hold $name"]]
  }
  lappend lines [format "  violations: slew %d, capacitance %d, fanout %d" \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  lappend lines [format "  clock loads over %.1f ps: %d, over the %.1f ps limit: %d" $::eco_clock_slew \
    [dict get $figures "clock loads"] $::clock_slew_limit [dict get $figures "clock limit"]]
  return $lines
}

# router markers as type and box, so that the ECO's own can be told from those of the input
proc markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach {match type box} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = ([^\n]+)} $text] {
    lappend found "$type $box"
  }
  if {[llength $found] != [llength [regexp -all -inline {violation type:} $text]]} {
    error "$file holds markers that could not be read"
  }
  return $found
}

# master, place and signal nets of every instance, to find what the repair changed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# moves each slow load that is a clock buffer halfway between its net's driver and its own loads, and sizes it
# up from its own size until its loads read the aim on the estimate; the loads that are not clock buffers stay
proc move_clock_loads {loads aim} {
  global clock_cells
  dict for {name pins} $loads {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set from [[$driver getInst] getBBox]
    foreach iterm $pins {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {$master ni $clock_cells || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set own_loads [lmap load [[$output getNet] getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : [continue]}}]
      set xs [lmap load $own_loads {[[$load getInst] getBBox] xCenter}]
      set ys [lmap load $own_loads {[[$load getInst] getBBox] yCenter}]
      set x [expr {round(([$from xCenter] + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0)}]
      set y [expr {round(([$from yCenter] + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0)}]
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      estimate_parasitics -global_routing
      set cell [get_cells [$inst getName]]
      foreach size [lrange $clock_cells [lsearch -exact $clock_cells $master] end] {
        replace_cell $cell $size
        if {[worst_load_slew $own_loads] <= $aim} {
          break
        }
      }
      puts [format "clock loads: %s on %s moved to (%.1f, %.1f) as a %s, its input at %.1f ps and its loads at %.1f ps" \
        [$inst getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[$inst getMaster] getName] \
        [worst_load_slew [list $iterm]] [worst_load_slew $own_loads]]
    }
  }
}

# the ECO sizes up the drivers of clock loads over 90% of the limit, and splits a net only where its loads
# stay over the limit itself
set eco_clock_slew [expr {0.9 * $clock_slew_limit}]

# before
set spef $out/$top.spef
extract_and_read $spef
set before_figures [measure]
drt::check_drc -output_file $out/drc_before.rpt
set markers_before [markers $out/drc_before.rpt]
set missed [misses $before_figures]

set lines {}
lappend lines "before (input $::env(INPUT_DB), extracted; scan_en free, scan_mode free for the limits)"
lappend lines {*}[figure_lines $before_figures]
lappend lines "  router markers [llength $markers_before]"
lappend lines ""

if {$missed eq ""} {
  lappend lines "changes" "  nothing to change" ""
  save_stage $out
  set after_figures $before_figures
  set markers_after $markers_before
  lappend lines "after (layout unchanged, same parasitics)"
} else {
  puts "eco: misses in [join $missed {, }]"
  set before_cells [cell_states $block]

  # each class is repaired only where it misses, so that a clean class is not padded again
  global_route -start_incremental
  # clock loads are judged with scan_mode free, as the measure does
  unset_case_analysis [get_ports scan_mode]
  set clock_loads {}
  if {"clock loads" in $missed} {
    # routed after the resize, the loads came 1 to 5 ps slower than this estimate, so the size aims 5 ps lower.
    # A split puts a buffer's delay on its branch, so only loads that no size brings under the limit are split
    upsize_clock_drivers [slow_clock_loads $eco_clock_slew] [expr {$eco_clock_slew - 5}]
    set clock_loads [slow_clock_loads $clock_slew_limit]
  }
  # a slow load that is a clock buffer far from its driver is moved to the middle of its two wires and sized
  # up for its own loads, so each wire is half as long with no level added: a split buffer in front of the
  # TS lane's unit 3 leaf, 116 um from its trunk buffer, added 30 to 33 ps to its register (360.9 ps of
  # insertion at SS in trials of release 1.5, over the 350 ps target)
  if {[dict size $clock_loads]} {
    move_clock_loads $clock_loads [expr {$eco_clock_slew - 5}]
    set clock_loads [slow_clock_loads $clock_slew_limit]
  }
  set_case_analysis 0 [get_ports scan_mode]
  set setup_margin_split $routed_setup_margin
  if {[dict size $clock_loads]} {
    # the repair after a split runs on estimates, which read setup better than the extraction; their
    # difference on the layout before the split is added to the repair's margin
    estimate_parasitics -global_routing
    set extracted [tcl::mathfunc::min {*}[lmap corner [sta::corners] {dict get $before_figures "setup [$corner name]"}]]
    set setup_margin_split [expr {$routed_setup_margin + max(0.0, [worst_slack -max] - $extracted)}]
    split_clock_nets $clock_loads $eco_clock_slew eco_clock
    estimate_parasitics -global_routing
  }
  if {[dict get $before_figures slew] + [dict get $before_figures capacitance] + [dict get $before_figures fanout] > 0} {
    repair_electrical
  }
  # a split clock net delays the loads behind it by a buffer, so setup is repaired after a split even where
  # the estimate still reads positive
  if {[dict size $clock_loads] && [worst_slack -max] < $setup_margin_split} {
    puts [format "eco: setup %.1f ps on estimates after the split, repaired to %.1f ps" [worst_slack -max] $setup_margin_split]
    repair_timing -setup -setup_margin $setup_margin_split
  } elseif {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $routed_setup_margin
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # cells the repair left as they were stay put, so only new, resized and moved cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && [lrange [dict get $before_cells $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins are new, gone, resized, moved or wired to another net
  set after_cells [cell_states $block]
  set inserted {}
  set resized {}
  set resized_alike {}
  set moved {}
  set removed {}
  set touched {}
  dict for {name state} $after_cells {
    lassign $state master location orient pins
    if {![dict exists $before_cells $name]} {
      lappend inserted "$name $master"
      foreach net [dict values $pins] {
        dict set touched $net 1
      }
      continue
    }
    lassign [dict get $before_cells $name] old_master old_location old_orient old_pins
    if {$master ne $old_master} {
      if {[footprint $master] eq [footprint $old_master]} {
        lappend resized_alike "$name $old_master $master"
      } else {
        lappend resized "$name $old_master $master"
      }
    }
    if {$location ne $old_location || $orient ne $old_orient} {
      lappend moved "$name $old_location $location"
    }
    if {[footprint $master] ne [footprint $old_master] || $location ne $old_location || $orient ne $old_orient} {
      foreach net [concat [dict values $pins] [dict values $old_pins]] {
        dict set touched $net 1
      }
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
      set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      if {$net ne $old_net} {
        dict set touched $net 1
        dict set touched $old_net 1
      }
    }
  }
  dict for {name state} $before_cells {
    if {![dict exists $after_cells $name]} {
      lappend removed "$name [lindex $state 0]"
      foreach net [dict values [lindex $state 3]] {
        dict set touched $net 1
      }
    }
  }

  set rerouted {}
  set destroyed 0
  foreach name [lsort [dict keys $touched]] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental

  # the route can stop on a pin without access point (DRT-1231) on a net that no edit touched; that net's
  # wires are destroyed too and the route is run again
  set access_nets {}
  for {set attempt 1} {1} {incr attempt} {
    log_begin $out/detailed_route_$attempt.log
    set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
    log_end
    if {!$failed} {
      break
    }
    set channel [open $out/detailed_route_$attempt.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$pins eq "" || $attempt == 3} {
      error "detailed route stopped in attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"
          || [set net [$iterm getNet]] eq "NULL"} {
        error "detailed route stopped on pin $pin, which has no net"
      }
      puts "eco: $pin has no access point, net [$net getName] is routed again"
      lappend access_nets [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # the router's patches are lost by extraction, so the layout is written first
  save_stage $out
  drt::check_drc -output_file $out/drc_after.rpt
  set markers_after [markers $out/drc_after.rpt]

  set report [open $out/changes.rpt w]
  foreach {kind list} [list inserted $inserted resized $resized swapped $resized_alike moved $moved removed $removed rerouted $rerouted \
      access $access_nets] {
    foreach entry $list {
      puts $report "$kind $entry"
    }
  }
  close $report

  set masters {}
  foreach entry $inserted {
    dict incr masters [lindex $entry 1]
  }
  lappend lines "changes (names in changes.rpt)"
  lappend lines "  cells inserted [llength $inserted]"
  dict for {master count} $masters {
    lappend lines "    $count $master"
  }
  lappend lines "  cells resized [llength $resized], swapped to a master of the same footprint [llength $resized_alike]"
  lappend lines "  cells moved [llength $moved], removed [llength $removed]"
  lappend lines "  nets rerouted [llength $rerouted] (wires of $destroyed destroyed here, the others new or unwired by the repair)"
  lappend lines "  nets rerouted for pins without access point [llength [lsort -unique $access_nets]]"
  lappend lines "  detailed route attempts $attempt"
  lappend lines ""

  extract_and_read $spef
  set after_figures [measure]
  lappend lines "after (extracted again)"
}

lappend lines {*}[figure_lines $after_figures]
set new_markers {}
foreach marker $markers_after {
  if {$marker ni $markers_before} {
    lappend new_markers $marker
  }
}
lappend lines "  router markers [llength $markers_after], new [llength $new_markers]"
# the stage aims its clock repair at 54 ps, and fails where a clock load is over the limit itself: routed
# again, a load sized to 49 ps on the estimate came back at 54.1 ps
set remaining [lsearch -all -inline -not -exact [misses $after_figures] "clock loads"]
if {$remaining ne ""} {
  lappend lines "" "misses remain: [join $remaining {, }]"
  if {"clock limit" in $remaining} {
    unset_case_analysis [get_ports scan_mode]
    dict for {name pins} [slow_clock_loads $clock_slew_limit] {
      foreach iterm $pins {
        set pin [sta_pin $iterm]
        lappend lines [format "  %s on %s: %.1f ps" [get_full_name $pin] $name \
          [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
      }
    }
    set_case_analysis 0 [get_ports scan_mode]
  }
}
if {$new_markers ne ""} {
  lappend lines "" "new router markers"
  foreach marker $new_markers {
    lappend lines "  $marker"
  }
}
set report [open $out/eco.rpt w]
puts $report [join $lines \n]
close $report
report_stage $out/figures.rpt

# a stage that leaves misses or new markers stops the flow; its database is set aside under another name, so
# that make does not take the stage for done
if {$remaining ne "" || $new_markers ne ""} {
  file rename -force $out/$top.odb $out/${top}_failed.odb
  error "eco: see $out/eco.rpt"
}
