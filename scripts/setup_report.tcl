source flow/settings.tcl
set database $::env(SETUP_DB)
set spef $::env(SETUP_SPEF)
set report_file $::env(SETUP_REPORT)
set near_critical 50.0

proc stop {text} {
  puts "setup report failed: $text"
  exit 1
}

# SETUP_SPEF=placement times a placed database on placement estimates
set estimated [expr {$spef eq "placement"}]
foreach path [expr {$estimated ? [list $database] : [list $database $spef]}] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}

# the grade's late cell derates, taken apart into on-chip variation and aging
set variation_cells 1.05
set variation_macros 1.10
set aging 1.06
set channel [open grade/long_life.tcl]
set grade [read $channel]
close $channel
set late_derates {}
foreach line [split $grade \n] {
  if {[regexp {^\s*set_timing_derate\s+-late\s+-cell_delay\s+(\S+)\s*(.*)$} $line -> factor objects]} {
    dict set late_derates [string trim $objects] $factor
  }
}
set macro_objects "\[get_lib_cells */$macro_master\]"
if {[lsort [dict keys $late_derates]] ne [lsort [list {} $macro_objects]]} {
  stop "grade/long_life.tcl has late cell derates on [dict keys $late_derates], expected one for all cells and one on $macro_objects"
}
foreach {objects variation} [list {} $variation_cells $macro_objects $variation_macros] {
  set factor [dict get $late_derates $objects]
  if {![string is double -strict $factor] || abs($factor - $variation * $aging) > 0.0005} {
    stop "the grade's late cell derate [string trim "$factor $objects"] is not $variation on-chip variation times $aging aging"
  }
}

# slow corner, one corner in the session
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set unlinked {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins && [llength [get_lib_cells -quiet $master_name]] == 0} {
    lappend unlinked $master_name
  }
}
if {[llength $unlinked]} {
  stop "no slow Liberty for [join $unlinked {, }]"
}

# the port budgets follow the mean clock arrival, so the parasitics come before the constraints; they are
# read once more after them, since a load set after the SPEF is timed wrongly until it is read again
if {$estimated} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built [expr {!$estimated}]
read_sdc constraints/func.sdc
if {!$estimated} {
  set_propagated_clock [all_clocks]
}
if {$estimated} {
  estimate_parasitics -placement
  set annotation ""
} else {
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
}

# every driver with a load has parasitics
set unannotated 0
set loaded_unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "parasitic annotation line not parsed: $line"
  }
  incr unannotated
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded_unannotated [get_full_name $pin]
  }
}
if {[llength $loaded_unannotated]} {
  stop "[llength $loaded_unannotated] loaded drivers have no parasitics in $spef, first [lindex $loaded_unannotated 0]"
}

# startpoints and endpoints of the groups
set flops {}
set macros {}
set macro_clocks {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] eq $macro_master} {
    lappend macros $cell
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend macro_clocks $pin
      }
    }
  } else {
    lappend flops $cell
  }
}
if {[llength $flops] == 0 || [llength $macros] == 0 || [llength $macro_clocks] != [llength $macros]} {
  stop "found [llength $flops] registers, [llength $macros] macros and [llength $macro_clocks] macro clock pins"
}
set inputs [all_inputs -no_clocks]

# the BDPCM decision units are g_bdpcm.g_unit[k].u_unit in the two BDPCM lanes; the tree builder's copies of
# their clock gates lose the dots and brackets (clone_N_u_lane_hor_g_bdpcm_g_unit_1__u_unit_...), so both forms
# are matched
set unit_pattern {^u_lane_[a-z]+\.g_bdpcm\.g_unit\[\d+\]\.u_unit\.}
set clone_pattern {^clone_\d+_u_lane_[a-z]+_g_bdpcm_g_unit_\d+__u_unit_}
set unit_registers {}
set unit_gates {}
set units {}
foreach cell $flops {
  set name [get_full_name $cell]
  if {[regexp $unit_pattern $name unit]} {
    lappend unit_registers $cell
    dict set units $unit 1
  }
}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate]} {
    continue
  }
  set name [get_full_name $cell]
  if {[regexp $unit_pattern $name] || [regexp $clone_pattern $name]} {
    lappend unit_gates $cell
  }
}
if {[dict size $units] == 0} {
  stop "no register matches the BDPCM decision units ($unit_pattern)"
}

# the quantizer's registers into the three lanes' registers, the wire that the region plan budgets
set quant_registers {}
set lane_registers {}
foreach cell $flops {
  set name [get_full_name $cell]
  if {[string match u_quant.* $name]} {
    lappend quant_registers $cell
  } elseif {[string match u_lane_* $name]} {
    lappend lane_registers $cell
  }
}
if {![llength $quant_registers] || ![llength $lane_registers]} {
  stop "found [llength $quant_registers] quantizer and [llength $lane_registers] lane registers"
}

# worst path to each endpoint, over the timer's own path groups
set path_limit 1000000
proc endpoint_slacks {args} {
  set slacks {}
  set path_ends [find_timing_paths -path_delay max -group_path_count $::path_limit -endpoint_path_count 1 {*}$args]
  if {[llength $path_ends] >= $::path_limit} {
    stop "more than $::path_limit paths for $args"
  }
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      stop "no slack at $name"
    }
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack [get_property $path_end startpoint] $endpoint]
    }
  }
  return $slacks
}

foreach cell $flops {
  dict set flop_names [get_full_name $cell] 1
}

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::macro_master} {
    return macro
  }
  if {[dict exists $::flop_names [get_full_name $cell]]} {
    return register
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    return gate
  }
  return other
}

proc keep_kind {slacks kinds} {
  dict filter $slacks script {name entry} {expr {[endpoint_kind [lindex $entry 2]] in $kinds}}
}

proc kind_counts {slacks} {
  set counts {register 0 gate 0 other 0}
  dict for {name entry} $slacks {
    dict incr counts [endpoint_kind [lindex $entry 2]]
  }
  return $counts
}

set groups {
  reg2reg  "register to register"
  in2reg   "input to register"
  reg2out  "register to output"
  into     "into the SRAMs"
  out      "out of the SRAMs"
  bdpcm    "BDPCM recurrence"
  quant    "quantizer to lanes"
}
set estimates {into out}

proc group_slacks {} {
  set from_flops [endpoint_slacks -from $::flops]
  set from_inputs [endpoint_slacks -from $::inputs]
  dict set result reg2reg [keep_kind $from_flops {register gate other}]
  dict set result in2reg [keep_kind $from_inputs {register gate other}]
  dict set result reg2out [keep_kind $from_flops port]
  dict set result into [endpoint_slacks -to $::macros]
  dict set result out [endpoint_slacks -from $::macro_clocks]
  dict set result bdpcm [endpoint_slacks -from $::unit_registers -to [concat $::unit_registers $::unit_gates]]
  dict set result quant [endpoint_slacks -from $::quant_registers -to $::lane_registers]
  dict set result feedthrough [keep_kind $from_inputs port]
  return $result
}

proc summarize {slacks} {
  set worst ""
  set total 0.0
  set failing 0
  set near 0
  dict for {name entry} $slacks {
    set slack [lindex $entry 0]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst $entry
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    } elseif {$slack < $::near_critical} {
      incr near
    }
  }
  list [dict size $slacks] $worst $total $failing $near
}

proc summary_table {all_slacks} {
  set lines {}
  lappend lines [format "%-22s %9s %9s %10s %8s %14s" group endpoints "WNS ps" "TNS ps" failing near-critical]
  dict for {key title} $::groups {
    lassign [summarize [dict get $all_slacks $key]] count worst total failing near
    if {$count == 0} {
      stop "no path in the group $title"
    }
    if {$key in $::estimates} {
      append title " (est.)"
    }
    lappend lines [format "%-22s %9d %9.1f %10.1f %8d %14d" $title $count [lindex $worst 0] $total $failing $near]
  }
  return $lines
}

# with the grade's derates
set report {}
lappend report "setup timing in function at the slow corner (SS), with the long-life grade's derates"
lappend report "database $database"
if {$estimated} {
  lappend report "parasitics estimated from the placement"
  lappend report "constraints constraints/func.sdc, clocks ideal"
} else {
  lappend report "parasitics $spef ($unannotated drivers without parasitics, none of them loaded)"
  lappend report "constraints constraints/func.sdc, clocks propagated"
}
foreach clock [all_clocks] {
  lappend report [format "clock %-5s period %.0f ps" [get_name $clock] [get_property $clock period]]
}
lappend report "late cell derate [dict get $late_derates {}] ($variation_cells on-chip variation times $aging aging),\
  $macro_master [dict get $late_derates $macro_objects] ($variation_macros times $aging)"
lappend report ""

set aged [group_slacks]
lappend report "summary with aging"
lappend report {*}[summary_table $aged]
lappend report ""
lappend report "slack in ps, endpoint by endpoint; TNS sums the failing endpoints; near-critical counts slack from 0 to under\
  [format %.0f $near_critical] ps"
lappend report "register to register includes the BDPCM recurrence, and leaves out the SRAMs"
foreach key {reg2reg in2reg} {
  set counts [kind_counts [dict get $aged $key]]
  lappend report "[dict get $groups $key]: [dict get $counts register] register data pins, [dict get $counts gate] clock gate\
    enables, [dict get $counts other] pins of other cells"
}
set unit_lanes {}
foreach unit [lsort [dict keys $units]] {
  regexp {^(.*\.g_unit)\[(\d+)\]} $unit -> lane index
  dict lappend unit_lanes $lane $index
}
set unit_names [lmap {lane indices} $unit_lanes {format "%s\[%s\].u_unit" $lane [join [lsort -integer $indices] ,]}]
lappend report "BDPCM recurrence: from the [llength $unit_registers] registers of the [dict size $units] decision units\
  [join $unit_names { and }] to those registers and the units' [llength $unit_gates] clock gates"
set crossing {}
dict for {name entry} [dict get $aged bdpcm] {
  lassign $entry slack startpoint endpoint
  regexp $unit_pattern [get_full_name $startpoint] start_unit
  set end_unit ""
  regexp $unit_pattern [get_full_name $endpoint] end_unit
  if {$end_unit ne "" && $end_unit ne $start_unit} {
    dict set crossing $name $entry
  }
}
if {[dict size $crossing]} {
  lassign [summarize $crossing] count worst
  lappend report [format "BDPCM endpoints whose worst path starts in another unit: %d, worst %.1f ps (%s to %s)" $count \
    [lindex $worst 0] [get_full_name [lindex $worst 1]] [get_full_name [lindex $worst 2]]]
} else {
  lappend report "BDPCM endpoints whose worst path starts in another unit: none"
}
lappend report "(est.) estimate: $macro_master has a typical timing view only, taken at this corner with its own derates"
set feedthrough [dict size [dict get $aged feedthrough]]
if {$feedthrough} {
  lassign [summarize [dict get $aged feedthrough]] count worst
  lappend report [format "input to output, in no group: %d endpoints, worst %.1f ps" $count [lindex $worst 0]]
} else {
  lappend report "input to output: no path"
}
lappend report ""

# worst path of each group, delays derated as timed
lappend report "worst path of each group with aging; every delay below carries its derate"
dict for {key title} $groups {
  lassign [summarize [dict get $aged $key]] count worst
  lassign $worst slack startpoint endpoint
  set from $startpoint
  if {![get_property $startpoint is_port]} {
    set from [get_cells -of_objects $startpoint]
  }
  with_output_to_variable path {report_checks -path_delay max -from $from -to $endpoint -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins} -digits 1}
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> reported]} {
    stop "no path reported for the group $title"
  }
  if {abs($reported - $slack) > 0.06} {
    stop "the worst path of $title was reported with slack $reported ps, not [format %.1f $slack]"
  }
  lappend report ""
  lappend report [format "== %s%s: slack %.1f ps, %s to %s" $title [expr {$key in $estimates ? " (estimate)" : ""}] \
    $slack [get_full_name $startpoint] [get_full_name $endpoint]]
  lappend report [string trimright $path]
}
lappend report ""

# on-chip variation alone
set_timing_derate -late -cell_delay $variation_cells
set_timing_derate -late -cell_delay $variation_macros [get_lib_cells */$macro_master]
set variation [group_slacks]
set aged_worst [lindex [summarize [dict get $aged reg2reg]] 1 0]
set variation_worst [lindex [summarize [dict get $variation reg2reg]] 1 0]
if {$variation_worst <= $aged_worst} {
  stop "register to register slack did not grow without aging ($aged_worst ps aged, $variation_worst ps), so the derates were not set again"
}
lappend report "summary with on-chip variation alone (late cell derate $variation_cells, $macro_master $variation_macros)"
lappend report {*}[summary_table $variation]
lappend report ""
lappend report "cost of the aging derate"
lappend report [format "%-22s %10s %10s %8s %10s %10s" group "WNS aged" "WNS OCV" cost "failing" "near"]
dict for {key title} $groups {
  lassign [summarize [dict get $aged $key]] count worst_aged total_aged failing_aged near_aged
  lassign [summarize [dict get $variation $key]] count worst_variation total_variation failing_variation near_variation
  set aged_slack [lindex $worst_aged 0]
  set variation_slack [lindex $worst_variation 0]
  if {$key in $estimates} {
    append title " (est.)"
  }
  lappend report [string trimright [format "%-22s %10.1f %10.1f %8.1f %4d -> %-3d %4d -> %-3d" $title $aged_slack $variation_slack \
    [expr {$variation_slack - $aged_slack}] $failing_variation $failing_aged $near_variation $near_aged]]
}
lappend report "cost is the WNS lost to aging in ps; failing and near-critical endpoints go from on-chip variation alone to aged"

set channel [open $report_file.part w]
puts $channel [join $report \n]
close $channel
file rename -force $report_file.part $report_file
puts "setup report written to $report_file"
