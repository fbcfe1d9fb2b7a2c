source flow/settings.tcl
set aspect_target $aspect
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(CHECK_REPORT) w]

proc fail {text} {
  global failures report
  lappend failures $text
  puts $report "FAIL $text"
}

proc note {text} {
  global report
  puts $report "ok   $text"
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc near {a b} {
  expr {abs($a - $b) < 0.002}
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  expr {abs($steps - round($steps)) < 1e-6}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside_l {box} {
  global x0 y0 x1 y1 xm ym
  lassign $box bx0 by0 bx1 by1
  if {$bx0 < $x0 - 0.001 || $by0 < $y0 - 0.001 || $bx1 > $x1 + 0.001 || $by1 > $y1 + 0.001} {
    return 0
  }
  expr {!($bx1 > $xm + 0.001 && $by1 > $ym + 0.001)}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# outline: an L, the north-east quarter of a 1.5:1 core box cut away, with no rows in the notch
set die [lmap point [[$block getDieAreaPolygon] getPoints] {lmap value $point {um $value}}]
set die_xs [lsort -real -unique [lmap point $die {lindex $point 0}]]
set die_ys [lsort -real -unique [lmap point $die {lindex $point 1}]]
set core_box [$block getCoreArea]
set x0 [um [$core_box xMin]]
set y0 [um [$core_box yMin]]
set x1 [um [$core_box xMax]]
set y1 [um [$core_box yMax]]
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]
lassign {0 0 0} die_x0 die_notch_x die_x1
lassign {0 0 0} die_y0 die_notch_y die_y1
if {[llength $die] != 6 || [llength $die_xs] != 3 || [llength $die_ys] != 3 || [lsearch -exact $die [list [lindex $die_xs 2] [lindex $die_ys 2]]] >= 0} {
  fail "the die is not an L with its north-east corner cut away: $die"
} else {
  lassign $die_xs die_x0 die_notch_x die_x1
  lassign $die_ys die_y0 die_notch_y die_y1
  set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
  if {![near [expr {$die_notch_x - $x0}] [expr {$xm - $x0 + $core_margin}]] || ![near [expr {$die_notch_y - $y0}] [expr {$ym - $y0 + $core_margin}]]} {
    fail "the notch corner $die_notch_x $die_notch_y is not the core box's centre $xm $ym plus the margin"
  } elseif {abs($aspect - $aspect_target) > 0.02} {
    fail [format "core box is %.3f:1, planned %.1f:1" $aspect $aspect_target]
  } else {
    note [format "L outline, core box %.2f x %.2f um (%.3f:1), notch from %.2f %.2f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $aspect $die_notch_x $die_notch_y]
  }
}
set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $xm + 0.001 && [um [$box yMax]] > $ym + 0.001} {
    incr notch_rows
  }
}
if {$notch_rows} {
  fail "$notch_rows rows reach into the notch"
}

# utilization of the L: cells, taps and macros over the core polygon, at the start (the floorplan, scan flops
# swapped in), after placement and, where the layout is routed, after routing
proc l_utilization {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> unit]} {
    error "$def_file: no UNITS line"
  }
  set xs {}
  set ys {}
  foreach {- x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $text] {
    lappend xs $x [expr {$x + $count * $step}]
    lappend ys $y
  }
  if {![regexp {COMPONENTS (\d+) ;(.*?)END COMPONENTS} $text -> count components] || [llength $xs] == 0} {
    error "$def_file: no rows or no components section"
  }
  set height [expr {$::row_height * $unit}]
  set used 0.0
  set found 0
  foreach {- master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
    incr found
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "$def_file: unknown master $master"
    }
    if {[$cell getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* $master]} {
      set used [expr {$used + double([$cell getWidth]) * [$cell getHeight] / $unit / $unit}]
    }
  }
  if {$found != $count} {
    error "$def_file: read $found of $count components"
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] + $height - [tcl::mathfunc::min {*}$ys]}]
  list $used [expr {0.75 * $width * $tall / $unit / $unit}]
}

set l_area [expr {0.75 * ($x1 - $x0) * ($y1 - $y0)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
lassign $utilization_window lowest highest
if {![info exists ::env(FLOORPLAN_DEF)] || ![file exists $::env(FLOORPLAN_DEF)]} {
  fail "no floorplan DEF to take the starting utilization from"
} else {
  lassign [l_utilization $::env(FLOORPLAN_DEF)] used area
  set start [expr {$used / $area}]
  if {$start < $lowest || $start > $highest} {
    fail [format "starting utilization of the L %.1f%% (%.0f of %.0f um2) is outside %.0f%% to %.0f%%" \
      [expr {100 * $start}] $used $area [expr {100 * $lowest}] [expr {100 * $highest}]]
  } else {
    note [format "starting utilization of the L %.1f%% (%.0f of %.0f um2), window %.0f%% to %.0f%%" \
      [expr {100 * $start}] $used $area [expr {100 * $lowest}] [expr {100 * $highest}]]
  }
}
set stages [list placed [file rootname $::env(PLACED_DB)].def]
if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne ""} {
  lappend stages routed $::env(ROUTED_DEF)
}
foreach {stage def_file} $stages {
  lassign [l_utilization $def_file] used area
  set utilization [expr {$used / $area}]
  if {$utilization > 0.70} {
    fail [format "%s utilization of the L %.1f%% is over its 70%% cap" $stage [expr {100 * $utilization}]]
  } else {
    note [format "%s utilization of the L %.1f%% (%.0f of %.0f um2, fill and decap aside), cap 70%%" $stage \
      [expr {100 * $utilization}] $used $area]
  }
}

# macros: inside the L, on their grid, R0, MY or MX, apart, placed as planned
set macro_master_db [[ord::get_db] findMaster $macro_master]
set expected_macros 12
if {[llength $macros] != $expected_macros} {
  fail "[llength $macros] macros, expected $expected_macros"
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign $box bx0 by0 bx1 by1
  set orientation [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {![inside_l $box]} {
    fail "$name at $box is outside the L core"
  }
  set grid_y $by0
  if {$orientation eq "MX"} {
    set grid_y [expr {$by0 + $mirror_shift}]
  }
  if {![on_grid $bx0 $macro_grid_x] || ![on_grid $grid_y $macro_grid_y]} {
    fail "$name at $bx0 $by0 is off the macro grid $macro_grid_x x $macro_grid_y"
  }
  if {[string match $residual_pattern $name]} {
    set edge_column [near $bx0 $x0]
    set wanted [expr {$edge_column ? "MY" : "R0"}]
    if {$orientation ne $wanted} {
      fail "$name is $orientation, the residual [expr {$edge_column ? {edge} : {inner}}] column wants $wanted"
    }
    if {$bx1 > $xm || $by0 < $ym} {
      fail "$name at $box is outside the north-west quarter"
    }
  } elseif {[string match $level_pattern $name]} {
    if {$orientation ne "MX"} {
      fail "$name is $orientation, the level columns want MX"
    }
    if {$bx0 < $xm || $by1 > $ym + 0.001 || $by1 < $ym - [um [$macro_master_db getHeight]] - $macro_grid_y - $macro_stack_gap} {
      fail "$name at $box is not in the top of the south-east quarter"
    }
  } else {
    fail "$name matches neither macro group"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_of $other]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
note "[llength $macros] macros checked for place, grid and orientation"

# keep-outs: no cell within the halo of a macro, and the pin channels free
set halo_failures 0
foreach macro $macros {
  lassign [box_of $macro] mx0 my0 mx1 my1
  set keepout [list [expr {$mx0 - $macro_halo_x + 0.001}] [expr {$my0 - $macro_halo_y + 0.001}] \
    [expr {$mx1 + $macro_halo_x - 0.001}] [expr {$my1 + $macro_halo_y - 0.001}]]
  set channel [list [expr {$mx0 - $pin_channel + 0.001}] [expr {$my0 + 0.001}] [expr {$mx0 - 0.001}] [expr {$my1 - 0.001}]]
  if {[$macro getOrient] eq "MY"} {
    set channel [list [expr {$mx1 + 0.001}] [expr {$my0 + 0.001}] [expr {$mx1 + $pin_channel - 0.001}] [expr {$my1 - 0.001}]]
  }
  foreach cell $cells {
    set box [box_of $cell]
    if {[overlap $box $keepout] || [overlap $box $channel]} {
      incr halo_failures
      if {$halo_failures <= 10} {
        fail "[$cell getName] at $box lies in the keep-out or pin channel of [$macro getName]"
      }
    }
  }
}
if {$halo_failures == 0} {
  note "no cell in a macro keep-out ($macro_halo_x x $macro_halo_y um) or pin channel ($pin_channel um)"
} elseif {$halo_failures > 10} {
  fail "[expr {$halo_failures - 10}] more cells in keep-outs or channels"
}

# pins by interface
# clk enters on the west edge, or at the notch's inner corner where the level sets clock_pin_edge to notch
set sides [dict create west {res_* apb_* pclk rst_n presetn scan_*} notch_west {ctx_*} notch_south {lvl_*} \
  south {cost_*}]
set layers [dict create west [list $edge_pin_layer $clock_pin_layer] notch_west [list $edge_pin_layer] \
  notch_south [list $floor_pin_layer] south [list $floor_pin_layer]]
switch $clock_pin_edge {
  west { dict lappend sides west clk }
  notch {
    dict lappend sides notch_west clk
    dict lappend layers notch_west $clock_pin_layer
  }
  default { fail "clock_pin_edge is $clock_pin_edge, not west or notch" }
}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    fail "port $name has no planned side or no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set bx0 [um [$box xMin]]
      set by0 [um [$box yMin]]
      set bx1 [um [$box xMax]]
      set by1 [um [$box yMax]]
      switch $side {
        west { set placed [near $bx0 $die_x0] }
        notch_west { set placed [expr {[near $bx1 $die_notch_x] && $by0 >= $die_notch_y}] }
        notch_south { set placed [expr {[near $by1 $die_notch_y] && $bx0 >= $die_notch_x}] }
        south { set placed [expr {[near $by0 $die_y0] && $bx0 >= $xm}] }
      }
      if {!$placed} {
        fail "port $name at $bx0 $by0 $bx1 $by1 is not on the $side edge"
      }
      if {$layer ni [dict get $layers $side]} {
        fail "port $name is on $layer, the $side edge takes [dict get $layers $side]"
      }
    }
  }
  incr pin_count
}
note "$pin_count ports on their planned edges and layers"

# routing layers: signals within M1 to M7, clock trunks on M5 and M6
set tech [ord::get_db_tech]
set signal_bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set signal_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_bottom [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_top [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
if {$signal_top ne "M7" || [$block getMinRoutingLayer] < 1} {
  fail "signal routing $signal_bottom-$signal_top, planned within M1-M7 up to M7"
} else {
  note "signal routing $signal_bottom-$signal_top"
}
if {"$clock_bottom-$clock_top" ne "M5-M6"} {
  fail "clock trunks on $clock_bottom-$clock_top, planned M5-M6"
} else {
  note "clock trunks $clock_bottom-$clock_top"
}

# supplies: every supply pin of every instance on its net, and M9 block pins for both nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins of instances are not connected"
}
foreach net {VDD VSS} {
  set layers_found {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers_found [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers_found] ne "M9"} {
    fail "$net block pins are on '[lsort -unique $layers_found]', planned M9"
  }
}
if {$open_supplies == 0} {
  note "supply pins connected, block supply pins on M9"
}

close $report
if {[llength $failures]} {
  puts "floorplan check failed:\n[join $failures \n]"
  exit 1
}
puts "floorplan check passed"
