# One Liberty model read back by OpenSTA, with its boundary paths beside the flat ones
# Usage: VIEWS_MODEL=....lib VIEWS_WRAPPER=tsu_context.v VIEWS_CONTEXT=....sdc VIEWS_FLAT=....txt
#        VIEWS_LABEL="func SS" sta -exit -no_splash flow/views/read_model.tcl

proc fail {reason} {
  puts "VIEWS FAIL model read-back: $reason"
  exit 1
}

foreach name {VIEWS_MODEL VIEWS_WRAPPER VIEWS_CONTEXT VIEWS_FLAT VIEWS_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {VIEWS_MODEL VIEWS_WRAPPER VIEWS_CONTEXT VIEWS_FLAT} {
  if {![file isfile $::env($name)]} {
    fail "$name '$::env($name)' names no file"
  }
}
source [file join [file dirname [info script]] timing.tcl]

read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design tsu_context
read_sdc $::env(VIEWS_CONTEXT)

# The model's setup and hold arcs leave out the clock tree paths of its clock
# pins, which OpenSTA adds to a propagated clock only.
set_propagated_clock [all_clocks]

# Arcs in the model
set cell [get_lib_cells */tsu]
if {[llength $cell] != 1} {
  fail "the model holds no cell tsu"
}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr arcs [$arc_set role]
}
dict for {role count} $arcs {
  puts "MODEL ARCS $::env(VIEWS_LABEL) $role $count"
}

# Worst boundary paths in the model
set model [boundary_paths model]
report_checks -from [all_inputs -no_clocks] -path_delay min_max -format full_clock -digits 2
report_checks -to [all_outputs] -path_delay min_max -format full_clock -digits 2

# Side by side with the flat database
set flat {}
set source [open $::env(VIEWS_FLAT)]
while {[gets $source line] >= 0} {
  lassign $line - label clock direction side slack port
  dict set flat $label "$clock $direction $side" [list $slack $port]
}
close $source
if {![dict exists $flat flat] || ![dict exists $flat flat_ocv]} {
  fail "$::env(VIEWS_FLAT) holds no flat figures"
}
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
  puts [format "COMPARE %-8s %-8s %-11s %-3s %9s %9s %9s %7s  %s" $::env(VIEWS_LABEL) $clock $direction $side $ocv_slack $flat_slack $slack $difference $ports]
}

puts "VIEWS DONE model read-back $::env(VIEWS_LABEL)"
