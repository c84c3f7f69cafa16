# Timing repair after the clock tree
#
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before any repair.

set ::clock_tree_built 1
source $::env(TSU_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

source [file join [file dirname [info script]] hold_margins.tcl]
hold_margins_apply
repair_timing_helper
hold_margins_remove

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
