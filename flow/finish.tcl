source flow/stage.tcl
source flow/extraction.tcl
set ::clock_tree_built 1

# every row filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

# the fill must leave the routing as clean as the router did
drt::check_drc -output_file $out/drc.rpt
set channel [open $out/drc.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel

# layout and netlist, taps, fill and decap included
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# parasitics, and the timing that they give
extract_routed $out/$top.spef
read_spef $out/$top.spef
read_constraints
report_stage $out/figures.rpt
set report [open $out/figures.rpt a]
puts $report "router rule markers after fill $markers"
close $report
