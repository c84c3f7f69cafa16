# Sundsvall-TSU

Sundsvall-TSU is the triangular-solve unit of a sparse-solver accelerator.
It applies a unit-diagonal lower or an upper ILU(0) factor to a vector by one to four Jacobi sweeps, reading the
previous iterate from eight 256x64 SRAMs (two buffers of four banks) and computing each row with eight BF16 x FP32
lanes, a pairwise FP32 tree, a subtract and a diagonal scale, bit-exact to the reference model in `model/`.
It also carries the stream fetcher's 512-bit bus and its credit return across the block in two flop stages each, and
it is configured over the chip's 40-bit configuration ring.
The block is hardened flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block, run 9](doc/images/routed.png)

The picture is the final database of run 9 (`runs/009-release.rst`), whose DEF the release run repeated exactly:
the SRAM row along the north edge, the logic below it, and the pass-through band along the south edge.

**Release 1.2 is signed off.** Run 10, the release run, rebuilt the block with `make signoff` from a clean clone
of commit 6ffdd7e with an empty build folder. It ended `SIGNOFF PASS tsu: 28 passed` with every own check passing,
and `signoff run signoff/tsu.toml --release` on the same build ended `SIGNOFF PASS tsu: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` (`runs/010-release.rst`).

**Release 1.3 (power and area) is not released yet.** The main line carries a new clock-tree leaf plan, scan
chains ordered by clock leaf, HB delay cells for hold repair with a sizing step after it, and a slew step in the
routed-database ECO (`runs/011-trials.rst`). Trials on release 1.2's placement met every 1.3 target below, at global
route or in the one trial that was routed and signed off (13d, without the hold-cell sizing). That sign-off
failed only `electrical`, on 9 pins up to 323.3 ps of slew, and `record`, on the figures that moved. The ECO's
new slew step then swapped the two drivers, and `electrical` and `slack` passed on the patched block. No release run of 1.3 has
been made, so 1.2 is the signed-off release.

| 1.3 target | 1.2 (run 10) | aim | measured | run |
|---|---|---|---|---|
| clock network power, sign-off `clock_power_mw` | 10.58 mW | at most 7.5 mW | 6.55 mW | trial 13d (flow of 8bad3e9 with 1.2's lead rule), routed, sign-off |
| hold-fix cells at global route | 6,351 cells, 463 um2 | at most 3,200 cells and 235 um2 | 2,891 cells, 220.3 um2 | trial 13g (flow of 8297c7a), global route |
| total power on the workload, sign-off `power_mw` | 68.19 mW | at most 65.5 mW | 63.27 mW | trial 13d, as above |
| standard-cell area, sign-off `cell_area_um2` | 9,717.1 um2 | at most 9,450 um2 | 9,268.4 um2 (13d, before hold-cell sizing) | trial 13d, as above |
| setup at SS, hold at FF | +21.1 ps, +4.1 ps | at least 0 | +10.4 ps, +2.8 ps | trial 13d, as above |
| skew, clock slew, port-register spread | 52.8 ps, 45.1 ps, 24.3 ps | 80 ps, 60 ps, 50 ps | 51.7 ps, 45.4 ps, 27.3 ps | trial 13d, as above |

Trial 13d's sign-off figures are from a trial build, not from a clean clone, and its hold cells were not yet sized
by `flow/hold_trim.tcl`; trial 13g, the flow as committed, was judged at global route only.

## Targets and measured results

Run 10 (`runs/010-release.rst`) was built by `make signoff` from a clean clone of commit 6ffdd7e with an empty
build folder. Its final netlist and DEF are identical to those of run 9 (`runs/009-release.rst`), which built the
same flow inputs from commit e96c44f. Its figures come from `signoff run signoff/tsu.toml --record` on the
extracted final layout unless a project script is named; `runs/signoff.csv` holds the recorded ones.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup +21.1 ps at SS in func | run 10, 6ffdd7e |
| hold at FF | met, 8 ps uncertainty | +4.1 ps in func and in shift | run 10, 6ffdd7e |
| sustained throughput | at least 0.75 rows per cycle on the workload | 0.985 (8,315 cycles) | run 10, 6ffdd7e |
| one row per cycle on distinct banks | 1.0 | 1.000 (bench `+test=conflicts`, run 3's sign-off) | run 3, ca2445f |
| operand arrival | at most six cycles after the beat, without conflicts | worst 5 cycles, 6 under pipeline holds (`make operand-arrival`) | `runs/operand-arrival.rst`, 5b4398e; passed again in run 10 |
| starting utilization | 53% | 52.8% at the floorplan (`make layout-check`) | run 10, 6ffdd7e |
| outline | 3:2, wider than tall | die 204.444 x 136.08 um, frozen with the RTL | run 10, 6ffdd7e |
| size | about 65,000 placed cells (corrected from 50,000) | 57,398 at synthesis, 66,678 standard cells in the final database (`make slvt-share`) | run 10, 6ffdd7e |
| SLVT share | at most 35% of cells | 4.97% (`make slvt-share`) | run 10, 6ffdd7e |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 516,336 um | run 10, 6ffdd7e |
| static IR drop | within 2% per rail, SRAMs at 2.0 mW | 0.72% (5.07 mV) | run 10, 6ffdd7e |
| power | no target | 68.2 mW on the workload at TT | run 10, 6ffdd7e |
| clock skew | within 80 ps on core_clk, SRAMs included | 55.2 ps at SS, 33.5 ps at FF (`make skew`); sign-off 52.8 ps | run 10, 6ffdd7e |
| clock slew, port-register spread | 60 ps at TT, 50 ps | 45.1 ps, 24.3 ps | run 10, 6ffdd7e |
| pass-through | exactly two stages each way | every bench run, on the RTL and both netlists | run 10, 6ffdd7e |
| scan | 9 chains, 0 to 7 within 10% | 1,251 to 1,252 flops on chains 0 to 7, 82 on chain 8, all nine shift (`scripts/scan_shift.sh`) | run 10, 6ffdd7e |
| coverage | 90% of lines and branches | 99.7% lines, 96.3% branches | run 10, 6ffdd7e |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | run 10, 6ffdd7e |

The SRAM timing and power rest on fakeram's typical-only view, so every SRAM path figure is an estimate.

## How the block closed

The third round (`runs/009-third-round.rst`) changed the flow at the causes that run 8 showed:

- hold is repaired once, at global route, after the second clock balance, and every repair session reads the SDC
  after the parasitics it repairs on;
- hold margins by endpoint class from the correlation of global-route and extracted slack (12 ps for every endpoint,
  23 for SRAM inputs, 14 for input ports);
- the SRAM class margin no longer removes the SRAM pins' 30 ps of setup uncertainty, which had hidden the SRAM
  address paths from the repair (run 8's setup fell to +6.4 ps there);
- the clock balance moves no leaf onto a clock gate's output, which had left a window branch 20 ps late in run 8;
- the routed-database ECO swaps cells to slower threshold voltages before it adds hold buffers, and routes every
  signal net again from its guides when it adds cells (shown on run 8's database: hold -7.6 to -2.5 ps).

The routed block of runs 9 and 10 met setup and hold on the ECO's extraction, so the ECO stage changed nothing.

## Closed and open

Closed: the specification, the reference model, the RTL (frozen at 119445e), the self-checking testbench (ten runs,
passing on the RTL and both netlists; `tb/pending` lists only what release 1.3 leaves open), coverage, mutants, the constraints for `func` and
`shift`, the flow to GDS with a routed-database ECO stage, the hand-off views with min libraries, every sign-off
group and every own check. `signoff/pending` is gone, since nothing is open.

Open for release 1.3, each a row of `tb/pending`: the release run itself (`make signoff` from a clean clone, then `signoff run --release`);
the routed effect of the smaller HB hold cells, which no trial has routed yet; trial 13d's routed setup of +10.4 ps,
half of 1.2's margin, whose paths are not yet read; and the repeated-read fix with the SRAM clock gates
(`runs/sram-activity.rst`), which would take the SRAMs' clock-pin power from about 21.5 to 4.2 mW (estimate) but
ended global route 6.5 ps under the setup repair's aim (trial 13s) and are held out of the main line.

Known weaknesses of 1.2, without a check of their own: the hold repair at global route leaves two input-port endpoints at 8.7
and 9.8 ps against its 14 ps aim, because it times the nets it has just changed on heavier parasitics than their later
global routes (traced in `runs/010-release.rst`; no repair follows the last global route); the second balance moves
SRAM leaves on an estimate that reads their clock nets later than extraction does; two run 7a scan links lost more
than the 12 ps margin and are left to the ECO; one ECO round did not close run 8's block once buffers were needed
(-2.5 ps left); an ECO patch that only frees nets keeps every other wire and does not route this block clean (the
DRT-1231 control route, `runs/009-third-round.rst`).

## Release 1.2

Release 1.2 is commit 6ffdd7e for the block, the flow of e96c44f with run 9's records. **1.2 is signed off**: run 10,
one `make signoff` of a clean clone with an empty build folder, ended SIGNOFF PASS with every own check passing,
and `signoff run signoff/tsu.toml --release` passed on the same build (`runs/010-release.rst`). Run 9 had built
the same block, but its own sign-off failed on a pending row that nothing failed under any more, so its release
sign-off ran separately (`runs/009-release.rst`).

The hand-off views of run 10 were built from its final database and read back inside `make signoff`, every model
equal to flat timing and no minimum later. They equal run 9's apart from dates and paths in their headers
(`runs/views-readback-run9.rst`, `doc/integration.rst`).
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
| SRAM activity | `make sram-activity` | counts each SRAM's enabled cycles, reads, used and repeated reads and writes in the workload run; fails when the run fails or a counter never moves | the workload without its configuration file |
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
