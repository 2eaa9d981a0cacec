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
set ports [get_ports *]
set pin_count [llength $ports]

# Close the M6 tracks beside the straps to pins
# The grid stage lays M6 straps of both nets every half pitch from the core's lower edge. A pin
# keeps the spacing that the straps' width asks for (0.072 um at 0.288 um) from a strap's track,
# so that the top's wire into the pin never runs beside a strap end.
set m6 [[ord::get_db_tech] findLayer M6]
set pin_half [expr {[$m6 getWidth] / 2.0 / $micron}]
set strap_spacing [expr {[$m6 getSpacing [expr {round($probe_m6_width * $micron)}]] / double($micron)}]
set keep [expr {$probe_m6_width / 2 + $strap_spacing + $pin_half}]
set core_top [expr {[$core yMax] / double($micron)}]
set strap_y [expr {$core_y + $probe_m6_offset}]
set bands {}
while {$strap_y + $probe_m6_width / 2 <= $core_top + 1e-6} {
  if {$strap_y + $keep > $pin_bottom && $strap_y - $keep < $pin_top} {
    lappend bands [list [expr {$strap_y - $keep + 0.001}] [expr {$strap_y + $keep - 0.001}]]
  }
  set strap_y [expr {$strap_y + $probe_m6_pitch / 2}]
}

# Count the slots at every second free track and stop if the ports need more
set free_tracks 0
set slots 0
set last_track -2
set track_index 0
foreach track [[$block findTrackGrid $m6] getGridY] {
  set y [expr {$track / double($micron)}]
  incr track_index
  if {$y < $pin_bottom || $y > $pin_top} {
    continue
  }
  set clear 1
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    continue
  }
  incr free_tracks
  if {$track_index - $last_track >= 2} {
    incr slots
    set last_track $track_index
  }
}
puts [format "pin window y %.3f to %.3f um (%.1f um): %d M6 straps, %d free tracks, %d slots at every second track for %d ports" \
  $pin_bottom $pin_top $pin_span [llength $bands] $free_tracks $slots $pin_count]
if {$slots < $pin_count} {
  error [format "the pin window of %.1f um holds %d pins at every second free M6 track, but the netlist has %d ports; lengthen pin_span in flow/top/outline.tcl" \
    $pin_span $slots $pin_count]
}

# Place the pins off the strap bands
set excluded {}
foreach band $bands {
  lappend excluded -exclude [format "right:%.3f-%.3f" {*}$band]
}
set_pin_length -hor_length 0.24 -ver_length 0.24
set_io_pin_constraint -pin_names $ports -region right:$pin_bottom-$pin_top
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2 {*}$excluded

# Stop on a pin outside the window or beside a strap
set misplaced 0
set low $die_height
set high 0.0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
    set beside 0
    foreach band $bands {
      if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
        set beside 1
      }
    }
    if {$beside || $y < $pin_bottom || $y > $pin_top} {
      incr misplaced
    }
  }
}
if {$misplaced > 0} {
  error "$misplaced pins stand outside the window or beside an M6 strap"
}
puts [format "%d pins from y %.3f to %.3f um" $pin_count $low $high]

check_macros
save_stage 2_macros_pins
