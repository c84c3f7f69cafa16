# Endpoint slack at global route, for comparison with the extracted sign-off
# timing of the same run. Writes one line per endpoint: check, slack (ns),
# endpoint pin.
#
# Environment: CORR_DB (a global-routed database), CORR_CORNER (slow or fast),
# CORR_SDC, CORR_OUT.

set corner $::env(CORR_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_[expr {$corner eq "slow" ? "SS" : "FF"}]_nldm_*.lib*]
lappend libs $platform/lib/NLDM/fakeram_256x64.lib
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CORR_DB)

# Parasitics as the flow's global-route stage estimates them
source $platform/setRC.tcl
source $platform/fastroute.tcl
global_route -allow_congestion
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
estimate_parasitics -global_routing

set out [open $::env(CORR_OUT) w]
foreach {side check} {max setup min hold} {
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [sta::get_full_name [$path pin]]
    puts $out "$check\t[format %.6f [expr {[$path slack] * 1e9}]]\t$pin"
  }
}
close $out
puts "Endpoint slacks written to $::env(CORR_OUT)"
