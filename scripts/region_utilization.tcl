source flow/settings.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set xm [expr {([$core xMin] + [$core xMax]) / 2}]
set ym [expr {([$core yMin] + [$core yMax]) / 2}]

proc quarter_of {x y} {
  global xm ym
  expr {$y >= $ym ? ($x < $xm ? "north-west" : "north-east") : ($x < $xm ? "south-west" : "south-east")}
}

# free rows by quarter; rows in the south half run across both quarters
set rows [dict create north-west 0.0 south-west 0.0 south-east 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {double([$box dy]) / $dbu}]
  set west [expr {max(0, min([$box xMax], $xm) - [$box xMin])}]
  set east [expr {max(0, [$box xMax] - max([$box xMin], $xm))}]
  foreach {width x} [list $west [$box xMin] $east [$box xMax]] {
    if {$width > 0} {
      set quarter [quarter_of [expr {$x == [$box xMin] ? $x : $x - 1}] [$box yCenter]]
      dict set rows $quarter [expr {[dict get $rows $quarter] + $width * $height / $dbu}]
    }
  }
}

# cells and taps by quarter, and by unit
set used [dict create north-west 0.0 south-west 0.0 south-east 0.0]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set quarter [quarter_of [$box xCenter] [$box yCenter]]
  dict set used $quarter [expr {[dict get $used $quarter] + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set unit taps
  } elseif {![string match u_* $unit]} {
    set unit "top level"
  }
  dict set units [list $unit $quarter] [expr {([dict exists $units [list $unit $quarter]] ? [dict get $units [list $unit $quarter]] : 0.0) + $area}]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-12s %10s %10s %6s" quarter "rows um2" "cells um2" "use"]
foreach quarter {north-west south-west south-east} {
  puts $report [format "%-12s %10.1f %10.1f %5.1f%%" $quarter [dict get $rows $quarter] [dict get $used $quarter] \
    [expr {100 * [dict get $used $quarter] / [dict get $rows $quarter]}]]
}
puts $report ""
puts $report [format "%-24s %10s %10s %10s" unit north-west south-west south-east]
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
  set line [format "%-24s" $unit]
  foreach quarter {north-west south-west south-east} {
    set key [list $unit $quarter]
    append line [format " %10.1f" [expr {[dict exists $units $key] ? [dict get $units $key] : 0.0}]]
  }
  puts $report $line
}
close $report
