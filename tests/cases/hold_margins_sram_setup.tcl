# Bad input for the SRAM setup part of the check in flow/hold_margins.tcl
# The SRAM pins get their hold margin with no setup uncertainty of their own,
# as the margins of run 8 did, so the SRAM endpoint's setup slack rises by the
# SDC's 30 ps and hold_margins_apply must stop on that line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(TSU_SDC)
estimate_parasitics -placement
source [file join [file dirname $::env(TSU_SDC)] .. flow hold_margins.tcl]
set ::hold_class_setup_base 0.0
hold_margins_apply
puts "hold margins applied with no setup uncertainty on the SRAM pins"
