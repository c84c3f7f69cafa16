# Clock balance on global-route parasitics
#
# The balance after the tree sees placement parasitics, and in run 6b the
# gated retire-register and pass-through branches came out about 20 ps later
# once routed. Here the block is routed globally once, and every leaf net's
# driver (a tree buffer, a clock gate or an SRAM's own buffer) is moved up the
# tree when its sinks arrive late, or given delay buffers when they arrive
# early, against the median flop arrival at the slow corner. This runs in a
# session of its own between the tree and the global-route stage, because the
# resizer refused to work after these edits in the same session (EST-0104).
# The global route that follows routes the balanced tree, and timing repair
# runs after it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(TSU_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_procs.tcl]

set rebalance_tolerance 6.0
set ::rebalance_buffer BUFx4_ASAP7_75t_L
set ::rebalance_inserted 0

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# The port budgets follow the mean clock arrival on these parasitics
source $::env(TSU_SDC)

# Pass-through leaves
# Input ports have a 0 ps hold budget from the mean clock arrival, and the
# pass-through's 512 bits run port, stage 1, stage 2, port with no logic
# between, so leaves that hold pass-through flops aim 12 ps before the others.
# The rule once named the other port registers too, but matched them by a
# timing name without escapes and so found only 3 leaves. Found correctly
# (trial 13e), 87 leaves took the lead, the input-port hold cells stayed at
# 914 and the skew rose by 6 ps, so the lead stays with the pass-through.
set port_lead 12.0

# Leaf groups
# A sink's group is the driver of its clock net, keyed by the driver's clock
# input. Dummy loads of the tree builder are no sinks.
proc rebalance_groups {} {
  set ::port_groups [dict create]
  set groups [dict create]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
      set clock [$inst findITerm clk]
      set kind sram
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      set clock [$inst findITerm CLK]
      set kind flop
    } else {
      continue
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[llength [$net getBTerms]]} continue
    set driver [balance_driver $net]
    if {$driver eq "NULL"} continue
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set root [$driver findITerm CLK]
    } else {
      set root [balance_input $driver]
    }
    if {$root eq "NULL" || [balance_clock_port [$root getNet]] ne "core_clk"} continue
    set arrival [balance_arrival [balance_pin_name $clock]]
    if {$arrival eq ""} continue
    if {$kind eq "flop"} {
      lappend flops $arrival
    }
    dict lappend groups [balance_pin_name $root] $arrival
    if {[string match pass_through.* [$inst getName]]} {
      dict set ::port_groups [balance_pin_name $root] 1
    }
  }
  return [list $groups $flops]
}

proc rebalance_summary {label flops} {
  set sorted [lsort -real $flops]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  puts [format "clock rebalance %s: %d flops, %.1f to %.1f ps (spread %.1f), mean %.1f, median %.1f" $label \
    $count [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
    $mean [lindex $sorted [expr {$count / 2}]]]
  return [lindex $sorted [expr {$count / 2}]]
}

lassign [rebalance_groups] groups flops
set median [rebalance_summary "before" $flops]
puts "clock rebalance: [dict size $::port_groups] of [dict size $groups] leaves hold pass-through flops"

# Late leaves move up, early ones get delay buffers
# Every move is chosen on the routed estimate first and made afterwards in
# the global router's incremental mode, because a timing update between the
# edits left the estimator inconsistent (EST-0104). A net that a move leaves
# without loads is listed, since removing cells here did the same.
set moves {}
set plan {}
set ::balance_left {}

# Clock gates of the pass-through
# A leaf below a clock gate moves up no further than the gate's output, so a
# gate whose leaves all hold pass-through flops moves up the tree itself,
# toward their target.
set gate_groups [dict create]
dict for {key arrivals} $groups {
  set net [[sta::sta_to_db_pin [get_pins $key]] getNet]
  for {set hops 0} {$hops < 20} {incr hops} {
    set driver [balance_driver $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict lappend gate_groups [balance_pin_name [$driver findITerm CLK]] $key
      break
    }
    set net [[balance_input $driver] getNet]
  }
}
set handled [dict create]
set gates_moved 0
dict for {gate keys} $gate_groups {
  set all_pass 1
  set arrivals {}
  foreach key $keys {
    if {![dict exists $::port_groups $key]} {
      set all_pass 0
    }
    lappend arrivals {*}[dict get $groups $key]
  }
  if {!$all_pass || [dict exists $groups $gate]} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$median - $port_lead}]
  if {$mean <= $target + $rebalance_tolerance} continue
  set root [sta::sta_to_db_pin [get_pins $gate]]
  lassign [balance_best_up $root [expr {[balance_arrival $gate] - ($mean - $target)}]] net hops
  if {$hops} {
    lappend moves $root $net
    lappend ::balance_left [[$root getNet] getName]
    foreach key $keys {
      dict set handled $key 1
    }
    incr gates_moved
    puts [format "  %s %+.1f ps late (%d sinks, %d leaves), gate up %d nets" $gate [expr {$mean - $target}] \
      [llength $arrivals] [llength $keys] $hops]
  }
}
puts "clock rebalance: $gates_moved clock gates of the pass-through moved up"

dict for {key arrivals} $groups {
  if {[dict exists $handled $key]} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {[dict exists $::port_groups $key] ? $median - $port_lead : $median}]
  if {$mean > $target + $rebalance_tolerance} {
    set root [sta::sta_to_db_pin [get_pins $key]]
    lassign [balance_best_up $root [expr {[balance_arrival $key] - ($mean - $target)}]] net hops
    if {$hops} {
      lappend moves $root $net
      lappend ::balance_left [[$root getNet] getName]
      puts [format "  %s %+.1f ps late (%d sinks), up %d nets" $key [expr {$mean - $target}] [llength $arrivals] $hops]
    }
  } elseif {$mean < $target - $rebalance_tolerance} {
    lappend plan $key [expr {$target - $mean}] [llength $arrivals]
  }
}
global_route -start_incremental
foreach {root net} $moves {
  $root disconnect
  $root connect $net
}
global_route -end_incremental
estimate_parasitics -global_routing
set unloaded {}
foreach name [lsort -unique $::balance_left] {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    lappend unloaded $name
  }
}
set ::balance_left $unloaded
puts "clock rebalance: [expr {[llength $moves] / 2}] leaves moved up, [llength $unloaded] nets left without loads"

# Delay buffers
# insert_buffer stops with EST-0104 once the block is routed globally, so a
# delay buffer is made in the database, at the leaf driver it feeds, inside
# the router's incremental mode. The first one, on the earliest leaf, gives
# the delay per buffer.
proc rebalance_insert {pin_name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set count [incr ::rebalance_inserted]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::rebalance_buffer] clock_rebalance_$count]
  set net [odb::dbNet_create $block clock_rebalance_net_$count]
  $net setSigType CLOCK
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set upper [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}
if {[llength $plan]} {
  set plan [lsort -real -decreasing -stride 3 -index 1 $plan]
  lassign $plan first_key first_deficit
  set before [balance_arrival $first_key]
  global_route -start_incremental
  rebalance_insert $first_key
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set step [expr {max(2.0, [balance_arrival $first_key] - $before)}]
  puts [format "clock rebalance: %s adds %.1f ps" $::rebalance_buffer $step]
  set counts {}
  foreach {key deficit sinks} $plan {
    set count [expr {min(8, int(round($deficit / $step)))}]
    if {$key eq $first_key} {
      incr count -1
    }
    lappend counts $key $count
    puts [format "  %s %.1f ps early (%d sinks), %d buffers" $key $deficit $sinks [expr {max(0, $count)}]]
  }
  global_route -start_incremental
  foreach {key count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      rebalance_insert $key
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental
}

estimate_parasitics -global_routing
lassign [rebalance_groups] groups flops
rebalance_summary "after" $flops
puts "clock rebalance: $::rebalance_inserted buffers inserted"

# Nets left without loads lose their drivers in the global-route stage,
# before its first estimate, where removing cells is safe
set left [open $::env(RESULTS_DIR)/4_cts_unloaded.txt w]
foreach name $::balance_left {
  puts $left $name
}
close $left
write_db $::env(RESULTS_DIR)/4_cts.odb
