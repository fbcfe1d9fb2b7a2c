# size, pin shapes and obstructions of a master: a cell swapped to another threshold keeps them, so its
# wires stay
proc footprint {name} {
  global footprints
  if {[info exists footprints] && [dict exists $footprints $name]} {
    return [dict get $footprints $name]
  }
  set master [[ord::get_db] findMaster $name]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$mterm getName] {*}[box_shape $box]]
      }
    }
  }
  # the implant layers differ between thresholds and hold no wires
  foreach box [$master getObstructions] {
    if {[$box isVia] || [[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend boxes [list obstruction {*}[box_shape $box]]
    }
  }
  dict set footprints $name [list [$master getWidth] [$master getHeight] [lsort $boxes]]
  return [dict get $footprints $name]
}

proc box_shape {box} {
  set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
  list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# base name and threshold tag of a kit cell, empty for a master of no known threshold
proc threshold_of {master} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base tag]} {
    return ""
  }
  list $base $tag
}

# taps, decaps and fill, which hold no logic
proc is_physical {inst} {
  global physical_cells
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return 1
  }
  foreach pattern $physical_cells {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}
