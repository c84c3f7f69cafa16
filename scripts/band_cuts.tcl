# South band: pass-through flop placement and wires across vertical cuts
# Usage: BAND_DB=... [BAND_OUT=report.txt] openroad -threads 1 -exit scripts/band_cuts.tcl

set out ""
proc say {line} {
  global out
  puts $line
  if {$out ne ""} {
    puts $out $line
  }
}

proc fail {detail} {
  global out
  say "FAIL band cuts: $detail"
  if {$out ne ""} {
    close $out
  }
  exit 1
}

if {[info exists ::env(BAND_OUT)] && $::env(BAND_OUT) ne ""} {
  set out [open $::env(BAND_OUT) w]
}
if {![info exists ::env(BAND_DB)] || ![file isfile $::env(BAND_DB)]} {
  fail "BAND_DB is not set or names no file"
}
if {[catch {read_db $::env(BAND_DB)} message]} {
  fail "cannot read $::env(BAND_DB): $message"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

say "band cuts: $::env(BAND_DB)"

# Band
# The pass-through pins start 1 um above the core's bottom edge, so the band
# runs from that edge to 1 um above the highest pass-through pin.
set core [$block getCoreArea]
set pin_top ""
foreach bterm [$block getBTerms] {
  if {[regexp {^(bus_in_|bus_out_|crd_in|crd_out)} [$bterm getName]]} {
    set top [[$bterm getBBox] yMax]
    if {$pin_top eq "" || $top > $pin_top} {
      set pin_top $top
    }
  }
}
if {$pin_top eq ""} {
  fail "no pass-through pins (bus_in_*, bus_out_*, crd_in, crd_out)"
}
set band_bottom [$core yMin]
set band_top [expr {$pin_top + $dbu}]
say [format "band: y %.3f to %.3f um (%.2f um), core x %.3f to %.3f um" \
  [microns $band_bottom] [microns $band_top] [microns [expr {$band_top - $band_bottom}]] \
  [microns [$core xMin]] [microns [$core xMax]]]

# Stage flops by register
set groups {
  first_data  {1 bus}
  first_valid {1 bus}
  first_credit {1 credit}
  bus_out_data {2 bus}
  bus_out_valid {2 bus}
  crd_out {2 credit}
}
set flops {}
set others {}
foreach inst [$block getInsts] {
  if {![regexp {^pass_through\.([a-z_]+)} [$inst getName] -> register]} continue
  if {[dict exists $groups $register]} {
    dict set flops $inst [dict get $groups $register]
  } else {
    lappend others $inst
  }
}
if {[dict size $flops] == 0} {
  fail "no pass-through flops (pass_through.first_* or pass_through.bus_out_* and crd_out)"
}

# Flop placement
set places {}
foreach {inst group} $flops {
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend places $group [list $x $y]
}

say ""
say "pass-through flops, cell centres (um)"
say [format "%-16s %6s %8s %8s %8s %8s %8s %8s" group flops "x min" "x med" "x max" "y min" "y med" "y max"]
foreach group {{1 bus} {1 credit} {2 bus} {2 credit}} {
  if {![dict exists $places $group]} {
    say [format "%-16s %6d" "stage [lindex $group 0] [lindex $group 1]" 0]
    continue
  }
  set points [dict get $places $group]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  say [format "%-16s %6d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" "stage [lindex $group 0] [lindex $group 1]" \
    [llength $points] [tcl::mathfunc::min {*}$xs] [median $xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [median $ys] [tcl::mathfunc::max {*}$ys]]
}
foreach inst $others {
  set box [$inst getBBox]
  say [format "%s: x %.2f y %.2f (%s)" [$inst getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$inst getMaster] getName]]
}

set bin_width 10
set bins {}
set bin_ys {}
foreach {group points} $places {
  foreach point $points {
    lassign $point x y
    set bin [expr {int(floor($x / $bin_width))}]
    dict incr bins "$bin [join $group]"
    dict lappend bin_ys $bin $y
  }
}
say ""
say "pass-through flops by x bin of $bin_width um"
say [format "%-12s %7s %7s %7s %7s %8s %8s" "x (um)" "S1 bus" "S1 crd" "S2 bus" "S2 crd" "y min" "y max"]
foreach bin [lsort -integer [dict keys $bin_ys]] {
  set row [format "%-12s" "[expr {$bin * $bin_width}]-[expr {($bin + 1) * $bin_width}]"]
  foreach group {{1 bus} {1 credit} {2 bus} {2 credit}} {
    set key "$bin $group"
    append row [format " %7d" [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0}]]
  }
  set ys [dict get $bin_ys $bin]
  append row [format " %8.2f %8.2f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  say $row
}

# Segments
# Each segment is traced back from its sink through buffers and inverters,
# the port, hold and repair buffers, to the pin or flop that starts it.
proc through_cell {inst} {
  global flops
  if {[dict exists $flops $inst]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set segment_of {}
set credit_nets {}
set buffers {in 0 middle 0 out 0}
set buffer_names {}
set trace_errors {}
proc trace_back {net segment kind} {
  global segment_of credit_nets buffers buffer_names
  for {set step 0} {$step < 200} {incr step} {
    if {[dict exists $segment_of $net] && [dict get $segment_of $net] ne $segment} {
      return [list shared [$net getName]]
    }
    dict set segment_of $net $segment
    if {$kind eq "credit"} {
      dict set credit_nets $net 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list pin [$bterm getName]]
        }
      }
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    if {![through_cell $inst]} {
      return [list inst $inst]
    }
    dict incr buffers $segment
    if {![regexp {^([A-Za-z][A-Za-z_]*?)\d+$} [$inst getName] -> prefix]} {
      set prefix synthesis
    }
    dict incr buffer_names "$segment $prefix"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list undriven [$inst getName]]
    }
  }
  return [list loop [$net getName]]
}

proc data_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

foreach {inst group} $flops {
  lassign $group stage kind
  set net [data_pin $inst]
  if {$net eq "NULL"} {
    lappend trace_errors "[$inst getName] has no D net"
    continue
  }
  if {$stage == 1} {
    lassign [trace_back $net in $kind] found what
    set pattern [expr {$kind eq "bus" ? "bus_in_*" : "crd_in*"}]
    if {$found ne "pin" || ![string match $pattern $what]} {
      lappend trace_errors "[$inst getName] D traces to $found [expr {$found eq "inst" ? [$what getName] : $what}]"
    }
  } else {
    lassign [trace_back $net middle $kind] found what
    if {$found ne "inst" || ![dict exists $flops $what] || [dict get $flops $what] ne [list 1 $kind]} {
      lappend trace_errors "[$inst getName] D traces to $found [expr {$found eq "inst" ? [$what getName] : $what}]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^(bus_out_|crd_out)} [$bterm getName]]} continue
  set kind [expr {[string match bus_out_* [$bterm getName]] ? "bus" : "credit"}]
  lassign [trace_back [$bterm getNet] out $kind] found what
  if {$found ne "inst" || ![dict exists $flops $what] || [dict get $flops $what] ne [list 2 $kind]} {
    lappend trace_errors "[$bterm getName] traces to $found [expr {$found eq "inst" ? [$what getName] : $what}]"
  }
}
if {[llength $trace_errors]} {
  fail "[llength $trace_errors] segments do not trace, first: [join [lrange $trace_errors 0 4] {; }]"
}

say ""
say "pass-through segments (buffers and inverters included)"
say [format "%-20s %6s %8s  %s" segment nets buffers "buffers by name"]
foreach {segment label} {in "pin to stage 1" middle "stage 1 to stage 2" out "stage 2 to pin"} {
  set count 0
  foreach {net owner} $segment_of {
    if {$owner eq $segment} {
      incr count
    }
  }
  set names {}
  foreach key [lsort [dict keys $buffer_names "$segment *"]] {
    lappend names "[lindex $key 1] [dict get $buffer_names $key]"
  }
  say [format "%-20s %6d %8d  %s" $label $count [dict get $buffers $segment] [join $names {, }]]
}

# Route source
set wired 0
set guided 0
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend signal_nets $net
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$wired} {
  set source wires
  say ""
  say "routes: dbWire shapes of $wired of [llength $signal_nets] signal nets"
} elseif {$guided} {
  set source guides
  say ""
  say "routes: global-route guides of $guided of [llength $signal_nets] signal nets (no wires)"
} else {
  fail "neither wires nor route guides in $::env(BAND_DB)"
}

# Horizontal spans in the band
# A span counts when its centre line lies in the band. Guide boxes start and
# end on gcell edges, so the cuts are put on gcell edges and a box crosses a
# cut only when it reaches into the gcells on both sides.
proc in_band {y} {
  global band_bottom band_top
  return [expr {$y >= $band_bottom && $y <= $band_top}]
}

set spans {}
set decoder [odb::dbWireDecoder]
foreach net $signal_nets {
  set net_spans {}
  if {$source eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box dx] > [$box dy] && [in_band [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        lappend net_spans [list [[$guide getLayer] getName] [$box xMin] [$box xMax]]
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          lassign $last x0 y0
          lassign $point x1 y1
          if {$y0 == $y1 && $x0 != $x1 && [in_band $y0]} {
            lappend net_spans [list [[$decoder getLayer] getName] \
              [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
          }
        }
        set last [lrange $point 0 1]
      }
    }
  }
  if {[llength $net_spans]} {
    dict set spans $net $net_spans
  }
}

# Cuts every 20 um from the west core edge, and at the east core edge
set grid [$block getGCellGrid]
set grid_x [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
proc on_grid {x} {
  global grid_x
  set best $x
  foreach line $grid_x {
    if {![info exists distance] || abs($line - $x) < $distance} {
      set distance [expr {abs($line - $x)}]
      set best $line
    }
  }
  return $best
}
set cuts {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x [expr {20 * $dbu}]} {
  lappend cuts [on_grid $x]
}
lappend cuts [on_grid [$core xMax]]
set cuts [lsort -integer -unique $cuts]

# Tracks and supply shapes
# A track is taken by a strap or followpin rail when its wire of minimum width would
# come closer to the strap than the layer's minimum spacing.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {$name in {M2 M4 M6}} {
        dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc tracks_at {name x} {
  global block tech straps band_bottom band_top
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set total 0
  set free 0
  foreach y [$grid getGridY] {
    if {$y < $band_bottom || $y > $band_top} continue
    incr total
    set taken 0
    if {[dict exists $straps $name]} {
      foreach strap [dict get $straps $name] {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y > $y0 - $clearance && $y < $y1 + $clearance} {
          set taken 1
          break
        }
      }
    }
    if {!$taken} {
      incr free
    }
  }
  return [list $total $free]
}

# Crossings
set rows {}
foreach cut $cuts {
  set counts {in 0 middle 0 out 0 other 0 credit 0}
  set pass_layers {}
  set other_layers {}
  foreach {net net_spans} $spans {
    set crossed {}
    foreach span $net_spans {
      lassign $span layer x0 x1
      if {$x0 < $cut && $x1 > $cut} {
        dict set crossed $layer 1
      }
    }
    if {[dict size $crossed] == 0} continue
    if {[dict exists $segment_of $net]} {
      dict incr counts [dict get $segment_of $net]
      if {[dict exists $credit_nets $net]} {
        dict incr counts credit
      }
      foreach layer [dict keys $crossed] {
        dict incr pass_layers $layer
      }
    } else {
      dict incr counts other
      foreach layer [dict keys $crossed] {
        dict incr other_layers $layer
      }
    }
  }
  lappend rows [list $cut $counts $pass_layers $other_layers [tracks_at M2 $cut] [tracks_at M4 $cut] [tracks_at M6 $cut]]
}

say ""
say "nets crossing each cut in the band ($source)"
say [format "%8s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" "x (um)" "pin-S1" "S1-S2" "S2-pin" "credit" "other" \
  "total" "M2 trk" "M2 free" "M4 trk" "M4 free" "M6 trk" "M6 free"]
foreach row $rows {
  lassign $row cut counts pass_layers other_layers m2 m4 m6
  set total 0
  foreach key {in middle out other} {
    incr total [dict get $counts $key]
  }
  say [format "%8.2f %7d %7d %7d %7d %7d %7d %7d %7d %7d %7d %7d %7d" [microns $cut] \
    [dict get $counts in] [dict get $counts middle] [dict get $counts out] [dict get $counts credit] \
    [dict get $counts other] $total {*}$m2 {*}$m4 {*}$m6]
}

set used {}
foreach row $rows {
  foreach layer [concat [dict keys [lindex $row 2]] [dict keys [lindex $row 3]]] {
    dict set used $layer 1
  }
}
set layers {}
foreach layer [$tech getLayers] {
  if {[dict exists $used [$layer getName]]} {
    lappend layers [$layer getName]
  }
}
foreach {title index} {"pass-through nets" 2 "other nets" 3} {
  say ""
  say "layer use at each cut, $title (a net counts once on every layer it crosses on)"
  set header [format "%8s" "x (um)"]
  foreach layer $layers {
    append header [format " %6s" $layer]
  }
  say $header
  foreach row $rows {
    set use [lindex $row $index]
    set line [format "%8.2f" [microns [lindex $row 0]]]
    foreach layer $layers {
      append line [format " %6d" [expr {[dict exists $use $layer] ? [dict get $use $layer] : 0}]]
    }
    say $line
  }
}

if {$out ne ""} {
  close $out
}
