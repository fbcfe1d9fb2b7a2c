foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set tech [ord::get_db_tech]
foreach {name ohms} $::env(EXTRACT_CUTS) {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extraction written to $::env(EXTRACT_SPEF)"
