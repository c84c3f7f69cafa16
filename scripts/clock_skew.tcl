# Clock arrival and skew over every core_clk and ring_clk sink, one corner a session
# Usage: SKEW_DB=... SKEW_CORNER=slow SKEW_LIBERTY="..." [SKEW_SPEF=...] openroad -exit -no_splash scripts/clock_skew.tcl
# scripts/clock_skew.sh runs it once for each corner.

set skew_limit 80.0
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "?"}]

proc fail {reason} {
  global corner
  puts "CLOCK SKEW FAIL $corner: $reason"
  exit 1
}

proc need_file {name path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "$name '$path' names no file"
  }
}

# Inputs
foreach name {SKEW_DB SKEW_CORNER SKEW_LIBERTY} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
need_file database $::env(SKEW_DB)
foreach path $::env(SKEW_LIBERTY) {
  need_file Liberty $path
}
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "$root/constraints/func.sdc"}]
need_file SDC $sdc
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
if {$spef ne ""} {
  need_file SPEF $spef
}
puts "corner $corner, database $::env(SKEW_DB)"
puts "Liberty: [llength $::env(SKEW_LIBERTY)] files ([join [lmap path $::env(SKEW_LIBERTY) {file tail $path}] ", "])"

# Design
suppress_message STA 1212
foreach path $::env(SKEW_LIBERTY) {
  read_liberty $path
}
read_db $::env(SKEW_DB)
set block [ord::get_db_block]

# Constraints with the tree built, so that every clock is propagated
set ::clock_tree_built 1
source $sdc

# Parasitics
# Without a SPEF, global routing guides in the database are used when present.
# The placement estimate takes clock wires on M5, as the tree builder does.
set clock_net [[$block findBTerm core_clk] getNet]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted from $spef"
} elseif {[llength [$clock_net getGuides]]} {
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routing in the database (no SPEF given)"
} else {
  source $flow_home/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5 (no SPEF, no global routing)"
}
puts "parasitics: $parasitics"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string map {\\ ""} [string trim $line]] 1
  }
}

# Tree walk
# Every load of the clock net is followed through buffers, inverters and
# clock gates down to the pins that end the tree. A tree cell whose output
# drives nothing is a dummy load of the tree builder.
proc walk_tree {port} {
  global block
  set tree {buffers 0 gates 0 dummies 0 ends {} drivers {}}
  set net [[$block findBTerm $port] getNet]
  dict lappend tree drivers $port
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        if {[string match ICG* $master]} {
          dict incr tree gates
          dict lappend tree ends $iterm
        }
        set loads 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
            incr loads [expr {[llength [$next getITerms]] - 1 + [llength [$next getBTerms]]}]
            lappend queue $next
            dict lappend tree drivers "[$inst getName]/[[$output getMTerm] getName]"
          }
        }
        if {![string match ICG* $master]} {
          dict incr tree [expr {$loads ? "buffers" : "dummies"}]
        }
      } else {
        dict lappend tree ends $iterm
      }
    }
    if {[llength [$net getBTerms]] > 1} {
      dict lappend tree ends "port on [$net getName]"
    }
  }
  return $tree
}

# Arrival of the rising clock edge at one pin, in ps
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) >= 1e6} {
    return ""
  }
  return $value
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 "" "" ""]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / $count}]]
}

proc print_row {label values} {
  lassign [summary $values] count low high mean
  if {$count == 0} {
    puts [format "  %-16s %6d" $label 0]
  } else {
    puts [format "  %-16s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $high $mean [expr {$high - $low}]]
  }
}

# Sinks of one clock
# Register and SRAM clock pins come from the timer and must match the pins
# that end the walk, so a load that is neither stops the check.
proc collect_sinks {clock} {
  global block unannotated
  set tree [walk_tree $clock]
  set sinks {}
  set errors {}

  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set gates {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
    dict set gates [sta::sta_to_db_pin $pin] $pin
  }

  set strays {}
  set reached {}
  foreach end [dict get $tree ends] {
    if {[string match "port *" $end]} {
      lappend strays $end
      continue
    }
    set inst [$end getInst]
    set name "[$inst getName]/[[$end getMTerm] getName]"
    if {[dict exists $gates $end]} {
      lappend sinks [list gate $name [dict get $gates $end]]
      dict set ::claimed $end 1
    } elseif {[dict exists $registers $end]} {
      dict set ::claimed $end 1
      set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
      lappend sinks [list $kind $name [dict get $registers $end]]
      dict set reached $end 1
    } else {
      lappend strays "$name ([[$inst getMaster] getName])"
    }
  }
  if {[llength $strays]} {
    lappend errors "[llength $strays] loads of the $clock tree are neither register, SRAM nor clock gate clock pins: [join [lrange $strays 0 4] ", "]"
  }
  set unreached {}
  dict for {iterm pin} $registers {
    if {![dict exists $reached $iterm]} {
      lappend unreached [get_full_name $pin]
    }
  }
  if {[llength $unreached]} {
    lappend errors "[llength $unreached] $clock register clock pins lie outside the walked tree: [join [lrange $unreached 0 4] ", "]"
  }

  set bare {}
  foreach driver [dict get $tree drivers] {
    if {[dict exists $unannotated [string map {\\ ""} $driver]]} {
      lappend bare $driver
    }
  }
  if {[llength $bare]} {
    lappend errors "[llength $bare] $clock tree nets have no parasitics, driven by [join [lrange $bare 0 4] ", "]"
  }
  return [list $tree $sinks $errors]
}

set results {}
set claimed {}
foreach clock {core_clk ring_clk} {
  lassign [collect_sinks $clock] tree sinks errors
  dict set results $clock [dict create tree $tree sinks $sinks errors $errors]
}

# Clock pins that neither tree reaches
set orphans {}
foreach pin [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]] {
  if {![dict exists $claimed [sta::sta_to_db_pin $pin]]} {
    lappend orphans [get_full_name $pin]
  }
}

# Arrivals with the SDC's derates, for information
set derated {}
foreach clock {core_clk ring_clk} {
  set late {}
  set early {}
  foreach sink [dict get $results $clock sinks] {
    lassign $sink kind name pin
    if {$kind eq "gate"} continue
    lappend late [arrival $pin arrival_max_rise]
    lappend early [arrival $pin arrival_min_rise]
  }
  dict set derated $clock [list $late $early]
}

# Nominal arrivals
# Skew is a property of the tree, so the 5% early and late derates are
# taken off before the arrivals are read.
unset_timing_derate

set failures {}
if {[llength $orphans]} {
  lappend failures "[llength $orphans] register or clock gate clock pins get no clock: [join [lrange $orphans 0 4] ", "]"
}
foreach clock {core_clk ring_clk} {
  set sinks [dict get $results $clock sinks]
  set tree [dict get $results $clock tree]
  set failures [concat $failures [dict get $results $clock errors]]

  set values {flop {} sram {} gate {}}
  set timed {}
  set missing {}
  foreach sink $sinks {
    lassign $sink kind name pin
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    set value [arrival $pin arrival_max_rise]
    if {$clocks ne [list $clock]} {
      lappend missing "$name (clocks '$clocks')"
    } elseif {$value eq ""} {
      lappend missing "$name (arrival '[get_property $pin arrival_max_rise]')"
    } else {
      dict lappend values $kind $value
      if {$kind ne "gate"} {
        lappend timed [list $value $kind $name]
      }
    }
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] $clock sinks without a single $clock arrival: [join [lrange $missing 0 4] ", "]"
  }

  puts ""
  puts "$clock tree: [dict get $tree buffers] buffers and inverters, [dict get $tree gates] clock gates, [dict get $tree dummies] dummy loads"
  puts "$clock insertion delay, nominal (ps):"
  puts [format "  %-16s %6s %8s %8s %8s %8s" sinks count min max mean spread]
  print_row flops [dict get $values flop]
  print_row "SRAM clk pins" [dict get $values sram]
  print_row "flops and SRAMs" [concat [dict get $values flop] [dict get $values sram]]
  print_row "clock gate pins" [dict get $values gate]

  lassign [dict get $derated $clock] late early
  if {[llength $late] && "" ni $late && "" ni $early} {
    set late_max [tcl::mathfunc::max {*}$late]
    set early_min [tcl::mathfunc::min {*}$early]
    puts [format "  with the SDC's derates: latest %.1f, earliest %.1f, spread %.1f (information)" \
      $late_max $early_min [expr {$late_max - $early_min}]]
  }

  set timed [lsort -real -index 0 $timed]
  if {[llength $timed] == 0} {
    lappend failures "$clock has no timed register or SRAM clock pin"
    continue
  }
  set count [expr {min(5, [llength $timed])}]
  puts "  earliest:"
  foreach item [lrange $timed 0 $count-1] {
    puts [format "    %8.1f  %-4s  %s" {*}$item]
  }
  puts "  latest:"
  foreach item [lrange $timed end-[expr {$count - 1}] end] {
    puts [format "    %8.1f  %-4s  %s" {*}$item]
  }
  dict set results $clock values $values
  dict set results $clock skew [expr {[lindex $timed end 0] - [lindex $timed 0 0]}]
}

# SRAM clock pins against the flops
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
set core [dict get $results core_clk]
set sram_pins [lmap sink [dict get $core sinks] {expr {[lindex $sink 0] eq "sram" ? [lindex $sink 1] : [continue]}}]
if {[llength $srams] == 0} {
  lappend failures "the database holds no fakeram SRAM"
}
foreach inst $srams {
  if {"[$inst getName]/clk" ni $sram_pins} {
    lappend failures "SRAM [$inst getName] clk is not a core_clk sink"
  }
}
if {[dict exists $core values]} {
  lassign [summary [dict get $core values flop]] flop_count - - flop_mean
  if {$flop_count} {
    puts ""
    puts [format "SRAM clk arrival against the flops' mean of %.1f ps:" $flop_mean]
    foreach sink [dict get $core sinks] {
      lassign $sink kind name pin
      if {$kind eq "sram"} {
        set value [arrival $pin arrival_max_rise]
        if {$value ne ""} {
          puts [format "  %+7.1f ps  %s" [expr {$value - $flop_mean}] $name]
        }
      }
    }
  }
}

# Verdict
puts ""
if {[dict exists $results ring_clk skew]} {
  puts [format "ring_clk skew %.1f ps (report only)" [dict get $results ring_clk skew]]
}
if {![dict exists $core skew]} {
  lappend failures "no core_clk skew could be computed"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "error: $failure"
  }
  fail "[llength $failures] [expr {[llength $failures] == 1 ? "error" : "errors"}] above"
}
set skew [dict get $core skew]
set sink_count [llength [concat [dict get $core values flop] [dict get $core values sram]]]
set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "CLOCK SKEW %s %s: core_clk skew %.1f ps over %d flop and SRAM clock pins, limit %.0f ps, parasitics %s" \
  $verdict $corner $skew $sink_count $skew_limit [lindex $parasitics 0]]
exit [expr {$verdict ne "PASS"}]
