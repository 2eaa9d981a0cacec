# Top macros and pins

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/outline.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($micron)}]
set height [expr {[[$block getDieArea] dy] / double($micron)}]

# Find the partitions and the flow-table macros
set probes {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "apus_probe"} {
    lappend probes [$inst getName]
  } elseif {$master eq "fakeram_256x128"} {
    lappend rams [$inst getName]
  }
}
set probes [lsort -dictionary $probes]
set rams [lsort -dictionary $rams]
if {[llength $probes] != 4 || [llength $rams] != 2} {
  error "expected 4 partitions and 2 flow-table macros, found [llength $probes] and [llength $rams]"
}
set probe_master [[$block findInst [lindex $probes 0]] getMaster]
set probe_width [expr {[$probe_master getWidth] / double($micron)}]
set probe_height [expr {[$probe_master getHeight] / double($micron)}]
set north_y [north_row_y $probe_height]

# Place the partitions with every pin at the channel end of the spine edge
# One abstract serves all four copies, and its pins sit at the top of its spine edge, so the
# north pair is flipped in y (MX west, R180 east) and the east pair mirrored in x.
set east_x [expr {$width - $probe_width}]
foreach name $probes location [list [list 0 $north_y] [list $east_x $north_y] {0 0} [list $east_x 0]] \
    orient {MX R180 R0 MY} {
  place_macro -macro_name $name -location $location -orientation $orient -exact
}

# Put one flow-table macro at each end of the spine, pins facing west
# Stacked at one end they would reach the centre of the spine, which holds ingress, dispatch,
# reorder and egress level with the channel.
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($micron)}]
set ram_height [expr {[$ram_master getHeight] / double($micron)}]
set ram_x [expr {floor(($east_x - $probe_halo - $ram_width) / $x_step) * $x_step}]
set band_low [expr {$north_y + $probe_height}]
set north_ram_y [expr {floor(($band_low - $probe_halo - $ram_height) / 0.048) * 0.048}]
set south_ram_y [expr {ceil($probe_halo / 0.048) * 0.048}]
foreach name $rams ram_y [list $north_ram_y $south_ram_y] {
  place_macro -macro_name $name -location [list $ram_x $ram_y] -orientation R0 -exact
  puts [format "%s at %.3f %.3f" $name $ram_x $ram_y]
}

# Close the spine beside the north macro and the band above it to cells
# Cells placed there pulled their nets past the macro, where the head block's wires already
# take most of the vertical tracks (runs B1 and B3). The head pins' buffers stand below the
# macro instead.
# The top 4 um beside the macro's clock pin, and the band, stay open to the buffer that
# hangs the macro on the clock tree (a soft blockage): pushed below the macro, its 85 um
# wire gave the macro's clock a 125 ps slew and 147 ps of skew against cooc (run B10).
set clock_gap [expr {$north_ram_y + $ram_height - 4.0}]
odb::dbBlockage_create $block [expr {round($probe_width * $micron)}] \
  [expr {round(($north_ram_y - $probe_halo) * $micron)}] [expr {round($east_x * $micron)}] \
  [expr {round($clock_gap * $micron)}]
set clock_blockage [odb::dbBlockage_create $block [expr {round($probe_width * $micron)}] \
  [expr {round($clock_gap * $micron)}] [expr {round($east_x * $micron)}] [expr {round($height * $micron)}]]
$clock_blockage setSoft

# Close the band over the partitions to cells
# It is 2 um of rows above the halos there, and cells placed in it drew the wires of the pins
# along the band.
foreach {left right} [list 0 [expr {$probe_width + $probe_halo}] [expr {$east_x - $probe_halo}] $width] {
  odb::dbBlockage_create $block [expr {round($left * $micron)}] [expr {round($band_low * $micron)}] \
    [expr {round($right * $micron)}] [expr {round($height * $micron)}]
}

check_macros
save_stage 2_macros_pins
