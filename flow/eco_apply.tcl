# Threshold-voltage swaps of the ECO, applied to the routed database as read
# Each line of 5_4_eco_swaps.txt names a cell and its new master, whose
# outline and pins match the old one, so no wire changes.

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set db [ord::get_db]

set count 0
set list [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO apply: no cell $name or master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "ECO apply: $name cannot take $master_name"
  }
  incr count
}
close $list

puts "ECO apply: $count cells swapped"
write_db $::env(RESULTS_DIR)/5_route.odb
