add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M8 and M9 straps, and the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# each M8 strap lies midway between two rails, narrow enough to clear the stacks on both; centred on a rail of
# its own net, it left that rail and its neighbours of the same net without stacks, and the grid builder stopped.
# At 80 nm its ends took the deck's 80 nm spacing to the stacks' pads, 75 nm away
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing [expr {$grid_m8_pair - $grid_m8_width}] \
  -pitch $grid_m8_pitch -offset $grid_m8_first

# M9 straps in sets by column: dense over the macros, which are fed only from M9, and coarse over the rows
foreach {offset pitch count} $grid_m9_sets {
  add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -spacing [expr {$grid_m9_pair - $grid_m9_width}] \
    -pitch $pitch -offset $offset -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}

# one cut a level from M9 to each rail: a rail takes one V2 cut, and arrays at V3 to V5 need pads wider than
# the tracks that they would cut. The pads stay at the rail's height: moved onto an M6 track, the M6 and M7
# pads left the V7 cut 9 nm from the M7 pad's edge, under the deck's 11 nm
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# one V8 cut where M9 crosses an M8 strap, so that a strap trimmed at the M9 strap's edge still encloses it
add_pdn_connect -grid core -layers {M8 M9} -max_rows 1 -max_columns 1

# macros: every M9 strap that crosses a macro is stacked to each M4 bar of its net; M8 runs along the bars
# and would draw pads across M5 and M7 the whole bar long, so it does not join them
define_pdn_grid -name macros -macro -cells $macro_master -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen

# the platform gives M8 and M9 no resistance, which stops the grid analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
