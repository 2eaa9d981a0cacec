# Route the ECO's nets with every other net held

# Read the held copy from DEF, since the held nets are special nets there
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform/lef/$lef
}
read_lef $::env(VIEW_DIR)/apus_probe.lef
read_def $layout_dir/2_held.def
set_thread_count $::env(ROUTE_THREADS)

# Route on the top's layers
set top_routing_layer M7
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
global_route -allow_congestion
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_routing_layer -verbose 1
set report [open $layout_dir/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "router markers: $markers"
write_def $layout_dir/3_routed.def
