# Hold margins by endpoint class
#
# Every endpoint gets the repair's own margin (HOLD_SLACK_MARGIN, 12 ps). A
# class that extraction reads worse gets more, for the global-route repair
# only. The figures are the hold slack lost from global route to extraction
# at FF in func mode, over the endpoints whose extracted slack is below 30 ps,
# in runs 7a and 8 (scripts/hold_classes.tcl, scripts/hold_correlation.py;
# largest loss of the two runs):
#
#   class             largest loss   margin in repair
#   SRAM inputs       22.84 ps       12 + 11 = 23 ps
#   input ports       11.86 ps       12 +  2 = 14 ps
#   pass-through       8.94 ps       12 ps
#   other func paths  11.82 ps       12 ps
#   scan links        10.69 ps       12 ps (run 7a had two above: 12.5 and 25.4)
#
# Input ports get 2 ps beyond their largest loss because 19 of run 8's 21
# misses were theirs and 12 ps alone would leave 0.14 ps. The two run 7a scan
# links above 12 ps are single endpoints (vin_skid.tail_q[18] and
# pass_through.bus_out_valid); a scan-link margin of 26 ps would reach every
# flop, so they are left to the routed-database ECO.
#
# An SRAM pin's own clock uncertainty replaces the clock's for setup as well
# as hold, so the SDC's 8 ps of hold and 30 ps of setup uncertainty are set on
# the pin too: with hold alone, the pins had none for setup, and the repair of
# run 8 and of trial 9a read the SRAM address paths 30 ps better than sign-off.
# An input port's margin lowers its minimum input delay. Each kind is checked
# on one endpoint to take exactly its amount, and the SRAM endpoint's setup
# slack to stay as it was.

set ::hold_class_base 8.0
set ::hold_class_setup_base 30.0
set ::hold_class_sram 11.0
set ::hold_class_input 2.0

proc hold_margins_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "lib_pin_name == clk"]
}

# Data inputs with a hold budget, by the clock they are timed against (the
# SDC's groups; scan_en and scan_mode are held by case analysis)
proc hold_margins_inputs {} {
  return [list core_clk {fac_valid fac_data[*] row_valid row_data[*] bus_in_valid bus_in_data[*] crd_in[*]
                         vin_valid vin_data[*] vout_ready scan_in[*]} \
               ring_clk {ring_in_valid ring_in_data[*]}]
}

proc hold_margins_slack {pin} {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return $slack
  }
  return ""
}

proc hold_margins_apply {} {
  global hold_class_base hold_class_setup_base hold_class_sram hold_class_input
  # SRAM inputs
  set pins [hold_margins_pins]
  set data ""
  foreach pin [get_pins -of_objects [get_cells -of_objects [lindex $pins 0]] -filter "direction == input && lib_pin_name != clk"] {
    if {[hold_margins_slack $pin] ne ""} {
      set data $pin
      break
    }
  }
  if {$data eq ""} {
    error "hold margins: no SRAM input with a hold check"
  }
  set before [get_property $data slack_min]
  set setup_before [get_property $data slack_max]
  set_clock_uncertainty -setup $hold_class_setup_base $pins
  set_clock_uncertainty -hold [expr {$hold_class_base + $hold_class_sram}] $pins
  set after [get_property $data slack_min]
  set setup_after [get_property $data slack_max]
  if {abs($before - $after - $hold_class_sram) > 0.01} {
    error [format "hold margins: %s fell by %.2f ps, not %.2f" [get_full_name $data] [expr {$before - $after}] $hold_class_sram]
  }
  if {abs($setup_before - $setup_after) > 0.01} {
    error [format "hold margins: %s setup slack moved from %.2f to %.2f ps" [get_full_name $data] $setup_before $setup_after]
  }
  puts [format "hold margins: SRAM inputs %+.1f ps on %d clock pins" $hold_class_sram [llength $pins]]

  # Input ports, against the same reference pin that the SDC chose
  set first ""
  set count 0
  foreach {clock patterns} [hold_margins_inputs] {
    set ports [get_ports $patterns]
    if {$first eq ""} {
      set path [lindex [find_timing_paths -from $ports -path_delay min] 0]
      if {$path eq ""} {
        error "hold margins: no hold path from the $clock input ports"
      }
      set first [get_full_name [get_property $path endpoint]]
      set first_ports $ports
      set before [get_property $path slack]
    }
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$hold_class_input}] $ports
    incr count [llength $ports]
  }
  set after [get_property [lindex [find_timing_paths -from $first_ports -to [get_pins $first] -path_delay min] 0] slack]
  if {abs($before - $after - $hold_class_input) > 0.01} {
    error [format "hold margins: %s fell by %.2f ps, not %.2f" $first [expr {$before - $after}] $hold_class_input]
  }
  puts [format "hold margins: input ports %+.1f ps on %d ports" $hold_class_input $count]
}

# The pins' own uncertainties go (reading the SDC again leaves them), and the
# constraints are read again, which takes the input ports' margin off
proc hold_margins_remove {} {
  unset_clock_uncertainty -setup -hold [hold_margins_pins]
  set ::clock_tree_built 1
  source $::env(TSU_SDC)
}
