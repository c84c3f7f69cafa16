# Bad input for scripts/slvt_share.tcl: every second RVT cell swapped to its SLVT twin
# Usage: SLVT_BASE_DB=... SLVT_BAD_DB=build/skew/slvt_swapped.odb openroad -exit -no_splash tests/cases/slvt_swap.tcl

read_db $::env(SLVT_BASE_DB)
set db [ord::get_db]

set seen 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} continue
  if {[incr seen] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    puts "no SLVT twin for [$inst getName] ($name)"
    exit 1
  }
  incr swapped
}
puts "$swapped of $seen RVT cells swapped to SLVT"

write_db $::env(SLVT_BAD_DB)
