# Hold slack of every endpoint at FF by class, one mode a session
# Usage: HOLD_DB=... HOLD_SDC=... HOLD_OUT=... [HOLD_SPEF=...] openroad -exit -no_splash scripts/hold_classes.tcl
# Without a SPEF, the global routing in the database gives the parasitics, as
# the flow's global-route stage estimates them. Each line of HOLD_OUT holds
# class, slack (ps), endpoint and startpoint.

proc fail {reason} {
  puts "HOLD CLASSES FAIL: $reason"
  exit 1
}

foreach name {HOLD_DB HOLD_SDC HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(HOLD_DB) $::env(HOLD_SDC)] {
  if {![file isfile $path]} {
    fail "$path names no file"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Design at FF
suppress_message STA 1212
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl

if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  if {![file isfile $::env(HOLD_SPEF)]} {
    fail "$::env(HOLD_SPEF) names no file"
  }
  read_spef $::env(HOLD_SPEF)
  puts "parasitics: $::env(HOLD_SPEF)"
} elseif {[llength [[[$block findBTerm core_clk] getNet] getGuides]]} {
  estimate_parasitics -global_routing
  puts "parasitics: global routing in the database"
} else {
  fail "no SPEF given and no global routing in the database"
}

# Constraints after the parasitics
# The port budgets count from the mean clock arrival, which the SDC measures
# as it is read, so it is read once the wires are known, as sign-off does.
set ::clock_tree_built 1
source $::env(HOLD_SDC)

# Classes
# SRAM input: the endpoint is an SRAM pin. Scan link: the endpoint is a scan
# flop's SI. Pass-through: either end lies in the pass-through stages.
# Input port: the path starts at a port. Everything else is func.
set out [open $::env(HOLD_OUT) w]
set counts [dict create]
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [$path pin]
  set end_name [sta::get_full_name $end]
  set start [get_property $path startpoint]
  set start_name [sta::get_full_name $start]
  if {[[[$end instance] cell] name] eq "fakeram_256x64"} {
    set class sram
  } elseif {[string match */SI $end_name]} {
    set class scan
  } elseif {[string match *pass_through* $end_name] || [string match *pass_through* $start_name]} {
    set class pass-through
  } elseif {[$start is_top_level_port]} {
    set class input-port
  } else {
    set class func
  }
  dict incr counts $class
  puts $out "$class\t[format %.2f [expr {[$path slack] * 1e12}]]\t$end_name\t$start_name"
}
close $out
if {[dict size $counts] == 0} {
  fail "no hold path found"
}
puts "HOLD CLASSES [join [lmap {class count} $counts {format "%s %d" $class $count}] {, }] written to $::env(HOLD_OUT)"
