# Clock tree walking and editing, shared by the balance steps

proc balance_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) >= 1e6} {
    return ""
  }
  return $value
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A tree buffer left without loads goes, and so does the one above it if
# that leaves it without loads too.
proc balance_prune {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set inst [balance_driver $net]
    if {[llength [$net getBTerms]] || $inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [balance_input $inst]
    set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    puts "  [$inst getName] drives nothing now and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# The net up a root pin's chain whose arrival comes closest to the wanted
# one, as {net hops}, with 0 hops when the pin's own net is closest
proc balance_best_up {root_iterm wanted} {
  set best [$root_iterm getNet]
  set best_error [expr {abs([balance_arrival [balance_pin_name $root_iterm]] - $wanted)}]
  set net $best
  set best_hops 0
  for {set hops 1} {$hops <= 20} {incr hops} {
    set inst [balance_driver $net]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set input [balance_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set upper [balance_driver $net]
    # A clock gate's output is no place for a leaf: ICGx1 is a weak driver.
    # In run 8 two leaves of a window entry's operand branch moved up onto
    # their gate's output, the gate's delay went from about 24 to 58 ps, and
    # the branch's two other leaves came out 20 ps later than before.
    if {$upper eq "NULL" || [string match ICG* [[$upper getMaster] getName]]} {
      break
    }
    set upper_arrival [balance_arrival [balance_pin_name [balance_output $upper]]]
    if {$upper_arrival eq ""} {
      break
    }
    set error [expr {abs($upper_arrival - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_hops $hops
    }
  }
  return [list $best $best_hops]
}

# Name of the clock port above a net, through buffers and clock gates
proc balance_clock_port {net} {
  for {set hops 0} {$hops < 60} {incr hops} {
    set inst [balance_driver $net]
    if {$inst eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set input [balance_input $inst]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
