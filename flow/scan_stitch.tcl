# Scan chain stitching after global placement
#
# Chains 0 to 7 take the core_clk flops in eight vertical strips of equal
# count, and chain 8 takes every ring_clk flop. Each chain runs up the west
# half of its strip and back down the east half, so it starts and ends near
# the south edge where the scan pins are. SDFH has only QN, so every flop
# inverts the shifted bit, and the chain file records each chain's parity.

set block [ord::get_db_block]

# Clock pin or port at the root of a flop's clock, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}]
}

# Registers of the other domain in a flop's D fan-in, a few gate levels deep.
# Such a flop is a crossing's first stage and must not end a chain, or its
# unsettled value would reach a scan output directly.
proc captures_crossing {flop domain} {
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
        if {[is_register $driver]} {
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

proc can_end_chain {flop domain} {
  set output [[$flop findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]]} {
    return 0
  }
  return [expr {![captures_crossing $flop $domain]}]
}

# Up the west half of a strip and down the east half. Flops behind one clock
# gate follow each other, in the order of their mean height, so that few
# links cross between branches of the clock tree, where skew would cost hold
# buffers.
proc route_order {flops} {
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {-increasing -decreasing} {
    set groups {}
    foreach point $part {
      dict lappend groups [[[lindex $point 0] findITerm CLK] getNet] $point
    }
    set ranked {}
    dict for {net members} $groups {
      set height [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
      lappend ranked [list $height [lsort -integer $direction -index 2 $members]]
    }
    foreach group [lsort -real $direction -index 0 $ranked] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 0]
      }
    }
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Port buffers
# Port buffering ran before the chains existed, so every scan port gets its
# buffer here, placed at the pin for legalization to settle. sign-off wants a
# buffer between each switching port and the logic.
set ::port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {block bterm input output name} {
  set buffer [odb::dbInst_create $block $::port_buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getBBox] getDX])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Net that feeds a scan input: the port's buffer output, inserted if missing
proc scan_input_net {block index} {
  set name "scan_in\[$index\]"
  set port [port_net $block $name]
  set bterm [$block findBTerm $name]
  set loads {}
  foreach pin [$port getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
  foreach pin $loads {
    $pin disconnect
    $pin connect $buffered
  }
  port_buffer $block $bterm $port $buffered "scan_in_buffer_$index"
  return $buffered
}

# Scan flops by clock domain
set domains {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "Scan stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# Eight balanced core chains in strips from west to east, then the ring chain
set core_flops {}
foreach flop [dict get $domains core_clk] {
  lappend core_flops [list $flop [[$flop getBBox] xMin]]
}
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] {lindex $entry 0}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [list core_clk [route_order [lrange $core_flops $first $last]]]
}
lappend chains [list ring_clk [route_order [dict get $domains ring_clk]]]

# Stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Written by flow/scan_stitch.tcl: chain, position, scan flop (position 0 is next to scan_in)"
set index 0
foreach entry $chains {
  lassign $entry domain flops

  # The last flop must be able to drive scan_out
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && ![can_end_chain [lindex $flops $end] $domain]} {
    incr end -1
  }
  if {$end < 0} {
    error "Scan stitch: no flop can end chain $index"
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set previous [scan_input_net $block $index]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # scan_out leaves its tie cell for the chain's last QN
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach pin [$tie_net getITerms] {
      if {![$pin isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach pin [$tie_net getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set scan_out_net [odb::dbNet_create $block "scan_out_$index"]
  $scan_out connect $scan_out_net
  port_buffer $block $scan_out $previous $scan_out_net "scan_out_buffer_$index"

  set length [llength $flops]
  puts $report "# chain $index: $domain, $length flops, scan_out is scan_in [expr {$length % 2 ? "inverted" : "true"}]"
  set position 0
  foreach flop $flops {
    puts $report "$index $position [$flop getName]"
    incr position
  }
  puts "Scan stitch: chain $index on $domain, $length flops, last [[lindex $flops end] getName]"
  incr index
}
close $report

# Supplies of the cells that port buffering and placement added
global_connect
