proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc fix_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# residual banks: two columns of two in the north-west corner, pins facing the shared channel
set residual [macros_matching $residual_pattern]
if {[llength $residual] != 4} {
  error "expected 4 residual macros matching $residual_pattern, found [llength $residual]"
}
set top_y [snap_down [expr {$y1 - $macro_height}] $macro_grid_y]
set inner_x [snap_up [expr {$x0 + $macro_width + $pin_channel}] $macro_grid_x]
set residual_bottom [expr {$top_y - $macro_height - $macro_stack_gap}]
set residual_places [list \
  $x0 $top_y MY \
  $x0 $residual_bottom MY \
  $inner_x $top_y R0 \
  $inner_x $residual_bottom R0]
foreach name $residual {x y orientation} $residual_places {
  fix_macro $name $x $y $orientation
}

# level buffers: four columns of two under the notch, pins west into a channel each
set level [macros_matching $level_pattern]
if {[llength $level] != 8} {
  error "expected 8 level macros matching $level_pattern, found [llength $level]"
}
set top_y [snap_down [expr {$ym - $macro_height}] $macro_grid_y]
set column_x [snap_down [expr {$x1 - $macro_width}] $macro_grid_x]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set columns [linsert $columns 0 $column_x]
  set column_x [snap_down [expr {$column_x - $pin_channel - $macro_width}] $macro_grid_x]
}
set level_bottom [expr {$top_y - $macro_height - $macro_stack_gap}]
# mirrored top to bottom, so each clock pin sits at the macro's foot: from the top corner, the upper macro's
# clock pin was 46 um of wire from the nearest row, and that wire into the pin's 25 fF gave 58 ps of slew.
# Mirrored, the pins fall half an M4 pitch off their tracks, so the macros move down by that much
foreach {upper lower} $level x $columns {
  fix_macro $upper $x [expr {$top_y - $mirror_shift}] MX
  fix_macro $lower $x [expr {$level_bottom - $mirror_shift}] MX
}
