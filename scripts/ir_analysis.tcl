# Static drop of one routed level at virus activity

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set ::env(CORNER) typical
set ::env(CORNERS) typical
if {$level eq "apus_probe"} {
  source flow/probe/setup.tcl
} elseif {$level eq "apus_edm"} {
  source flow/top/setup.tcl
} else {
  error "LEVEL must be apus_probe or apus_edm, not $level"
}
set_thread_count 4
set supply $::env(SUPPLY)
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]
set logic_scale [expr {[info exists ::env(LOGIC_SCALE)] ? $::env(LOGIC_SCALE) : 1.0}]
set activity_dir [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : $out_dir}]

# Stop on anything the analysis needs but cannot find
proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# Run one drop solve and keep its figures
proc solve {net options voltage_file} {
  global supply
  with_output_to_variable text {
    analyze_power_grid -net $net {*}$options -voltage_file $voltage_file
  }
  puts $text
  foreach {key pattern} {power {Total power *: *([0-9.eE+-]+) *W} rail {Supply voltage *: *([0-9.eE+-]+) *V}
                         worst {Worstcase IR drop: *([0-9.eE+-]+) *V}} {
    if {![regexp $pattern $text -> value]} {
      error "analyze_power_grid on $net printed no '[lindex [split $pattern *] 0]' line"
    }
    dict set result $key $value
  }
  set expected [expr {$net eq "VDD" ? $supply : 0.0}]
  if {abs([dict get $result rail] - $expected) > 1e-3} {
    error "$net is solved at [dict get $result rail] V, not at the corner's $expected V"
  }
  if {![file readable $voltage_file]} {
    error "analyze_power_grid wrote no $voltage_file"
  }
  return $result
}

# Read the worst drop, in volts, over the named instances of a voltage file
# Every name must be in the file, so that a renamed cell never reads as no drop.
proc drop_at {voltage_file names rail} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set in [open $voltage_file]
  gets $in
  set worst 0.0
  set found {}
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    if {[dict exists $wanted $name]} {
      set worst [expr {max($worst, abs($rail - [lindex $fields end]))}]
      dict set found $name 1
    }
  }
  close $in
  if {[dict size $found] != [dict size $wanted]} {
    error "[expr {[dict size $wanted] - [dict size $found]}] of [dict size $wanted] instances are not in $voltage_file"
  }
  return $worst
}

# Set every standard cell's power to a multiple of its own
proc scale_cell_power {scale} {
  if {$scale == 1.0} {
    return
  }
  set scene [sta::cmd_scene]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
    }
  }
}

# Record how much of the activity came from the simulation
proc note_activity {source} {
  global activity_period_ps figures report
  set period [get_property [get_clocks clk] period]
  if {abs($period / $activity_period_ps - 1) > 0.01} {
    error "clk is simulated at $activity_period_ps ps but constrained at $period"
  }
  with_output_to_variable text {report_activity_annotation}
  puts $text
  set sources {}
  set counts {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> kind count]} {
      lappend sources "$kind $count"
      dict set counts $kind $count
    }
  }
  if {[llength $sources] == 0} {
    error "report_activity_annotation printed no counts"
  }
  if {[info exists ::activity_source] && $::activity_source eq "nets"} {
    note_net_activity $source [expr {[dict exists $counts user] ? [dict get $counts user] : 0}]
  } else {
    global activity_annotated activity_flops activity_missing activity_default
    puts $figures "annotated $source $activity_annotated $activity_flops"
    puts $report "activity of $source: $activity_annotated of $activity_flops flops from the simulation"
    if {[llength $activity_missing] > 0} {
      puts $report "  without it, at $activity_default a cycle and duty 0.5: [join $activity_missing {, }]"
    }
  }
  puts $report "  pins by the source of their activity: [join $sources {, }]"
}

# Count the pins that carry the simulated activity of their net, against every signal pin of the level
# The sign-off asks for 95% of the pins. A pin of a net that stays unknown through the window is
# counted, since it is set to no toggles.
proc note_net_activity {source user} {
  global activity_pins activity_unknown_pins figures report
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        incr total
      }
    }
  }
  if {$total == 0} {
    error "the level has no signal pins"
  }
  set share [expr {100.0 * $user / $total}]
  puts $figures "annotated $source $user $total pins"
  puts $report [format "activity of %s: %d of %d pins (%.2f%%) from the simulation, %d written, %d of them on nets that stay unknown" \
    $source $user $total $share $activity_pins $activity_unknown_pins]
  if {$share < 95.0} {
    error [format "only %d of %d pins (%.2f%%) of %s carry simulated activity, fewer than 95%%" $user $total $share $source]
  }
}

# Write every instance's power, for the comparison with the sign-off
proc write_instance_power {path} {
  set scene [sta::cmd_scene]
  set out [open $path w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    puts $out [join [list [string map {\\ {}} $name] [[$inst getMaster] getName] \
      {*}[sta::instance_power [sta::find_instance $name] $scene]] \t]
  }
  close $out
}

# Write a source on every stretch of the net's top-layer pin shapes
proc write_pin_sources {net path} {
  global supply
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  set top_level -1
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set boxes {}
        }
        if {$level == $top_level} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "$net has no pin shapes"
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set out [open $path w]
  set count 0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set width [expr {min($x_high - $x_low, $y_high - $y_low) / $micron}]
    set along_x [expr {$x_high - $x_low >= $y_high - $y_low}]
    set start [expr {($along_x ? $x_low : $y_low) / $micron + $width / 2}]
    set end [expr {($along_x ? $x_high : $y_high) / $micron - $width / 2}]
    set middle [expr {($along_x ? $y_low + $y_high : $x_low + $x_high) / (2 * $micron)}]
    for {set step 0} {$start + $step * $width <= $end + 1e-6} {incr step} {
      set position [expr {$start + $step * $width}]
      lassign [expr {$along_x ? [list $position $middle] : [list $middle $position]}] x y
      puts $out [format "%.4f, %.4f, %.4f, %s" $x $y $width $volts]
      incr count
    }
  }
  close $out
  puts "$net: $count sources over [llength $boxes] pin shapes"
  return $path
}

# Set every instance's power from a table of instance names and watts
proc set_power_table {path label} {
  global figures report
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set in [open $path]
  set count 0
  set total 0.0
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      error "unparsed line in $path: $line"
    }
    lassign $fields name watts
    if {![dict exists $names $name]} {
      error "$path names $name, which the layout does not hold"
    }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
    set total [expr {$total + $watts}]
    incr count
  }
  close $in
  if {$count != [dict size $names]} {
    error "$path gives the power of $count instances, but the layout holds [dict size $names]"
  }
  puts $figures "table $label $count $total"
  puts $report [format "power of %s from %s: %d instances, %.2f mW" $label $path $count [expr {1000 * $total}]]
}

# Write the outlines and clock cells that the maps draw
proc write_layout {path clock_cells} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $path w]
  set die [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
  foreach name $clock_cells {
    puts $out "clock $name"
  }
  close $out
}

# Read the routed level
set odb [need_file $::env(ODB)]
set spef [need_file $::env(SPEF)]
read_db $odb
read_sdc [need_file $::env(POWER_SDC)]
read_spef $spef

# Take the grid's resistances from the platform's wire values, since the kit's LEF gives none
source $platform/setRC.tcl
puts "read $odb and $spef at the typical corner, supply $supply V"

# Load the macros and the partitions
set_macro_power fakeram_256x128 [expr {$scale * 0.006}]
set clock_cells [clock_cells]
if {[llength $clock_cells] == 0} {
  error "no clock buffers or gates found"
}
write_layout $out_dir/layout.txt $clock_cells
set report [open $out_dir/report.txt w]
set figures [open $out_dir/figures.txt w]
puts $figures "level $level"
puts $figures "supply_v $supply"
puts $figures "scale $scale"
puts $figures "logic_scale $logic_scale"
puts $figures "clock_cells [llength $clock_cells]"
puts $report "Static drop of $level at virus activity, typical corner, supply $supply V"
puts $report "[llength $clock_cells] clock buffers and gates"
if {$scale != 1.0} {
  puts $report "every power scaled by $scale"
}
if {$logic_scale != 1.0} {
  puts $report "standard cells at $logic_scale times the power of their activity, macros unchanged"
}

if {$level eq "apus_probe"} {
  # Solve the partition once for each copy's activity
  # The solver feeds a block at the nodes of its supply pins whatever -source_type says. FEED=pins
  # names the M6 pin shapes as sources as well, for the comparison with the sign-off's feed.
  set feed [expr {[info exists ::env(FEED)] ? $::env(FEED) : "own"}]
  set feed_options [dict create VDD {-source_type STRAPS} VSS {-source_type STRAPS}]
  if {$feed eq "pins"} {
    foreach net {VDD VSS} {
      dict set feed_options $net [list -vsrc [write_pin_sources $net $out_dir/pins_$net.vsrc]]
    }
  } elseif {$feed ne "own"} {
    error "FEED must be own or pins, not $feed"
  }
  puts $figures "feed $feed"
  puts $report "fed at the supply pins ($feed)"
  set decks [expr {[info exists ::env(DECKS)] && $::env(DECKS)}]

  set copies_out [open $out_dir/copies.tcl w]
  foreach copy $::env(COPIES) {
    if {[info exists ::env(POWER_TABLE)]} {
      set_power_table [need_file $::env(POWER_TABLE)] $copy
    } else {
      source [need_file $activity_dir/activity_$copy.tcl]
      note_activity $copy
      scale_cell_power [expr {$scale * $logic_scale}]
    }
    report_power > $out_dir/power_$copy.txt
    if {$scale == 1.0} {
      write_instance_power $out_dir/instances_$copy.tsv
    }
    foreach net {VDD VSS} {
      set csv $out_dir/ir_${net}_$copy.csv
      set result [solve $net [dict get $feed_options $net] $csv]
      set level_supply [expr {$net eq "VDD" ? $supply : 0.0}]
      set clock_volts [drop_at $csv $clock_cells $level_supply]
      puts $figures "power_w $copy [dict get $result power]"
      puts $figures "worst_v $copy $net [dict get $result worst]"
      puts $figures "clock_v $copy $net $clock_volts"
      puts $report [format "%s %s: power %.2f mW, worst drop %.3f mV (%.3f%%), at clock cells %.3f mV (%.3f%%)" \
        $copy $net [expr {1000 * [dict get $result power]}] [expr {1000 * [dict get $result worst]}] \
        [expr {100 * [dict get $result worst] / $supply}] [expr {1000 * $clock_volts}] \
        [expr {100 * $clock_volts / $supply}]]

      # Write the copy's network for the solve with the top
      if {$decks} {
        write_pg_spice -net $net {*}[dict get $feed_options $net] $out_dir/pg_${net}_$copy.sp
        if {![file readable $out_dir/pg_${net}_$copy.sp]} {
          error "write_pg_spice wrote no $out_dir/pg_${net}_$copy.sp"
        }
      }
    }
    puts $copies_out "set copy_power($copy) [dict get $result power]"
  }
  close $copies_out
} else {
  # Feed the top at its bumps, at the corner's supply
  # The bump files carry the slow corner's 0.63 V, so a copy at this corner's supply is solved.
  foreach net {VDD VSS} {
    set in [open [need_file $::env(BUMPS_$net)]]
    set out [open $out_dir/bumps_$net.csv w]
    set count 0
    while {[gets $in line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 4} {
        error "unparsed line in $::env(BUMPS_$net): $line"
      }
      puts $out [join [list {*}[lrange $fields 0 2] [expr {$net eq "VDD" ? $supply : 0.0}]] ", "]
      incr count
    }
    close $in
    close $out
    if {$count == 0} {
      error "$::env(BUMPS_$net) holds no bumps"
    }
    puts $figures "bumps $net $count"
    puts $report "$net fed at $count points under its bumps"
  }

  # Give each partition the power its own analysis found for that copy
  source [need_file $::env(COPY_POWER)]
  set probes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "apus_probe"} {
      set name [$inst getName]
      if {![info exists copy_power($name)]} {
        error "no partition power for $name"
      }
      set_pdnsim_inst_power -inst $name -power [expr {$scale * $copy_power($name)}]
      lappend probes $name
    }
  }
  if {[llength $probes] != 4} {
    error "found [llength $probes] partitions, not 4"
  }

  # Write where each copy sits, for the stack-up at its clock cells
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set placement [open $out_dir/placement.txt w]
  foreach probe $probes {
    set inst [[ord::get_db_block] findInst $probe]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $placement [format "%s %s %.3f %.3f %.3f %.3f" $probe [$inst getOrient] [expr {$x / $micron}] \
      [expr {$y / $micron}] [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
  }
  close $placement

  # Take the extraction rules' values for M8 and M9, which the kit leaves at zero
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

  source [need_file $activity_dir/activity.tcl]
  note_activity top
  scale_cell_power [expr {$scale * $logic_scale}]
  report_power > $out_dir/power.txt
  if {$scale == 1.0} {
    write_instance_power $out_dir/instances.tsv
  }
  foreach net {VDD VSS} {
    set csv $out_dir/ir_$net.csv
    set result [solve $net [list -vsrc $out_dir/bumps_$net.csv] $csv]

    # Write the solved grid as a deck, since the voltage file holds no grid nodes
    set start [clock milliseconds]
    write_pg_spice -net $net -vsrc $out_dir/bumps_$net.csv $out_dir/pg_$net.sp
    if {![file readable $out_dir/pg_$net.sp]} {
      error "write_pg_spice wrote no $out_dir/pg_$net.sp"
    }
    puts [format "wrote the %s deck in %.1f s" $net [expr {([clock milliseconds] - $start) / 1000.0}]]
    set level_supply [expr {$net eq "VDD" ? $supply : 0.0}]
    set clock_volts [drop_at $csv $clock_cells $level_supply]
    puts $figures "power_w top [dict get $result power]"
    puts $figures "worst_v top $net [dict get $result worst]"
    puts $figures "clock_v top $net $clock_volts"
    puts $report [format "%s: power %.2f mW, worst drop %.3f mV (%.3f%%), at clock cells %.3f mV (%.3f%%)" \
      $net [expr {1000 * [dict get $result power]}] [expr {1000 * [dict get $result worst]}] \
      [expr {100 * [dict get $result worst] / $supply}] [expr {1000 * $clock_volts}] \
      [expr {100 * $clock_volts / $supply}]]
    foreach probe $probes {
      set probe_volts [drop_at $csv [list $probe] $level_supply]
      puts $figures "probe_v $probe $net $probe_volts"
      puts $report [format "%s %s: drop at the supply pins %.3f mV (%.3f%%)" $net $probe \
        [expr {1000 * $probe_volts}] [expr {100 * $probe_volts / $supply}]]
    }
  }
}

close $figures
close $report
puts [exec cat $out_dir/report.txt]
