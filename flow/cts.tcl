source flow/stage.tcl
source flow/scan_order.tcl
read_constraints
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# the macros' clock pins stay on the tree: this builder balances them with the registers (393 to 417 ps
# against 391 to 418), while macros taken off and hung on register leaves afterwards came 75 to 130 ps late
# the skew and slew aims, and copies of the clock gates, each near its own registers, come from the tool's hook.
# The copies, with ICGx3 to ICGx5 free, took a level off most paths: 340 ps of insertion at SS on this stage's
# estimates, against 372 with the 273 gates of the RTL at ICGx2 and 357 with copies at ICGx2 alone
set_wire_rc -clock -layer $clock_trunk_layer
if {[info commands clock_tree_options] eq ""} {
  puts "no clock_tree_options hook: the tree has no skew or slew aim, and the clock gates are not copied"
  set tree_options {}
} else {
  set tree_options [clock_tree_options $clock_skew_target $clock_slew_target]
}
clock_tree_synthesis -buf_list $clock_cells {*}$tree_options
report_cts -out_file $out/cts.rpt

# chains follow the tree: each chain takes its flops leaf by leaf, so that a shift passes between
# branches of the tree only where it moves to the next leaf, which keeps the hold repair small
set left {}
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set present [chain_flops $chain]
    set groups {}
    foreach inst $present {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [concat [centre $inst] $inst]
    }
    set centres {}
    dict for {leaf members} $groups {
      set xs [lmap member $members {lindex $member 0}]
      set ys [lmap member $members {lindex $member 1}]
      lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $leaf]
    }
    set order {}
    foreach group [order_band $centres [expr {2 * $scan_column}]] {
      foreach member [serpentine [dict get $groups [lindex $group 2]] $scan_column 1] {
        lappend order [lindex $member 2]
      }
    }
    set head [[[lindex $present 0] findITerm SI] getNet]
    set tail [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    lappend left {*}[stitch $chain $head $order [$tail findITerm A]]
    puts "chain $chain: [llength $order] flops on [dict size $groups] leaves"
  }
}
puts "cells left without loads and removed: [sweep [lsort -unique $left]]"

# port budgets follow the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# the builder's slew aim binds its leaves alone, so trunk drivers are sized up until their loads read the
# load aim, or to the sharpest size. A trunk that a port drives has its load moved toward the port first, or
# where that does not mend it, a buffer of its own at the port.
# Nets are not split here, since a split adds a level and skew
proc slow_trunk_loads {aim} {
  dict filter [slow_clock_loads $aim] script {name pins} {
    expr {[clock_net_kind [[ord::get_db_block] findNet $name]] eq "trunk"}
  }
}
unset_case_analysis [get_ports scan_mode]
set report [open $out/clock_loads.rpt w]
set loads [slow_trunk_loads $clock_load_aim]
puts $report "trunk loads over $clock_load_aim ps after the tree: [llength [concat {*}[dict values $loads]]] on [dict size $loads] nets"
set port_nets [dict keys [dict filter $loads script {name pins} {expr {[[$block findNet $name] getFirstOutput] eq "NULL"}}]]
set moved_ports [lmap name $port_nets {expr {[move_clock_port_load [$block findNet $name] $clock_load_aim] ? $name : [continue]}}]
if {[llength $moved_ports]} {
  puts $report "load moved toward the port: [join $moved_ports {, }]"
  set port_nets [lmap name $port_nets {expr {$name in $moved_ports ? [continue] : $name}}]
  set loads [slow_trunk_loads $clock_load_aim]
}
upsize_clock_drivers $loads $clock_load_aim 1
if {[llength $port_nets]} {
  puts $report "given a buffer at the port: [join $port_nets {, }]"
}
estimate_parasitics -placement
set loads [slow_trunk_loads $clock_load_aim]
puts $report "after sizing their drivers: [llength [concat {*}[dict values $loads]]] on [dict size $loads] nets"
dict for {name pins} $loads {
  set output [[$block findNet $name] getFirstOutput]
  set driver [expr {$output eq "NULL" ? "port" : [[[$output getInst] getMaster] getName]}]
  puts $report [format "  %-60s %-22s %.1f ps" $name $driver [worst_load_slew $pins]]
}
close $report
set_case_analysis 0 [get_ports scan_mode]

# a buffer at a clock port moves every arrival of its clock by a level, so the port budgets are read again
if {[llength $port_nets]} {
  read_constraints
}

repair_electrical
report_stage $out/figures_tree.rpt

repair_timing -setup
repair_electrical
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $out/figures.rpt
save_stage $out
