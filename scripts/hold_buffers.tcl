# Hold buffers of a database by endpoint class
# Usage: HOLD_DB=DATABASE openroad -exit -no_splash scripts/hold_buffers.tcl
#
# A hold buffer is a cell that timing repair named hold<N> (digits only). Each chain of them
# is followed to the pins it feeds and back to the cell that drives it, and
# counted once under the first class that fits: SRAM input, scan link (an SI
# pin), crossing (source and capture on different clocks), pass-through,
# input port, or an ordinary func path. Each class line gives the count and the
# cells' area (master width times height, um2).

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  puts "HOLD BUFFERS FAIL: no database (HOLD_DB)"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] hold_chains.tcl]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set class [hold_chain_class [hold_chain $inst]]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  set total_area [expr {$total_area + $area}]
}

puts [format "Hold buffers in %s: %d, %.1f um2" $::env(HOLD_DB) $total $total_area]
foreach class {sram scan crossing pass-through input-port func} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  puts [format "  %-13s %5d %7.1f um2" $class $count $area]
}
if {$total == 0} {
  puts "HOLD BUFFERS FAIL: no cell named hold* in the database"
  exit 1
}
