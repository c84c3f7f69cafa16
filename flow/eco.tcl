# Routed-database ECO
#
# Setup misses that only extraction shows are repaired by swapping cells for
# their other threshold-voltage variants, whose pins and outline match, so
# every wire stays as routed. Sizing within a footprint would move pins, since
# the kit gives x1 and x2 one footprint. A detailed_route over this routed
# block to add or move cells rerouted every net and reported 928,936 markers
# at 30% of its first pass (a trial on run 3's block), so the ECO makes no
# change that needs the router. Hold and slew are reported, not repaired.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(TSU_SDC)

set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_4_eco.spef

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
read_spef $eco_spef
eco_report "before repair"

# A block that meets setup passes through as routed
if {[sta::worst_slack -max] >= 0} {
  puts "ECO: no setup miss, database unchanged"
  close [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
  exit
}

# Cells and connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}

# Setup repair by threshold-voltage swaps
# A swap marks its nets dirty in the global router, which must be set up for
# it (without, swapMaster crashed in the router's callback).
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
global_route -end_incremental

# Every cell keeps its name, its connections and its footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: new cell $name"
  }
  lassign [dict get $before $name] master nets
  set now [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
  if {$now ne $nets} {
    error "ECO: connections of $name changed"
  }
  if {$master ne [[$inst getMaster] getName]} {
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
      error "ECO: $name changed its outline ($master to [[$inst getMaster] getName])"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: cell count changed"
}
puts "ECO: $swapped cells swapped to another threshold voltage"

eco_report "after repair"

# The swaps go to a fresh copy of the routed database
# extract_parasitics drops the wires' patches from the database in memory, so
# this session's database is not written; flow/eco_apply.tcl applies the list.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
