source flow/stage.tcl
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl
set block [ord::get_db_block]

detailed_route -output_drc $out/drc_first.rpt -verbose 1

# one round of repair on extracted wires, since routing moves setup by some 25 ps from the global routes
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
report_stage $out/figures_first.rpt
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
set channel [open $out/drc.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel

# the kit has no antenna rules, so this is expected to find nothing
set antenna_violations [check_antennas -report_file $out/antenna.rpt]

# the router's patches are lost by extraction, so the layout is written first
save_stage $out

# clock wire by layer: trunks are the clock nets that reach no register or macro clock pin
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set kind [clock_net_kind $net]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      dict incr lengths "$kind [[$shape getTechLayer] getName]" [$shape getLength]
    }
  }
}

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
report_stage $out/figures.rpt

set dbu [$block getDbUnitsPerMicron]
set report [open $out/figures.rpt a]
puts $report "router violations $markers, antenna violations $antenna_violations"
foreach kind {trunk leaf} {
  set total 0
  foreach key [dict keys $lengths "$kind *"] {
    incr total [dict get $lengths $key]
  }
  foreach key [lsort [dict keys $lengths "$kind *"]] {
    set length [dict get $lengths $key]
    puts $report [format "clock %-5s wire on %-3s %9.1f um (%4.1f%%)" $kind [lindex $key 1] [expr {$length / double($dbu)}] [expr {100.0 * $length / $total}]]
  }
}
close $report
