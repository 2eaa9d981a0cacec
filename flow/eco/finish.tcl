# Final database of the ECO

source [file dirname [info script]]/../top/setup.tcl
source $::env(ECO_HOOKS)
set block_name apus_edm
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_dir/4_spliced.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Join the supply pins as the grid stage does
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Fill the gaps that the new cells left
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
set markers [check_routing $layout_dir/final_drc.rpt]
puts "router markers on the spliced layout: $markers"
if {$markers > 0} {
  error "$markers routing violations on the spliced layout"
}

# Save the layout under the names that sign-off reads
write_db $layout_dir/$block_name.odb
write_def $layout_dir/$block_name.def
write_verilog $layout_dir/$block_name.v
puts "ECO layout saved in $layout_dir"

# Time the routed wires at the slow and fast corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/$block_name.spef
set timing [open $layout_dir/eco_timing.txt a]
foreach corner $corners {
  puts $timing [format "eco %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $timing
report_checks -path_delay max -through [get_pins eco_clear_*/Y] -group_path_count 3 -corner slow \
  -fields {slew cap fanout} > $layout_dir/eco_setup_paths.txt
report_checks -path_delay min -through [get_pins eco_clear_*/Y] -group_path_count 3 -corner fast \
  > $layout_dir/eco_hold_paths.txt
puts [exec cat $layout_dir/eco_timing.txt]
