# Top global route

source [file dirname [info script]]/setup.tcl
open_stage 8_clock_tree
if {[info commands keep_repairs_to_limits] ne ""} {
  keep_repairs_to_limits
}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Route on M2 to M7, clocks on M4 and up
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
# Over the north partitions M7 carries only the pins' straight descents, one on every second
# track. At 0.25 the router saw those columns full and jogged some descents on M6 in the band,
# where the partitions leave no room (run B6: 89 of its 109 markers).
set_global_routing_layer_adjustment M7 0.10
# Let the first route end over capacity, since repair moves cells before the full route
global_route -congestion_report_file $layout_dir/congestion_first.rpt -allow_congestion

# Repair on the routed wires and route every net again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
# Aim 25 ps past zero, because extracted wires read setup about 17 ps worse than these
# estimates at the top.
repair_timing -setup -setup_margin 25
set address_nets [macro_input_nets fakeram_256x128 addr_in*]
set_dont_touch $address_nets
repair_timing -hold -hold_margin 15
unset_dont_touch $address_nets
detailed_placement
# Hand what is left over capacity to the detailed router, whose markers judge it
global_route -congestion_report_file $layout_dir/congestion.rpt -congestion_iterations 100 -verbose \
  -allow_congestion
check_placement

# Repair hold again on the final routes, and route the new buffers into them
# The first routes ran some input wires past the north macro on slower layers, so hold was
# repaired to +27.2 ps on ex_seq[22] into u_ingress.lane_q[22], and the final route left it at
# -2.5 ps (run T28).
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_touch $address_nets
repair_timing -hold -hold_margin 15
unset_dont_touch $address_nets
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

global_connect
check_supply_pins
save_stage 9_global_route
