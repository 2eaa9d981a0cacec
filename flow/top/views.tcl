# Top abstract and timing view

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/apus_edm.odb
source $platform/setRC.tcl
set ::clock_tree_built 1

# Read the view constraints, which set no driving cell
read_sdc $::env(LEVEL_VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing view of this corner
set corner $::env(CORNER)
set view_dir $::env(LEVEL_VIEW_DIR)
file mkdir $view_dir
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name apus_edm_$corner $view_dir/apus_edm_$corner.lib
puts "timing view of apus_edm written for the $corner corner"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/apus_edm.lef
  puts "abstract of apus_edm written"
}
