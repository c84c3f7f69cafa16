# How many routed nets extraction leaves with other wires in the database in memory
# Usage: PROBE_DB=... PROBE_RULES=... openroad -exit -no_splash scripts/extraction_wires.tcl

foreach name {PROBE_DB PROBE_RULES} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "EXTRACTION WIRES FAIL: $name is not set or names no file"
    exit 1
  }
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

proc wire_entries {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}

set before [dict create]
foreach net [$block getNets] {
  set entries [wire_entries $net]
  if {$entries ne ""} {
    dict set before [$net getName] $entries
  }
}
if {[dict size $before] == 0} {
  puts "EXTRACTION WIRES FAIL: no routed net in $::env(PROBE_DB)"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROBE_RULES)

set changed 0
dict for {name entries} $before {
  if {[wire_entries [$block findNet $name]] ne $entries} {
    incr changed
  }
}
puts "EXTRACTION WIRES: $changed of [dict size $before] routed nets have other wire entries after extract_parasitics"
