# Clock nets that the balance left without loads
source [file join [file dirname [info script]] clock_procs.tcl]
set unloaded [open $::env(RESULTS_DIR)/4_cts_unloaded.txt]
foreach name [split [string trim [read $unloaded]] "\n"] {
  set net [[ord::get_db_block] findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    balance_prune $net
  }
}
close $unloaded

# Port budgets follow the mean clock arrival, which the balance moved
set ::clock_tree_built 1
source $::env(TSU_SDC)

source [file join [file dirname [info script]] hold_margins.tcl]
hold_margins_apply
