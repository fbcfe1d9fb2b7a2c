source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(CHECKER_DEF)

set report $::env(CHECKER_REPORT)
drt::check_drc -output_file $report

# every stored marker, with the shapes on its layer that lie within a margin of its box
set block [ord::get_db_block]
set margin 100
set cell_size 1000
set output [open $::env(CHECKER_SHAPES) w]
set die [$block getDieArea]
puts $output "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $output "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  puts $output "markers 0"
  puts $output "end"
  close $output
  return
}

proc cells_of {x0 y0 x1 y1} {
  global cell_size
  set cells {}
  for {set x [expr {$x0 / $cell_size}]} {$x <= $x1 / $cell_size} {incr x} {
    for {set y [expr {$y0 / $cell_size}]} {$y <= $y1 / $cell_size} {incr y} {
      lappend cells "$x,$y"
    }
  }
  return $cells
}

set index 0
set grid [dict create]
set areas [dict create]
puts $output "markers [$category getMarkerCount]"
foreach kind [$category getMarkerCategories] {
  foreach marker [$kind getMarkers] {
    set box [$marker getBBox]
    set layer [[$marker getTechLayer] getName]
    set area [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    dict set areas $index $area
    foreach cell [cells_of {*}[lrange $area 1 end]] {
      dict lappend grid $cell $index
    }
    puts $output "marker $index {[$kind getName]} $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr index
  }
}

# writes a shape once for each marker area on its layer that it meets
proc note {layer x0 y0 x1 y1 what} {
  global grid areas output
  set found {}
  foreach cell [cells_of $x0 $y0 $x1 $y1] {
    if {![dict exists $grid $cell]} {
      continue
    }
    foreach index [dict get $grid $cell] {
      if {$index in $found} {
        continue
      }
      lassign [dict get $areas $index] area_layer ax0 ay0 ax1 ay1
      if {$area_layer eq $layer && $x0 <= $ax1 && $ax0 <= $x1 && $y0 <= $ay1 && $ay0 <= $y1} {
        lappend found $index
        puts $output "shape $index $what $layer $x0 $y0 $x1 $y1"
      }
    }
  }
}

# routed nets: wires and via pads. The path iterator skips the router's patches (RECT), so the classifier
# takes them from the DEF
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            note [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
              [expr {$y + [$box yMax]}] [list net $name via [$via getName]]
          }
        }
      } else {
        note [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [list net $name wire -]
      }
    }
  }
}

# supply straps, rails and stacks
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set x [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            note [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
              [expr {$y + [$box yMax]}] [list supply [$net getName] via [$via getName]]
          }
        }
      } else {
        note [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
          [list supply [$net getName] wire -]
      }
    }
  }
}

# cells: pin shapes with their nets, and obstructions
proc placed {inst geometry} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set x [$box xMin]
  set y [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
    MX {return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
    MY {return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
    R180 {
      return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] \
        [expr {$y + $height - $y0}]]
    }
    default {error "[$inst getName]: orientation [$inst getOrient] not handled"}
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near {}
  foreach cell [cells_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {[dict exists $grid $cell]} {
      set near 1
      break
    }
  }
  if {$near eq ""} {
    continue
  }
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net ne "NULL" ? [$net getName] : "-"}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        note [$layer getName] {*}[placed $inst $geometry] \
          [list pin [$inst getName] [$master getName] [[$iterm getMTerm] getName] $net_name]
      }
    }
  }
  foreach geometry [$master getObstructions] {
    set layer [$geometry getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    note [$layer getName] {*}[placed $inst $geometry] [list obstruction [$inst getName] [$master getName] - -]
  }
}

# the block's own obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL"} {
    note [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list blockage - - - -]
  }
}
puts $output "end"
close $output
