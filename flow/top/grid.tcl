# Top taps and power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/outline.tcl
open_stage 2_macros_pins

# Cut rows around the partitions and macros and place taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Drop the taps and end caps under hard placement blockages, which hold no cells to serve
# A soft blockage still takes buffers and repair cells, so its taps stay.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
        || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "$dropped taps and end caps dropped under placement blockages"

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid from the rails up to the bump layer
# M8 and M9 carry supply alone.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Keep the M5 pitch on the 0.432 um grid so that every via stack down to the rails is made.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
# Most of the drop at the partitions' clock cells is the spread from the bumps across M8
# and M9, so both carry as much metal as their rules allow. M8 is at most 2 um wide and
# straps of 1 um or more need 1 um between them, so its straps stay under 1 um, 0.52 um
# apart.
add_pdn_stripe -grid core -layer M8 -width 0.98 -spacing 0.52 -pitch 3.0 -offset 2.0

# Align the M9 straps with the bump columns
# The bumps stand on a 50 um grid centred on the die, 16 um pads included
# (scripts/bump_sources.py). Each net repeats at 10 um, one net 2.5 um east of every column
# and the other 2.5 um west. Each bump then moves 2.5 um to stand between two straps of its
# net, and its pad covers both whole. Wider straps at a pitch that is no divisor of 50 um
# left some pads over a single strap of their net.
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set bump_columns [expr {int(($die_width - 16.0) / 50.0) + 1}]
set bump_x [expr {($die_width - 50.0 * ($bump_columns - 1)) / 2}]
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 \
  -offset [expr {fmod($bump_x + 2.5, 10.0)}]

# Join each layer to the next
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than the generator would, to keep the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins from the M7 straps
# The core straps keep 2 um off the partitions. Ending at their edge, the M6 straps stood
# beside the partitions' signal pins and the router could not reach those without shorts.
# The grids name all four orientations, since a copy placed in one that its grid does not
# name gets no M7 straps and stays unfed. Each net repeats at 2.7 um over the partitions,
# half the core's pitch, to double the cuts onto the M6 pins and to carry the partitions'
# current along M7 beside M9. 0.544 um is the widest M7 strap that the width table allows.
# Over u_probe1 they keep 5.4 um where the policy-engine pins descend on M7 (below).
define_pdn_grid -name probes -macro -instances {u_probe0 u_probe2 u_probe3} -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_stripe -grid probes -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid probes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid probes -layers {M7 M8}
define_pdn_grid -name descents -macro -instances {u_probe1} -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_stripe -grid descents -layer M7 -width $probe_m7_width -spacing $probe_m7_spacing \
  -pitch $probe_m7_pitch -offset $probe_m7_offset
add_pdn_connect -grid descents -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid descents -layers {M7 M8}

# Reach the flow-table macros' M4 rails from the M5 straps
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2} -orient {R0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Place the pins on tracks that the straps leave free
set micron [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($micron)}]
set height [expr {[[$block getDieArea] dy] / double($micron)}]
lassign [probe_size] probe_width probe_height
set north_y [north_row_y $probe_height]
set east_x [expr {$width - $probe_width}]

# Read the north pin order
set in [open $::env(PIN_ORDER)]
set order {}
foreach line [split [read $in] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $in

# Split the north pins by the tracks that each way down has
# The head block holds the extractor pins, clk and pe_ready, and its wires drop into the
# spine head. The other policy-engine pins stand over u_probe1 on M7, the only layer that
# the top has there, and descend to the channel. The head block leaves no extractor pin over
# u_probe0 at its present size.
set head_end [lsearch -exact $order pe_ready]
set head_start [expr {$head_end - $head_pins + 1}]
set west_pins [lrange $order 0 [expr {$head_start - 1}]]
set head_list [lrange $order $head_start $head_end]
set east_pins [lrange $order [expr {$head_end + 1}] end]
puts "north pins: [llength $west_pins] over u_probe0, [llength $head_list] over the spine head,\
  [llength $east_pins] over u_probe1"

# Collect the vertical straps above the channel
proc collect_straps {} {
  global block north_y micron
  set straps [dict create M5 {} M7 {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {[dict exists $straps $layer] && [$wire yMax] > $north_y * $micron} {
          dict lappend straps $layer [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  return $straps
}
set straps [collect_straps]

# List every second track of a layer from x_low to x_high that no strap covers
# A pin keeps its own half-width and the layer's spacing from a strap (0.06 um on M5 and M7).
# Over the partitions it keeps 0.25 um, because the router's gcells are 0.57 um wide and one
# that a strap mostly covers has no track left for a descent (run B6).
proc free_slots {layer offset pitch x_low x_high {keep 0.06}} {
  global straps micron
  set margin [expr {round($keep * $micron)}]
  set slots {}
  for {set x [expr {ceil(($x_low - $offset) / $pitch) * $pitch + $offset}]} {$x <= $x_high} \
      {set x [expr {$x + $pitch}]} {
    set centre [expr {round($x * $micron)}]
    set clear 1
    foreach strap [dict get $straps $layer] {
      if {$centre > [lindex $strap 0] - $margin && $centre < [lindex $strap 1] + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots [list $x $layer]
    }
  }
  return $slots
}

# Halve the pitch of the straps over u_probe1 east of the policy-engine descents
# Over the descents the straps keep 5.4 um, and east of them, where the copy's hot corner lies
# at the die edge, a second set stands midway between them. The grid is built once without it
# to find where the descents end, and again with it. Laid on the band's tracks instead, the
# descents took 53 um instead of 97 um on the release 1.1 outline, but their buffers then
# crowded the channel beside the spine, and the release 1.2 top ended with 1,399 router markers
# there.
set probe1_box [[$block findInst u_probe1] getBBox]
set probe1_low [expr {[$probe1_box xMin] / double($micron)}]
set half [expr {$probe_m7_pitch / 2}]
set descent_slots [free_slots M7 0.016 0.128 [expr {$east_x + 0.2}] [expr {$width - 2.0}] 0.25]
if {[llength $descent_slots] < [llength $east_pins]} {
  error "u_probe1 holds [llength $descent_slots] slots for [llength $east_pins] policy-engine pins"
}
set descent_end [lindex $descent_slots [expr {[llength $east_pins] - 1}] 0]
set dense_index [expr {int(ceil(($descent_end + 0.25 + $probe_m7_width / 2 - $probe1_low - $probe_m7_offset) \
  / $half - 0.5))}]
set dense_x [expr {$probe1_low + $probe_m7_offset + ($dense_index + 0.5) * $half}]
puts [format "M7 over u_probe1: every %.1f um up to the descents' end at x %.3f, every %.2f um from x %.3f" \
  $probe_m7_pitch $descent_end $half $dense_x]
pdngen -ripup
add_pdn_stripe -grid descents -layer M7 -width $probe_m7_width -spacing [expr {$half - $probe_m7_width}] \
  -pitch $probe_m7_pitch -offset [expr {$dense_x - $probe1_low}] \
  -starts_with [expr {$dense_index % 2 ? "GROUND" : "POWER"}]
pdngen
set straps [collect_straps]

proc place_north_pin {name slot height} {
  lassign $slot x layer
  place_pin -pin_name $name -layer $layer -location [list $x $height] -force_to_die_boundary
}

# Fill the head block evenly on every free M5 and M7 track, with clk on the slot nearest the
# spine centre
set spine_x [expr {$width / 2}]
set head_left [expr {$probe_width + 0.2}]
set head_right [expr {$east_x - 0.2}]
set head_slots [lsort -real -index 0 [concat [free_slots M5 0.012 0.048 $head_left $head_right] \
  [free_slots M7 0.016 0.064 $head_left $head_right]]]
if {[llength $head_slots] < [llength $head_list]} {
  error "head block holds [llength $head_slots] slots for [llength $head_list] pins"
}
set stride [expr {[llength $head_slots] / double([llength $head_list])}]
set chosen {}
for {set index 0} {$index < [llength $head_list]} {incr index} {
  lappend chosen [lindex $head_slots [expr {int($index * $stride)}]]
}
set nearest 0
for {set index 0} {$index < [llength $chosen]} {incr index} {
  if {abs([lindex $chosen $index 0] - $spine_x) < abs([lindex $chosen $nearest 0] - $spine_x)} {
    set nearest $index
  }
}
set others [lsearch -all -inline -not -exact $head_list clk]
place_north_pin clk [lindex $chosen $nearest] $height
foreach name $others slot [lreplace $chosen $nearest $nearest] {
  place_north_pin $name $slot $height
}

# Fill the west group toward the spine, and the east group from the spine outward
set west_slots [free_slots M7 0.016 0.128 2.0 [expr {$probe_width - 0.2}] 0.3]
set east_slots [free_slots M7 0.016 0.128 [expr {$east_x + 0.2}] [expr {$width - 2.0}] 0.25]
if {[llength $west_slots] < [llength $west_pins] || [llength $east_slots] < [llength $east_pins]} {
  error "north partitions hold [llength $west_slots] and [llength $east_slots] slots"
}
if {[llength $west_pins] > 0} {
  set west_slots [lrange $west_slots end-[expr {[llength $west_pins] - 1}] end]
} else {
  set west_slots {}
}
set east_slots [lrange $east_slots 0 [expr {[llength $east_pins] - 1}]]
foreach name $west_pins slot $west_slots {
  place_north_pin $name $slot $height
}
foreach name $east_pins slot $east_slots {
  place_north_pin $name $slot $height
}
if {[llength $east_pins] > 0 && [lindex $east_slots end 0] > $descent_end + 1e-6} {
  error [format "policy-engine pins reach x %.3f, past the descents' end at %.3f" [lindex $east_slots end 0] $descent_end]
}
puts [format "north pins from x %.3f to %.3f, head block from %.3f to %.3f, clk at %.3f" \
  [lindex [concat $west_slots $chosen] 0 0] [lindex $east_slots end 0] [lindex $chosen 0 0] \
  [lindex $chosen end 0] [lindex $chosen $nearest 0]]

# Put the register port and test pins on the west edge at the channel's mouth
# Keep them on M4, because the M6 straps end at the west edge and pins beside them broke the
# end-of-line rules.
set side_pins [get_ports {rp_* clk_rp rst_rp_n rst_n scan_*}]
set_io_pin_constraint -pin_names $side_pins -region left:[expr {$probe_height + 0.5}]-[expr {$north_y - 0.5}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins

save_stage 3_grid
