# Floorplan and scan check

set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_scan_stitch"}]
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/top/outline.tcl
read_db $layout_dir/$stage.odb
puts "checking $level in $layout_dir/$stage.odb"

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Judge the starting utilization, and report the placed one
# Starting utilization is the synthesized cells of all levels, flops at scan size, plus the
# macros, over the die, as the floorplan stage sums it. The placed figure counts the cells
# of this stage, with each partition at its own placed cell area.
source [expr {[info exists ::env(STARTING_AREA)] ? $::env(STARTING_AREA) : "$layout_dir/starting_area.tcl"}]
set die_area [expr {$die_width * $die_height}]
if {$level eq "apus_probe"} {
  set target $probe_target_utilization
  set placed [expr {($cell_area + $macro_area) / $die_area}]
} else {
  set target $top_target_utilization
  source $::env(PROBE_DIR)/figures.tcl
  set probe_area 0.0
  set bank_area 0.0
  set bank_master [[ord::get_db] findMaster fakeram_256x128]
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] eq "apus_probe"} {
      set probe_area [expr {$probe_area + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
      set bank_area [expr {$bank_area + 4 * [$bank_master getWidth] * double([$bank_master getHeight]) / $micron / $micron}]
      set cell_area [expr {$cell_area + $probe_cell_area}]
    }
  }
  set placed [expr {($cell_area + $macro_area - $probe_area + $bank_area) / $die_area}]
  set aspect [expr {$die_height / $die_width}]
  if {abs($aspect - $top_aspect) > 0.01 * $top_aspect} {
    fail [format "aspect %.3f, not %.2f" $aspect $top_aspect]
  } else {
    pass [format "aspect %.3f" $aspect]
  }
}
set starting [expr {$start_area / $die_area}]
if {abs($starting - $target) > 0.005} {
  fail [format "starting utilization %.1f%% misses %.0f%% (die %.0f um2)" [expr {100 * $starting}] \
    [expr {100 * $target}] $die_area]
} else {
  pass [format "starting utilization %.1f%% (die %.0f um2)" [expr {100 * $starting}] $die_area]
}
puts [format "     placed utilization %.1f%%" [expr {100 * $placed}]]

# Check macro masters, orientation and place
set expected [dict create apus_probe {MX R180 R0 MY}]
set names {}
foreach inst $macros {
  dict lappend names [[$inst getMaster] getName] [$inst getName]
}
dict for {master list} $names {
  set list [lsort -dictionary $list]
  set index 0
  foreach name $list {
    set inst [$block findInst $name]
    set orient [$inst getOrient]
    if {$master eq "fakeram_256x128" && $orient ni {R0 MY}} {
      fail "$name turned to $orient"
    }
    if {$master eq "apus_probe" && $orient ne [lindex [dict get $expected apus_probe] $index]} {
      fail "$name placed $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "$name outside the die"
    }
    incr index
  }
  pass "[llength $list] $master placed"
}

# Check the keep-outs around macros
# Global placement leaves cells off the rows and over macro edges, so the keep-outs are
# checked once the cells are legal.
set halo [expr {int(1.9 * $micron)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set xl [expr {[$box xMin] - $halo}]
  set yl [expr {[$box yMin] - $halo}]
  set xh [expr {[$box xMax] + $halo}]
  set yh [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $xl && [$cell_box xMin] < $xh && [$cell_box yMax] > $yl && [$cell_box yMin] < $yh} {
      if {![string match TAPCELL* [[$cell getMaster] getName]]} {
        incr intruders
      }
    }
  }
}
if {[string match *global_place* $stage]} {
  puts "     keep-outs not checked before legalization"
} elseif {$intruders > 0} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "macro keep-outs clear"
}

# Check pin sides and layers
set top_layer [expr {$level eq "apus_probe" ? 6 : 7}]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  dict set pins [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] [$layer getName]]
  if {[string range [$layer getName] 1 end] > $top_layer} {
    fail "[$bterm getName] on [$layer getName]"
  }
}
if {$level eq "apus_probe"} {
  set off 0
  dict for {name pin} $pins {
    lassign $pin x y layer
    if {abs($x - $die_width) > 0.5 || $layer ne "M6"} {
      incr off
    }
  }
  if {$off > 0} {
    fail "$off pins off the spine edge or off M6"
  } else {
    pass "[dict size $pins] pins on the spine edge on M6"
  }
} else {
  set in [open $flow_dir/pins/north_order.txt]
  set order {}
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] ne ""} {
      lappend order [string trim $line]
    }
  }
  close $in
  set wanted [lsort [dict keys $pins]]
  set north [lsort [concat [lsearch -all -inline $wanted ex_*] [lsearch -all -inline $wanted pe_*] clk]]
  if {[lsort $order] ne $north || [llength [lsort -unique $order]] != [llength $order]} {
    fail "pin order file does not list every ex_, pe_ and clk port exactly once"
  } else {
    pass "pin order file lists [llength $order] ports"
  }
  # clk stands on the head block's slot nearest the centre, among the extractor pins
  set last -1
  set unordered 0
  foreach name [lsearch -all -inline -not -exact $order clk] {
    lassign [dict get $pins $name] x y layer
    if {abs($y - $die_height) > 0.5 || $layer ni {M5 M7} || $x <= $last} {
      incr unordered
    }
    set last $x
  }
  lassign [dict get $pins clk] clk_x
  if {$unordered > 0} {
    fail "$unordered north pins out of order, off the north edge or off M5 and M7"
  } elseif {abs($clk_x - $die_width / 2) > 0.5} {
    fail "clk at x $clk_x, not at the centre"
  } else {
    pass "north pins in order on M5 and M7, clk at the centre"
  }
  set off 0
  lassign [probe_size] probe_width probe_height
  dict for {name pin} $pins {
    if {[lsearch -exact $order $name] >= 0} {
      continue
    }
    lassign $pin x y layer
    if {$x > 0.5 || $y < $probe_height || $y > [north_row_y $probe_height]} {
      incr off
    }
  }
  if {$off > 0} {
    fail "$off register port or test pins off the west edge of the channel"
  } else {
    pass "register port and test pins on the west edge, at the channel"
  }
}

# Check the signal routing layers of the flow
set script [open $flow_dir/[expr {$level eq "apus_probe" ? "probe" : "top"}]/floorplan.tcl]
set text [read $script]
close $script
if {![regexp "set_routing_layers -signal M2-M$top_layer " $text]} {
  fail "floorplan does not route signals on M2 to M$top_layer"
} else {
  pass "signals route on M2 to M$top_layer"
}

# Count the SLVT cells of this level against the specification's 25% of instances
# Each level is held to the share on its own, which holds the sum of all levels to it too.
set slvt_limit 25.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set slvt_limit $::env(SLVT_LIMIT_PCT)
}
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, [llength $cells])}]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT on %.1f%% of %d cells, above %.1f%%" $slvt_share [llength $cells] $slvt_limit]
} else {
  pass [format "SLVT on %.1f%% of %d cells" $slvt_share [llength $cells]]
}

# Trace the scan chains
# A chain passes from one clock to another only through a lockup latch, and never ends
# on a synchronizer's first stage.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set input ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set input [$inst findITerm $pin]
            break
          }
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}
# Find the next scan flop, lockup latch or partition behind a net, through any buffers
# A partition counts only at its scan inputs, since a flop's output may also drive one of
# its data pins (run T21).
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
          return [list latch $inst]
        } elseif {[$master isBlock] && [string match {scan_in*} $pin] && [$inst findITerm clk] ne "NULL"} {
          return [list block $inst $pin]
        }
      }
    }
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [list none "" ""]
}

set chains [expr {$level eq "apus_probe" ? 4 : 16}]
set seen {}
set left 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr left
  }
}
if {$left > 0} {
  fail "$left flops not swapped for scan flops"
}
if {![string match *scan_stitch* $stage] && !([info exists ::env(STITCHED)] && $::env(STITCHED))} {
  set chains 0
  puts "     chains not stitched yet at $stage"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clock ""
  set latched 0
  set blocks {}
  while {1} {
    lassign [scan_successor $net] kind next pin
    if {$kind eq "block" && [regexp {^scan_in\[(\d+)\]$} $pin -> block_chain]
        && [lsearch $blocks [$next getName]] < 0} {
      # Go on from the partition's scan output of the same chain, on the partition's clock
      set block_clock [clock_port [$next findITerm clk]]
      if {$clock ne "" && $block_clock ne $clock && !$latched} {
        fail "chain $chain passes from $clock to $block_clock at [$next getName] without a lockup latch"
      }
      lappend blocks [$next getName]
      set clock $block_clock
      set latched 0
      set net [[$next findITerm "scan_out\[$block_chain\]"] getNet]
      continue
    }
    if {$kind eq "flop"} {
      set flop_clock [clock_port [$next findITerm CLK]]
      if {$clock ne "" && $flop_clock ne $clock && !$latched} {
        fail "chain $chain passes from $clock to $flop_clock at [$next getName] without a lockup latch"
      }
      set clock $flop_clock
      set latched 0
      dict set seen [$next getName] $chain
      incr length
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set latched 1
      set net [[$next findITerm Q] getNet]
    } else {
      break
    }
  }
  if {[string match *stage1* $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  puts "     chain $chain: $length flops[expr {[llength $blocks] > 0 ? " after [join $blocks]" : ""}]"
}
set total 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {$chains == 0} {
  pass "$total scan flops swapped in"
} elseif {[dict size $seen] != $total} {
  fail "chains hold [dict size $seen] of $total scan flops"
} else {
  pass "$chains chains hold all $total scan flops"
}

# Check the scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
if {$buffers == 0 || $widest > 128} {
  fail "scan_en tree of $buffers repeaters drives up to $widest loads a net"
} else {
  pass "scan_en tree of $buffers repeaters drives at most $widest loads a net"
}

if {$failures > 0} {
  puts "$level: $failures checks failed"
  exit 1
}
puts "$level: every floorplan and scan check passed"
