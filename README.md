# Sundsvall-TSU

Sundsvall-TSU is the triangular-solve unit of a sparse-solver accelerator.
It applies a unit-diagonal lower or an upper ILU(0) factor to a vector by one to four Jacobi sweeps, reading the
previous iterate from eight 256x64 SRAMs (two buffers of four banks) and computing each row with eight BF16 x FP32
lanes, a pairwise FP32 tree, a subtract and a diagonal scale, bit-exact to the reference model in `model/`.
It also carries the stream fetcher's 512-bit bus and its credit return across the block in two flop stages each, and
it is configured over the chip's 40-bit configuration ring.
The block is hardened flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block, run 8](doc/images/routed.png)

The picture is the final database of run 8, the release run (`runs/008-release.rst`): the SRAM row along the north
edge, the logic below it, and the pass-through band along the south edge.

**Release 1.1 is not signed off.** Run 8, the release run, rebuilt the block from a clean checkout, and its sign-off
ended `SIGNOFF OPEN tsu (not signed off): 27 passed; open: slack`.
Hold at FF misses by 7.6 ps on 21 endpoints, nearly all the factor skid buffer's flops behind `fac_data`, because
the ECO that had planned 47 hold buffers for them could not finish its route (`runs/008-release.rst`).
The project's skew script reads 82.7 ps at SS against 80 (41.4 ps at FF).
Setup, clocks, electrical, crossings, routing, DRC, LVS, power, IR drop, equivalence, gate-level simulation, coverage
and mutants pass, and so do the other own checks.
Both misses stand in `signoff/pending` with their figures, causes and attempts.

## Targets and measured results

Run 8 (`runs/008-release.rst`) was built by the flow of commit afb0175, and its layout check and bad inputs ran
again from 2b7bb4e. Its figures come from `signoff run signoff/tsu.toml --record` on the extracted final layout
unless a project script is named.
`runs/signoff.csv` holds the recorded ones.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup +6.4 ps at SS in func | run 8, afb0175 |
| hold at FF | met, 8 ps uncertainty | **-7.6 ps** in func and in shift, 21 of 20,960 endpoints | run 8, afb0175 |
| sustained throughput | at least 0.75 rows per cycle on the workload | 0.985 (8,315 cycles) | run 8, afb0175 |
| one row per cycle on distinct banks | 1.0 | 1.000 (bench `+test=conflicts`, run 3's sign-off) | run 3, ca2445f |
| operand arrival | at most six cycles after the beat, without conflicts | worst 5 cycles, 6 under pipeline holds (`make operand-arrival`) | `runs/operand-arrival.rst`, 5b4398e |
| starting utilization | 53% | 52.8% at the floorplan (`make layout-check`) | run 8, 2b7bb4e |
| outline | 3:2, wider than tall | die 204.444 x 136.08 um, frozen with the RTL | run 8, afb0175 |
| size | about 65,000 placed cells (corrected from 50,000) | 57,398 at synthesis, 65,701 standard cells in the final database (`make slvt-share`) | run 8, afb0175 |
| SLVT share | at most 35% of cells | 5.00% (`make slvt-share`) | run 8, afb0175 |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 515,019 um | run 8, afb0175 |
| static IR drop | within 2% per rail, SRAMs at 2.0 mW | 0.72% (5.1 mV) | run 8, afb0175 |
| power | no target | 68.0 mW on the workload at TT | run 8, afb0175 |
| clock skew | within 80 ps on core_clk, SRAMs included | **82.7 ps** at SS, 41.4 ps at FF (`make skew`) | run 8, afb0175 |
| clock slew, port-register spread | 60 ps at TT, 50 ps | 53.2 ps, 22.2 ps | run 8, afb0175 |
| pass-through | exactly two stages each way | every bench run, on the RTL and both netlists | run 8, afb0175 |
| scan | 9 chains, 0 to 7 within 10% | 1,251 to 1,252 flops on chains 0 to 7, 82 on chain 8, all nine shift (`scripts/scan_shift.sh`) | run 8, afb0175 |
| coverage | 90% of lines and branches | 99.7% lines, 96.3% branches | run 8, afb0175 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | run 8, afb0175 |

The SRAM timing and power rest on fakeram's typical-only view, so every SRAM path figure is an estimate.

## Closed and open

Closed: the specification, the reference model, the RTL (frozen at 119445e), the self-checking testbench (ten runs,
passing on the RTL and both netlists, so there is no `tb/pending`), coverage, mutants, the constraints for `func` and
`shift`, the flow to GDS with a routed-database ECO stage, the hand-off views with min libraries, and every sign-off
group but slack. Every own check passes except skew.

Open, each in `signoff/pending` with its figure, cause and attempts:

- hold at FF, -7.6 ps on 21 endpoints (run 8): the ECO places hold buffers, but its detailed route on the routed
  block stops on pins without an access point (DRT-1231), so no patched layout has been written
  (`runs/007-second-round.rst`, `runs/008-release.rst`);
- core_clk skew, 82.7 ps at SS against 80 (run 8; run 6b 89.2).

Open without a check of their own: setup at SS fell to +6.4 ps in run 8 (from +30.6 in run 6b) and the path was not
read; the input-port hold-buffer class (1,842 in run 8) was not reduced; trial 7x3 (46.7 ps of skew at global route)
was not routed.

## Release 1.1

Release 1.1 is commit 2b7bb4e, and **1.1 is not signed off**.
Run 8 built it from a clean clone with an empty build folder: `make global-route` of commit 0bcb510, then `make
signoff` from afb0175, which changed only the ECO scripts. The ECO route was given up after two router stops, the
unpatched routed database went on to the final stage, and the sign-off and the own checks ran by hand at 6 and 3
threads. Commit 2b7bb4e changes only the skew bad input's database and the layout check's scan walk, and those
checks ran again from it. `signoff run --release` was not run, since items are open.

The misses, each in `signoff/pending`:

- hold at FF, -7.6 ps in func and in shift on 21 endpoints (input ports into the factor skid buffer);
- clock skew, 82.7 ps at SS against 80 (own script; the sign-off's clocks check reads 78.7 ps).

`make views` built the hand-off views from run 8's final database and read each back, with every model's minimum
equal to flat timing (`runs/views-readback-run8.rst`, `doc/integration.rst`).
The runs and their records are in `runs/index.rst`; the design review is `doc/design_review.rst`.

## Tests

The test command is

    make ci

It runs the model's self-tests, the four-state reset check, `signoff run signoff/tsu.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and scan check and
`signoff run --early` on the placed database. `.ci/run` calls it.

`make signoff` rebuilds the block to GDS from a clean checkout (about three hours), runs `signoff run
signoff/tsu.toml`, then the own checks below and the hand-off views, and fails if any of them fails.

| own check | command | judges | bad input |
|---|---|---|---|
| four-state reset | `make four-state`, `make four-state-netlist` | no control output unknown after reset (RTL and synthesized netlist, Icarus) | RTL copies without a reset line, `tests/cases/four_state_ready_hold.py` |
| window-entry clock gates | `make window-gates` | each entry's gate enables follow the specification's rule in every bench run | `tests/cases/window_gate_open.sh` |
| operand arrival | `make operand-arrival` | conflict-free operands reach their slot within six cycles of their beat, in every bench run | `tests/cases/operand_late_broadcast.sh` |
| scan shift | `scripts/scan_shift.sh` | each of the nine chains shifts with its length and polarity | `tests/cases/scan_broken_links.tcl` |
| clock skew | `make skew` | core_clk skew over flops and SRAMs within 80 ps at SS and FF, extracted | `tests/cases/skew_late_sram.tcl` |
| SLVT share | `make slvt-share` | at most 35% SLVT cells | `tests/cases/slvt_swap.tcl` |
| layout | `make layout-check` | floorplan, pins, chains, layers and supplies of the final database | the global-routed database |
| views | `make views` | every hand-off view read back; models equal to flat timing, minimum never later | `tests/cases/views_*` |

`make bad-inputs` runs every bad input, and each passes only on its check's own failing line.
What each check cannot see is in `doc/checks.rst`.

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 kit and the fakeram_256x64 views come from the flow's platform folder and are not copied here.
