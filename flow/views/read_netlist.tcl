# Netlist, SPEF and one mode's SDC read back together by OpenSTA at one corner
# Usage: VIEWS_LIBS="..." VIEWS_NETLIST=tsu.v VIEWS_SPEF=tsu.spef VIEWS_SDC=tsu_func.sdc VIEWS_LABEL="func SS"
#        sta -exit -no_splash flow/views/read_netlist.tcl

proc fail {reason} {
  puts "VIEWS FAIL netlist read-back: $reason"
  exit 1
}

foreach name {VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_LABEL} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_LIBS)] {
  if {![file isfile $path]} {
    fail "'$path' names no file"
  }
}
set label $::env(VIEWS_LABEL)

suppress_msg 1212
foreach path $::env(VIEWS_LIBS) {
  read_liberty $path
}
read_verilog $::env(VIEWS_NETLIST)
link_design tsu
puts "NETLIST $label: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# Parasitics on every driver that has a load
read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
puts "SPEF $label: $unannotated drivers without parasitics, [llength $loaded] of them with a load [lrange $loaded 0 4]"

read_sdc $::env(VIEWS_SDC)
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
sta::redirect_string_begin
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
set figures [string trim [sta::redirect_string_end]]
puts "TIMING $label: [join [split $figures "\n"] {, }]"

puts "VIEWS DONE netlist read-back $label"
