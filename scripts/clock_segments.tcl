source flow/settings.tcl
set database $::env(SEGMENT_DB)
set corner [expr {[info exists ::env(SEGMENT_CORNER)] ? $::env(SEGMENT_CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SEGMENT_SDC)] ? $::env(SEGMENT_SDC) : "constraints/func.sdc"}]
set clock_name [expr {[info exists ::env(SEGMENT_CLOCK)] ? $::env(SEGMENT_CLOCK) : "clk"}]

proc stop {text} {
  puts "clock segments failed: $text"
  exit 1
}

# libraries of the corner, the first file by name where the kit has two
foreach vt $::env(FLOW_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $files] == 0} {
      stop "no $group $vt Liberty at corner $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

if {![file exists $database]} {
  stop "no database $database"
}
read_db $database
set block [ord::get_db_block]
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  stop "$sdc defines no clock $clock_name"
}

# a given SPEF, else the tree stage's own estimates: signal layers, clock layers and the trunk layer's wire values
if {[info exists ::env(SEGMENT_SPEF)] && $::env(SEGMENT_SPEF) ne ""} {
  if {![file exists $::env(SEGMENT_SPEF)]} {
    stop "no SPEF $::env(SEGMENT_SPEF)"
  }
  read_spef $::env(SEGMENT_SPEF)
  set parasitics "spef $::env(SEGMENT_SPEF)"
} else {
  set_routing_layers -signal $signal_layers
  source grade/long_life_routing.tcl
  set_wire_rc -clock -layer $clock_trunk_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the tree from the clock's port: each cell's input and output pin, the cell that drives its input and whether
# it inverts; each sink's pin and the cell that drives it
set port [lindex [get_property [get_clocks $clock_name] sources] 0]
set cells {}
set sinks {}
set stray {}
set queue [list [list [get_nets -of_objects $port] ""]]
set seen {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net parent
  set queue [lrange $queue 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $inst]
    set cell_name [get_property $cell name]
    if {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $pin is_register_clock]} {
      set role [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "macro" : "register"}]
      lappend sinks [list $pin $parent $role]
      continue
    } else {
      lappend stray "[get_full_name $pin] ($cell_name)"
      continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $output] != 1} {
      stop "[get_full_name $inst] has [llength $output] outputs"
    }
    set name [get_full_name $inst]
    dict set cells $name [list $pin $output $parent $kind $cell_name]
    lappend queue [list [get_nets -of_objects $output] $name]
  }
}
if {[llength $stray]} {
  stop "$clock_name reaches pins that are neither tree cells nor clock pins: [join [lrange $stray 0 9] {, }]"
}
if {[llength $sinks] == 0} {
  stop "$clock_name reaches no register or macro clock pin"
}

# each cell's path of tree cells from the root
set paths {}
proc path_of {name} {
  global cells paths
  if {$name eq ""} {
    return {}
  }
  if {![dict exists $paths $name]} {
    dict set paths $name [concat [path_of [lindex [dict get $cells $name] 2]] [list $name]]
  }
  dict get $paths $name
}

proc late {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    stop "no late $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# a pin's edge that becomes the sink's rising edge, from the inverters between them
proc edge_at {inversions} {
  expr {$inversions % 2 ? "fall" : "rise"}
}

# segments of one sink: the entry wire ends at the root's input; the trunk runs to the output of the cell that
# drives the first clock gate; the gate part takes that gate's input wire, the gate (and any gate behind it) and
# its output wire; the leaves run from the next cell's input to the sink. Without a gate the leaves are the cell
# that drives the sink and its wire
proc segments {sink parent} {
  global cells port
  set path [path_of $parent]
  set kinds [lmap name $path {lindex [dict get $cells $name] 3}]
  set gates [lsearch -all $kinds gate]
  set inverters [llength [lsearch -all $kinds inverter]]
  set start [late $port [edge_at $inverters]]
  set finish [late $sink rise]
  if {[llength $path] == 0} {
    return [list [expr {$finish - $start}] 0.0 0.0 0.0 [expr {$finish - $start}] 0 0 0]
  }
  set last [expr {[llength $path] - 1}]
  set root_in [cell_arrival $path 0 0]
  if {[llength $gates]} {
    set first [lindex $gates 0]
    set final [lindex $gates end]
    set trunk_end [expr {$first == 0 ? $root_in : [cell_arrival $path [expr {$first - 1}] 1]}]
    set gate_end [expr {$final == $last ? $finish : [cell_arrival $path [expr {$final + 1}] 0]}]
    set counts [list $first [expr {$final - $first + 1}] [expr {$last - $final}]]
  } else {
    set trunk_end [cell_arrival $path $last 0]
    set gate_end $trunk_end
    set counts [list $last 0 1]
  }
  concat [list [expr {$root_in - $start}] [expr {$trunk_end - $root_in}] [expr {$gate_end - $trunk_end}] \
    [expr {$finish - $gate_end}] [expr {$finish - $start}]] $counts
}

# late arrival at the input (0) or output (1) of the path's cell at index, on the edge that the sink takes
proc cell_arrival {path index side} {
  global cells
  set after [lrange $path [expr {$index + $side}] end]
  set inversions [llength [lsearch -all [lmap name $after {lindex [dict get $cells $name] 3}] inverter]]
  late [lindex [dict get $cells [lindex $path $index]] $side] [edge_at $inversions]
}

set rows {}
foreach sink $sinks {
  lassign $sink pin parent role
  lappend rows [concat [list [get_full_name $pin] $role] [segments $pin $parent] [list $parent]]
}
set rows [lsort -real -index 6 $rows]
set latest [lindex $rows end]
set earliest [lindex $rows 0]

# every sink's segments, for a closer look
if {[info exists ::env(SEGMENT_TABLE)] && $::env(SEGMENT_TABLE) ne ""} {
  set table [open $::env(SEGMENT_TABLE) w]
  puts $table [join {pin role entry_ps trunk_ps gates_ps leaves_ps insertion_ps trunk_cells gate_cells leaf_cells driver} \t]
  foreach row $rows {
    puts $table [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value}}] \t]
  }
  close $table
}

# tree cells by their place: above a gate, a gate, or behind one
set counts {above 0 gate 0 behind 0}
set masters {}
dict for {name entry} $cells {
  set kind [lindex $entry 3]
  dict incr masters [lindex $entry 4]
  if {$kind eq "gate"} {
    dict incr counts gate
    continue
  }
  set path [path_of $name]
  set above [lmap step [lrange $path 0 end-1] {expr {[lindex [dict get $cells $step] 3] eq "gate"}}]
  if {1 in $above} {
    dict incr counts behind
  } else {
    dict incr counts above
  }
}
set nested 0
foreach row $rows {
  if {[lindex $row 8] > 1} {
    incr nested
  }
}

# where the clock enters, where its root cell stands and the sinks' centroid
set dbu [$block getDbUnitsPerMicron]
proc centre {box} {
  global dbu
  list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}
set entry_at [centre [[$block findBTerm [get_full_name $port]] getBBox]]
set roots [lmap {name entry} $cells {if {[lindex $entry 2] eq ""} {set name} else continue}]
set root_at [expr {[llength $roots] ? [centre [[$block findInst [lindex $roots 0]] getBBox]] : $entry_at}]
set xs 0.0
set ys 0.0
foreach sink $sinks {
  lassign [centre [[$block findInst [get_full_name [get_cells -of_objects [lindex $sink 0]]]] getBBox]] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
}
set centroid [list [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]]

set report [open $::env(SEGMENT_REPORT) w]
puts $report "clock $clock_name at $corner, $sdc, parasitics $parasitics, database $database"
puts $report [format "sinks %d (%d macro clock pins), tree cells %d: %d gates and %d buffers and inverters, %d above the gates and %d behind them" \
  [llength $rows] [llength [lsearch -all -index 1 $rows macro]] [dict size $cells] [dict get $counts gate] \
  [expr {[dict get $counts above] + [dict get $counts behind]}] [dict get $counts above] [dict get $counts behind]]
puts $report "sinks behind more than one gate: $nested"
puts $report [format "port at (%.1f, %.1f), root cell %s at (%.1f, %.1f), sinks' centroid at (%.1f, %.1f) um" \
  {*}$entry_at [lindex $roots 0] {*}$root_at {*}$centroid]
puts $report ""
set heading [format "%-10s %7s %7s %7s %7s %9s %7s  %s" part entry trunk gates leaves insertion levels pin]
set line {{label row} {
  lassign $row name role entry trunk gate leaves total trunk_cells gate_cells leaf_cells
  format "%-10s %7.1f %7.1f %7.1f %7.1f %9.1f %7s  %s" $label $entry $trunk $gate $leaves $total \
    "$trunk_cells+$gate_cells+$leaf_cells" $name
}}
puts $report $heading
puts $report [apply $line latest $latest]
puts $report [apply $line earliest $earliest]
set registers [lsearch -all -inline -index 1 $rows register]
if {[llength $registers]} {
  puts $report [apply $line "latest reg" [lindex $registers end]]
}

# mean and spread of each segment over every sink
set sums {0 0 0 0 0}
set lows {1e9 1e9 1e9 1e9 1e9}
set highs {-1e9 -1e9 -1e9 -1e9 -1e9}
foreach row $rows {
  set values [lrange $row 2 6]
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
  set lows [lmap low $lows value $values {expr {min($low, $value)}}]
  set highs [lmap high $highs value $values {expr {max($high, $value)}}]
}
set count [llength $rows]
puts $report [format "%-10s %7.1f %7.1f %7.1f %7.1f %9.1f" mean {*}[lmap sum $sums {expr {$sum / $count}}]]
puts $report [format "%-10s %7.1f %7.1f %7.1f %7.1f %9.1f" spread {*}[lmap low $lows high $highs {expr {$high - $low}}]]
puts $report ""

puts $report "macro clock pins"
puts $report $heading
foreach row [lsort -index 0 [lsearch -all -inline -index 1 $rows macro]] {
  puts $report [apply $line macro $row]
}
puts $report ""

# cell by cell, with each step's delay and the cell's place
proc path_lines {label row} {
  global cells port block entry_at
  set lines [list "path of the $label sink" [format "%-9s %9s %8s %6s  %-24s %-16s %s" part arrival step slew cell place pin]]
  set path [path_of [lindex $row end]]
  set previous [late $port [edge_at [llength [lsearch -all [lmap name $path {lindex [dict get $cells $name] 3}] inverter]]]]
  lappend lines [format "%-9s %9.1f %8s %6.1f  %-24s %-16s %s" port $previous "" [get_property $port slew_max] "" \
    [format "%.1f %.1f" {*}$entry_at] [get_full_name $port]]
  set steps {}
  foreach name $path index [lsearch -all $path *] {
    lassign [dict get $cells $name] input output - kind cell_name
    lappend steps [list $kind [cell_arrival $path $index 0] $cell_name $input]
    lappend steps [list $kind [cell_arrival $path $index 1] $cell_name $output]
  }
  set sink_pin [get_pins [lindex $row 0]]
  lappend steps [list sink [late $sink_pin rise] [get_property [get_lib_cells -of_objects [get_cells -of_objects $sink_pin]] name] $sink_pin]
  foreach step $steps {
    lassign $step kind arrival cell_name pin
    set place [format "%.1f %.1f" {*}[centre [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]]]
    lappend lines [format "%-9s %9.1f %8.1f %6.1f  %-24s %-16s %s" $kind $arrival [expr {$arrival - $previous}] \
      [get_property $pin slew_max] $cell_name $place [get_full_name $pin]]
    set previous $arrival
  }
  return $lines
}
puts $report [join [path_lines latest $latest] \n]
puts $report ""
puts $report [join [path_lines earliest $earliest] \n]
puts $report ""

puts $report "tree cells by master"
dict for {master number} [lsort -stride 2 -index 0 $masters] {
  puts $report [format "  %-24s %6d" $master $number]
}
puts $report ""
puts $report "entry: port to the root cell's input; trunk: root input to the output of the cell that drives the first gate;\
gates: that gate's input wire, the gate and its output wire; leaves: next cell's input to the sink (without a gate, the\
sink's driver and its wire). levels: cells in trunk+gates+leaves. Late rising arrivals with the derates of the constraints"
close $report
puts "clock segments written for $clock_name at $corner: $count sinks, parasitics $parasitics"
