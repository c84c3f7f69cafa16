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

# Constraints on the parasitics that the repair reads
# The flow estimates the global-route parasitics just before it repairs
# timing, and the SDC measures the mean clock arrival as it is read, so the
# repair reads the SDC again there, with the hold class margins on top. Read
# before those parasitics, the port budgets that the repair worked against
# were a few ps off the ones that sign-off and scripts/hold_classes.tcl read.
source [file join [file dirname [info script]] hold_margins.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]

# Hold cells
# The platform bars every *xp* cell, the HB delay cells among them. They are
# freed for hold repair alone, which picks its cell by delay per area: an
# HB4xp67 gives about 38 ps at FF for 0.102 um2, a BUFx2 about 15 ps for
# 0.073 um2. On release 1.2's tree the repair took 3,501 HB4xp67 where it had
# taken 6,351 BUFx2 (trial 13h).
set ::hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
if {[llength [info commands ::tsu_flow_repair_timing_helper]] == 0} {
  rename ::repair_timing_helper ::tsu_flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    source $::env(TSU_SDC)
    hold_margins_apply
    ::tsu_flow_repair_timing_helper -setup {*}$args
    unset_dont_use $::hold_cells
    ::tsu_flow_repair_timing_helper -hold {*}$args
    global_route -start_incremental
    hold_trim [expr {$::env(HOLD_SLACK_MARGIN) + 0.5}] [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set_dont_use $::hold_cells
    hold_margins_remove
  }
}
