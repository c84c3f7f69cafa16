# Hold margins by endpoint class
#
# The repair's own margin (HOLD_SLACK_MARGIN) covers what extraction costs the
# endpoints as a whole. A class that extraction reads worse gets the rest as
# hold uncertainty on its capture clock pins, for the repair only. A pin's
# own uncertainty replaces the clock's, so the SDC's 8 ps is added back, and
# the first SRAM pin's slack is checked to fall by the extra amount.

set ::hold_class_base 8.0

# SRAM inputs
# Run 6b's four worst SRAM write-data inputs read +5.5 ps at global route and
# -5.8 ps extracted, so 11.3 ps were lost against the 10 ps that every
# endpoint gets. They get 12 ps more.
set ::hold_class_sram 12.0

proc hold_margins_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "lib_pin_name == clk"]
}

proc hold_margins_apply {} {
  global hold_class_base hold_class_sram
  if {$hold_class_sram <= 0} {
    return
  }
  set pins [hold_margins_pins]
  set data ""
  foreach pin [get_pins -of_objects [get_cells -of_objects [lindex $pins 0]] -filter "direction == input && lib_pin_name != clk"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set data $pin
      break
    }
  }
  if {$data eq ""} {
    error "hold margins: no SRAM input with a hold check"
  }
  set before [get_property $data slack_min]
  set_clock_uncertainty -hold [expr {$hold_class_base + $hold_class_sram}] $pins
  set after [get_property $data slack_min]
  if {abs($before - $after - $hold_class_sram) > 0.01} {
    error [format "hold margins: %s fell by %.2f ps, not %.2f" [get_full_name $data] [expr {$before - $after}] $hold_class_sram]
  }
  puts [format "hold margins: SRAM inputs %+.1f ps on %d clock pins" $hold_class_sram [llength $pins]]
}

proc hold_margins_remove {} {
  global hold_class_sram
  if {$hold_class_sram > 0} {
    unset_clock_uncertainty -hold [hold_margins_pins]
  }
}
