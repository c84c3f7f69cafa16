# Clock network power at TT on a database before sign-off
#
# The clock roots (core_clk, ring_clk and every clock gate's output) take
# their toggle rates from a sign-off power run's workload activity, and every
# pin of the tree below a root gets that root's rate. Parasitics are the
# placement estimate unless a SPEF is given, so the figure is for comparing
# trees, not a sign-off number.
#
# Usage: DB=... ACTIVITY=build/signoff/tsu/activity/activity.tcl [SPEF=...] openroad -exit -no_splash scripts/clock_power.tcl
# An empty ACTIVITY file stops it with an error (no clock port activity).

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Root activities
array set activity {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]*(core_clk|ring_clk|icg\.GCLK|icg\.ENA|icg\.SE))\)" \{(\S+) (\S+)\}} $line -> name - density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
  }
}
close $file
if {![info exists activity(core_clk)] || ![info exists activity(ring_clk)]} {
  error "clock power: no clock port activity in $::env(ACTIVITY)"
}

# Tree walk from each root
set block [ord::get_db_block]
set cells [dict create]
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc walk {net rate} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    sta::set_power_pin_activity [pin_of $iterm] {*}$rate
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      dict set ::cells [$inst getName] $master
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          sta::set_power_pin_activity [pin_of $out] {*}$rate
          walk [$out getNet] $rate
        }
      }
    } elseif {[string match ICG* $master]} {
      dict set ::cells [$inst getName] $master
    }
  }
}
set roots 0
foreach port {core_clk ring_clk} {
  walk [[$block findBTerm $port] getNet] $activity($port)
  incr roots
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} "[$inst getName].GCLK"]
  if {![info exists activity($name)]} {
    error "clock power: no activity for $name"
  }
  foreach input {ENA SE} {
    set pin_name [string map {\\ {}} "[$inst getName].$input"]
    if {[info exists activity($pin_name)]} {
      sta::set_power_pin_activity [pin_of [$inst findITerm $input]] {*}$activity($pin_name)
    }
  }
  set gclk [$inst findITerm GCLK]
  sta::set_power_pin_activity [pin_of $gclk] {*}$activity($name)
  walk [$gclk getNet] $activity($name)
  incr roots
}

# Power of the clock cells
set total 0.0
set by_master [dict create]
set count [dict create]
foreach {name master} $cells {
  lassign [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] internal switching leakage all
  set total [expr {$total + $all}]
  dict incr count $master
  if {![dict exists $by_master $master]} {
    dict set by_master $master 0.0
  }
  dict set by_master $master [expr {[dict get $by_master $master] + $all}]
}
puts [format "clock power: %.3f mW in %d cells from %d roots" [expr {$total * 1e3}] [dict size $cells] $roots]
foreach master [lsort [dict keys $by_master]] {
  puts [format "  %-28s %5d %7.3f mW" $master [dict get $count $master] [expr {[dict get $by_master $master] * 1e3}]]
}
