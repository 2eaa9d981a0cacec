# Routed repair stage

open_stage 10_detail_route
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

# Repair the last misses on the extracted wires
# Detailed routing leaves a few paths short of the margins that repair at global route aimed
# at (run B8: 1.6 ps of setup in the register port, and 2.5 ps of hold at a scan output in
# flat timing, which counts the port budgets from another mean arrival). Each level sets its
# own setup aim.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$setup_aside ne ""} {
  set_false_path -setup -to [get_pins $setup_aside]
}
repair_routed_wires $setup_aim 8 $platform/rcx_patterns.rules
global_connect
check_placement
check_supply_pins

save_stage 10_eco
