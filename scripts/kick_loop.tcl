# Kick loop hold buffer count

read_db $::env(LAYOUT_DIR)/apus_probe.odb
set block [ord::get_db_block]

# Stop at registers, latches and macros
proc is_boundary {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isBlock] || [string match SDF* $name] || [string match DFF* $name]
    || [string match DLL* $name]}]
}

# Collect the gates reached from a list of nets, forward or backward
proc cone {nets direction} {
  set gates {}
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set entering [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      set inst [$iterm getInst]
      if {!$entering || [is_boundary $inst]} {
        continue
      }
      dict set gates [$inst getName] 1
      foreach next [$inst getITerms] {
        set leaving [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$leaving && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $gates
}

# Find the bank outputs and the bank inputs other than the clock
set outputs {}
set inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [$iterm getNet]
    }
  }
}
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
  error "no bank pins found in $::env(LAYOUT_DIR)/apus_probe.odb"
}

# Count the hold buffers between a bank output and a bank input within one cycle
set forward [cone $outputs forward]
set backward [cone $inputs backward]
set loop 0
set holds {}
dict for {name _} $forward {
  if {[dict exists $backward $name]} {
    incr loop
    if {[string match hold* $name]} {
      lappend holds $name
    }
  }
}
puts "kick loop: $loop gates from a bank output to a bank input, [llength $holds] of them hold buffers"
puts "kick loop hold buffers: [join [lsort $holds] {, }]"
