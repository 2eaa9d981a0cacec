# Top outline settings

# Top shape and densities
set top_aspect 1.4
set top_target_utilization 0.52
set probe_target_utilization 0.53

# Partition shape, its long edge on the spine
set probe_aspect 1.517

# Length of the partition's spine edge that holds its pins, at its channel end
set pin_span 50.0

# Partition M6 straps, which are its supply pins and close the tracks beside them to signal pins
set probe_m6_width 0.288
set probe_m6_pitch 5.4
set probe_m6_offset 0.513

# Strips of the top, in um
# The die follows from the starting area. The spine must hold a flow-table macro at each end
# with its halo and a strip of cells beside it, the channel may not exceed 12 um, and the band
# carries only the north pins and the clock root.
set probe_halo 2.0
set probe_channel_max 12.0
set spine_min 24.0
set north_band_min 4.0

# West end of the channel that holds the register port's logic
set register_port_end 40.0

# North pins that drop into the spine head, the rest descending over the north partitions
# Every input stands over the spine head, since a 167 um descent over a partition driven by
# the specification's BUFx2 breaks the 320 ps slew limit at its buffer (run B9).
set head_pins 638

# Top M7 straps over the partitions
set probe_m7_width 0.544
set probe_m7_spacing 2.156
set probe_m7_pitch 5.4
set probe_m7_offset 2.0

# Grid steps that every outline edge keeps
set x_step 0.432
set y_step 0.54

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Width and height of the partition abstract in the open database
proc probe_size {} {
  set master [[ord::get_db] findMaster apus_probe]
  if {$master eq "NULL"} {
    error "no partition abstract apus_probe is loaded"
  }
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
}

# Lower edge of the north partitions, at most a 12 um channel above the south pair
# The north pair is flipped in y. Its pins land on the top's M6 tracks (0.016 um above a
# multiple of 0.064 um) only when its origin sits at 0.032 um less the partition height, modulo
# 0.064 um.
proc north_row_y {probe_height} {
  global probe_channel_max
  set pitch 0.064
  set phase [expr {fmod(fmod(2 * 0.016 - $probe_height, $pitch) + $pitch, $pitch)}]
  return [expr {floor(($probe_height + $probe_channel_max - $phase) / $pitch + 1e-6) * $pitch + $phase}]
}
