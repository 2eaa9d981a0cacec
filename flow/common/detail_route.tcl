# Detailed route stage

open_stage 9_global_route
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

# Route on the tracks
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_routing_layer -verbose 1
set report [open $layout_dir/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "router markers: $markers"

# Fill every gap in the rows, in each Vt's own filler cells
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_supply_pins

save_stage 10_detail_route
