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
    set bank_master $master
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

# Derive the outline at 53% and the partition's aspect, the long edge on the spine
set die_area [expr {($cell_area + $macro_area) / $probe_target_utilization}]
set width [snap [expr {sqrt($die_area / $probe_aspect)}] $x_step]
set height [snap [expr {$probe_aspect * $width}] $y_step]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "outline %.3f x %.3f um, %.0f um2, aspect %.3f, starting utilization %.2f%% against %.0f%%" \
  $width $height [expr {$width * $height}] [expr {$height / $width}] [expr {100 * $utilization}] \
  [expr {100 * $probe_target_utilization}]]
if {abs($utilization - $probe_target_utilization) > 0.005} {
  error [format "starting utilization %.1f%% misses %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $probe_target_utilization}]]
}

# Stop when the bank row or the pin window does not fit
# The four banks stand along the south edge with two pair channels of at least 8.64 um, the
# least that the macro stage gives them, and the pin window must lie above the banks' halo.
set micron [$block getDbUnitsPerMicron]
set bank_width [expr {[$bank_master getWidth] / double($micron)}]
set bank_height [expr {[$bank_master getHeight] / double($micron)}]
set pin_margin 1.08
set edge_margin 0.54
set bank_row [expr {$macro_count * $bank_width + 2 * 8.64}]
set core_width [expr {$width - $edge_margin - $pin_margin}]
if {$bank_row > $core_width} {
  error [format "the bank row needs %.3f um, the core is %.3f um wide" $bank_row $core_width]
}
set window_low [expr {$height - 2.0 - $pin_span}]
set banks_high [expr {$edge_margin + $bank_height + 2.0}]
if {$window_low < $banks_high} {
  error [format "the pin window starts at %.3f um, below the banks' halo at %.3f um" $window_low $banks_high]
}
puts [format "bank row %.3f of %.3f um, pin window from %.3f um above the banks' halo at %.3f um" \
  $bank_row $core_width $window_low $banks_high]

# Write the starting area and the outline for the top
set figures [open $layout_dir/starting_area.tcl w]
puts $figures [format "set probe_start_cells %.3f" $cell_area]
puts $figures [format "set probe_start_macros %.3f" $macro_area]
puts $figures [format "set start_area %.3f" [expr {$cell_area + $macro_area}]]
puts $figures [format "set probe_width %.3f" $width]
puts $figures [format "set probe_height %.3f" $height]
close $figures

# Keep the rows off the pin edge so that no strap reaches the pins
# The rows also stop short of the other edges, because straps and rails that touch the die
# edge become supply pins on M1, M2 and M5 that the top cannot reach.
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$edge_margin $edge_margin [expr {$width - $pin_margin}] [expr {$height - $edge_margin}]" \
  -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

save_stage 1_floorplan
