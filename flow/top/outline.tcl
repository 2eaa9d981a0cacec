# Top outline settings

# Top shape and densities
set top_aspect 1.4
set top_target_utilization 0.52
set probe_target_utilization 0.53

# Partition outline, fixed at RTL freeze
set probe_width 107.136
set probe_height 162.540

# Least strips of an outline derived from the starting utilization
# The spine must hold a flow-table macro with its halo and a strip of cells, and the band the
# north pins, their buffers and the register-port logic.
set spine_min 24.0
set north_band_min 11.0
set probe_channel_min 4.0
set probe_channel_max 12.0

# Strips of the laid-out top, in um
# These are the first-pass strips. At the 52% outline three arrangements missed global
# routing at the spine head, so the top keeps this outline.
set north_band 20.0
set spine_width 36.0
set probe_channel 12.0
set probe_halo 2.0
set pin_block_width 70.0

# Length of the partition's spine edge that holds its pins, at its channel end
set pin_span 48.0

# Grid steps that every outline edge keeps
set x_step 0.432
set y_step 0.54

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Lower edge of the north partitions, on an M6 track
proc north_row_y {probe_height} {
  global probe_channel
  return [expr {floor(($probe_height + $probe_channel) / 0.064) * 0.064}]
}
