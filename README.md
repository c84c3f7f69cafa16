# Sundsvall-TSU

Sundsvall-TSU is the triangular-solve unit of a sparse-solver accelerator.
It applies a unit-diagonal lower or an upper ILU(0) factor to a vector by one to four Jacobi sweeps, reading the
previous iterate from eight 256x64 SRAMs (two buffers of four banks) and computing each row with eight BF16 x FP32
lanes, a pairwise FP32 tree, a subtract and a diagonal scale, bit-exact to the reference model in `model/`.
It also carries the stream fetcher's 512-bit bus and its credit return across the block in two flop stages each, and
it is configured over the chip's 40-bit configuration ring.
The block is hardened flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed block, run 12](doc/images/routed.png)

The picture is the final database of run 12 (`runs/012-release.rst`), the release run of 1.3: the SRAM row along
the north edge, the logic below it, and the pass-through band along the south edge.

**Release 1.3 (power and area) is signed off.** Run 12 rebuilt the block with `make signoff` from a clean clone of
commit dd74d7c with an empty build folder. It ended `SIGNOFF PASS tsu: 28 passed` with every own check passing,
and `signoff run signoff/tsu.toml --release` on the same build ended `SIGNOFF PASS tsu: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. Against release 1.2 the flow has a new clock-tree leaf plan, scan chains
ordered by clock leaf, HB delay cells for hold repair sized by `flow/hold_trim.tcl`, and a slew step in the
routed-database ECO (`runs/011-trials.rst`).

| 1.3 target | aim | 1.2 (run 10, 6ffdd7e) | 1.3 (run 12, dd74d7c) |
|---|---|---|---|
| clock network power, sign-off `clock_power_mw` | at most 7.5 mW | 10.58 mW | 6.55 mW |
| hold-fix cells at global route (`scripts/hold_buffers.tcl`) | at most 3,200 cells and 235 um2 | 6,351 cells, 463.0 um2 | 2,891 cells, 220.3 um2 |
| total power on the workload at TT, sign-off `power_mw` | at most 65.5 mW | 68.19 mW | 63.22 mW |
| standard-cell area, sign-off `cell_area_um2` | at most 9,450 um2 | 9,717.1 um2 | 9,193.7 um2 |
| setup at SS, hold at FF | at least 0 | +21.1 ps, +4.1 ps | +13.3 ps, +1.3 ps |
| skew (sign-off), clock slew, port-register spread | 80 ps, 60 ps, 50 ps | 52.8 ps, 45.1 ps, 24.3 ps | 52.6 ps, 45.2 ps, 27.8 ps |

The hold cells by class, the clock plan (611 leaf buffers of five sizes, 16.4 sinks per leaf) and the trace of the
setup margin lost against 1.2 are in `runs/012-release.rst`.

## Targets and measured results

Run 12 (`runs/012-release.rst`) was built by `make signoff` from a clean clone of commit dd74d7c with an empty
build folder. Its figures come from `signoff run signoff/tsu.toml --record` on the extracted final layout unless a
project script is named; `runs/signoff.csv` holds the recorded ones.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup +13.3 ps at SS in func | run 12, dd74d7c |
| hold at FF | met, 8 ps uncertainty | +1.3 ps in func and in shift (a scan link) | run 12, dd74d7c |
| sustained throughput | at least 0.75 rows per cycle on the workload | 0.985 (8,315 cycles) | run 12, dd74d7c |
| one row per cycle on distinct banks | 1.0 | 1.000 (bench `+test=conflicts`, run 3's sign-off) | run 3, ca2445f |
| operand arrival | at most six cycles after the beat, without conflicts | worst 5 cycles, 6 under pipeline holds (`make operand-arrival`) | `runs/operand-arrival.rst`, 5b4398e; passed again in run 12 |
| starting utilization | 53% | 52.8% at the floorplan (`make layout-check`) | run 12, dd74d7c |
| outline | 3:2, wider than tall | die 204.444 x 136.08 um, frozen with the RTL | run 12, dd74d7c |
| size | about 65,000 placed cells (corrected from 50,000) | 57,398 at synthesis, 61,770 standard cells in the final database (`make slvt-share`) | run 12, dd74d7c |
| SLVT share | at most 35% of cells | 4.55% (`make slvt-share`) | run 12, dd74d7c |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 509,407 um | run 12, dd74d7c |
| static IR drop | within 2% per rail, SRAMs at 2.0 mW | 0.72% (5.02 mV) | run 12, dd74d7c |
| power | no target in 1.2; at most 65.5 mW in 1.3 | 63.2 mW on the workload at TT | run 12, dd74d7c |
| clock skew | within 80 ps on core_clk, SRAMs included | 53.5 ps at SS, 32.5 ps at FF (`make skew`); sign-off 52.6 ps | run 12, dd74d7c |
| clock slew, port-register spread | 60 ps at TT, 50 ps | 45.2 ps, 27.8 ps | run 12, dd74d7c |
| pass-through | exactly two stages each way | every bench run, on the RTL and both netlists | run 12, dd74d7c |
| scan | 9 chains, 0 to 7 within 10% | 1,251 to 1,252 flops on chains 0 to 7, 82 on chain 8, all nine shift (`scripts/scan_shift.sh`) | run 12, dd74d7c |
| coverage | 90% of lines and branches | 99.7% lines, 96.3% branches | run 12, dd74d7c |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | run 12, dd74d7c |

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

Release 1.3 then cut the clock network and the hold repair (`runs/011-trials.rst`):

- `flow/clock_leaves.tcl` removes the tree builder's dummy loads and clusters the leaves again, up to 32 flops within
  36 um under each leaf buffer, sized from BUFx4 to BUFx12 to keep the flops' slew within 40 ps at SS;
- `flow/scan_reorder.tcl` orders every scan chain by leaf after the tree, so that few links join two leaves;
- the second balance gives the 12 ps lead to the pass-through alone, and moves its clock gate up the tree;
- hold is repaired with the HB delay cells, and `flow/hold_trim.tcl` then gives each the smallest size that keeps
  the margin and the slew at its loads;
- the routed-database ECO swaps the driver of any net whose loads read more than 95% of the slew limit to a faster
  threshold voltage (one driver in run 12).

## Closed and open

Closed: the specification, the reference model, the RTL (frozen at 119445e), the self-checking testbench (ten runs,
passing on the RTL and both netlists), coverage, mutants, the constraints for `func` and `shift`, the flow to GDS
with a routed-database ECO stage, the hand-off views with min libraries, every sign-off group, every own check and
every 1.3 target. `signoff/pending` is gone, since nothing of the sign-off is open.

Open, as the one row of `tb/pending`: the repeated-read fix with the SRAM clock gates (`runs/sram-activity.rst`),
which would take the SRAMs' clock-pin power from about 21.5 to 4.2 mW (estimate) but ended global route at +33.8 ps
of setup, 6.5 ps under the repair's 40 ps aim (trial 13s, 07deeef with f9c88bf), and are held out of 1.3. `signoff run --release` accepted that row in run 12.

Known weaknesses of 1.3, without a check of their own:

- Setup. Run 12 (dd74d7c) signed off at +13.3 ps against run 10's +21.1 ps (1.2, 6ffdd7e). The two worst paths run through placement-buffer
  trees of 33 to 56 loads, on which the global route reads 30 to 38 ps less delay than extraction, while the setup
  repair at global route works to 40 ps; the legalization after the 1.3 tree moved one select net's driver a row
  and lengthened its wire to the worst load (traced in `runs/012-release.rst`). A larger aim on such nets or a
  fanout limit on the placement repair is the next fix, not yet tried on a routed trial.
- Hold. Run 12 (dd74d7c) keeps +1.3 ps at FF on a scan link that ended the global-route stage at 11.7 ps, under the 12 ps
  aim, with no hold cell, because no repair follows the stage's last global route (as for two input ports in
  1.2, `runs/010-release.rst`); the ECO's threshold-voltage step found no cell to swap on it, and its buffer step
  acts only below 0 ps.
- Slew margin in the placement repair. The placement repair leaves placement-buffer nets near the 320 ps limit
  (trial 13d, flow of 8bad3e9: `place9978`'s net at 99% of it before routing, 9 pins over it after extraction); the
  routed-database ECO's driver swap is the last step against it (one swap in run 12, dd74d7c, 307.8 to 292.6 ps).
- Insertion delay. The core_clk tree has about 390 ps of insertion at SS (run 12, dd74d7c: sign-off mean arrival
  390.1 ps, flops 368.3 to 421.8 ps with the pin's driver in `make skew`), which the 1.3 job left as it was.
- SRAM power. The repeated reads and the ungated SRAM clock pins above: the clock pins are charged 21.5 mW on every
  edge in sign-off's power analysis (run 10, 6ffdd7e, `runs/sram-activity.rst`), against run 12's 63.2 mW in all
  (estimate, fakeram's typical-only view).
- Also from 1.2: the second balance moves SRAM leaves on an estimate that reads their clock nets later than
  extraction does; one ECO round did not close run 8's block once buffers were needed (-2.5 ps left); an ECO patch
  that only frees nets keeps every other wire and does not route this block clean (the DRT-1231 control route,
  `runs/009-third-round.rst`).

## Releases

Release 1.3 is commit dd74d7c for the block. **1.3 is signed off**: run 12, one `make signoff` of a clean clone with
an empty build folder, ended SIGNOFF PASS with every own check passing, and `signoff run signoff/tsu.toml
--release` passed on the same build (`runs/012-release.rst`). Its hand-off views were built from its final database
and read back inside `make signoff`, every model equal to flat timing and no minimum later
(`runs/views-readback-run12.rst`, `doc/integration.rst`).

Release 1.2 is commit 6ffdd7e, signed off by run 10 (`runs/010-release.rst`), and stays buildable from that commit:
a rebuild of 6ffdd7e made beside run 12 repeated run 10's global-route figures (6,351 hold buffers), its detailed
route's markers after every pass, and its setup and hold on sign-off's extraction (+21.1 and +4.1 ps).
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
