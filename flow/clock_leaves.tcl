# Leaf clusters sized to a buffer's drive
#
# The tree builder stops splitting a branch at 15 sinks, so it ends with
# leaves of about nine flops, each on its own BUFx12, and it adds dummy loads
# to even out the halves. Here the dummy loads go, and the flops below each
# buffer whose loads are all leaves are clustered again, by halving the
# longer side until a cluster holds at most leaf_max_sinks flops within
# leaf_max_span. Each cluster gets one leaf buffer at its centroid, and every
# leaf buffer is then given the smallest size that keeps its flops' clock
# slew within leaf_slew_target at the slow corner.

global leaf_max_sinks leaf_max_span leaf_dbu
set leaf_max_sinks 32
set leaf_max_span 36.0
set leaf_slew_target 40.0
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_buffer BUFx12_ASAP7_75t_L

source [file join [file dirname [info script]] clock_procs.tcl]
set leaf_block [ord::get_db_block]
set leaf_dbu [$leaf_block getDbUnitsPerMicron]

# Dummy loads
set removed 0
foreach inst [$leaf_block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "clock leaves: $removed dummy loads removed"

proc leaf_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match *DFF* [$master getName]] || [string match SDF* [$master getName]])}]
}

# Register clock pins of a leaf net, or {} when it drives anything else
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![leaf_is_register $iterm]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Split along the longer side into as many parts as the sink count needs,
# and in two where only the span is too long; members are {iterm x y}
proc leaf_partition {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $members]
  set parts [expr {($count + $::leaf_max_sinks - 1) / $::leaf_max_sinks}]
  if {$parts == 1} {
    if {($width + $height) <= $::leaf_max_span * $::leaf_dbu} {
      return [list $members]
    }
    set parts 2
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set first [expr {($count * ($parts / 2)) / $parts}]
  return [concat [leaf_partition [lrange $sorted 0 [expr {$first - 1}]]] [leaf_partition [lrange $sorted $first end]]]
}

# Parents whose loads are all leaf buffers
set parents {}
foreach parent [$leaf_block getInsts] {
  set master [[$parent getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  set net [[balance_output $parent] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set children {}
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set child [$iterm getInst]
    if {![string match BUF* [[$child getMaster] getName]]} {
      set children {}
      break
    }
    set sinks [leaf_sinks [[balance_output $child] getNet]]
    if {![llength $sinks]} {
      set children {}
      break
    }
    lappend children $child
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      lappend members [list $sink $x $y]
    }
  }
  if {[llength $children]} {
    lappend parents [list $parent $children $members]
  }
}

# New leaves
set leaf_names {}
set before 0
set after 0
set created 0
foreach entry $parents {
  lassign $entry parent children members
  set parent_net [[balance_output $parent] getNet]
  set clusters [leaf_partition $members]
  incr before [llength $children]
  incr after [llength $clusters]
  foreach cluster $clusters {
    if {[llength $children]} {
      set children [lassign $children buffer]
      set net [[balance_output $buffer] getNet]
    } else {
      incr created
      set buffer [odb::dbInst_create $leaf_block [[ord::get_db] findMaster $leaf_buffer] clock_leaf_cluster_$created]
      set net [odb::dbNet_create $leaf_block clock_leaf_cluster_net_$created]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent_net
      [$buffer findITerm Y] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend leaf_names [$buffer getName]
    foreach member $cluster {
      set iterm [lindex $member 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  foreach buffer $children {
    set net [[balance_output $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
global_connect
detailed_placement
puts "clock leaves: $before leaves under [llength $parents] parents clustered again into $after, $created buffers added"

# Leaf sizes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sizes [dict create]
foreach name $leaf_names {
  set cell [get_cells $name]
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  foreach size $leaf_sizes {
    replace_cell $cell $size
    set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    if {$slew <= $leaf_slew_target} break
  }
  dict incr sizes $size
}
puts "clock leaves: sizes $sizes"
estimate_parasitics -placement
