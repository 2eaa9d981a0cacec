# Probe partition macros and pins

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../top/outline.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($micron)}]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]

# Find the bank macros
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected 4 bank macros, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($micron)}]

# Lay the banks along the south edge in two facing pairs
# Each pair faces its pins into one channel that holds the bank registers.
set channel 14.04
set spare [expr {$core_width - 4 * $macro_width - 2 * $channel}]
if {$spare < 20.0} {
  set channel [expr {max(8.64, ($core_width - 4 * $macro_width - 20.0) / 2)}]
  set spare [expr {$core_width - 4 * $macro_width - 2 * $channel}]
}
set gap [snap [expr {$spare / 2}] $x_step]
# Keep the bank's lower edge on the 0.048 um M4 track pitch, since its pins sit on M4 tracks
# only then and the router finds no access to them otherwise.
set x [expr {ceil($core_x / $x_step) * $x_step}]
set bank_y [expr {ceil($core_y / 0.048 - 1e-6) * 0.048}]
foreach name $banks orient {MY R0 MY R0} step [list $channel $gap $channel 0] {
  place_macro -macro_name $name -location [list [snap $x $x_step] $bank_y] -orientation $orient -exact
  puts [format "bank %s at x %.3f %s" $name [snap $x $x_step] $orient]
  set x [expr {$x + $macro_width + $step}]
}
puts [format "pair channels %.2f um, gap between pairs %.2f um, east margin %.2f um" \
  $channel $gap [expr {$core_x + $core_width - $x}]]

# Gather every pin at the channel end of the spine edge, on M6
# The top flips one pair in y, so this end faces the channel between the pairs in all four
# copies, level with the top's logic at the centre of the spine. The pins reach 0.24 um into
# the partition so that the top's vias land on them whole. At the default length the vias
# stood over the abstract's M6 obstruction and shorted to it.
set die_height [expr {[[$block getDieArea] dy] / double($micron)}]
set pin_top [expr {$die_height - 2.0}]
set pin_bottom [expr {$pin_top - $pin_span}]
set_pin_length -hor_length 0.24 -ver_length 0.24
set_io_pin_constraint -pin_names [get_ports *] -region right:$pin_bottom-$pin_top
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2

check_macros
save_stage 2_macros_pins
