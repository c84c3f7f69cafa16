# Block constraints of one mode, resolved by OpenSTA on the final database
# Usage: VIEWS_DB=... VIEWS_SPEF=... VIEWS_SLOW_LIBS="..." VIEWS_FAST_LIBS="..." VIEWS_SDC=... VIEWS_MODE=func
#        VIEWS_OUT=... VIEWS_WORK=... openroad -exit -no_splash flow/views/constraints.tcl

proc fail {reason} {
  puts "VIEWS FAIL constraints: $reason"
  exit 1
}

foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SLOW_LIBS VIEWS_FAST_LIBS VIEWS_SDC VIEWS_MODE VIEWS_OUT VIEWS_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_SLOW_LIBS) $::env(VIEWS_FAST_LIBS)] {
  if {![file isfile $path]} {
    fail "'$path' names no file"
  }
}
set mode $::env(VIEWS_MODE)

# Both corners, as the flow loads them
# The SDC picks each clock's reference register as the one nearest the mean
# arrival at every corner, so this view holds for SS and FF alike.
suppress_message STA 1212
define_corners SS FF
foreach path $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner SS $path
}
foreach path $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner FF $path
}
read_db $::env(VIEWS_DB)
read_spef -corner SS $::env(VIEWS_SPEF)
read_spef -corner FF $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The budgets' reference registers are chosen from the clock arrivals
source [file join [file dirname [info script]] timing.tcl]
lassign [unclocked_registers] count names
if {$count} {
  fail "$count register clock pins get no clock arrival in $mode, for example [join $names {, }]"
}

# The SDC's own driver at an input, which the models leave out
report_checks -from [get_ports fac_valid] -path_delay max -fields {slew cap} -digits 2

set written $::env(VIEWS_WORK)/written_$mode.sdc
write_sdc -no_timestamp $written

# Lines that belong to the block alone
# Exceptions between the block's own pins and the SRAM derate stay true
# wherever the block is timed. Clocks, port budgets, drivers, loads, case
# analysis, the global derate and the exceptions on ports describe the
# boundary, where the chip's own constraints take over.
proc block_line {command} {
  regexp {^(\S+)} $command -> name
  if {$name in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    return [expr {![string match {*get_ports*} $command]}]
  }
  if {$name eq "set_timing_derate"} {
    return [string match {*get_lib_cells*} $command]
  }
  return 0
}

set source [open $written]
set text [read $source]
close $source
set sdc [open $::env(VIEWS_OUT)/tsu_$mode.sdc w]
puts $sdc "# Sundsvall-TSU $mode mode, written by OpenSTA from [file tail $::env(VIEWS_SDC)] on [file tail $::env(VIEWS_DB)]"
puts $sdc "# Lines ending in ';# block' constrain paths inside the block only. The other lines describe its boundary."
set command ""
set counts {block 0 boundary 0}
foreach line [split $text "\n"] {
  if {$command eq "" && ([string trim $line] eq "" || [string match "#*" $line])} {
    puts $sdc $line
    continue
  }
  append command $line "\n"
  if {[string index $line end] eq "\\"} {
    continue
  }
  set command [string trimright $command "\n"]
  if {[block_line $command]} {
    puts $sdc "$command ;# block"
    dict incr counts block
  } else {
    puts $sdc $command
    dict incr counts boundary
  }
  set command ""
}
close $sdc
puts "SDC $mode: [dict get $counts block] block lines, [dict get $counts boundary] boundary lines in $::env(VIEWS_OUT)/tsu_$mode.sdc"

puts "VIEWS DONE constraints $mode"
