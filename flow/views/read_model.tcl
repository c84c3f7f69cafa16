# One Liberty model read back by OpenSTA as a chip reads it, with its boundary paths beside the flat ones
# Usage: VIEWS_MODEL=....lib VIEWS_MIN_MODEL=..._min.lib VIEWS_WRAPPER=tsu_context.v VIEWS_CONTEXT=....sdc
#        VIEWS_FLAT=....txt VIEWS_LABEL="func/SS" sta -exit -no_splash flow/views/read_model.tcl

proc fail {reason} {
  puts "VIEWS FAIL model read-back: $reason"
  exit 1
}

foreach name {VIEWS_MODEL VIEWS_MIN_MODEL VIEWS_WRAPPER VIEWS_CONTEXT VIEWS_FLAT VIEWS_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {VIEWS_MODEL VIEWS_MIN_MODEL VIEWS_WRAPPER VIEWS_CONTEXT VIEWS_FLAT} {
  if {![file isfile $::env($name)]} {
    fail "$name '$::env($name)' names no file"
  }
}
set label $::env(VIEWS_LABEL)
source [file join [file dirname [info script]] timing.tcl]

# The chip's max analysis reads the model and its min analysis the min library
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_MIN_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design tsu_context
read_sdc $::env(VIEWS_CONTEXT)

# The model's setup and hold arcs leave out the clock tree paths of its clock
# pins, which OpenSTA adds to a propagated clock only.
set_propagated_clock [all_clocks]

# Arcs in the model, the same in the min library
set cells [get_lib_cells */tsu]
if {[llength $cells] != 2} {
  fail "the two libraries hold [llength $cells] cells tsu instead of one each"
}
set roles {}
foreach cell $cells {
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr arcs [$arc_set role]
  }
  lappend roles [lsort -stride 2 $arcs]
}
lassign $roles arcs min_arcs
if {$arcs ne $min_arcs} {
  fail "the min library's arcs ($min_arcs) differ from the model's ($arcs)"
}
dict for {role count} $arcs {
  puts "MODEL ARCS $label $role $count"
}

# Worst boundary paths in the model
set model [boundary_paths model]
report_checks -from [all_inputs -no_clocks] -path_delay min_max -format full_clock -digits 2
report_checks -to [all_outputs] -path_delay min_max -format full_clock -digits 2

# Flat figures of the same database
set flat {}
set flat_ports {}
set flat_by_port {}
set source [open $::env(VIEWS_FLAT)]
while {[gets $source line] >= 0} {
  switch -- [lindex $line 0] {
    BOUNDARY {
      lassign $line - figures clock direction side slack port
      dict set flat $figures "$clock $direction $side" [list $slack $port]
    }
    PORT {
      lassign $line - figures direction side slack port
      dict lappend flat_ports "$direction $side" $port $slack
      dict set flat_by_port $direction $side $port $slack
    }
    default {
      fail "unparsed line in $::env(VIEWS_FLAT): $line"
    }
  }
}
close $source
if {![dict exists $flat flat] || ![dict exists $flat flat_ocv]} {
  fail "$::env(VIEWS_FLAT) holds no flat figures"
}
foreach key {"input max" "input min" "output max" "output min"} {
  if {![dict exists $flat_ports $key]} {
    fail "$::env(VIEWS_FLAT) holds no $key slack by port"
  }
}

# A minimum may be earlier than flat timing and never later, and a maximum
# must agree, both to the 0.05 ps that the two-digit figures leave. A larger
# min slack in the model is a later output, or a smaller hold constraint at an
# input.
proc verdict {side model flat} {
  if {$model eq $flat} {
    return ""
  }
  if {$model eq "none"} {
    return "the model has no path (flat $flat ps)"
  }
  if {$flat eq "none"} {
    return [expr {$side eq "max" ? "flat timing has no path (model $model ps)" : ""}]
  }
  set difference [expr {$model - $flat}]
  if {$side eq "max" && abs($difference) > 0.05} {
    return [format "%+.2f ps from flat timing (model %s, flat %s ps)" $difference $model $flat]
  }
  if {$side eq "min" && $difference > 0.05} {
    return [format "%.2f ps later than flat timing (model %s, flat %s ps)" $difference $model $flat]
  }
  return ""
}
set failures {}

# Worst path of each clock, direction and side
puts [format "%-8s %-8s %-11s %-3s %9s %9s %9s %7s  %s" mode/corner clock direction side "flat OCV" flat model "model-flat" port]
foreach line $model {
  lassign $line - - clock direction side slack port
  set key "$clock $direction $side"
  if {![dict exists $flat flat $key]} {
    fail "the flat figures have no line for $key"
  }
  lassign [dict get $flat flat $key] flat_slack flat_port
  lassign [dict get $flat flat_ocv $key] ocv_slack
  set difference [expr {[string is double -strict $slack] && [string is double -strict $flat_slack] ? [format %.2f [expr {$slack - $flat_slack}]] : "-"}]
  set ports [expr {$port eq $flat_port ? $port : "$port (flat $flat_port)"}]
  puts [format "COMPARE %-8s %-8s %-11s %-3s %9s %9s %9s %7s  %s" $label $clock $direction $side $ocv_slack $flat_slack $slack $difference $ports]
  set problem [verdict $side $slack $flat_slack]
  if {$problem ne ""} {
    lappend failures "$label $clock $direction $side: $problem"
  }
}

# Every port on its own
# The model is small enough for a path search at each port. Its slack
# property is no use here, because OpenSTA gives a port whose pin on the
# model has no arc a finite slack all the same.
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  set worst none
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.2f $worst]
  }
  return $worst
}

# The reset pins have a max figure in flat timing only, from the 1 ns bound
# that the model can't carry. An input passes that way only when flat timing
# has no hold check on it either.
dict for {key pairs} $flat_ports {
  lassign $key direction side
  set count 0
  set low ""
  set high ""
  set latest ""
  set flat_only {}
  foreach {port flat_slack} $pairs {
    set found [get_ports -quiet $port]
    if {[llength $found] != 1} {
      fail "the wrapper has no port $port"
    }
    set slack [port_slack $found $direction $side]
    if {$direction eq "input" && $side eq "max" && $slack eq "none" && $flat_slack ne "none"
        && [dict get $flat_by_port input min $port] eq "none"} {
      lappend flat_only $port
      continue
    }
    set problem [verdict $side $slack $flat_slack]
    if {$problem ne ""} {
      lappend failures "$label $direction $side $port: $problem"
    }
    if {$slack eq "none" || $flat_slack eq "none"} {
      continue
    }
    incr count
    set difference [expr {$slack - $flat_slack}]
    if {$low eq "" || $difference < $low} {
      set low $difference
    }
    if {$high eq "" || $difference > $high} {
      set high $difference
      set latest $port
    }
  }
  if {$count == 0} {
    fail "no port has a $direction $side slack in both the model and the flat figures"
  }
  set line [format "PORTS %s %s %s: %d ports, model-flat %.2f to %.2f ps (most on %s)" $label $direction $side $count $low $high $latest]
  if {[llength $flat_only]} {
    append line ", timed in flat timing only: [join $flat_only {, }]"
  }
  puts $line
}

if {[llength $failures]} {
  foreach problem [lrange $failures 0 19] {
    puts "VIEWS FAIL model read-back: $problem"
  }
  fail "$label: [llength $failures] figures of the model are later or differ"
}
puts "VIEWS DONE model read-back $label"
