# Probe partition floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../top/outline.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design apus_probe

read_constraints $::env(SDC)
source $platform/setRC.tcl
check_endpoints

# Sum cell and macro area, flops at the size of their scan twins
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6 / pow([$block getDbUnitsPerMicron] / 1000.0, 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6 / pow([$block getDbUnitsPerMicron] / 1000.0, 2)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %.1f um2, %d macros %.1f um2" $cell_area $macro_count $macro_area]

# Keep the frozen outline, and stop if it no longer holds the cells at 53%
set width $probe_width
set height $probe_height
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "outline %.3f x %.3f um, starting utilization %.1f%%" $width $height [expr {100 * $utilization}]]
if {abs($utilization - $probe_target_utilization) > 0.005} {
  error [format "starting utilization %.1f%% misses %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $probe_target_utilization}]]
}

# Write the starting area for the top's outline
set figures [open $layout_dir/starting_area.tcl w]
puts $figures [format "set probe_start_cells %.3f" $cell_area]
puts $figures [format "set probe_start_macros %.3f" $macro_area]
puts $figures [format "set start_area %.3f" [expr {$cell_area + $macro_area}]]
close $figures

# Keep the rows off the pin edge so that no strap reaches the pins
# The rows also stop short of the other edges, because straps and rails that touch the die
# edge become supply pins on M1, M2 and M5 that the top cannot reach.
set pin_margin 1.08
set edge_margin 0.54
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$edge_margin $edge_margin [expr {$width - $pin_margin}] [expr {$height - $edge_margin}]" \
  -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

save_stage 1_floorplan
