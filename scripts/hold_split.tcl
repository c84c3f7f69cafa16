# Hold requirement of every endpoint behind a hold-buffer chain, split into its parts
# Usage: HOLD_DB=... HOLD_SDC=... HOLD_OUT=... openroad -exit -no_splash scripts/hold_split.tcl

proc fail {reason} {
  puts "HOLD SPLIT FAIL: $reason"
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
set scripts [file dirname [file normalize [info script]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Design at FF
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_*.lib*]
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
if {[llength $libraries] < 2 || ![file isfile [lindex $libraries end]]} {
  fail "no FF libraries under $platform"
}
suppress_message STA 1212
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl

# Parasitics from the global routing, as the flow's global-route stage estimates them
if {![llength [[[$block findBTerm core_clk] getNet] getGuides]]} {
  fail "no global routing in $::env(HOLD_DB)"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(HOLD_SDC)

# Class margins of the repair
# They are not in the SDC as read, so they come from the flow's own settings:
# the base margin for every endpoint, more for SRAM inputs and for paths from
# the input ports that hold_margins.tcl lists.
set config [open $scripts/../flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export HOLD_SLACK_MARGIN\s*\??=\s*([0-9.]+)\s*$} $settings -> base_margin]} {
  fail "no HOLD_SLACK_MARGIN in flow/config.mk"
}
source $scripts/../flow/hold_margins.tcl
set margin_ports [dict create]
foreach {clock patterns} [hold_margins_inputs] {
  foreach port [get_ports $patterns] {
    dict set margin_ports [get_full_name $port] 1
  }
}

# Port reference of each clock
# An input port's path starts at the reference pin's early arrival, half the
# pin's early-to-late spread below the mean. No reconvergence credit applies
# to it, so that half is kept as a part of its own and the skew counts from
# the mean.
set references [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    fail "$name has no reference pin for its ports"
  }
  dict set references $name [list [lindex $words 3] [mean_clock_arrival $name]]
}

# Chains and their classes
source $scripts/hold_chains.tcl
set buffer_class [dict create]
set outputs {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  dict set buffer_class [$inst getName] [hold_chain_class [hold_chain $inst]]
  lappend outputs [get_pins [$inst getName]/Y]
}
if {![dict size $buffer_class]} {
  fail "no hold buffer (hold<N>) in $::env(HOLD_DB)"
}

# Endpoints fed by the chains, through any logic after them
set fed [dict create]
foreach pin [get_fanout -from $outputs -endpoints_only] {
  dict set fed [get_full_name $pin] 1
}

# Worst hold path to each endpoint through a hold buffer
# Everything is read out of the paths first, since a later timing query can
# free the paths that the search returned.
set found [dict create]
foreach path_end [find_timing_paths -path_delay min -through $outputs -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set pins [[$path_end path] pins]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  dict set found [get_full_name $end] [dict create \
    end $end start $start pins $pins points $points \
    launch_clock [get_property [get_property $path_end startpoint_clock] name] \
    capture_clock [get_property [get_property $path_end endpoint_clock] name] \
    capture_tree [[$path_end target_clk_path] pins] \
    slack [sta::time_sta_ui [$path_end slack]] \
    library [sta::time_sta_ui [$path_end margin]] \
    arrival [sta::time_sta_ui [$path_end data_arrival_time]] \
    required [sta::time_sta_ui [$path_end data_required_time]] \
    capture [sta::time_sta_ui [$path_end target_clk_delay]]]
}
set missing {}
foreach name [lsort [dict keys $fed]] {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  foreach name [lrange $missing 0 19] {
    puts "  no hold path through a hold buffer to $name"
  }
  fail "[llength $missing] of [dict size $fed] endpoints behind hold buffers have no hold path"
}

# Parts of each endpoint's requirement
set rows {}
foreach name [lsort [dict keys $found]] {
  dict with found $name {}
  set end_inst [$end instance]
  set start_port [$start is_top_level_port]
  set start_name [get_full_name $start]

  if {[[$end_inst cell] name] eq "fakeram_256x64"} {
    set class sram
  } elseif {[string match */SI $name]} {
    set class scan
  } elseif {!$start_port && $launch_clock ne $capture_clock} {
    set class crossing
  } elseif {[string match pass_through.* $name] || [string match pass_through.* $start_name]} {
    set class pass-through
  } elseif {$start_port} {
    set class input-port
  } else {
    set class func
  }

  set margin $base_margin
  if {$class eq "sram"} {
    set margin [expr {$margin + $::hold_class_sram}]
  }
  if {$start_port && [dict exists $margin_ports $start_name]} {
    set margin [expr {$margin + $::hold_class_input}]
  }

  if {$start_port} {
    lassign [dict get $references $launch_clock] reference_pin mean
    set launch [get_property $reference_pin arrival_min_rise]
    set skew [expr {$capture - $mean}]
    set reference [expr {$mean - $launch}]
    set credit 0.0
  } else {
    # Launch clock pin and the reconvergence credit at the last pin that the
    # launch and capture clock paths share
    set index [lsearch -exact $pins $start]
    set launch_tree [lrange $pins [expr {$index + 1}] end]
    if {$index < 0 || ![llength $launch_tree]} {
      fail "no launch clock on the hold path to $name"
    }
    set launch [get_property [lindex $launch_tree 0] arrival_min_rise]
    set common ""
    foreach pin $capture_tree {
      if {[lsearch -exact $launch_tree $pin] >= 0} {
        set common $pin
        break
      }
    }
    set credit 0.0
    if {$common ne ""} {
      set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
    }
    set skew [expr {$capture - $launch - $credit}]
    set reference 0.0
  }
  set uncertainty [expr {$required - $capture - $library + $credit}]
  set requirement [expr {$skew + $reference + $uncertainty + $margin + $library}]
  set data [expr {$arrival - $launch}]

  # Hold buffers on the path: each one's cell delay and the wire that it drives
  set buffers 0.0
  set names {}
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    if {![regexp {^(hold[0-9]+)/Y$} [lindex $points $index 0] -> buffer]} continue
    set input [lindex $points [expr {$index - 1}] 1]
    set load [lindex $points [expr {$index + 1}] 1]
    set buffers [expr {$buffers + $load - $input}]
    lappend names $buffer
  }

  set worst [expr {abs([get_property $end slack_min] - $slack) < 0.005}]
  lappend rows [list $class $name $start_name $skew $reference $uncertainty $margin $library $requirement \
    $data $buffers [llength $names] $slack $worst $names]
}

# The uncertainty is what is left of the required time once the skew and the
# credit are out, so it must be the same everywhere; any other value means
# that the credit was taken at the wrong pin.
set first [lindex $rows 0 5]
foreach row $rows {
  if {abs([lindex $row 5] - $first) > 0.01} {
    fail [format "%s: uncertainty %.2f ps, %.2f ps elsewhere, so the skew and credit are split wrongly" \
      [lindex $row 1] [lindex $row 5] $first]
  }
}

proc ps {value} {
  return [format %.2f [expr {round($value * 100) / 100.0}]]
}

# Endpoint table
set out [open $::env(HOLD_OUT) w]
puts $out [join {class endpoint startpoint skew reference uncertainty margin library requirement data_path
  hold_buffer_delay hold_buffers slack worst_path hold_buffer_names} "\t"]
foreach row [lsort -index 0 $rows] {
  lassign $row class name start_name
  puts $out [join [concat $class $name $start_name [lmap value [lrange $row 3 10] {ps $value}] \
    [lindex $row 11] [ps [lindex $row 12]] [expr {[lindex $row 13] ? "yes" : "no"}] [join [lindex $row 14] ,]] "\t"]
}
close $out

proc summary {values} {
  set ordered [lsort -real $values]
  set count [llength $ordered]
  set p90 [lindex $ordered [expr {min($count - 1, int(0.9 * ($count - 1) + 0.5))}]]
  return [list [expr {[tcl::mathop::+ {*}$values] / $count}] $p90 [tcl::mathop::+ {*}$values]]
}

# Class tables
set buffer_count [dict create]
dict for {buffer class} $buffer_class {
  dict incr buffer_count $class
}
set parts {skew 3 reference 4 uncertainty 5 margin 6 library 7 requirement 8 "data path" 9 "hold buffers" 10 slack 12}
set covered [dict create]
puts "Hold requirement at FF in func mode, $::env(HOLD_DB) (ps)"
foreach class {sram scan crossing pass-through input-port func} {
  set members [lsearch -all -inline -index 0 $rows $class]
  set buffers [expr {[dict exists $buffer_count $class] ? [dict get $buffer_count $class] : 0}]
  if {![llength $members]} {
    if {$buffers} {
      fail "$class: $buffers hold buffers but no endpoint behind them"
    }
    continue
  }
  set on_paths [dict create]
  set bound_elsewhere 0
  foreach row $members {
    foreach buffer [lindex $row 14] {
      dict set on_paths $buffer 1
      dict set covered $buffer 1
    }
    incr bound_elsewhere [expr {![lindex $row 13]}]
  }
  puts ""
  puts [format "%s: %d endpoints, %d hold buffers by chain class, %d on these paths, %d endpoints whose worst path has none" \
    $class [llength $members] $buffers [dict size $on_paths] $bound_elsewhere]
  set sources [dict create]
  foreach buffer [dict keys $on_paths] {
    dict incr sources [dict get $buffer_class $buffer]
  }
  puts "  on these paths by chain class: [join [lmap {source count} $sources {list $source $count}] {, }]"
  puts [format "  %-13s %8s %8s %7s" part mean p90 share]
  set total [lindex [summary [lmap row $members {lindex $row 8}]] 2]
  foreach {part index} $parts {
    lassign [summary [lmap row $members {lindex $row $index}]] mean p90 sum
    set share ""
    if {$index <= 8} {
      set share [format "%.1f%%" [expr {100.0 * $sum / $total}]]
    }
    puts [format "  %-13s %8s %8s %7s" $part [ps $mean] [ps $p90] $share]
  }
}
puts ""
puts [format "HOLD SPLIT: %d endpoints, %d hold buffers (%d on no reported path), uncertainty %.2f ps, written to %s" \
  [llength $rows] [dict size $buffer_class] [expr {[dict size $buffer_class] - [dict size $covered]}] $first \
  $::env(HOLD_OUT)]
