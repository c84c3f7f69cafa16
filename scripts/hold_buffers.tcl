# Hold buffers of a database by endpoint class
# Usage: HOLD_DB=DATABASE openroad -exit -no_splash scripts/hold_buffers.tcl
#
# A hold buffer is a cell that timing repair named hold<N> (digits only). Each chain of them
# is followed to the pins it feeds and back to the cell that drives it, and
# counted once under the first class that fits: SRAM input, scan link (an SI
# pin), crossing (source and capture on different clocks), pass-through,
# input port, or an ordinary func path.

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  puts "HOLD BUFFERS FAIL: no database (HOLD_DB)"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock pin or port at the root of a clock net, through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return ""
    }
    set input NULL
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_of {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [clock_root [$pin getNet]]
    }
  }
  return ""
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total

  # Back to the source, through other hold buffers
  set source $inst
  set source_port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      set source_port [[lindex [$net getBTerms] 0] getName]
    }
    set upper [driver_of $net]
    if {$upper eq "NULL" || ![is_hold $upper]} {
      set source $upper
      break
    }
    set source $upper
  }

  # Forward to the loads, through other hold buffers
  set loads {}
  set nets [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }

  set class func
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
      set class sram
      break
    }
  }
  if {$class eq "func"} {
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set class scan
        break
      }
    }
  }
  if {$class eq "func" && $source ne "NULL" && $source_port eq ""} {
    set from [clock_of $source]
    foreach iterm $loads {
      set to [clock_of [$iterm getInst]]
      if {$from ne "" && $to ne "" && $from ne $to} {
        set class crossing
        break
      }
    }
  }
  if {$class eq "func"} {
    set names [lmap iterm $loads {[$iterm getInst] getName}]
    if {$source ne "NULL"} {
      lappend names [$source getName]
    }
    foreach name $names {
      if {[string match pass_through.* $name]} {
        set class pass-through
        break
      }
    }
  }
  if {$class eq "func" && $source_port ne ""} {
    set class input-port
  }
  dict incr counts $class
}

puts "Hold buffers in $::env(HOLD_DB): $total"
foreach class {sram scan crossing pass-through input-port func} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts [format "  %-13s %5d" $class $count]
}
if {$total == 0} {
  puts "HOLD BUFFERS FAIL: no cell named hold* in the database"
  exit 1
}
