# One scan flop's clock pin moved off the clock tree onto the net of a tie cell
# Usage: VIEWS_BASE_DB=... VIEWS_BAD_DB=... VIEWS_PIN_FILE=... openroad -exit -no_splash tests/cases/views_unclocked_register.tcl

read_db $::env(VIEWS_BASE_DB)
set block [ord::get_db_block]

# A name without brackets, which the timer would print escaped
set flops {}
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [regexp {^[A-Za-z0-9_.$]+$} [$inst getName]]} {
    lappend flops [$inst getName]
  } elseif {[string match TIE* $master]} {
    lappend ties [$inst getName]
  }
}
if {[llength $flops] == 0 || [llength $ties] == 0} {
  puts "ERROR: [llength $flops] scan flops without brackets in their names and [llength $ties] tie cells in $::env(VIEWS_BASE_DB)"
  exit 1
}

# A clock pin left floating still shows an arrival of 0 in OpenSTA, so the
# pin goes onto a constant, where the clock stops as it does behind a gate
# whose arc the timer reads as false.
set tie [$block findInst [lindex [lsort $ties] 0]]
set constant ""
foreach iterm [$tie getITerms] {
  if {[$iterm isOutputSignal]} {
    set constant [$iterm getNet]
  }
}
if {$constant eq "" || $constant eq "NULL"} {
  puts "ERROR: tie cell [$tie getName] drives no net"
  exit 1
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set clock [$flop findITerm CLK]
set tree [[$clock getNet] getName]
$clock disconnect
$clock connect $constant
puts "[$flop getName]/CLK moved from $tree to [$constant getName], driven by [$tie getName] ([[$tie getMaster] getName])"

set pin_file [open $::env(VIEWS_PIN_FILE) w]
puts $pin_file "[$flop getName]/CLK"
close $pin_file
write_db $::env(VIEWS_BAD_DB)
