proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}

# ports spread evenly over a stretch of one edge, on the tracks of their layer, reaching inwards
proc place_along {patterns layer edge from to} {
  global pin_tracks pin_depth
  set names [ports_named $patterns]
  set count [llength $names]
  if {$count == 0} {
    error "no ports match $patterns"
  }
  lassign [dict get $pin_tracks $layer] offset pitch width
  lassign $edge direction position inward
  set depth_centre [expr {$position + $inward * $pin_depth / 2}]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $direction {
      vertical {
        set location [list $depth_centre $along]
        set size [list $pin_depth $width]
      }
      horizontal {
        set location [list $along $depth_centre]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

set pin_tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set west {vertical 0 1}
set notch_west [list vertical $die_notch_x -1]
set notch_south [list horizontal $die_notch_y -1]
set south {horizontal 0 1}
set west_top [expr {$residual_bottom - $macro_halo_y - 2}]

# west edge: residual input beside its banks, then the clocks, the APB and scan
place_along {res_*} $edge_pin_layer $west $ym $west_top
if {$clock_pin_edge eq "notch"} {
  place_along {pclk} $clock_pin_layer $west [expr {$ym - 3}] $ym
} else {
  place_along {clk pclk} $clock_pin_layer $west [expr {$ym - 6}] $ym
}
place_along {rst_n presetn apb_*} $edge_pin_layer $west [expr {$ym - 40}] [expr {$ym - 6}]
place_along {scan_*} $edge_pin_layer $west [expr {$ym - 55}] [expr {$ym - 40}]

# notch: context load on its west side, level output on its floor, and clk in the corner below the context pins
place_along {ctx_*} $edge_pin_layer $notch_west [expr {$die_notch_y + 10}] [expr {$die_height - 10}]
if {$clock_pin_edge eq "notch"} {
  place_along {clk} $clock_pin_layer $notch_west [expr {$die_notch_y + 2}] [expr {$die_notch_y + 8}]
} elseif {$clock_pin_edge ne "west"} {
  error "clock_pin_edge is $clock_pin_edge, not west or notch"
}
place_along {lvl_*} $floor_pin_layer $notch_south [expr {$die_notch_x + 5}] [expr {$die_width - 5}]

# south edge under the south-east quarter: cost output
place_along {cost_*} $floor_pin_layer $south [expr {$xm + 5}] [expr {$x1 - 5}]
