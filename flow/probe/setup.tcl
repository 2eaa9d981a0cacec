# Probe partition session setup

set_thread_count 4

set platform $::env(PLATFORM_DIR)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# Libraries of each corner, RVT first
# CORNERS names several corners for the stages that repair hold at the fast one.
set lib_dir $platform/lib/NLDM
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) slow
}
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) $::env(CORNER)
}
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_corner_liberty {corner file} {
  global corners
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

# The memory macro's views of each corner are scaled at build time from its one typical view
set macro_view_dir build/macro_views
if {[info exists ::env(MACRO_VIEW_DIR)]} {
  set macro_view_dir $::env(MACRO_VIEW_DIR)
}

foreach corner $corners {
  set lib_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz \
                     AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                     SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_corner_liberty $corner $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner]
    }
  }
  read_corner_liberty $corner $macro_view_dir/fakeram_256x128_$corner.lib
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFASRHQN* ICGx*DC*}

# The partition's stages from detailed placement on keep its power-density padding; the top's
# setup, which sources this one, sets none.
source [file dirname [info script]]/power_padding.tcl
set padded_from_stage 6

# Open a saved stage with constraints and wire values
proc open_stage {name} {
  global layout_dir platform dont_use padded_from_stage
  read_db $layout_dir/$name.odb
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use
  puts "stage $name opened"
  if {$padded_from_stage ne "" && [regexp {^(\d+)_} $name -> number] && $number >= $padded_from_stage} {
    apply_power_padding $layout_dir/power_padding.txt
  }
}

# Save a stage as database and DEF
proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  write_verilog $layout_dir/$name.v
  puts "stage $name saved in $layout_dir"
}

# Read the constraints and stop on any that match nothing
proc read_constraints {sdc} {
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  set misses [regexp -all -line {not found|does nothing|empty} $messages]
  if {$misses > 0} {
    error "$misses constraints in $sdc match nothing"
  }
  puts "constraints read from $sdc"
}

# Stop on timing endpoints that no constraint reaches
proc check_endpoints {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  set open {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Warning|\[WARNING|\[INFO)} $name]} {
      continue
    }
    # Outputs tied low until the scan chains are stitched have no timing.
    set port [get_ports -quiet $name]
    if {$port ne "" && [tied_port $port]} {
      continue
    }
    # A path delay exception alone, as on the reset synchronizers, still leaves a slack.
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string is double -strict [get_property $pin slack_max]] &&
        abs([get_property $pin slack_max]) < 1e20} {
      continue
    }
    lappend open $name
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
  puts "every endpoint is constrained"
}

proc tied_port {port} {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

# Sum the area of standard cells and of macros, in um2
proc cell_areas {} {
  set block [ord::get_db_block]
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set cells 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set die [$block getDieArea]
  set die_area [expr {[$die dx] * double([$die dy]) / $scale}]
  return [dict create cells $cells macros $macros count $count slvt $slvt die $die_area]
}

# Load the macros with their fixed power for the drop analysis
proc set_macro_power {master_name watts} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}

# Stop on a macro that is turned, outside the die or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    # Only a partition may be flipped in y, since its supply straps and pins are placed for it
    set allowed {R0 MY}
    if {[[$inst getMaster] getName] eq "apus_probe"} {
      set allowed {R0 MY MX R180}
    }
    if {[$inst getOrient] ni $allowed} {
      error "macro $name is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $inst setPlacementStatus FIRM
  }
  puts "[expr {[llength $boxes] / 5}] macros placed legally"
}

# List the clock gates and buffers between the clock ports and the registers
proc clock_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set names {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(ICG|BUF|INV|CKINV)} $master]} {
          continue
        }
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend names [$inst getName]
        foreach output {GCLK Y} {
          if {[$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL"} {
            lappend next [[$inst findITerm $output] getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $names
}

# Read the worst drop, in volts, over the named instances of a drop analysis file
proc worst_drop {voltage_file names supply} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set in [open $voltage_file]
  gets $in
  set worst 0.0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    if {[dict exists $wanted $name]} {
      set worst [expr {max($worst, abs($supply - [lindex $fields end]))}]
    }
  }
  close $in
  return $worst
}

# Stop on a supply pin that is not joined to its supply net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins not joined, such as [lrange $open 0 4]"
  }
  puts "every supply pin is joined"
}

# Clock pins of every instance of a macro
proc macro_clock_pins {master_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Nets that drive the named input pins of every instance of a macro
proc macro_input_nets {master_name pin_pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  return [lsort -unique $nets]
}

# Worst setup slack of the kick loop, from the bank outputs through displace back to the bank inputs
proc kick_loop_slack {} {
  set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
  set outputs [get_pins -of_objects $banks -filter "direction == output"]
  set inputs [get_pins -of_objects $banks -filter "direction == input"]
  set paths [find_timing_paths -from $outputs -to $inputs -path_delay max]
  if {[llength $paths] == 0} {
    error "no timed path from a bank output to a bank input"
  }
  return [get_property [lindex $paths 0] slack]
}

# Hang clock pins on the register tree through buffers of their own
# Each pin gets a buffer beside it, driven from the net two levels above its nearest leaf.
# Driven from one level above, a bank's clock came 30 ps after its registers' at the fast
# corner and missed its 50 ps hold time. Leaves are the nets that buffers of the tree drive
# from the clock port, past no gate.
proc hang_on_tree {iterms root_net master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $name]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
          set drives_register 1
        }
      }
      if {$drives_register} {
        lappend leaves $net
      }
    }
    set nets $next
  }

  set count 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
          }
        }
      }
    }
    set parent [[[$best getInst] findITerm A] getNet]
    foreach driver [$parent getITerms] {
      if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set parent [[[$driver getInst] findITerm A] getNet]
      }
    }
    set buffer [odb::dbInst_create $block $master clock_macro_buffer_[incr count]]
    set branch [odb::dbNet_create $block clock_macro_net_$count]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    $buffer setLocation [expr {int($x) - 3000}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s through %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$buffer getName] [$parent getName]]
  }
}
