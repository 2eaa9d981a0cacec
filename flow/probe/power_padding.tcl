# Power-density padding of the partition's cells
#
# The partition's own drop follows the power drawn per area of the grid: the M2 to M5 via stacks,
# the M5 straps and the rails under a cluster of busy cells carry that cluster's current. Timing-driven
# placement packs the most active logic tightly: in run P22 a 4 x 4 um window of the normalize stage
# drew 1.05 mW, 6.6 times the mean power per cell area of the partition's cells for each um2 of die,
# and the partition's own drop share missed on VSS. Each cell whose power per area at the workload's
# activity exceeds a cap gets empty sites beside it in detailed placement, enough that its power over
# the padded width stays within the cap, so that no packing of such cells draws more than the cap
# per area.
#
# The power comes from the workload's register activity of every partition copy (the highest of
# the copies for each cell), propagated by the timer with placement parasitics, at the loaded corner.
# Only the ratio to the mean matters, so the corner's scale drops out.

# Ratio of the cap to the mean power per cell area of the partition's standard cells
# At 4 the partition's own drop share reads 0.370% on VSS (run P24); a cap of 6 left 0.427%, with a
# clock tree of 538 buffers (run P25).
set power_pad_cap_ratio 4.0
# Most empty sites on either side of one cell
set power_pad_max_sites 8

# Work out the padding from the activity files and write it as a script for the later stages
proc power_padding {activity_dir copies out_path} {
  global power_pad_cap_ratio power_pad_max_sites
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  estimate_parasitics -placement
  set scene [sta::cmd_scene]

  # Standard cells that draw power from the rails
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lappend cells $inst
  }
  if {[llength $cells] == 0} {
    error "power padding: no standard cells"
  }

  # Highest power of each cell over the copies' activities
  set power [dict create]
  foreach copy $copies {
    set path $activity_dir/activity_$copy.tcl
    if {![file readable $path]} {
      error "power padding: missing activity $path"
    }
    source $path
    foreach inst $cells {
      set name [$inst getName]
      set watts [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
      if {![string is double -strict $watts]} {
        error "power padding: no power for $name"
      }
      if {![dict exists $power $name] || $watts > [dict get $power $name]} {
        dict set power $name $watts
      }
    }
  }

  # Cap on the power per area, from the mean over the cells
  set total_power 0.0
  set total_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set total_power [expr {$total_power + [dict get $power [$inst getName]]}]
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$total_power <= 0} {
    error "power padding: the cells draw no power"
  }
  set cap [expr {$power_pad_cap_ratio * $total_power / $total_area}]

  # Sites beside each cell above the cap
  set out [open $out_path w]
  puts $out "# Power-density padding written by flow/probe/power_padding.tcl; name left right"
  set padded 0
  set sites 0
  set padded_power 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set watts [dict get $power [$inst getName]]
    set density [expr {$watts / $area}]
    if {$density <= $cap} {
      continue
    }
    set width_sites [expr {[$master getWidth] / $site_width}]
    set extra [expr {int(ceil($width_sites * ($density / $cap - 1) - 1e-9))}]
    set left [expr {min($extra / 2, $power_pad_max_sites)}]
    set right [expr {min($extra - $extra / 2, $power_pad_max_sites)}]
    if {$left + $right == 0} {
      continue
    }
    puts $out [list [$inst getName] $left $right]
    incr padded
    incr sites [expr {$left + $right}]
    set padded_power [expr {$padded_power + $watts}]
  }
  close $out
  puts [format "power padding: mean %.3g W/um2 over %d cells, cap %.1f times the mean; %d cells padded with %d sites, %.1f%% of the power" \
    [expr {$total_power / $total_area * 1e6}] [llength $cells] $power_pad_cap_ratio $padded $sites \
    [expr {100 * $padded_power / $total_power}]]
}

# Apply a padding script written by power_padding
# Cells that a stage has removed since are skipped and counted.
proc apply_power_padding {path} {
  if {![file readable $path]} {
    error "power padding: missing $path"
  }
  set block [ord::get_db_block]
  set in [open $path]
  set applied 0
  set gone 0
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "power padding: unparsed line in $path: $line"
    }
    lassign $line name left right
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr gone
      continue
    }
    dpl::set_padding_inst $inst $left $right
    incr applied
  }
  close $in
  puts "power padding: $applied cells padded, $gone no longer in the layout"
}
