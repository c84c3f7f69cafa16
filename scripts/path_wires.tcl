# Worst setup path to each endpoint at SS, with every driven net's routed wire
# Usage: WIRES_DB=... WIRES_SDC=... WIRES_ENDS="pin ..." [WIRES_SPEF=...]
#        openroad -exit -no_splash scripts/path_wires.tcl
# Without a SPEF, the global routing in the database gives the parasitics and
# the wire figures are those of the route guides' database, if it has wires.

proc fail {reason} {
  puts "PATH WIRES FAIL: $reason"
  exit 1
}

foreach name {WIRES_DB WIRES_SDC WIRES_ENDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(WIRES_DB) $::env(WIRES_SDC)] {
  if {![file isfile $path]} {
    fail "$path names no file"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

suppress_message STA 1212
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(WIRES_DB)
source $platform/setRC.tcl
if {[info exists ::env(WIRES_SPEF)] && $::env(WIRES_SPEF) ne ""} {
  if {![file isfile $::env(WIRES_SPEF)]} {
    fail "$::env(WIRES_SPEF) names no file"
  }
  read_spef $::env(WIRES_SPEF)
} elseif {[llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getGuides]]} {
  estimate_parasitics -global_routing
} else {
  fail "no SPEF given and no global routing in the database"
}
set ::clock_tree_built 1
source $::env(WIRES_SDC)

# Length, vias and layers of a routed net, from its wire encoding
proc wire_figures {net} {
  set length 0
  set vias 0
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0.0 0 {}]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict incr layers [$layer getName]
    }
  }
  return [list [expr {$length / 1000.0}] $vias [lsort [dict keys $layers]]]
}

foreach end $::env(WIRES_ENDS) {
  set pins [get_pins -quiet $end]
  if {![llength $pins]} {
    fail "no pin $end"
  }
  puts "PATH $end"
  report_checks -path_delay max -to $pins -fields {input_pins slew cap fanout} -digits 2 -format full_clock_expanded
  set path [lindex [sta::find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no setup path to $end"
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set box [$net getTermBBox]
    set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
    lassign [wire_figures $net] length vias layers
    lassign [$inst getLocation] x y
    puts [format "NET %s driver %s %s at (%.2f, %.2f) fanout %d box %.2f um wire %.2f um vias %d layers %s" \
      [$net getName] [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {[$net getITermCount] - 1}] $hpwl $length $vias [join $layers ,]]
  }
}
puts "PATH WIRES DONE"
