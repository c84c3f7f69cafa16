# Scan chain order by clock leaf
#
# The chains were stitched after global placement, before the tree existed,
# so neighbouring links often joined flops on different leaves, and each such
# link carried the skew between them into a hold buffer. Now that the leaves
# are built, the flops of one leaf follow each other within their chain, in
# the order of the leaf's first flop along the chain. Chain members, lengths
# and last flops stay as stitched, so the scan_out ends and the chain balance
# do not change.

set reorder_block [ord::get_db_block]
set chains [dict create]
set titles [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^# chain ([0-9]+):} $line -> chain]} {
    dict set titles $chain $line
    continue
  }
  if {[string match #* $line]} continue
  if {![regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
    error "scan reorder: unreadable line in scan_chains.txt: $line"
  }
  dict lappend chains $chain $name
}
close $file
if {[dict size $chains] == 0} {
  error "scan reorder: no chains in $::env(RESULTS_DIR)/scan_chains.txt"
}

set links_before 0
set links_after 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Written by flow/scan_stitch.tcl and ordered by leaf in flow/scan_reorder.tcl: chain, position, scan flop (position 0 is next to scan_in)"
dict for {chain names} $chains {
  set flops [lmap name $names {$reorder_block findInst $name}]
  if {"NULL" in $flops} {
    error "scan reorder: chain $chain names a flop that is not in the design"
  }
  set last [lindex $flops end]
  set leaves [dict create]
  set previous ""
  foreach flop [lrange $flops 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr links_before
    }
    set previous $leaf
    dict lappend leaves $leaf $flop
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  lappend order $last

  # Links from the first flop's SI onwards
  set input [[[lindex $flops 0] findITerm SI] getNet]
  set previous_net $input
  set previous_leaf ""
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous_net} {
      $si disconnect
      $si connect $previous_net
    }
    set previous_net [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf && $flop ne $last} {
      incr links_after
    }
    set previous_leaf $leaf
  }
  puts $report [dict get $titles $chain]
  set position 0
  foreach flop $order {
    puts $report "$chain $position [$flop getName]"
    incr position
  }
}
close $report
estimate_parasitics -placement
puts "scan reorder: links between leaves $links_before before, $links_after after"
