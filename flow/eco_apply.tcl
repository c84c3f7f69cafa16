# Routed-database ECO, patch session
#
# The patch of flow/eco.tcl is applied to a fresh copy of the routed database.
# Swaps change no wire, and a patch of swaps alone is written as it is. New
# buffers are legalized with every other cell locked, on sites freed of
# filler; the nets whose pins changed are routed globally, and then every
# signal net is routed again in detail from its guides. A patch that only
# frees nets reroutes those nets alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# A patch may also free a net's wires for the router alone ('free NET'), as
# the control route of runs/009 does with TSU_ECO_PATCH.
set patch_file [expr {[info exists ::env(TSU_ECO_PATCH)] ? $::env(TSU_ECO_PATCH) : "$::env(RESULTS_DIR)/5_4_eco_patch.txt"}]
set patch {}
set list [open $patch_file]
while {[gets $list line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  if {[lindex $line 0] ni {swap net inst connect free}} {
    error "ECO apply: unparsed line: $line"
  }
  lappend patch $line
}
close $list

set added [llength [lsearch -all -index 0 $patch inst]]
set freed_nets [llength [lsearch -all -index 0 $patch free]]
if {$added == 0 && $freed_nets == 0} {
  # Swaps only: outlines and pins stay, so the wires stay
  set count 0
  foreach line [lsearch -all -inline -index 0 $patch swap] {
    lassign $line - name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO apply: no cell $name or master $master_name"
    }
    if {![$inst swapMaster $master]} {
      error "ECO apply: $name cannot take $master_name"
    }
    incr count
  }
  puts "ECO apply: $count cells swapped, no cell added"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Filler out, router in incremental mode
remove_fillers
global_route -start_incremental

# Netlist changes
set touched [dict create]
set new_insts {}
foreach line $patch {
  switch [lindex $line 0] {
    swap {
      lassign $line - name master_name
      set inst [$block findInst $name]
      set master [$db findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        error "ECO apply: cannot swap $name to $master_name"
      }
    }
    net {
      set net [odb::dbNet_create $block [lindex $line 1]]
      if {$net eq "NULL"} {
        error "ECO apply: net [lindex $line 1] exists already"
      }
      dict set touched [lindex $line 1] 1
    }
    inst {
      lassign $line - name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "ECO apply: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "ECO apply: cell $name exists already"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend new_insts $inst
    }
    free {
      if {[$block findNet [lindex $line 1]] eq "NULL"} {
        error "ECO apply: no net [lindex $line 1] to free"
      }
      dict set touched [lindex $line 1] 1
    }
    connect {
      lassign $line - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "ECO apply: no cell $name or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO apply: no pin $name/$pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
    }
  }
}
global_connect

# Legalize the new cells only
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Wires of the changed nets go, and the router reroutes them alone
proc eco_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}
set kept [dict create]
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    dict set kept [$net getName] [eco_wire $net]
  }
}
set destroyed 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "ECO apply: $added buffers placed, $freed_nets nets freed, [dict size $touched] nets changed, $destroyed of them had wires"

# With new cells, every signal wire goes and the router works from the guides
# On run 8's routed database the router's first pass, with only the changed
# nets freed, stopped with DRT-1231 on scan-enable pins of untouched flops:
# twice with 47 buffers and again with 21 (runs/009), and its passes over the
# kept wires took about 24 minutes each and left about 1,100 markers on run 7a.
# A route from the guides with no wire kept is the flow's own detailed route
# of a placement with the new cells in it. Only a patch that adds no cell
# keeps the wires of the nets it leaves alone.
if {$added > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set kept [dict create]
  puts "ECO apply: cells were added, so the wires of all $cleared routed signal nets go and the router starts from the guides"
}

# Detailed route of the changed nets
# The router can stop with DRT-1231 on an untouched net whose pin lost its
# access point next to a new buffer (run 8: a scan flop's SE pin). Those nets
# lose their wires too, and the router runs again.
set_propagated_clock [all_clocks]
set log_file $::env(LOG_DIR)/[expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_5_eco_apply"}].log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$::env(TSU_ECO_ROUTE_ARGS)} message]} {
    break
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set log [open $log_file]
  set text [read $log]
  close $log
  set freed 0
  foreach {- pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set index [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$index - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO apply: no cell $inst_name for the pin without access point"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$index + 1}] end]] getNet]
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] 1
      dict unset kept [$net getName]
      incr freed
    }
  }
  if {$freed == 0} {
    error "ECO apply: detailed route stopped with DRT-1231 and no new pin was found in $log_file"
  }
  puts "ECO apply: detailed route stopped on a pin without access point, $freed more nets lose their wires (attempt $attempt)"
}

set rerouted {}
dict for {name entries} $kept {
  if {[eco_wire [$block findNet $name]] ne $entries} {
    lappend rerouted $name
  }
}
puts "ECO apply: [expr {[dict size $kept] - [llength $rerouted]}] of [dict size $kept] unchanged nets kept their wires exactly, [llength $rerouted] were rerouted ([join [lrange $rerouted 0 9] {, }])"

# Filler back, supplies on the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set markers 0
if {[file exists $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "ECO apply: detailed route left $markers markers"
write_db $::env(RESULTS_DIR)/5_route.odb
