# LEF abstract, netlists and the pin and cell counts of the final database
# Usage: VIEWS_DB=... VIEWS_OUT=... VIEWS_WORK=... openroad -exit -no_splash flow/views/layout.tcl

proc fail {reason} {
  puts "VIEWS FAIL layout: $reason"
  exit 1
}

foreach name {VIEWS_DB VIEWS_OUT VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(VIEWS_DB)]} {
  fail "database '$::env(VIEWS_DB)' names no file"
}
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)

read_db $::env(VIEWS_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "database %s: die %.3f x %.3f um" $::env(VIEWS_DB) \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Pins by edge and layer
proc edge {box die} {
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

set counts {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  if {$kind eq "supply"} {
    incr supply_pins
  } else {
    incr signal_pins
  }
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set places "[edge $box $die] [[$box getTechLayer] getName]" 1
    }
  }
  if {[dict size $places] == 0} {
    fail "pin [$bterm getName] has no shape"
  }
  foreach place [dict keys $places] {
    dict incr counts "$kind $place"
  }
}
puts "pins in the database: $signal_pins signal, $supply_pins supply"
foreach key [lsort [dict keys $counts]] {
  puts "DB PINS $key [dict get $counts $key]"
}

# Cells by kind, for the comparison with the GDS
set kinds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    FILLER* {dict incr kinds filler}
    DECAP* {dict incr kinds decap}
    TAPCELL* {dict incr kinds tap}
    fakeram* {dict incr kinds sram}
    default {dict incr kinds logic}
  }
}
dict for {kind count} $kinds {
  puts "DB CELLS $kind $count"
}
puts "DB CELLS all [llength [$block getInsts]]"

# LEF abstract
# write_abstract_lef obstructs every layer that holds a shape over the whole
# block, M9 and the implant layers included. The M9 obstruction would cover
# the supply pins, so it is dropped, and so are the non-routing layers. That
# is safe only while every M9 shape of the block is a supply pin. The clock
# pins are marked USE CLOCK, which the database does not record.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      set covered 0
      foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        fail "net [$net getName] has an M9 shape outside the supply pins, so M9 can't be left open"
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $work/tsu_bloated.lef
set source [open $work/tsu_bloated.lef]
set lef [open $out/tsu.lef w]
set in_obs 0
set keep 1
set dropped {}
set pin ""
while {[gets $source line] >= 0} {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$pin in {core_clk ring_clk}} {
    regsub {USE SIGNAL} $line {USE CLOCK} line
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set routing [expr {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getType] eq "ROUTING"}]
    set keep [expr {$routing && $layer ne "M9"}]
    if {!$keep} {
      lappend dropped $layer
    }
  }
  if {!$in_obs || $keep} {
    puts $lef $line
  }
}
close $source
close $lef
puts "LEF written to $out/tsu.lef, obstructions dropped on: [join $dropped {, }]"

# Netlists
# The plain netlist leaves out cells without signal pins (fill, decaps, taps),
# as the flow's 6_final.v does. The LVS netlist keeps every instance.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/tsu.v
write_verilog -include_pwr_gnd $out/tsu_pg.v
puts "netlists written: $out/tsu.v without [llength $physical] physical-only masters, $out/tsu_pg.v with supplies"

# Wrapper for reading the Liberty models back
set buses {}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    if {![dict exists $buses $base]} {
      dict set buses $base [list $direction $index $index]
      lappend order $base
    }
    lassign [dict get $buses $base] direction high low
    dict set buses $base [list $direction [expr {max($high, $index)}] [expr {min($low, $index)}]]
  } else {
    dict set buses $name [list $direction {} {}]
    lappend order $name
  }
}
set wrapper [open $work/tsu_context.v w]
puts $wrapper "module tsu_context ([join $order {, }]);"
foreach name $order {
  lassign [dict get $buses $name] direction high low
  if {$high eq ""} {
    puts $wrapper "  $direction $name;"
  } else {
    puts $wrapper "  $direction \[$high:$low\] $name;"
  }
}
puts $wrapper "  tsu block ([join [lmap name $order {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

puts "VIEWS DONE layout"
