# An M9 rectangle added to VDD in a gap between two M9 stripes
# Usage: VIEWS_BASE_DB=... VIEWS_BAD_DB=... openroad -exit -no_splash tests/cases/views_m9_shape.tcl

read_db $::env(VIEWS_BASE_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
set dbu [$block getDbUnitsPerMicron]

set shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
if {[llength $shapes] < 2} {
  puts "ERROR: [llength $shapes] M9 shapes in $::env(VIEWS_BASE_DB), expected the supply stripes"
  exit 1
}

# A 2 um square in the widest gap between two M9 shapes, on a line across
# the middle of the die at right angles to the stripes
lassign [lindex $shapes 0] x0 y0 x1 y1
set vertical [expr {$y1 - $y0 > $x1 - $x0}]
set die [$block getDieArea]
set middle [expr {$vertical ? ([$die yMin] + [$die yMax]) / 2 : ([$die xMin] + [$die xMax]) / 2}]
set intervals {}
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1
  if {$vertical && $y0 <= $middle && $y1 >= $middle} {
    lappend intervals [list $x0 $x1]
  } elseif {!$vertical && $x0 <= $middle && $x1 >= $middle} {
    lappend intervals [list $y0 $y1]
  }
}
set best {0 0}
set reach ""
foreach interval [lsort -integer -index 0 $intervals] {
  lassign $interval low high
  if {$reach ne "" && $low - $reach > [lindex $best 1] - [lindex $best 0]} {
    set best [list $reach $low]
  }
  set reach [expr {$reach eq "" ? $high : max($reach, $high)}]
}
lassign $best from to
set size [expr {2 * $dbu}]
if {$to - $from < 2 * $size} {
  puts "ERROR: no gap of 4 um between M9 shapes across the middle of the die"
  exit 1
}
set across [expr {($from + $to) / 2 - $size / 2}]
set along [expr {$middle - $size / 2}]
if {$vertical} {
  lassign [list $across $along] x0 y0
} else {
  lassign [list $along $across] x0 y0
}
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}] STRIPE
puts [format "VDD M9 shape added at %.3f %.3f um, in a gap of %.3f um between M9 shapes" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($to - $from) / $dbu}]]

write_db $::env(VIEWS_BAD_DB)
