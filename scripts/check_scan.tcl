source flow/settings.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set failures {}
set report [open $::env(CHECK_REPORT) w]

proc fail {text} {
  global failures report
  lappend failures $text
  if {[llength $failures] <= 50} {
    puts $report "FAIL $text"
  }
}

proc note {text} {
  global report
  puts $report "ok   $text"
}

proc excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the source of a pin through buffers and inverters: {port NAME inversions} or {pin ITERM inversions};
# with through_gates, clock gates are passed from GCLK to CLK as well
proc source_of {iterm {through_gates 0}} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {$through_gates && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $driver $inversions]
    }
  }
  list none {} $inversions
}

# scan flops and the source of each SI
set flops {}
set left_out {}
set successor {}
set clock_of {}
set enable_faults 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  lassign [source_of [$inst findITerm SE]] kind source inversions
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
    incr enable_faults
    if {$enable_faults <= 10} {
      fail "SE of $name comes from $kind $source with $inversions inversions, not from scan_en"
    }
  }
  lassign [source_of [$inst findITerm CLK] 1] kind source
  dict set clock_of $name [expr {$kind eq "port" ? $source : "none"}]
  if {[excluded $name]} {
    lappend left_out $name
    continue
  }
  lappend flops $name
  lassign [source_of [$inst findITerm SI]] kind source inversions
  if {$kind eq "pin"} {
    if {[[$source getMTerm] getName] ne "QN" || [[$source getInst] findITerm SI] eq "NULL"} {
      fail "SI of $name comes from [[$source getInst] getName]/[[$source getMTerm] getName], not from a scan flop"
      continue
    }
    set source [[$source getInst] getName]
  } elseif {$kind ne "port"} {
    fail "SI of $name has no source"
    continue
  }
  if {[dict exists $successor $source]} {
    fail "$source feeds the SI of both [lindex [dict get $successor $source] 0] and $name"
    continue
  }
  dict set successor $source [list $name $inversions]
}
if {$enable_faults == 0} {
  note "scan_en reaches the SE of every one of [expr {[llength $flops] + [llength $left_out]}] scan flops, upright"
} elseif {$enable_faults > 10} {
  fail "[expr {$enable_faults - 10}] more SE pins not reached from scan_en"
}

# scan_en tree
set tree_cells 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      incr tree_cells
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
note "scan_en tree: $tree_cells buffers and inverters, largest fanout $widest"

# synchronizers
foreach name $left_out {
  if {[dict exists $successor $name]} {
    fail "synchronizer flop $name drives the chain into [lindex [dict get $successor $name] 0]"
  }
}
note "[llength $left_out] synchronizer flops left out of the chains"

# chains from scan_in to scan_out, one clock each
set chain_file [open $::env(CHAIN_LIST) w]
puts $chain_file "# chain position register inverted"
set on_chain {}
set lengths {}
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set length 0
    set parity 0
    set current "scan_in\[$chain\]"
    set clocks {}
    while {[dict exists $successor $current]} {
      lassign [dict get $successor $current] next inversions
      # each SDFH stores the inverse of its QN, so the stored value flips at every link but the first
      set parity [expr {($parity + $inversions + ($length > 0)) % 2}]
      puts $chain_file "$chain $length $next $parity"
      dict set clocks [dict get $clock_of $next] 1
      dict set on_chain $next $chain
      set current $next
      incr length
      if {$length > [llength $flops]} {
        fail "chain $chain loops"
        break
      }
    }
    set driver [$block findBTerm "scan_out\[$chain\]"]
    set out_iterm [[$driver getNet] getFirstOutput]
    lassign [source_of [[$out_iterm getInst] findITerm A]] kind source inversions
    if {$kind ne "pin" || [[$source getInst] getName] ne $current || [[$source getMTerm] getName] ne "QN"} {
      fail "scan_out\[$chain\] does not come from the last flop of chain $chain ($current)"
    }
    set out_parity [expr {($parity + 1 + $inversions + [string match INV* [[[$out_iterm getInst] getMaster] getName]]) % 2}]
    if {[dict keys $clocks] ne [list $clock]} {
      fail "chain $chain holds flops of [lsort [dict keys $clocks]], planned $clock alone"
    }
    if {$length == 0} {
      fail "chain $chain is empty"
    }
    dict lappend lengths $clock $length
    note "chain $chain on $clock: $length flops, scan_out [expr {$out_parity ? {inverted} : {upright}}] against the value shifted in"
  }
}
close $chain_file

# every other scan flop on exactly one chain, chains of one clock within one flop of each other
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing} {
  fail "$missing scan flops are on no chain"
}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    fail "chains on $clock differ by $spread flops ($counts)"
  } else {
    note "chains on $clock balanced ($counts)"
  }
}

if {[llength $failures] > 50} {
  puts $report "FAIL [llength $failures] faults in all, the first 50 listed"
}
close $report
if {[llength $failures]} {
  puts "scan check failed:\n[join [lrange $failures 0 19] \n]"
  exit 1
}
puts "scan check passed"
