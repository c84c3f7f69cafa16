# Floorplan and scan targets, checked on the placed database and the flow's settings
# Usage: PLACED_DB=... FLOORPLAN_DB=... FLOW_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

set passed 0
set failed 0
proc check {item ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

foreach name {PLACED_DB FLOORPLAN_DB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    check inputs 0 "$name is not set or names no file"
    finish
  }
}

# Utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
check utilization [expr {abs($utilization - 53.0) <= 1.0}] \
  [format "%.2f%% (cells, taps and SRAMs over the core), target 53 +- 1" $utilization]

# Placed database
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs($ratio / 1.5 - 1.0) <= 0.01}] \
  [format "die %.3f x %.3f um, width over height %.4f, target 1.5 +- 1%%" \
    [microns [$die dx]] [microns [$die dy]] $ratio]

# SRAM row
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
check "SRAM count" [expr {[llength $srams] == 8}] "[llength $srams] macros, expected 8"

set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set orientation_errors {}
set edge_errors {}
set boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  if {![regexp {buf(\d)_bank(\d)$} [$inst getName] -> buffer bank]} {
    lappend orientation_errors "[$inst getName] is not named buf<p>_bank<b>"
    continue
  }
  set expected [expr {$buffer == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend orientation_errors "[$inst getName] is [$inst getOrient], expected $expected"
  }
  if {[$core yMax] - [$box yMax] >= $pitch || [$box yMax] > [$core yMax]} {
    lappend edge_errors "[$inst getName] top at [microns [$box yMax]] um, core top at [microns [$core yMax]] um"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend edge_errors "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
    lappend edge_errors "[$inst getName] extends beyond the core"
  }
}
set boxes [lsort -integer -index 0 $boxes]
if {[llength $boxes] == 8} {
  if {[lindex $boxes 0 0] != [$core xMin]} {
    lappend edge_errors "west SRAM [lindex $boxes 0 4] is not flush with the core's west edge"
  }
  if {[lindex $boxes end 1] != [$core xMax]} {
    lappend edge_errors "east SRAM [lindex $boxes end 4] is not flush with the core's east edge"
  }
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] < [lindex $left 1]} {
      lappend edge_errors "[lindex $left 4] overlaps [lindex $right 4]"
    }
  }
}
check "SRAM orientation" [expr {[llength $orientation_errors] == 0}] \
  [expr {[llength $orientation_errors] ? [join $orientation_errors "; "] : "buf0 in MY facing east, buf1 in R0 facing west"}]
check "SRAM row" [expr {[llength $edge_errors] == 0}] \
  [expr {[llength $edge_errors] ? [join $edge_errors "; "] : "one fixed row flush with the north, west and east core edges"}]

# Channels
# Every gap between neighbouring SRAMs is covered by hard placement blockages,
# and no placement row reaches into the SRAM row's height.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channel_errors {}
set row_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  set from [lindex $left 1]
  set to [lindex $right 0]
  if {$to <= $from} continue
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x0 <= $from && $x1 >= $to && $y0 <= $row_bottom && $y1 >= [$core yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend channel_errors [format "gap %.3f-%.3f um has no blockage" [microns $from] [microns $to]]
  }
}
set rows_in_band 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $row_bottom} {
    incr rows_in_band
  }
}
if {$rows_in_band} {
  lappend channel_errors "$rows_in_band placement rows in the SRAM row"
}
check channels [expr {[llength $channel_errors] == 0}] \
  [expr {[llength $channel_errors] ? [join $channel_errors "; "] : "[expr {[llength $boxes] - 1}] gaps blocked, no placement row in the SRAM row"}]

# Pin sides
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  return $nearest
}

set expected_sides {
  fac_* north row_* north
  bus_in_* west crd_out* west
  bus_out_* east crd_in* east
  vin_* south vout_* south ring_* south scan_* south
  core_clk south core_rst_n south ring_clk south ring_rst_n south
}
set side_errors {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set wanted ""
  foreach {pattern edge} $expected_sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set actual [side $bterm]
  if {$wanted ne $actual} {
    lappend side_errors "$name on $actual, expected [expr {$wanted eq "" ? "a listed side" : $wanted}]"
  }
}
if {$unplaced} {
  lappend side_errors "$unplaced pins unplaced"
}
check "pin sides" [expr {[llength $side_errors] == 0}] \
  [expr {[llength $side_errors] ? "[llength $side_errors] errors: [join [lrange $side_errors 0 4] "; "]" : "every interface on its edge"}]

# Pass-through pins: same height and layer on both edges, in the south band
proc pin_position {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}
set pairs {bus_in_valid bus_out_valid}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend pairs "bus_in_data\[$bit\]" "bus_out_data\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pairs "crd_out\[$bit\]" "crd_in\[$bit\]"
}
set band_top [expr {[$core yMin] + 30 * $dbu}]
set mirror_errors {}
foreach {west east} $pairs {
  set west_position [pin_position $block $west]
  set east_position [pin_position $block $east]
  if {$west_position eq "" || $east_position eq ""} {
    lappend mirror_errors "$west or $east missing"
  } elseif {$west_position ne $east_position} {
    lappend mirror_errors "$west at $west_position, $east at $east_position"
  } elseif {[lindex $west_position 0] > $band_top} {
    lappend mirror_errors "$west above the south band"
  }
}
check "pass-through pins" [expr {[llength $mirror_errors] == 0}] \
  [expr {[llength $mirror_errors] ? "[llength $mirror_errors] errors: [join [lrange $mirror_errors 0 4] "; "]" : "517 pairs at equal height and layer within 30 um of the core's bottom"}]

set clock_pin [$block findBTerm core_clk]
set clock_box [$clock_pin getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
check "clock pin" [expr {[side $clock_pin] eq "south" && $clock_offset <= 0.02 * [$die dx]}] \
  [format "core_clk on the %s edge, %.3f um from its centre" [side $clock_pin] [microns $clock_offset]]

# Scan chains
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input "NULL"
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc first_stage {flop domain} {
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
          set source [clock_source [$driver findITerm CLK]]
          if {$source ne "" && $source ne $domain} {
            return 1
          }
        } else {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst [clock_source [$inst findITerm CLK]]
  }
}
set unscanned 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr unscanned
  }
}
check "scan flops" [expr {$unscanned == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] SDFH flops, $unscanned DFFHQN flops left unscanned"

# Next link of a chain: the scan flops whose SI the net reaches, directly or
# through the buffers and inverters that repair put on the link, and whether
# it reaches the chain's scan_out. Run 8 put eight buffers between chain 8's
# last flop and its scan_out buffer, so the walk goes 32 levels deep.
proc scan_link {net scan_out} {
  global scan_flops
  set reached 0
  set successors {}
  set nets [list $net]
  set seen {}
  for {set level 0} {$level < 32 && [llength $nets]} {incr level} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          set reached 1
        }
      }
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI" && [dict exists $scan_flops $inst]} {
          lappend successors $inst
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return [list $reached $successors]
}

set lengths {}
set chain_errors {}
set visited {}
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set flops {}
  while {$net ne "NULL"} {
    lassign [scan_link $net "scan_out\[$chain\]"] reached successors
    if {$reached} break
    if {[llength $successors] > 1} {
      lappend chain_errors "chain $chain forks at [$net getName]"
    }
    set next [lindex $successors 0]
    if {$next eq "" || [dict exists $visited $next]} {
      lappend chain_errors "chain $chain is broken after [llength $flops] flops"
      set flops {}
      break
    }
    dict set visited $next $chain
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths [llength $flops]

  set domain [expr {$chain == 8 ? "ring_clk" : "core_clk"}]
  foreach flop $flops {
    if {[dict get $scan_flops $flop] ne $domain} {
      lappend chain_errors "chain $chain holds [$flop getName] on [dict get $scan_flops $flop]"
    }
  }
  if {[llength $flops] && [first_stage [lindex $flops end] $domain]} {
    lappend chain_errors "chain $chain ends on [[lindex $flops end] getName], the first stage of a crossing"
  }
}
set missing [expr {[dict size $scan_flops] - [dict size $visited]}]
if {$missing} {
  lappend chain_errors "$missing scan flops on no chain"
}
check "scan chains" [expr {[llength $chain_errors] == 0}] \
  [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 5] "; "] : "9 chains from scan_in to scan_out, lengths $lengths, chain 8 holds every ring_clk flop, none ends on a crossing's first stage"}]

set core_lengths [lrange $lengths 0 7]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
check "scan balance" [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] \
  "chains 0 to 7 hold $shortest to $longest flops, limit 10%"

# Routing layers in the flow's settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set lowest [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : ""}]
set highest [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
check "routing layers" [expr {$lowest in {M1 M2} && $highest eq "M7"}] \
  "signals on $lowest to $highest in $::env(FLOW_CONFIG), expected M1 or M2 to M7"

set layer_errors {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne "M9"} {
        lappend layer_errors "[$bterm getName] pin on $layer"
      }
      if {!$supply && $layer in {M8 M9}} {
        lappend layer_errors "[$bterm getName] pin on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getBTerms]] == 0} {
    lappend layer_errors "$net has no block pin"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
check "supply connections" [expr {$unconnected == 0}] \
  "$unconnected cell or SRAM supply pins off the VDD and VSS nets"

check "pin layers" [expr {[llength $layer_errors] == 0}] \
  [expr {[llength $layer_errors] ? [join [lrange $layer_errors 0 4] "; "] : "signal pins on M7 or below, supply pins on M9"}]

finish
