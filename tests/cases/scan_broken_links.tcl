# Bad input for scripts/scan_shift.sh: chain 3 skips its middle flop and chain 6's middle flop takes SI from scan_en
# Usage: SCAN_BASE_DB=... SCAN_CHAINS=.../scan_chains.txt SCAN_BAD_DB=build/scan_broken_links.odb openroad -exit -no_splash tests/cases/scan_broken_links.tcl

foreach name {SCAN_BASE_DB SCAN_CHAINS SCAN_BAD_DB} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(SCAN_BASE_DB)
set block [ord::get_db_block]

set chains {}
set input [open $::env(SCAN_CHAINS)]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign [regexp -all -inline {\S+} $line] chain position name
  dict set chains $chain $position $name
}
close $input

proc chain_flop {chain position} {
  global block chains
  set inst [$block findInst [dict get $chains $chain $position]]
  if {$inst eq "NULL"} {
    puts "ERROR: chain $chain position $position is not in the database"
    exit 1
  }
  return $inst
}

# Chain 3 loses one stage and flips its polarity
set middle [expr {[dict size [dict get $chains 3]] / 2}]
set flop [chain_flop 3 $middle]
set next [chain_flop 3 [expr {$middle + 1}]]
set net [[$flop findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $net
puts "chain 3: [$next getName] takes SI from [$net getName], skipping [$flop getName]"

# Chain 6 shifts scan_en, which is 1 throughout the shift
set middle [expr {[dict size [dict get $chains 6]] / 2}]
set flop [chain_flop 6 $middle]
set net [[$block findBTerm scan_en] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $net
puts "chain 6: [$flop getName] has SI on [$net getName]"

write_db $::env(SCAN_BAD_DB)
