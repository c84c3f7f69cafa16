# Timing as the global-route database leaves the stage
# The SDC is read after the stage's last estimate, in the order that sign-off
# and scripts/hold_classes.tcl use, so that the figures below compare with
# theirs.
set ::clock_tree_built 1
source $::env(TSU_SDC)
puts "global route, SDC read after the last estimate:"
report_worst_slack -max
report_worst_slack -min
puts [format "global route hold: %.2f ps worst, %d endpoints below 0" [sta::worst_slack -min] [sta::endpoint_violation_count min]]
