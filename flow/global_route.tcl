source flow/stage.tcl
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# the router finds the clock nets and the critical nets by the constraints
estimate_parasitics -placement
read_constraints

# set_routing_layers -clock leaves the nets into clock gates on the signal layers, where M7 took 2% of the
# trunk wire, so every trunk is held to the clock layers by name
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_net_kind $net] eq "trunk"} {
    lappend trunks [$net getName]
  }
}
if {[info commands hold_net_layers] eq ""} {
  puts "no hold_net_layers hook: [llength $trunks] clock trunks rely on set_routing_layers -clock alone"
} else {
  hold_net_layers $trunks $clock_routing_layers
}

log_begin $out/global_route.log
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion.rpt -verbose
log_end
estimate_parasitics -global_routing
read_constraints
report_stage $out/figures_routed.rpt
report_overflow $out/global_route.log $out/figures_routed.rpt

# repair on the global routes, then a fresh route of the repaired netlist, which takes a few seconds and
# clears the overflow that an incremental update left at the TS lane
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
log_begin $out/global_route_repaired.log
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/congestion_repaired.rpt -verbose
log_end
check_placement -verbose

estimate_parasitics -global_routing
report_stage $out/figures.rpt
report_overflow $out/global_route_repaired.log $out/figures.rpt
save_stage $out
