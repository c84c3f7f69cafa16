# Sundsvall-TSU

Sundsvall-TSU is the triangular-solve unit of a sparse-solver accelerator.
It applies a unit-diagonal lower or an upper ILU(0) factor to a vector by one to four Jacobi sweeps, reading the
previous iterate from eight 256x64 SRAMs (two buffers of four banks) and computing each row with eight BF16 x FP32
lanes, a pairwise FP32 tree, a subtract and a diagonal scale, bit-exact to the reference model in `model/`.
It also carries the stream fetcher's 512-bit bus and its credit return across the block in two flop stages each, and it
is configured over the chip's 40-bit configuration ring.
The block is hardened flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed block, run 2](doc/images/placement.png)

The picture is the placed design of run 2 (`runs/002-placement-and-tree.rst`), drawn by `flow/layout_image.tcl`: the
SRAM row along the north edge with each bank's pair around its channel, the pass-through columns at the south-west and
south-east corners, and the logic below.

**The block is not signed off.** The flow has reached global routing (no overflow); detailed routing, extraction and the whole `signoff` run
have not been made yet. Every open item stands in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run and commit |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | −38.4 ps WNS after global placement by report_checks (31 endpoints, one adder stage), +9.7 ps after the clock tree, −0.04 ps after global-route repair (flow estimates, no extraction) | run 2, 119445e |
| hold at FF | met, 8 ps uncertainty | +8.2 ps after the clock tree (flow estimate) | run 2, 119445e |
| sustained throughput | at least 0.75 rows per cycle on the workload | 0.985 (FIGURE rows_per_cycle, 8,315 cycles) | bench `+test=workload`, 73fccda |
| one row per cycle on distinct banks | 1.0 | 1.000 beats per cycle over the middle half of the sweep | bench `+test=conflicts`, 73fccda |
| operand arrival | at most six cycles after the beat | five cycles by construction (pipeline table in the specification) | not measured separately |
| starting utilization | 53% | 52.9% at placement | run 2, 119445e |
| outline | 3:2, wider than tall | die 204.444 x 136.08 um, core 201.204 x 133.92 um | run 2, 119445e |
| size | about 50,000 cells (estimate), ROWS_IN_FLIGHT 4 | 57,406 at synthesis, 59,016 placed, 65,086 after the tree; planned size corrected to about 65,000 | run 2, 119445e |
| SLVT share | at most 35% of cells | 12.1% at synthesis, 4.9% at placement (flow report; own script not written) | run 2, 119445e |
| routing layers | signals M1 to M7, M8 and M9 for power | set in `flow/config.mk`; global route with no overflow on M2 to M7 | run 2, 119445e |
| static IR drop | within 2% per rail, SRAMs at 2.0 mW | not measured | open |
| clock skew | within 80 ps on core_clk | not measured | open |
| pass-through | exactly two stages each way | checked by every bench run (`tsu_tb_pass_through_check`) | 73fccda |
| coverage | 90% of lines and branches | 99.7% lines, 96.3% branches | signoff coverage, c56f112 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 caught or equivalent, 19 of 20 in control | signoff mutants, 73fccda |

Slacks above come from the flow's own OpenSTA reports with estimated parasitics.
The SRAM timing rests on fakeram's typical-only view with a 10% derate, so every SRAM path figure is an estimate.

## RTL freeze

The RTL is frozen at commit 119445e, with a die of 204.444 x 136.08 um and a core of 201.204 x 133.92 um.
An RTL change from here on needs a reason from a report, a review or a failing test.
The die size is a goal in `signoff/tsu.toml`, so every sign-off run checks it.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`), the reference model
and its cases, the full-size RTL, the self-checking bench (ten runs, all passing), coverage and mutants, the
constraints for `func` and `shift`, and the flow through placement, clock tree and global route, with the floorplan check and the early sign-off
passing.

Open: the last 38 ps after placement in the final tree adder's normalize-and-round stage (`compute.add_total`), the pass-through flops of stage 2, which spread toward the centre instead of the south-east column (a placement region made the global placer diverge), detailed routing, GDS and the whole sign-off run (`make signoff`), the project's own scripts for skew, scan shift,
four-state simulation and SLVT share, the hold-buffer count after the tree (4,882), a buffer tree for `scan_en` (10,272 pins, unbuffered at run 2's global route; `flow/resize_pre.tcl` now lifts its case analysis for the resize stage, which gave 506 buffers and no slew or capacitance misses on run 2's placed database, but has not been run through the flow end to end), and RTL freeze.
The one surviving mutant (a clock-gate enable in `tsu_window_entry` that only reloads flops with the values they
hold) has no test, because it changes no port.

## Tests

The test command is

    make ci

It runs the model's self-tests and case check, the four-state reset check (`scripts/four_state.sh`),
`signoff run signoff/tsu.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, the
floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed database.
CI calls it through `.ci/run`.

`make signoff` rebuilds the block to GDS (hours), runs `signoff run signoff/tsu.toml` and then the own checks below
on the final database, and fails if any of them fails.
`make own-checks` runs the own checks alone, with logs in `build/tsu/own/`.

| own check | command | what it judges | bad input that must fail it |
|---|---|---|---|
| four-state reset | `make four-state` | no control output is unknown after reset, in Icarus from an unknown start | two RTL copies with one reset line removed |
| scan shift | `scripts/scan_shift.sh DB CHAINS` | each of the nine chains shifts a pattern with the stitcher's length and polarity (Verilator on the netlist written from the database) | `--broken` cuts links in chains 3 and 6 |
| clock skew | `make skew` | skew over every core_clk flop and SRAM clock pin, at most 80 ps at SS and at FF, and the insertion delay | `tests/cases/skew_late_sram.tcl` (six buffers ahead of one SRAM) |
| SLVT share | `make slvt-share` | at most 35% of standard cells are SLVT | `tests/cases/slvt_swap.tcl` (every second RVT cell swapped) |
| layout | `make layout-check` | utilization, outline, SRAM row, pin sides, pass-through pins, scan chains and balance, routing layers, supply connections | the global-routed database, whose repair buffers are not yet on the supply nets |

`make bad-inputs` runs the bad cases of the skew, SLVT, scan and layout checks.
Other targets: `make place`, `make cts`, `make route`, `make final`, `make bench`, and the unit benches in
`tests/unit/` (`run.sh`, `run_config.sh`, `run_smoke.sh`).

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 kit and the fakeram_256x64 views come from the flow's platform folder and are not copied here.
The block is flat, so there is no flat timing across a hierarchy to run.
