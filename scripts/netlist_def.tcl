source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $::env(NETLIST)
link_design $top
write_def $::env(DEF_FILE)
