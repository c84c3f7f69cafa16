# Clock wire estimate for the tree
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, and M5 has 19, so the tree builder sizes its buffers for M5.
set_wire_rc -clock -layer M5

# Clock gates at their flops
# Global placement leaves a clock gate near its enable logic, and the tree
# builder then reaches the gate's flops over a long branch that it balances
# only coarsely against the ungated ones. Each gate moves to the centroid of
# the clock pins it drives, and legalization finds it a site there.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "Clock gates moved to their flops: $moved_gates"
detailed_placement
