source flow/stage.tcl
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl
set block [ord::get_db_block]

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints

# the smallest drive of a cell's function at RVT, among the cells that the flow may use
proc smallest_drive {master} {
  global dont_use
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> function]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_R] {
    set name [get_name $cell]
    if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_R\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && ($best eq "" || [get_property $cell area] < [get_property $best area])} {
      set best $cell
    }
  }
  return [expr {$best eq "" ? "" : [get_name $best]}]
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_property [get_property $pin instance] full_name]
    }
  }
  return $cells
}

proc swap_cell {name master} {
  global block
  set inst [$block findInst $name]
  puts "bad route: $name [[$inst getMaster] getName] -> $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}

set changed {}
set touched {}
global_route -start_incremental

# setup: the data cells of the worst clk path go to their smallest drive at RVT
set worst [find_timing_paths -path_delay max -scene slow -path_group clk -group_path_count 1]
set swaps 0
foreach name [lrange [path_cells $worst] 1 end] {
  set master [[[$block findInst $name] getMaster] getName]
  set smallest [smallest_drive $master]
  if {$smallest ne "" && $smallest ne $master && $swaps < 6} {
    swap_cell $name $smallest
    lappend changed $name
    incr swaps
  }
}

# hold: the hold buffers on the two worst early paths that have any are taken out
set hold_buffers {}
set paths 0
foreach path_end [find_timing_paths -path_delay min -scene fast -group_path_count 2000 -sort_by_slack] {
  set found [lsearch -all -inline -glob [path_cells $path_end] hold*]
  if {$found ne "" && $paths < 2} {
    lappend hold_buffers {*}$found
    incr paths
  }
}
set hold_buffers [lsort -unique $hold_buffers]
if {$hold_buffers eq ""} {
  error "no hold buffers found on the early paths"
}
foreach name $hold_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "bad route: removing [llength $hold_buffers] hold buffers: $hold_buffers"
remove_buffers {*}$hold_buffers

# slew: the buffer with the most loads that is not on a clock goes to its smallest drive
set heaviest ""
set most 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUFx* $master]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [llength [$net getITerms]]
  if {$loads > $most} {
    set most $loads
    set heaviest [$inst getName]
  }
}
swap_cell $heaviest [smallest_drive [[[$block findInst $heaviest] getMaster] getName]]
lappend changed $heaviest

# the wires of the changed cells' nets are routed again, so the database stays routed
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "bad route: [llength $changed] cells resized, [llength $hold_buffers] hold buffers removed, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
save_stage $out

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
report_stage $out/figures.rpt
