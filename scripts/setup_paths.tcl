# Worst setup paths at SS, with their parts, one session a database
# Usage: SETUP_DB=... SETUP_SDC=... SETUP_OUT=... [SETUP_SPEF=...] [SETUP_COUNT=300]
#        openroad -exit -no_splash scripts/setup_paths.tcl
# Without a SPEF, the global routing in the database gives the parasitics, as
# the flow's global-route stage estimates them. Each line of SETUP_OUT holds
# endpoint, slack, startpoint, launch clock arrival, data path delay, capture
# clock arrival, cells on the path, hold buffers on the path and the path's
# class (all times in ps).

proc fail {reason} {
  puts "SETUP PATHS FAIL: $reason"
  exit 1
}

foreach name {SETUP_DB SETUP_SDC SETUP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(SETUP_DB) $::env(SETUP_SDC)] {
  if {![file isfile $path]} {
    fail "$path names no file"
  }
}
set count [expr {[info exists ::env(SETUP_COUNT)] ? $::env(SETUP_COUNT) : 300}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

suppress_message STA 1212
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(SETUP_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl

if {[info exists ::env(SETUP_SPEF)] && $::env(SETUP_SPEF) ne ""} {
  if {![file isfile $::env(SETUP_SPEF)]} {
    fail "$::env(SETUP_SPEF) names no file"
  }
  read_spef $::env(SETUP_SPEF)
  puts "parasitics: $::env(SETUP_SPEF)"
} elseif {[llength [[[$block findBTerm core_clk] getNet] getGuides]]} {
  estimate_parasitics -global_routing
  puts "parasitics: global routing in the database"
} else {
  fail "no SPEF given and no global routing in the database"
}

# Constraints after the parasitics, as sign-off reads them
set ::clock_tree_built 1
source $::env(SETUP_SDC)

proc setup_class {start end} {
  if {[string match *fakeram* $start] || [string match store.sram.* $start]} {
    return sram-read
  }
  if {[string match store.sram.* $end]} {
    return sram-write
  }
  if {[string first / $start] < 0} {
    return input-port
  }
  if {[string first / $end] < 0} {
    return output-port
  }
  return func
}

set out [open $::env(SETUP_OUT) w]
set paths [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
if {![llength $paths]} {
  fail "no setup path found"
}
# Everything is read out of the paths before any other timing query, since
# a query that updates the timing frees the paths that the search returned.
set rows {}
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  set start [get_full_name [get_property $path startpoint]]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set data [expr {[get_property [lindex $points end] arrival] - $launch}]
  set cells 0
  set hold_buffers 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    incr cells
    if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
      incr hold_buffers
    }
  }
  lappend rows [list $end [get_property $path slack] $start $launch $data [sta::sta_to_db_pin $end_pin] $cells $hold_buffers]
}
# The search returns each path group in turn, so the worst is the least slack over all of them
set worst [lindex $rows 0 1]
foreach row $rows {
  if {[lindex $row 1] < $worst} {
    set worst [lindex $row 1]
  }
}

foreach row $rows {
  lassign $row end slack start launch data end_iterm cells hold_buffers
  # Capture clock arrival at the endpoint's register or SRAM (early, as setup reads it)
  set capture nan
  if {$end_iterm ne "NULL"} {
    foreach clock_pin {CLK clk} {
      if {[[$end_iterm getInst] findITerm $clock_pin] ne "NULL"} {
        set value [get_property [get_pins [[$end_iterm getInst] getName]/$clock_pin] arrival_min_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          set capture [format %.2f $value]
        }
        break
      }
    }
  }
  puts $out [format "%s\t%.2f\t%s\t%.2f\t%.2f\t%s\t%d\t%d\t%s" $end $slack $start $launch $data $capture \
    $cells $hold_buffers [setup_class $start $end]]
}
close $out
puts "SETUP PATHS: [llength $rows] paths written to $::env(SETUP_OUT), worst [format %.2f $worst] ps"
