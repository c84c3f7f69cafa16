# Bad input for scripts/clock_skew.tcl: six buffers ahead of one SRAM clock pin
# Usage: SKEW_BASE_DB=.../4_cts.odb SKEW_BAD_DB=build/skew/late_sram.odb openroad -exit -no_splash tests/cases/skew_late_sram.tcl
# The chain sits at the pin, so the leaf wire is unchanged and the pin
# arrives about six buffer delays later than in the base database.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_liberty $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_db $::env(SKEW_BASE_DB)

set pin [get_pins store.sram.buf0_bank2/clk]
set iterm [sta::sta_to_db_pin $pin]
set box [$iterm getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
    -buffer_name skew_case_$stage -net_name skew_case_net_$stage
}
puts "clock net at the pin: [[$iterm getNet] getName]"

write_db $::env(SKEW_BAD_DB)
