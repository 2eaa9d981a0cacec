# Top grid over partitions in every orientation

source flow/top/setup.tcl
open_stage 3_grid

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set probes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "apus_probe"} {
    lappend probes $inst
  }
}

# Count the cuts from M7 down to each copy's M6 pins, and the M7 straps over it
set counts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set kind [expr {[[$via getBottomLayer] getName] eq "M6" ? "vias" : ""}]
      } else {
        set kind [expr {[[$box getTechLayer] getName] eq "M7" ? "straps" : ""}]
      }
      if {$kind eq ""} {
        continue
      }
      foreach inst $probes {
        set bbox [$inst getBBox]
        if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} {
          dict incr counts "[$inst getName] $net $kind"
        }
      }
    }
  }
}

# Stop on a copy without straps or cuts, or with other cuts than the copies of its grid
# u_probe1 has a grid of its own, where the policy-engine pins descend, so it only needs to be
# fed. Straps are counted by their middle, so one at a copy's edge may fall to either side.
set own_grid {u_probe1}
set failed 0
foreach net {VDD VSS} {
  foreach kind {vias straps} {
    set seen {}
    foreach inst $probes {
      set key "[$inst getName] $net $kind"
      set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
      puts [format "%s %s %s: %d %s" [$inst getName] [$inst getOrient] $net $count $kind]
      if {$count == 0} {
        puts "grid orientations: FAIL [$inst getName] has no $net $kind"
        set failed 1
      }
      if {[$inst getName] ni $own_grid} {
        lappend seen $count
      }
    }
    if {$kind eq "vias" && [tcl::mathfunc::min {*}$seen] != [tcl::mathfunc::max {*}$seen]} {
      puts "grid orientations: FAIL $net $kind differ between the copies of one grid: $seen"
      set failed 1
    }
  }
}
if {$failed} {
  error "the top grid does not reach every copy alike"
}
puts "grid orientations: PASS"
