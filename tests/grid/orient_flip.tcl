# Partitions flipped in y before the top grid

source flow/top/setup.tcl
read_db $::env(SOURCE_DIR)/2_macros_pins.odb
read_sdc $::env(SDC)

# Flip the north pair in place, u_probe0 to MX and u_probe1 to R180
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach name {u_probe0 u_probe1} orient {MX R180} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  place_macro -macro_name $name -location $location -orientation $orient -exact
  puts "$name placed $orient at $location"
}

save_stage 2_macros_pins
