# each DFFHQN becomes the SDFH of its size and threshold, which stores the same QN; SE goes to
# scan_en and SI takes D for now, so the flop keeps its function in either state of scan_en.
# odb refuses swapMaster between masters with different pins, so the flop is rebuilt under its own name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFH$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan flops swapped in: $swapped"
