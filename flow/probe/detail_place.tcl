# Probe partition detailed placement

source [file dirname [info script]]/setup.tcl
open_stage 5_global_place

# Pad the cells that draw the most power per area, for this and every later stage
power_padding $::env(PLACE_ACTIVITY_DIR) $::env(PLACE_COPIES) $layout_dir/power_padding.txt
apply_power_padding $layout_dir/power_padding.txt

# Buffer the ports, which the port budgets count on
# Tied scan outputs are left out here and get their buffers when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_R

# Repair slew and load, then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
check_supply_pins
save_stage 6_detail_place
