# Hold-buffer chains and their classes, shared by hold_buffers.tcl and hold_split.tcl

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

# Source cell, source port and loads of the chain through one hold buffer, as
# a dict. The loads are the first pins past the chain that are no hold buffer.
proc hold_chain {inst} {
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
  return [dict create source $source source_port $source_port loads $loads]
}

# First class that fits: SRAM input, scan link (an SI pin), crossing (source
# and capture on different clocks), pass-through, input port, func
proc hold_chain_class {chain} {
  set source [dict get $chain source]
  set source_port [dict get $chain source_port]
  set loads [dict get $chain loads]
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
      return sram
    }
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return scan
    }
  }
  if {$source ne "NULL" && $source_port eq ""} {
    set from [clock_of $source]
    foreach iterm $loads {
      set to [clock_of [$iterm getInst]]
      if {$from ne "" && $to ne "" && $from ne $to} {
        return crossing
      }
    }
  }
  set names [lmap iterm $loads {[$iterm getInst] getName}]
  if {$source ne "NULL"} {
    lappend names [$source getName]
  }
  foreach name $names {
    if {[string match pass_through.* $name]} {
      return pass-through
    }
  }
  if {$source_port ne ""} {
    return input-port
  }
  return func
}
