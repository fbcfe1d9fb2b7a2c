source flow/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)

proc stop {text} {
  puts "clock measurement failed: $text"
  exit 1
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return "none"
  }
  format "%.2f" $value
}

# libraries of the corner
# the kit has two FF files for the RVT SIMPLE group under one library name, so the first by name is taken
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

# layout
if {![file exists $database]} {
  stop "no database $database"
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $database
}
set block [ord::get_db_block]

# every cell with signal pins must be timed
set unlinked {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set master [[ord::get_db] findMaster $master_name]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins && [llength [get_lib_cells -quiet $master_name]] == 0} {
    lappend unlinked $master_name
  }
}
if {[llength $unlinked]} {
  stop "no Liberty at $corner for [join $unlinked {, }]"
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "$::env(CHECK_SDC) defines no clock"
}
source $platform/setRC.tcl

# parasitics: a given SPEF, else extraction of a routed layout, else estimates from placement
set routed 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [[$bterm getNet] getWire] ne "NULL"} {
      set routed 1
    }
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "spef $::env(CHECK_SPEF)"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# walk each clock from its source to the register and macro clock pins
set pins {}
set nets {}
set stray {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [get_nets -of_objects $source]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name]} {
      continue
    }
    set drives_sinks 0
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cells -of_objects $inst]
      set cell_name [get_property $cell name]
      if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend pins [list $clock_name tree [get_full_name $pin] $cell_name $pin]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend pins [list $clock_name tree [get_full_name $output] $cell_name $output]
          lappend queue [get_nets -of_objects $output]
        }
      } elseif {[get_property $pin is_register_clock]} {
        set role [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "macro" : "register"}]
        lappend pins [list $clock_name $role [get_full_name $pin] $cell_name $pin]
        set drives_sinks 1
      } else {
        lappend stray "[get_full_name $pin] ($cell_name)"
      }
    }
    dict set nets $net_name [list $clock_name [expr {$drives_sinks ? "leaf" : "trunk"}] [sta::sta_to_db_net $net]]
  }
}
if {[llength $stray]} {
  stop "clocks reach pins that are neither tree cells nor clock pins: [join [lrange $stray 0 9] {, }]"
}

# pin table
set table [open $::env(CHECK_TABLE) w]
puts $table "# mode $mode, corner $corner, parasitics $parasitics, database $database"
puts $table [join {clock role pin cell slew_ps late_ps early_ps} \t]
foreach entry $pins {
  lassign $entry clock_name role name cell_name pin
  set late none
  set early none
  if {$role ne "tree"} {
    set late [ps [get_property $pin arrival_max_rise]]
    set early [ps [get_property $pin arrival_min_rise]]
  }
  puts $table [join [list $clock_name $role $name $cell_name [ps [get_property $pin slew_max]] $late $early] \t]
}
puts $table "# end [llength $pins] pins"
close $table

# wire table: routed length of every clock net by layer
if {[info exists ::env(CHECK_WIRES)] && $::env(CHECK_WIRES) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set table [open $::env(CHECK_WIRES) w]
  puts $table "# database $database"
  puts $table [join {clock net kind layer length_um} \t]
  set shape [odb::dbShape]
  dict for {net_name entry} $nets {
    lassign $entry clock_name kind net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $table [join [list $clock_name $net_name $kind none 0] \t]
      continue
    }
    set lengths {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set width [$shape getDX]
      set height [$shape getDY]
      # a segment's rectangle carries half its width past each end
      set length [expr {abs($width - $height)}]
      dict incr lengths [[$shape getTechLayer] getName] $length
    }
    dict for {layer length} $lengths {
      puts $table [join [list $clock_name $net_name $kind $layer [format "%.3f" [expr {double($length) / $dbu}]]] \t]
    }
  }
  puts $table "# end [dict size $nets] nets"
  close $table
}

puts "clock measurement written for $mode at $corner: [llength $pins] pins, [dict size $nets] nets, parasitics $parasitics"
