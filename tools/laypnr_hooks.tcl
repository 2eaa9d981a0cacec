# Layout tool procedures

# Stream the open design to GDS, each cell kept as an instance of its own layout
# Cells whose names match allow_empty (memories without a layout) stay empty.
proc stream_layout {gds_file technology cell_gds allow_empty} {
  write_gds -tech $technology -cells $cell_gds -allow_empty $allow_empty $gds_file
  puts "layout streamed to $gds_file"
}

# Keep repairs to the limits that the libraries and constraints set
# The layout tool also buffers nets into and over hardened blocks against crosstalk, which no
# limit asks for. At the top that put 6,000 buffers into the spine and overflowed the routes.
proc keep_repairs_to_limits {} {
  set_signoff_parts -noise_cures 0
  puts "repairs kept to the set limits"
}

# Repair setup and hold on the routed wires, extracting them again after each round
proc repair_routed_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules"
}
