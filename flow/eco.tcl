# Routed-database ECO, analysis session
#
# Setup misses that only extraction shows are repaired by threshold-voltage
# swaps, whose cells keep their outline and pins. Hold misses are repaired by
# swaps the other way first, and only what those leave gets delay buffers,
# which flow/eco_apply.tcl places and routes on a fresh copy of the routed
# database. This session writes no database, because extract_parasitics
# drops the wires' patches from the database in memory.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 3_place.sdc
set ::clock_tree_built 1

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_4_eco.spef
set eco_patch $::env(RESULTS_DIR)/5_4_eco_patch.txt
file delete -force $eco_patch

proc eco_report {label} {
  puts [format "ECO %s: setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0)" $label \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min]]
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Extraction
# The one OpenRCX rule set serves both corners. Each corner reads the SPEF on
# its own, since a single read left the fast corner's hold 5 ps off sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
  }
} else {
  read_spef $eco_spef
}

# Constraints again, on the extracted wires
# The port budgets count from the mean clock arrival, which the SDC measures
# as it is read. Read before the SPEF, it put run 8's worst input-port hold
# at -8.7 ps where sign-off's order gives -7.6.
source $::env(TSU_SDC)

# Both modes at once
# Shift paths leave the scan flops by SI, so the scan selects are freed here
# and the hold repair sees the functional and the shift paths together. Both
# modes hold scan_en and scan_mode constant, so their own paths are not timed.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
eco_report "before repair"

# Cells and connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Slew by threshold-voltage swaps
# Global route reads some long nets faster than extraction does, so a driver
# whose loads see more than 95% of the 320 ps limit takes its next faster
# threshold voltage (R to L, L to SL), whose outline and pins are the same.
# The swap stays where the net's slew falls and no hold slack through the
# driver, nor the block's worst, falls below the hold aim of the swaps below.
set eco_slew_aim 304.0

proc eco_faster {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name - stem vt]} {
    return ""
  }
  set faster [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $faster]} {
      return ""
    }
  }
  return $faster
}

proc eco_net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc eco_slew_swaps {aim hold_aim} {
  set db [ord::get_db]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $aim} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  set swaps 0
  foreach name [dict keys $drivers] {
    set driver [get_pins $name]
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    set old [[$inst getMaster] getName]
    if {[string match ICG* $old] || $old eq "fakeram_256x64"} continue
    set new [eco_faster $old]
    while {$new ne "" && [$db findMaster $new] ne "NULL"} {
      set slew_before [eco_net_slew $driver]
      set hold_floor [expr {min($hold_aim, [get_property $driver slack_min])}]
      set worst_floor [expr {min($hold_aim, [sta::worst_slack -min])}]
      $inst swapMaster [$db findMaster $new]
      set slew_after [eco_net_slew $driver]
      if {$slew_after >= $slew_before || [get_property $driver slack_min] < $hold_floor
          || [sta::worst_slack -min] < $worst_floor} {
        $inst swapMaster [$db findMaster $old]
        break
      }
      puts [format "ECO slew swap: %s %s to %s, worst load slew %.1f to %.1f ps" [$inst getName] $old $new \
        $slew_before $slew_after]
      incr swaps
      if {$slew_after <= $aim} break
      set old $new
      set new [eco_faster $old]
    }
  }
  puts "ECO slew swaps: $swaps swaps on [dict size $drivers] drivers of loads above $aim ps"
  return [dict size $drivers]
}

# A swap marks its nets dirty in the global router, which must be set up for
# it (without, swapMaster crashed in the router's callback).
global_route -start_incremental
set slew_drivers [eco_slew_swaps $eco_slew_aim 4.0]

if {$slew_drivers == 0 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  puts "ECO: no setup, hold or slew miss, database unchanged"
  close [open $eco_patch w]
  exit
}

# Setup by threshold-voltage swaps
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_size_down
}

# Hold by threshold-voltage swaps
# A cell on a failing hold path takes its next slower threshold voltage (SL
# to L, L to R), whose outline and pins are the same, so no wire changes.
# A swap stays only where the setup slack through the cell, and the block's
# worst setup slack, stay at or above the setup repair's 5 ps margin (or the
# block's worst before the swaps, if that is lower); it is undone otherwise.
# Flops, clock gates, SRAMs and cells on clock nets are left alone.
set eco_hold_aim 4.0
set eco_setup_keep 5.0

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_slower {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name - stem vt]} {
    return ""
  }
  set slower [expr {$vt eq "SL" ? "${stem}L" : "${stem}R"}]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $slower]} {
      return ""
    }
  }
  return $slower
}

proc eco_hold_swaps {aim setup_keep} {
  set db [ord::get_db]
  set floor [expr {min($setup_keep, [sta::worst_slack -max])}]
  set tried [dict create]
  set swaps 0
  set undone 0
  for {set round 1} {$round <= 4} {incr round} {
    # Every path is read out before any further timing query, since a query
    # that updates the timing frees the paths that find_timing_paths returned.
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $aim -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          lappend cells $iterm
        }
      }
      set end_iterm [sta::sta_to_db_pin $end]
      lappend ends [expr {$end_iterm eq "NULL" ? [get_ports [get_full_name $end]] : [get_pins [balance_pin_name $end_iterm]]}] $cells
    }
    set round_swaps 0
    foreach {end cells} $ends {
      if {[get_property $end slack_min] >= $aim} continue
      foreach iterm $cells {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        set old [[$inst getMaster] getName]
        if {[string match *DFF* $old] || [string match SDF* $old] || [string match ICG* $old] || $old eq "fakeram_256x64"} continue
        if {[dict exists $tried [$inst getName],$old]} continue
        dict set tried [$inst getName],$old 1
        set new [eco_slower $old]
        if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
        set pin [get_pins [balance_pin_name $iterm]]
        if {[get_property $pin slack_max] < $setup_keep} continue
        set end_before [get_property $end slack_min]
        $inst swapMaster [$db findMaster $new]
        if {[get_property $pin slack_max] < $setup_keep || [sta::worst_slack -max] < $floor} {
          $inst swapMaster [$db findMaster $old]
          incr undone
          continue
        }
        incr swaps
        incr round_swaps
        puts [format "ECO hold swap: %s %s to %s, %s %.2f to %.2f ps, setup through the cell %.2f ps" \
          [$inst getName] $old $new [get_full_name $end] $end_before [get_property $end slack_min] \
          [get_property $pin slack_max]]
        if {[get_property $end slack_min] >= $aim} break
      }
    }
    puts "ECO hold swaps, round $round: $round_swaps swaps, [expr {[llength $ends] / 2}] endpoints below $aim ps at the start"
    if {$round_swaps == 0} break
  }
  puts "ECO hold swaps: $swaps cells swapped to a slower threshold voltage, $undone swaps undone for setup"
}

if {[sta::worst_slack -min] < $eco_hold_aim} {
  eco_hold_swaps $eco_hold_aim $eco_setup_keep
}
eco_report "after hold swaps"

# Hold by delay buffers, for what the swaps left
# The buffers' own nets are estimated until the check session extracts the
# patched block, so the repair aims 4 ps above the SDC's uncertainty.
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 4 -skip_pin_swap -skip_gate_cloning -verbose
}
global_route -end_incremental

# Patch list
# A swapped cell keeps its outline. A new cell is a buffer, and a cell
# that existed keeps its place and may change only the nets of its pins.
set patch {}
set swapped 0
set added 0
set rewired 0
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    lappend patch [list net [$net getName]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    if {![string match BUF* [$master getName]]} {
      error "ECO: new cell $name is a [$master getName], not a buffer"
    }
    lassign [$inst getLocation] x y
    lappend patch [list inst $name [$master getName] $x $y [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend patch [list connect $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    }
    incr added
    continue
  }
  lassign [dict get $before $name] old_master nets
  if {$old_master ne [$master getName]} {
    set old [[ord::get_db] findMaster $old_master]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "ECO: $name changed its outline ($old_master to [$master getName])"
    }
    lappend patch [list swap $name [$master getName]]
    incr swapped
  }
  foreach iterm [$inst getITerms] old_net $nets {
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    if {$net ne $old_net} {
      if {$net eq ""} {
        error "ECO: [$inst getName]/[[$iterm getMTerm] getName] was left unconnected"
      }
      lappend patch [list connect $name [[$iterm getMTerm] getName] $net]
      incr rewired
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    error "ECO: cell $name was removed"
  }
}
puts "ECO: $swapped threshold-voltage swaps, $added buffers added, $rewired pins moved to another net"

eco_report "after repair, buffers' nets estimated"

set file [open $eco_patch w]
foreach line $patch {
  puts $file $line
}
close $file
