source flow/settings.tcl
source flow/masters.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_file $::env(CLASS_REPORT)
file delete -force $report_file
if {[info commands inserted_cell_names] eq ""} {
  error "cell classes could not run: no inserted_cell_names hook, so the cells that the layout tool adds have no class"
}

# synthesized instances and their masters
set synthesized [dict create]
set channel [open $::env(CLASS_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\($} $line -> master name] && $master ne "module"} {
    dict set synthesized $name $master
  }
}
close $channel
if {[dict size $synthesized] == 0} {
  error "cell classes could not run: no instances read from $::env(CLASS_NETLIST)"
}

# the gate copies carry the copied gate's name with dots and brackets as underscores
set gates [dict create]
dict for {name master} $synthesized {
  if {[string match ICG* $master]} {
    dict set gates [string map {. _ [ _ ] _} $name] 1
  }
}

read_db $::env(CLASS_DB)
set block [ord::get_db_block]
set layout_names [dict create]
foreach inst [$block getInsts] {
  dict set layout_names [string map {\\ {}} [$inst getName]] 1
}

proc is_buffer_master {master} {
  regexp {^(BUFx|HB[0-9]|INVx|CKINVDCx)} $master
}

# the flow's own inserted cells, the port buffers of placement and scan stitching and the ECO stage's clock
# splits, whose given names the tool numbers
set flow_names {
  {^input_buffer_scan_(mode|in_[0-9])[0-9]*$} port
  {^eco_clock_buffer[0-9]*$} eco_trunk
}

proc class_of {inst name master} {
  global synthesized gates layout_names flow_names tap_master fill_cells clock_cells
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[is_physical $inst]} {
    if {$master eq $tap_master} {
      return tap
    }
    if {$master in $fill_cells} {
      return fill
    }
    return ""
  }
  if {[dict exists $synthesized $name]} {
    return synthesis
  }
  foreach {pattern class} $flow_names {
    if {[regexp $pattern $name]} {
      if {$class eq "eco_trunk" && $master ni $clock_cells} {
        return ""
      }
      if {$class eq "port" && ![is_buffer_master $master]} {
        return ""
      }
      return $class
    }
  }
  foreach {pattern kind} [inserted_cell_names] {
    if {![regexp $pattern $name -> captured]} {
      continue
    }
    switch $kind {
      tree_buffer {
        return [expr {$master in $clock_cells ? "tree" : ""}]
      }
      gate_copy {
        return [expr {[string match ICG* $master] && [dict exists $gates $captured] ? "gate_copy" : ""}]
      }
      enable_buffer - hold_buffer - repair_buffer - port_buffer {
        if {![is_buffer_master $master]} {
          return ""
        }
        return [dict get {enable_buffer enable hold_buffer hold repair_buffer repair port_buffer port} $kind]
      }
      rebuilt_logic {
        return [expr {[threshold_of $master] ne "" ? "rebuilt" : ""}]
      }
      tie_copy {
        if {[string match TIE* $master] && ([dict exists $synthesized $captured] || [dict exists $layout_names $captured])} {
          return tie
        }
      }
    }
  }
  return ""
}

set classes {
  synthesis "synthesized cells"
  rebuilt "logic rebuilt by setup repair"
  repair "buffers and inverters of timing and electrical repair"
  hold "hold buffers"
  port "port buffers"
  tie "tie cells copied by electrical repair"
  tree "clock tree: builder's buffers"
  gate_copy "clock tree: gate copies"
  eco_trunk "clock tree: ECO trunk buffers"
  enable "enable buffers of the gate copies"
  tap "taps"
  fill "fill and decap"
  macro "macros"
  other "fitting no class"
}
set counts [dict create]
set slvt [dict create]
foreach {class label} $classes {
  dict set counts $class 0
  dict set slvt $class 0
}
set unclassified {}
set kept 0
set swapped 0
set changed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set class [class_of $inst $name $master]
  if {$class eq ""} {
    set class other
    lappend unclassified "$name ($master)"
  }
  dict incr counts $class
  if {[lindex [threshold_of $master] 1] eq "SL"} {
    dict incr slvt $class
  }
  if {$class eq "synthesis"} {
    set original [dict get $synthesized $name]
    if {$original eq $master} {
      incr kept
    } elseif {[lindex [threshold_of $original] 0] eq [lindex [threshold_of $master] 0]} {
      incr swapped
    } else {
      incr changed
    }
  }
}

# synthesized instances that the layout no longer holds, removed or rebuilt by the repair
set missing 0
set missing_buffers 0
dict for {name master} $synthesized {
  if {![dict exists $layout_names $name]} {
    incr missing
    if {[is_buffer_master $master]} {
      incr missing_buffers
    }
  }
}

# the synthesized netlist as sign-off counts it: macros out, then buffers and ties out
set synthesized_cells 0
set buffers_and_ties 0
dict for {name master} $synthesized {
  if {$master eq $macro_master} {
    continue
  }
  incr synthesized_cells
  if {[regexp {^(BUFx|TIE)} $master]} {
    incr buffers_and_ties
  }
}

# the size check's ceiling, 1.5 times the planned cells of the level's limits
set limits_file $::env(CLASS_LIMITS)
set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp -line {^cells\s*=\s*([0-9]+)\s*$} $limits_text -> planned]} {
  error "cell classes could not run: $limits_file gives no planned cells"
}
set ceiling [expr {3 * $planned / 2}]

set logic 0
set logic_slvt 0
set total 0
dict for {class count} $counts {
  incr total $count
  if {$class ni {tap fill macro}} {
    incr logic $count
    incr logic_slvt [dict get $slvt $class]
  }
}

set report [open $report_file w]
puts $report "layout $::env(CLASS_DB)"
puts $report "synthesized netlist $::env(CLASS_NETLIST)"
puts $report ""
puts $report [format "%-56s %8s %8s" class cells SLVT]
foreach {class label} $classes {
  puts $report [format "%-56s %8d %8d" $label [dict get $counts $class] [dict get $slvt $class]]
}
puts $report [format "%-56s %8d %8d" "all instances" $total [tcl::mathop::+ {*}[dict values $slvt]]]
puts $report ""
puts $report "synthesized cells with their own master $kept, another threshold alone $swapped, another master $changed"
puts $report "synthesized instances not in the layout $missing, of which buffers and inverters $missing_buffers"
puts $report ""
puts $report [format "logic cells (standard cells, taps, fill and decap out) %d, SLVT %d (%.1f%%)" \
  $logic $logic_slvt [expr {100.0 * $logic_slvt / $logic}]]
puts $report "synthesized cells, macros out $synthesized_cells (synth_cells); buffers and ties out [expr {$synthesized_cells - $buffers_and_ties}] (logic_cells)"
puts $report "layout's logic cells $logic (placed_cells)"
puts $report [format "size: %d logic cells in the layout against %d (1.5 x %d planned, %s), margin %d (%.1f%%)" \
  $logic $ceiling $planned $limits_file [expr {$ceiling - $logic}] [expr {100.0 * ($ceiling - $logic) / $ceiling}]]
if {[llength $unclassified]} {
  puts $report ""
  puts $report "FAIL [llength $unclassified] instances fit no class:"
  foreach entry [lrange [lsort $unclassified] 0 19] {
    puts $report "  $entry"
  }
}
close $report

if {[llength $unclassified]} {
  error "cell classes: [llength $unclassified] instances fit no class, first [lindex [lsort $unclassified] 0]"
}
