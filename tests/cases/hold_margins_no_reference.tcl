# Bad input for the check in flow/hold_margins.tcl
# The input ports' margin is set against the clock's ideal edge instead of
# the SDC's reference pin at the mean clock arrival, so the first port
# endpoint's hold slack falls by about the clock's insertion delay and not by
# the margin, and hold_margins_apply must stop on that line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(TSU_SDC)
estimate_parasitics -placement
source [file join [file dirname $::env(TSU_SDC)] .. flow hold_margins.tcl]
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
hold_margins_apply
puts "hold margins applied with no reference pin"
