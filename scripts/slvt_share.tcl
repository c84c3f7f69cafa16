# Threshold voltage mix of the standard cells, against the 35% SLVT limit
# Usage: SLVT_DB=... openroad -exit -no_splash scripts/slvt_share.tcl

set share_limit 35.0

proc fail {reason} {
  puts "SLVT SHARE FAIL: $reason"
  exit 1
}

if {![info exists ::env(SLVT_DB)] || ![file isfile $::env(SLVT_DB)]} {
  fail "SLVT_DB is not set or names no file"
}
read_db $::env(SLVT_DB)
set block [ord::get_db_block]
puts "database $::env(SLVT_DB)"

# Count by flavour
# Macros, taps and spacers (fillers and decaps) carry no logic, so they are
# counted apart and left out of the share. The group follows the LEF class.
set flavours {L LVT R RVT SL SLVT}
set counts {}
set areas {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch -glob -- [$master getType] {
    BLOCK* {set group macro}
    CORE_WELLTAP - ENDCAP* {set group tap}
    CORE_SPACER {set group spacer}
    default {set group logic}
  }
  if {$group eq "macro"} {
    dict incr counts macro
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  dict incr counts $group,$flavour
  dict set areas $group,$flavour [expr {([dict exists $areas $group,$flavour] ? [dict get $areas $group,$flavour] : 0.0) + $area}]
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour: [join [lrange $unknown 0 4] ", "]"
}

proc count {group flavour} {
  global counts
  return [expr {[dict exists $counts $group,$flavour] ? [dict get $counts $group,$flavour] : 0}]
}
proc area {group flavour} {
  global areas block
  set dbu [$block getDbUnitsPerMicron]
  return [expr {[dict exists $areas $group,$flavour] ? [dict get $areas $group,$flavour] / ($dbu * $dbu) : 0.0}]
}

# Shares
set cells 0
set total_area 0.0
foreach {flavour label} $flavours {
  incr cells [count logic $flavour]
  set total_area [expr {$total_area + [area logic $flavour]}]
}
if {$cells == 0} {
  fail "no standard cells with logic in the database"
}
puts [format "%-6s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach {flavour label} $flavours {
  puts [format "%-6s %8d %7.2f%% %12.1f %7.2f%%" $label [count logic $flavour] \
    [expr {100.0 * [count logic $flavour] / $cells}] [area logic $flavour] \
    [expr {100.0 * [area logic $flavour] / $total_area}]]
}
puts [format "%-6s %8d %8s %12.1f" total $cells "" $total_area]

puts "left out of the share:"
puts "  SRAM macros: [expr {[dict exists $counts macro] ? [dict get $counts macro] : 0}]"
foreach {group label} {tap "taps and end caps (CLASS CORE WELLTAP, ENDCAP)" spacer "fillers and decaps (CLASS CORE SPACER)"} {
  set parts {}
  foreach {flavour name} $flavours {
    lappend parts "[count $group $flavour] $name"
  }
  puts "  $label: [join $parts ", "]"
}

# Verdict
set share [expr {100.0 * [count logic SL] / $cells}]
set verdict [expr {$share <= $share_limit ? "PASS" : "FAIL"}]
puts [format "SLVT SHARE %s: %.2f%% of %d standard cells are SLVT, limit %.0f%%" $verdict $share $cells $share_limit]
exit [expr {$verdict ne "PASS"}]
