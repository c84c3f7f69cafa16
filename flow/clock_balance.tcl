# Clock balance after the tree
#
# The tree builder puts the clock gates and the SRAMs on one macro tree and
# balances it against the registers coarsely: in run 3 the gated branches
# reached their flops up to 140 ps apart at SS, and four SRAMs hung on delay
# chains that clocked them 145 ps after the flops' mean. Here every branch root
# (a clock gate's clock pin, or an SRAM clock pin) is moved up its chain when
# it is late, or given delay buffers when it is early, so that the mean
# arrival of its sinks comes within a few ps of the target, the 98th
# percentile of the flop arrivals before the balance.
# Arrivals are the slow corner's, with placement parasitics.

set balance_tolerance 8.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_block [ord::get_db_block]

source [file join [file dirname [info script]] clock_procs.tcl]

# Branch root of a clock pin on core_clk: the clock gate above it, or NULL
# for an ungated pin. Returns {root_iterm kind}, or {} off core_clk.
proc balance_root {iterm} {
  set net [$iterm getNet]
  set root NULL
  set kind ungated
  for {set hops 0} {$hops < 60} {incr hops} {
    set inst [balance_driver $net]
    if {$inst eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "core_clk"} {
          return [list $root $kind]
        }
      }
      return {}
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$root ne "NULL"} {
        return {}
      }
      set root [$inst findITerm CLK]
      set kind gate
      set net [$root getNet]
      continue
    }
    set input [balance_input $inst]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# SRAM clock buffers
# Four SRAMs shared one leaf net in run 3 and saw 470 ps of clock slew at SS,
# so each SRAM clock pin gets its own buffer at the pin.
set balance_count 0
proc balance_insert {pin_name cell} {
  global balance_count
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  incr balance_count
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
  return [[[$iterm getNet] getFirstOutput] getInst]
}

set balance_srams [dict create]
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set buffer [balance_insert [$inst getName]/clk BUFx12_ASAP7_75t_L]
    dict set balance_srams [$inst getName]/clk [$buffer findITerm A]
  }
}
estimate_parasitics -placement

# Spread leaf nets
# The few ungated flops (pass-through stages, reset synchronizers, status
# settle counters) share leaf nets that the tree builder runs across the die:
# run 5 read 88 ps of clock slew at TT on them at global route, against a
# limit of 60. A leaf net whose flops and driver span more than 40 um gets one
# buffer for each 20 um tile of its flops, at their centroid. Such a buffer
# moves up the tree below when its flops arrive late.
set split_span [expr {40 * [$balance_block getDbUnitsPerMicron]}]
set split_tile [expr {20 * [$balance_block getDbUnitsPerMicron]}]
set split_nets [dict create]
set split_count 0
foreach net [$balance_block getNets] {
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || !([string match *DFF* [$master getName]] || [string match SDF* [$master getName]])} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] < 2 || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
  set xs [lmap iterm $sinks {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $sinks {[[$iterm getInst] getBBox] yMin}]
  set driver [[[$net getFirstOutput] getInst] getBBox]
  set all_xs [concat $xs [$driver xMin]]
  set all_ys [concat $ys [$driver yMin]]
  set span [expr {[tcl::mathfunc::max {*}$all_xs] - [tcl::mathfunc::min {*}$all_xs] + [tcl::mathfunc::max {*}$all_ys] - [tcl::mathfunc::min {*}$all_ys]}]
  if {$span <= $split_span} continue
  set tiles [dict create]
  foreach iterm $sinks x $xs y $ys {
    dict lappend tiles "[expr {$x / $split_tile}],[expr {$y / $split_tile}]" [list $iterm $x $y]
  }
  dict for {tile members} $tiles {
    set pins {}
    foreach member $members {
      lappend pins {*}[get_pins [balance_pin_name [lindex $member 0]]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set dbu [$balance_block getDbUnitsPerMicron]
    incr split_count
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_leaf_$split_count -net_name clock_leaf_net_$split_count
    set leaf_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    dict set split_nets [$leaf_net getName] [[[$leaf_net getFirstOutput] getInst] findITerm A]
  }
}
puts "clock balance: $split_count leaf buffers on spread leaf nets"
estimate_parasitics -placement

# Clock sinks by branch
set balance_flops {}
set balance_groups [dict create]
foreach inst [$balance_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set clock [$inst findITerm clk]
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    set clock [$inst findITerm CLK]
  } else {
    continue
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set root [balance_root $clock]
  if {$root eq {}} {
    continue
  }
  set arrival [balance_arrival [balance_pin_name $clock]]
  if {$arrival eq ""} {
    continue
  }
  if {$master eq "fakeram_256x64"} {
    set key [balance_pin_name $clock]
    dict set balance_groups $key [list [dict get $balance_srams $key] [list $arrival]]
    continue
  }
  lappend balance_flops $arrival
  lassign $root root_iterm kind
  if {$kind eq "ungated" && [dict exists $split_nets [[$clock getNet] getName]]} {
    set root_iterm [dict get $split_nets [[$clock getNet] getName]]
    set kind gate
  }
  if {$kind eq "gate"} {
    set key [balance_pin_name $root_iterm]
    if {[dict exists $balance_groups $key]} {
      lassign [dict get $balance_groups $key] root_iterm arrivals
      lappend arrivals $arrival
    } else {
      set arrivals [list $arrival]
    }
    dict set balance_groups $key [list $root_iterm $arrivals]
  }
}
set sorted [lsort -real $balance_flops]
set balance_target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
puts [format "clock balance: %d flops from %.1f to %.1f ps, target %.1f ps (98th percentile), %d branch roots" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $balance_target [dict size $balance_groups]]

# Late roots (clock gates, SRAM buffers, leaf buffers) move up their chain,
# and early roots get delay buffers, both toward the target. A move takes one
# load to a net higher in the tree, and a tree buffer left with no load goes.
# (Moves toward the median flop arrival overshot in run 6: the median before
# the delay buffers lies far below the balanced tree.)

set buffer_plan {}
set moved 0
dict for {key entry} $balance_groups {
  lassign $entry root_iterm arrivals
  set root_arrival [balance_arrival [balance_pin_name $root_iterm]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  if {$mean > $balance_target + $balance_tolerance} {
    set wanted [expr {$root_arrival - ($mean - $balance_target)}]
    set best [$root_iterm getNet]
    set best_error [expr {$mean - $balance_target}]
    set net $best
    for {set hops 0} {$hops < 20} {incr hops} {
      set inst [balance_driver $net]
      if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        break
      }
      set input [balance_input $inst]
      set net [$input getNet]
      set upper [balance_driver $net]
      if {$upper eq "NULL"} {
        break
      }
      set upper_arrival [balance_arrival [balance_pin_name [balance_output $upper]]]
      if {$upper_arrival eq ""} {
        break
      }
      set error [expr {abs($upper_arrival - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$root_iterm getNet]} {
      set old [$root_iterm getNet]
      $root_iterm disconnect
      $root_iterm connect $best
      balance_prune $old
      incr moved
      puts [format "  %s %+.1f ps late, moved to %s" $key [expr {$mean - $balance_target}] [$best getName]]
    }
  } elseif {$mean < $balance_target - $balance_tolerance} {
    lappend buffer_plan $key [expr {$balance_target - $mean}]
  }
}

# Delay per buffer, from one buffer inserted on the earliest root
set inserted 0
estimate_parasitics -placement
if {[llength $buffer_plan]} {
  set plan [lsort -real -decreasing -stride 2 -index 1 $buffer_plan]
  lassign $plan first_key first_deficit
  set before [balance_arrival $first_key]
  balance_insert $first_key $balance_buffer
  incr inserted
  estimate_parasitics -placement
  set step [expr {[balance_arrival $first_key] - $before}]
  puts [format "clock balance: %s adds %.1f ps" $balance_buffer $step]
  if {$step < 2.0} {
    set step 2.0
  }
  foreach {key deficit} $plan {
    set count [expr {int(round($deficit / $step))}]
    if {$key eq $first_key} {
      incr count -1
    }
    for {set index 0} {$index < $count && $index < 12} {incr index} {
      balance_insert $key $balance_buffer
      incr inserted
    }
    puts [format "  %s %.1f ps early, %d buffers" $key $deficit [expr {$count > 12 ? 12 : $count}]]
  }
}
estimate_parasitics -placement
puts "clock balance: $moved roots moved up, $inserted buffers inserted"
