# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc bus_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# Pass-through on the west and east edges
# Each east pin sits at exactly the height and on the layer of its west
# partner, so the 517 wires run straight across the south band. Slots take
# every second M4 track and every second M6 track from 1 um above the core's
# bottom edge, which fills about 28 um.
set west [concat [bus_bits $block bus_in_data] bus_in_valid [bus_bits $block crd_out]]
set east [concat [bus_bits $block bus_out_data] bus_out_valid [bus_bits $block crd_in]]

set band_bottom [expr {$core_bottom + 1.0}]
set slots {}
foreach {layer offset pitch length width} {M4 0.012 0.048 0.084 0.024 M6 0.016 0.064 0.069 0.032} {
  set track [expr {int(ceil(($band_bottom - $offset) / $pitch))}]
  if {$track % 2} {
    incr track
  }
  for {set count 0} {$count < [llength $west]} {incr count} {
    set y [expr {$offset + ($track + 2 * $count) * $pitch}]
    lappend slots [list $y $layer $length $width]
  }
}
set slots [lrange [lsort -real -index 0 $slots] 0 [expr {[llength $west] - 1}]]

foreach west_pin $west east_pin $east slot $slots {
  lassign $slot y layer length width
  place_pin -pin_name $west_pin -layer $layer -location [list 0 $y] \
    -pin_size [list $length $width] -force_to_die_boundary
  place_pin -pin_name $east_pin -layer $layer -location [list $die_width $y] \
    -pin_size [list $length $width] -force_to_die_boundary
}

# Core clock at the south centre
set centre [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# Ring clock 2.4 um west of it, resets east of it
# Left to the pin placer, ring_clk landed on the next M5 track and broke the
# spacing of the clock nets' double-spacing rule against core_clk (run 3).
place_pin -pin_name ring_clk -layer M5 -location [list [expr {$centre - 2.4}] 0] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# North and south edges, from west to east
foreach {side patterns from to} {
  top {fac_* row_*} 0.10 0.90
  bottom {scan_*} 0.03 0.18
  bottom {vin_*} 0.20 0.45
  bottom {core_rst_n ring_rst_n} 0.51 0.54
  bottom {vout_*} 0.55 0.80
  bottom {ring_in_* ring_out_*} 0.82 0.97
} {
  set region [format "%s:%.3f-%.3f" $side [expr {$from * $die_width}] [expr {$to * $die_width}]]
  set_io_pin_constraint -pin_names [port_names $block $patterns] -region $region
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
