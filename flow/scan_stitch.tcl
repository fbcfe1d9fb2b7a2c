source flow/stage.tcl
source flow/scan_order.tcl
read_constraints
set_routing_layers -signal $signal_layers
source grade/long_life_routing.tcl
set block [ord::get_db_block]

# scan flops by the clock port that reaches them through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
      lappend sinks $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# each clock's flops in bands of equal count from south to north, one chain a band
set left_out {}
set chain_orders {}
foreach {clock chains} $scan_chains {
  set flops {}
  foreach inst [lsort -unique [clock_sinks [[$block findBTerm $clock] getNet]]] {
    if {[excluded [$inst getName]]} {
      lappend left_out [$inst getName]
      continue
    }
    lappend flops [concat [centre $inst] $inst]
  }
  set flops [lsort -real -index 1 $flops]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set end [expr {$start + ([llength $flops] - $start) / $count}]
    set band [order_band [lrange $flops $start [expr {$end - 1}]] $scan_column]
    dict set chain_orders $chain [lmap item $band {lindex $item 2}]
    set start $end
    incr count -1
  }
}

# scan_in, each QN to the next SI, and the last QN into the scan_out buffer in place of its tie
set left {}
dict for {chain order} $chain_orders {
  set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  lappend left {*}[stitch $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $order [[$driver getInst] findITerm A]]
}
puts "cells left without loads and removed: [sweep [lsort -unique $left]]"

# scan inputs had no loads before, so they get their port buffers now
set dbu [$block getDbUnitsPerMicron]
foreach chain [dict keys $chain_orders] {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $port_buffer -net "scan_in\[$chain\]" -buffer_name input_buffer_scan_in_$chain \
    -net_name net_buffered_scan_in_$chain \
    -location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]]
}

estimate_parasitics -placement
repair_electrical
detailed_placement
check_placement -verbose

set report [open $out/chains.rpt w]
puts $report "synchronizer flops left out of the chains: [llength $left_out]"
foreach name [lsort $left_out] {
  puts $report "  $name"
}
dict for {chain order} $chain_orders {
  puts $report "chain $chain: [llength $order] flops"
}
close $report

report_stage $out/figures.rpt
save_stage $out
