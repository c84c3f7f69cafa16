# LEF abstract read back by OpenROAD: outline, pins by edge and layer, obstructions
# Usage: VIEWS_TECH_LEF=... VIEWS_LEF=tsu.lef openroad -exit -no_splash flow/views/read_lef.tcl

proc fail {reason} {
  puts "VIEWS FAIL LEF read-back: $reason"
  exit 1
}

foreach name {VIEWS_TECH_LEF VIEWS_LEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set db [ord::get_db]
set master [$db findMaster tsu]
if {$master eq "NULL"} {
  fail "$::env(VIEWS_LEF) defines no macro tsu"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "LEF MACRO tsu class %s, %.3f x %.3f um" [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Pins
proc edge {box width height} {
  if {[$box xMin] == 0} {
    return west
  }
  if {[$box xMax] == $width} {
    return east
  }
  if {[$box yMin] == 0} {
    return south
  }
  if {[$box yMax] == $height} {
    return north
  }
  return inside
}

set counts {}
set uses {}
foreach mterm [$master getMTerms] {
  set use [string tolower [$mterm getSigType]]
  dict incr uses $use
  set kind [expr {$use in {power ground} ? "supply" : "signal"}]
  set places {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set places "[edge $box $width $height] [[$box getTechLayer] getName]" 1
      incr shapes
    }
  }
  if {$shapes == 0} {
    fail "pin [$mterm getName] has no shape"
  }
  foreach place [dict keys $places] {
    dict incr counts "$kind $place"
  }
  if {$kind eq "supply"} {
    puts "LEF SUPPLY [$mterm getName] [string toupper $use]: $shapes shapes on [join [lsort -unique [lmap place [dict keys $places] {lindex $place 1}]] {, }]"
  }
}
puts "LEF PINS [llength [$master getMTerms]] ([join [lmap {use count} $uses {format "%d %s" $count $use}] {, }])"
foreach key [lsort [dict keys $counts]] {
  puts "LEF PINS $key [dict get $counts $key]"
}

# Obstructions
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set whole [expr {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height}]
  dict lappend obstructions $layer [expr {$whole ? "whole block" : "partial"}]
}
foreach layer [lsort -dictionary [dict keys $obstructions]] {
  puts "LEF OBS $layer [join [lsort -unique [dict get $obstructions $layer]] {, }]"
}

puts "VIEWS DONE LEF read-back"
