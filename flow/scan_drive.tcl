# Scan flop sizing
# DONT_USE_CELLS bars SDF* so that synthesis maps no scan flop, but the same
# list would keep the resizer from sizing the SDFHx1 flops that the scan swap
# leaves behind. Run 3 had x1 scan flops driving seven loads over the slew
# limit, so from placement on only the SDFL flops stay barred.
set ::env(DONT_USE_CELLS) [string map {SDF* SDFL*} $::env(DONT_USE_CELLS)]
