# Probe partition taps and power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../top/outline.tcl
open_stage 2_macros_pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($micron)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($micron)}]

# Cut rows around the banks and place taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid with supply pins on M6
# The M5 straps of both nets stand half a pitch apart. Most of the partition's own drop lies in
# the M2 to M5 via stacks, about 22 ohm each, and in the M5 straps, so they stand closer than the
# 2.16 um used first. The pitch is kept to a multiple of 0.432 um because at 2.7 um some via
# stacks missed the M3 and M4 tracks and were dropped (PDN-0195), which doubled the drop.
# They repeat at 0.864 um over the whole width, which shortens the rails' run to a stack. With
# 1.296 um east of the middle, the normalize stage's suffix counters drew the partition's worst
# drop there. The dense stretch ends after an even number of 1.296 um pitches, so the last
# straps before the pin edge stay in step on the 0.432 um grid.
set pitch 1.296
set dense_pitch 0.864
set m5_width 0.12
set m5_offset [expr {fmod($die_width - $m5_width - 2 * $core_x, $pitch) / 2}]
set dense_pitches [expr {2 * int(($die_width - $core_x - $m5_offset) / (2 * $pitch))}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$dense_pitch / 2 - $m5_width}] \
  -pitch $dense_pitch -offset $m5_offset -number_of_straps [expr {$dense_pitches * 3 / 2}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$pitch / 2 - $m5_width}] \
  -pitch $pitch -offset [expr {$m5_offset + $dense_pitches * $pitch}]
puts [format "M5 straps every %.3f um up to x %.3f, every %.3f um beyond" $dense_pitch \
  [expr {$core_x + $m5_offset + $dense_pitches * $pitch}] $pitch]
add_pdn_stripe -grid core -layer M6 -width $probe_m6_width -spacing [expr {$probe_m6_pitch / 2 - $probe_m6_width}] \
  -pitch $probe_m6_pitch -offset $probe_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the banks' M4 rails from the M5 straps
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2} -orient {R0 MY}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Stop on a supply that does not reach every pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins

# Stop on a signal pin beside an M6 strap, in case the pin stage's strap rows went stale
set m6 [[ord::get_db_tech] findLayer M6]
set keep [expr {[$m6 getSpacing [expr {round($probe_m6_width * $micron)}]] + [$m6 getWidth] / 2}]
set strap_rows {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend strap_rows [list [expr {[$wire yMin] - $keep}] [expr {[$wire yMax] + $keep}]]
      }
    }
  }
}
set beside 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    foreach row $strap_rows {
      if {$y > [lindex $row 0] && $y < [lindex $row 1]} {
        incr beside
        break
      }
    }
  }
}
if {$beside > 0} {
  error "$beside signal pins stand beside an M6 strap"
}
puts "[llength $strap_rows] M6 straps, no signal pin beside one"

save_stage 3_grid
