source flow/settings.tcl
set out $::env(STAGE_DIR)
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/flow.sdc
set_dont_use $dont_use

# cell area, counting each flop at the size of its scan twin
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] -> suffix]} {
    set twin [[ord::get_db] findMaster SDFH$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / 1e3}]
set macro_height [expr {[$macro getHeight] / 1e3}]

# four level columns with their channels must fit the south-east quarter
set least_width [expr {2 * (4 * ($macro_width + $pin_channel) + $pin_channel)}]
if {$core_width < $least_width} {
  error "core box width $core_width um is under the $least_width um that the level macro columns need"
}

lassign $core_box x0 y0 x1 y1
lassign $die_corner die_width die_height
lassign $notch_corner die_notch_x die_notch_y
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]
# the fixed numbers must agree with each other: box size, margins, and the notch at the box's centre plus the margin
foreach {what got want} [list "core width" [expr {$x1 - $x0}] $core_width "core height" [expr {$y1 - $y0}] $core_height \
  "east margin" [expr {$die_width - $x1}] $core_margin "north margin" [expr {$die_height - $y1}] $core_margin \
  "notch x" $die_notch_x [expr {$xm + $core_margin}] "notch y" $die_notch_y [expr {$ym + $core_margin}]] {
  if {abs($got - $want) > 0.0005} {
    error "outline numbers disagree: $what is $got, expected $want"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_height 0 $die_height] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $ym $xm $ym $xm $y1 $x0 $y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl

source flow/macros.tcl
source flow/pins.tcl

# taps; the halo clears the pin channels of rows, and row pieces under 14 um beside a macro would get no tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

source flow/pdn_$supply_grid.tcl
source flow/scan_swap.tcl
global_connect

# starting utilization: cells at scan-flop size, taps and macros over the L's core
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set l_core [expr {0.75 * $core_width * $core_height}]
set report [open $out/outline.rpt w]
puts $report [format "cell area %.1f um2 (flops at scan size), tap area %.1f um2, macro area %.1f um2" $cell_area $tap_area $macro_area]
puts $report [format "core box %.3f x %.3f um (fixed), L core %.1f um2, starting utilization %.2f%% (planned %.0f%%)" \
  $core_width $core_height $l_core [expr {100 * ($cell_area + $tap_area + $macro_area) / $l_core}] [expr {100 * $utilization}]]
puts $report [format "die %.3f x %.3f um, notch corner %.3f %.3f" $die_width $die_height $die_notch_x $die_notch_y]
close $report

write_db $out/$top.odb
write_def $out/$top.def
