# Final database and timing stage

open_stage 10_eco

# Save the routed layout under the names that sign-off reads
# The database goes out before extraction, which drops the router's patches.
set level [[ord::get_db_block] getName]
write_db $layout_dir/$level.odb
write_def $layout_dir/$level.def
write_verilog $layout_dir/$level.v
puts "final layout of $level saved in $layout_dir"

# Time the routed wires at the slow and fast corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/$level.spef
set out [open $layout_dir/final.txt w]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $out [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner $setup \
    [total_negative_slack -max -corner $corner] $hold]
}
with_output_to_variable skew {report_clock_skew}
puts $out [string trim $skew]
set areas [cell_areas]
dict with areas {
  puts $out [format "cells %d, %.1f um2 with fill and taps, die %.1f um2" $count $cells $die]
}
close $out
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} \
  > $layout_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $layout_dir/final_hold_paths.txt
puts [exec cat $layout_dir/final.txt]
