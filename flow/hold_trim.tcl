# Hold cell sizes after repair
#
# The repair uses one hold cell, the one with the most delay per area
# (HB4xp67, about 38 ps at FF), so the last cell on a path overshoots: at
# global route the worst path through a hold cell had 34 ps more slack than
# the repair's margin on average (func class, trial 13d). Each hold cell
# therefore takes the smallest HB size that keeps the worst hold slack
# through it at the margin, largest slack first. Setup only gains.

# A smaller cell loads its driver less, which speeds the driver's other
# loads, so the worst slack over the loads of the cell's input net must not
# fall either.
proc hold_trim_loads {name} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == input"]
}

proc hold_trim_worst {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew at the loads of a hold cell's output
proc hold_trim_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# The smaller HB cells are weak drivers, so a size also has to keep its loads'
# slew within the repair's own slew margin of the 320 ps limit.
proc hold_trim {margin {slew_limit 272.0}} {
  set worst_before [sta::worst_slack -min]
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(.+)$} $master -> size flavour]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    lappend cells [list [$inst getName] $slack $size $flavour]
  }
  set area_before 0.0
  set area_after 0.0
  set changed 0
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    lassign $entry name slack size flavour
    set cell [get_cells $name]
    set area_before [expr {$area_before + [get_property [lindex [get_lib_cells ${size}_ASAP7_75t_$flavour] 0] area]}]
    set chosen $size
    set loads [hold_trim_loads $name]
    set loads_slack [expr {min($margin, [hold_trim_worst $loads])}]
    foreach smaller [lrange $sizes 0 [expr {[lsearch $sizes $size] - 1}]] {
      replace_cell $cell ${smaller}_ASAP7_75t_$flavour
      if {[get_property [get_pins $name/Y] slack_min] >= $margin
          && [hold_trim_worst $loads] >= $loads_slack - 0.01
          && [hold_trim_slew $name] <= $slew_limit} {
        set chosen $smaller
        break
      }
    }
    if {$chosen ne $size} {
      incr changed
    }
    replace_cell $cell ${chosen}_ASAP7_75t_$flavour
    set area_after [expr {$area_after + [get_property [lindex [get_lib_cells ${chosen}_ASAP7_75t_$flavour] 0] area]}]
  }
  puts [format "hold trim: %d of %d hold cells made smaller, %.1f to %.1f um2, worst hold slack %.2f to %.2f ps" \
    $changed [llength $cells] $area_before $area_after $worst_before [sta::worst_slack -min]]
}
