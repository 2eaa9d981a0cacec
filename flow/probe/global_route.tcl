# Probe partition global route

source [file dirname [info script]]/setup.tcl
open_stage 8_clock_tree
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Route on M2 to M6, clocks on M4 and up
set_routing_layers -signal M2-M6 -clock M4-M6
# Hold back less on M3 and M6 than the platform's 0.25
# M6 overflowed over the banks' pin edges and M3 in the bank pin channels, which carry about
# 260 pins a bank, in gcells where the router still had free tracks. Lower values on M3 and
# M5 only moved the overflow along the channels.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file $layout_dir/congestion_first.rpt

# Repair on the routed wires and route again
# Routing only the changed nets left overflow in the banks' pin channels, where the hold
# buffers go, so every net is routed anew.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 5
set address_nets [macro_input_nets fakeram_256x128 addr_in*]
set_dont_touch $address_nets
repair_timing -hold -hold_margin 15
unset_dont_touch $address_nets
detailed_placement
global_route -congestion_report_file $layout_dir/congestion.rpt -congestion_iterations 100 -verbose
check_placement

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
puts [format "kick loop worst setup slack %.1f ps" [kick_loop_slack]]

global_connect
check_supply_pins
save_stage 9_global_route
