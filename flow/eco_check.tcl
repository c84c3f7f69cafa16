# Routed-database ECO, check session
#
# The patched block is extracted and timed again as sign-off times it, one
# SPEF read for each corner, in both modes' hold paths at once.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 3_place.sdc
set ::clock_tree_built 1

set spef $::env(RESULTS_DIR)/5_6_eco_check.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

# Constraints on the extracted wires, so that the port budgets follow them
source $::env(TSU_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

puts [format "ECO after patch, extracted: setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0)" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]
report_tns -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
