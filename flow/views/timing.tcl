# Boundary paths and clock arrivals shared by the views' timing sessions

# One line per clock, direction and side: the worst slack in ps, the port and
# the pin inside. The pass-through's own ports are listed again on their own.
proc boundary_paths {label} {
  set groups {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend groups $clock input [all_inputs -no_clocks] $clock output [all_outputs]
  }
  set pass_inputs [get_ports -quiet {bus_in_valid bus_in_data[*] crd_in[*]}]
  set pass_outputs [get_ports -quiet {bus_out_valid bus_out_data[*] crd_out[*]}]
  if {[llength $pass_inputs] && [llength [get_clocks -quiet core_clk]]} {
    lappend groups core_clk pass_input $pass_inputs core_clk pass_output $pass_outputs
  }

  set lines {}
  foreach {clock direction ports} $groups {
    foreach side {max min} {
      if {[string match *input $direction]} {
        set ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $side \
          -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $side \
          -group_path_count 1 -sort_by_slack]
      }
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set start [get_full_name [get_property $end startpoint]]
          set finish [get_full_name [get_property $end endpoint]]
          if {[string match *input $direction]} {
            set worst [list $slack $start $finish]
          } else {
            set worst [list $slack $finish $start]
          }
        }
      }
      if {$worst eq ""} {
        set worst {none - -}
      }
      lassign $worst slack port inside
      if {$slack ne "none"} {
        set slack [format %.2f $slack]
      }
      set line "BOUNDARY $label $clock $direction $side $slack $port $inside"
      puts $line
      lappend lines $line
    }
  }
  return $lines
}

# Register clock pins that no clock reaches, with a few of their names
proc unclocked_registers {} {
  set count 0
  set names {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      incr count
      if {[llength $names] < 3} {
        lappend names [get_full_name $pin]
      }
    }
  }
  return [list $count $names]
}

# Worst slack in ps at every port, the clock pins left out
# OpenSTA gives an input that reaches no endpoint a finite slack all the same,
# so such an input is written without one.
proc port_slacks {label} {
  set lines {}
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
      set timed [expr {$direction eq "output" || [llength [get_fanout -from $port -endpoints_only]]}]
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$timed && [string is double -strict $slack] && abs($slack) < 1e20} {
          set slack [format %.2f $slack]
        } else {
          set slack none
        }
        lappend lines "PORT $label $direction $side $slack [get_full_name $port]"
      }
    }
  }
  return $lines
}
