# Top floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/outline.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design apus_edm

read_constraints $::env(SDC)
source $platform/setRC.tcl
check_endpoints

# Check the partition abstract against the outline that the partition's floorplan derived
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(PROBE_DIR)/starting_area.tcl
lassign [probe_size] abstract_width abstract_height
if {abs($abstract_width - $probe_width) > 0.001 || abs($abstract_height - $probe_height) > 0.001} {
  error [format "partition abstract is %.3f x %.3f um, its floorplan %.3f x %.3f um" \
    $abstract_width $abstract_height $probe_width $probe_height]
}

# Sum the starting area: cells of both levels with flops at scan size, and every macro
set cell_area 0.0
set macro_area 0.0
set probe_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "apus_probe"} {
    set cell_area [expr {$cell_area + $probe_start_cells}]
    set macro_area [expr {$macro_area + $probe_start_macros}]
    incr probe_count
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_area [expr {$cell_area + $macro_area}]
puts [format "starting area %.1f um2: cells %.1f um2, macros %.1f um2, %d partitions" \
  $start_area $cell_area $macro_area $probe_count]

# Write the starting area for the floorplan check
set figures [open $layout_dir/starting_area.tcl w]
puts $figures [format "set start_area %.3f" $start_area]
close $figures

# Size the die from the starting area at 1.4:1
# Where the band would come out under its least height, the die grows by whole rows until it
# holds the band, and the aspect and the utilization must then stay within their tolerances.
# The channel keeps its 12 um, which the partitions' pins and the register port need.
set die_area [expr {$start_area / $top_target_utilization}]
set width [snap [expr {sqrt($die_area / $top_aspect)}] $x_step]
set height [snap [expr {$top_aspect * $width}] $y_step]
set least_height [expr {[north_row_y $probe_height] + $probe_height + $north_band_min}]
if {$height < $least_height - 1e-6} {
  set raised [expr {ceil($least_height / $y_step - 1e-6) * $y_step}]
  puts [format "die raised from %.3f to %.3f um to hold the north band" $height $raised]
  set height $raised
}
set aspect [expr {$height / $width}]
set utilization [expr {$start_area / ($width * $height)}]
puts [format "die %.3f x %.3f um, %.0f um2, aspect %.3f, starting utilization %.2f%% against %.0f%%" \
  $width $height [expr {$width * $height}] $aspect [expr {100 * $utilization}] \
  [expr {100 * $top_target_utilization}]]
if {abs($aspect - $top_aspect) > 0.01 * $top_aspect} {
  error "aspect $aspect misses $top_aspect"
}
if {abs($utilization - $top_target_utilization) > 0.005} {
  error [format "starting utilization %.2f%% misses %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $top_target_utilization}]]
}

# Fit the strips into what the partitions leave
# Width: partition, halo, spine, halo, partition. Height: south partition, channel, north
# partition, band.
set spine [expr {$width - 2 * $probe_width - 2 * $probe_halo}]
set north_y [north_row_y $probe_height]
set channel [expr {$north_y - $probe_height}]
set band [expr {$height - $north_y - $probe_height}]
puts [format "width %.3f + %.3f + %.3f + %.3f + %.3f" $probe_width $probe_halo $spine $probe_halo $probe_width]
puts [format "height %.3f + %.3f + %.3f + %.3f" $probe_height $channel $probe_height $band]
if {$spine < $spine_min} {
  error [format "spine of %.3f um is below %.1f um" $spine $spine_min]
}
if {$channel > $probe_channel_max} {
  error [format "channel of %.3f um is over %.1f um" $channel $probe_channel_max]
}
if {$band < $north_band_min} {
  error [format "north band of %.3f um is below %.1f um" $band $north_band_min]
}

# Stop the rows short of the north edge, because the rail on the die edge gets no vias
# to the straps and the cells below it drew their ground along the rail.
set edge_margin 0.54
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 0 $width [expr {$height - $edge_margin}]" -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

save_stage 1_floorplan
