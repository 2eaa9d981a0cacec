# Clock tree stage

open_stage 7_scan_stitch
if {$limit_repairs && [info commands keep_repairs_to_limits] ne ""} {
  keep_repairs_to_limits
}
source [file dirname [info script]]/../probe/scan.tcl

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is that of the thinnest layers, and the trees
# are routed from M4 up.
set_wire_rc -clock -layer M5

# Take the memory macros off the clock while the tree is built
# The tree builder would give them a macro tree of their own (at the top, one shared with the
# partitions), clocked well ahead of the registers that feed them, so they are hung on the
# register tree afterwards. Hung on a leaf, a bank's 25 fF pin made it 100 ps later than the
# registers.
set block [ord::get_db_block]
set macro_clocks [macro_clock_pins fakeram_256x128]
set clock_net [[$block findBTerm clk] getNet]
foreach iterm $macro_clocks {
  $iterm disconnect
}

# Build each clock's tree from its port in RVT buffers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30 -apply_ndr none

# Hang the macros on the tree and add the level's own clock delays
hang_on_tree $macro_clocks $clock_net BUFx6f_ASAP7_75t_R
if {$clock_delays ne ""} {
  source $clock_delays
}
detailed_placement
check_placement

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at every corner
# The nets from the address muxes to the macros are held, so that hold buffers go on the
# registered side of the mux.
repair_timing -setup -setup_margin 10
set address_nets [macro_input_nets fakeram_256x128 addr_in*]
set_dont_touch $address_nets
repair_timing -hold -hold_margin 15
unset_dont_touch $address_nets
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

global_connect
check_supply_pins
save_stage 8_clock_tree
