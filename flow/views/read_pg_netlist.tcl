# LVS netlist read back by OpenROAD against the cell LEFs: instances and their supply pins
# Usage: VIEWS_LEFS="tech.lef cells.lef ..." VIEWS_NETLIST=tsu_pg.v openroad -exit -no_splash flow/views/read_pg_netlist.tcl

proc fail {reason} {
  puts "VIEWS FAIL LVS netlist read-back: $reason"
  exit 1
}

foreach name {VIEWS_LEFS VIEWS_NETLIST} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEWS_LEFS) $::env(VIEWS_NETLIST)] {
  if {![file isfile $path]} {
    fail "'$path' names no file"
  }
}

foreach path $::env(VIEWS_LEFS) {
  read_lef $path
}
read_verilog $::env(VIEWS_NETLIST)
link_design tsu
set block [ord::get_db_block]

# Supply pin of every instance, by the net it lands on
set landed {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    dict incr landed "$type [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]"
  }
}
puts "PG NETLIST [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
dict for {key count} $landed {
  puts "PG NETLIST supply pins $key $count"
}
puts "VIEWS DONE LVS netlist read-back"
