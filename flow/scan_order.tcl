proc excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# a U through a band: east along its lower half and back west along its upper half, each half
# in columns walked up and down in turn, so both ends lie at the west edge beside the scan ports
proc serpentine {items column direction} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set index [expr {$direction * int(floor($x / $column))}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

proc order_band {items column} {
  set by_y [lsort -real -index 1 $items]
  set half [expr {[llength $by_y] / 2}]
  concat [serpentine [lrange $by_y 0 [expr {$half - 1}]] $column 1] [serpentine [lrange $by_y $half end] $column -1]
}

# links head_net to the SI of each flop in order and the last QN to tail; returns the nets that SI and tail left
proc stitch {chain head_net order tail} {
  set block [ord::get_db_block]
  set left {}
  set previous $head_net
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend left [$si getNet]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $qn connect $previous
    }
    incr position
  }
  lappend left [$tail getNet]
  $tail disconnect
  $tail connect $previous
  return $left
}

# buffers and inverters left without loads go, back to the first cell that has other loads
proc sweep {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match TIE* $master]} {
        continue
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        lappend nets [$input getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# the flop whose QN reaches a pin through buffers and inverters, or the input port
proc chain_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# the flops of a chain in their present order, from scan_in to scan_out
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set successor {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![excluded [$inst getName]]} {
      dict set successor [chain_source [$inst findITerm SI]] $inst
    }
  }
  set order {}
  set current "scan_in\[$chain\]"
  while {[dict exists $successor $current]} {
    set inst [dict get $successor $current]
    lappend order $inst
    set current [$inst getName]
  }
  return $order
}
