# Timing repair after the clock tree
#
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built and which the SDC measures as it is read. So the SDC is read
# again once the balance has edited the tree and its parasitics are
# estimated, and only then does repair start.
#
# Hold is not repaired here. The balance on global-route parasitics
# (flow/clock_rebalance.tcl) moves the port registers and late leaves after
# this step, and hold buffers placed before it were placed against the old
# arrivals: trial 7x3, which repaired hold only after that balance, read
# 46.7 ps of skew at global route against 78.9 ps for run 8's order. The
# global-route stage repairs hold with the class margins.

set ::clock_tree_built 1
source $::env(TSU_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The balance ends with a fresh placement estimate
source $::env(TSU_SDC)
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(TSU_SDC)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
