# Top taps and power grid

source [file dirname [info script]]/setup.tcl
open_stage 2_macros_pins

# Cut rows around the partitions and macros and place taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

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
# The grid names all four orientations, since a copy placed in one it does not name gets no
# M7 straps and stays unfed.
define_pdn_grid -name probes -macro -cells apus_probe -voltage_domains CORE -orient {R0 MY MX R180} \
  -halo {2 2 2 2}
# Each net repeats at 2.7 um over the partitions, half the core's pitch, to double the cuts
# onto the M6 pins and to carry the partitions' current along M7 beside M9. 0.544 um is the
# widest M7 strap that the width table allows.
add_pdn_stripe -grid probes -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid probes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid probes -layers {M7 M8}

# Reach the flow-table macros' M4 rails from the M5 straps
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2} -orient {R0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins

save_stage 3_grid
