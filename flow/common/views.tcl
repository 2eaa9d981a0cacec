# Abstract and timing view stage

read_db $layout_dir/$level.odb
source $platform/setRC.tcl
set ::clock_tree_built 1

# Read the view constraints
# The cells around the level drive these pins, and a driving cell on the clock port would be
# counted into every arc of the view, so the view SDC must set none.
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Write the timing view of this corner
set corner $::env(CORNER)
file mkdir $view_dir
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "timing view of $level written for the $corner corner"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "abstract of $level written"
}
