# Clock tree cells of core_clk by role and size, and sinks per leaf buffer
# Usage: LEAVES_DB=DATABASE openroad -exit -no_splash scripts/clock_leaf_sizes.tcl
# A leaf is a buffer or inverter of the tree that drives a register or SRAM
# clock pin. Dummy loads are the tree builder's clkload cells.

proc fail {reason} {
  puts "CLOCK LEAVES FAIL: $reason"
  exit 1
}

if {![info exists ::env(LEAVES_DB)] || ![file isfile $::env(LEAVES_DB)]} {
  fail "no database (LEAVES_DB)"
}
read_db $::env(LEAVES_DB)
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no core_clk port net"
}

# Walk the tree from the port
set queue [list [$port getNet]]
set seen {}
set leaves {}
set tree {}
set gates 0
set dummies 0
set sinks 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match clkload* [$inst getName]]} {
      incr dummies
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      dict incr tree $master
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    } elseif {[string match ICG* $master]} {
      incr gates
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    } elseif {$pin in {CLK clk}} {
      incr driven
      incr sinks
    }
  }
  if {$driven} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] == 1} {
      set inst [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend leaves [list $master $driven]
      }
    }
  }
}
if {![llength $leaves]} {
  fail "no leaf buffer found under core_clk"
}

set counts [lmap leaf $leaves {lindex $leaf 1}]
set total [tcl::mathop::+ {*}$counts]
puts "core_clk: $sinks register and SRAM clock pins, $gates clock gates, $dummies dummy loads"
puts [format "leaf buffers: %d, sinks per leaf min %d, mean %.1f, max %d" [llength $leaves] \
  [tcl::mathfunc::min {*}$counts] [expr {double($total) / [llength $leaves]}] [tcl::mathfunc::max {*}$counts]]
set sizes {}
foreach leaf $leaves {
  dict incr sizes [regsub {_ASAP7_75t_.*} [lindex $leaf 0] ""]
}
puts "leaf buffers by size:"
foreach size [lsort -dictionary [dict keys $sizes]] {
  puts [format "  %-8s %5d" $size [dict get $sizes $size]]
}
puts "tree buffers and inverters, leaves included:"
foreach master [lsort -dictionary [dict keys $tree]] {
  puts [format "  %-28s %5d" $master [dict get $tree $master]]
}
