# region plan: each listed unit is held to a quarter of the L; other cells may share the quarter
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_box x0 y0 x1 y1
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]
set quarters [dict create \
  north-west [list $x0 $ym $xm $y1] \
  south-west [list $x0 $y0 $xm $ym] \
  south-east [list $xm $y0 $x1 $ym]]

foreach {quarter units} $unit_regions {
  set region [odb::dbRegion_create $block $quarter]
  $region setRegionType $region_type
  lassign [dict get $quarters $quarter] bx0 by0 bx1 by1
  odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
    [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach unit $units {
      if {[string match $unit.* [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "region %s: %d cells of %s" $quarter $count $units]
}
