# Sundsvall-TSU

Sundsvall-TSU is the triangular-solve unit of a sparse-solver accelerator.
It applies a unit-diagonal lower or an upper ILU(0) factor to a vector by one to four Jacobi sweeps, reading the
previous iterate from eight 256x64 SRAMs (two buffers of four banks) and computing each row with eight BF16 x FP32
lanes, a pairwise FP32 tree, a subtract and a diagonal scale, bit-exact to the reference model in `model/`.
It also carries the stream fetcher's 512-bit bus and its credit return across the block in two flop stages each, and it
is configured over the chip's 40-bit configuration ring.
The block is hardened flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and our own Tcl hooks.

![Routed block, run 6b](doc/images/routed.png)

The picture is the final database of run 6b (`runs/006-closure.rst`), drawn by `flow/layout_image.tcl`: the SRAM row
along the north edge with each bank's pair around its channel, the logic below it, and the pass-through band with its
wires on M4 and M6 along the south edge.

**The block is not signed off.** Run 6b rebuilt it with the closure fixes of `runs/006-closure.rst`, routed it
without a marker and ran `signoff run signoff/tsu.toml` and the own checks on it.
Setup at SS, data slew, port buffers, clock slew, port-register spread and the reset removal in shift now pass.
Hold at FF misses by 5.8 ps on four SRAM write-data inputs, and the project's skew script reads 89.2 ps at SS
against 80.
The sign-off run ends `SIGNOFF OPEN tsu (not signed off): 27 passed; open: slack`, with routing, DRC, LVS, clocks,
electrical, crossings, power, IR drop, equivalence, gate-level simulation, coverage and mutants passing.
Every miss stands in `signoff/pending` with its figure.

## Targets and measured results

| target | specification | measured | run and commit |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup +30.6 ps at SS in func, extracted, by `signoff` | run 6b, fd12d6f |
| hold at FF | met, 8 ps uncertainty | −5.8 ps in func and in shift (4 of 20,960 endpoints, `store.write_data_q` to SRAM `wd_in`); reset removal in shift no longer timed (pins held high by the scan protocol) | run 6b, fd12d6f |
| sustained throughput | at least 0.75 rows per cycle on the workload | 0.985 (FIGURE rows_per_cycle, 8,315 cycles) | bench `+test=workload` in run 6b's sign-off, fd12d6f |
| one row per cycle on distinct banks | 1.0 | 1.000 beats per cycle over the middle half of the sweep (beats 128 to 384 in 256 cycles) | bench `+test=conflicts` in run 3's sign-off, ca2445f |
| operand arrival | at most six cycles after the beat | five cycles by construction (pipeline table in the specification) | not measured by any run |
| starting utilization | 53% | 52.8% at the floorplan (`make layout-check`); 57.0% in the final database (`signoff`) | run 6b, fd12d6f |
| outline | 3:2, wider than tall | die 204.444 x 136.08 um (27,820.7 um2), core 201.204 x 133.92 um, frozen | run 6b, fd12d6f |
| size | about 65,000 placed cells (corrected from 50,000), ROWS_IN_FLIGHT 4 | 57,398 at synthesis, 66,294 placed cells in the final database (`signoff`) | run 6b, fd12d6f |
| SLVT share | at most 35% of cells | 4.93% of 66,294 standard cells (`make slvt-share`) | run 6b, fd12d6f |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 (516,025 um of wire) | run 6b, fd12d6f |
| static IR drop | within 2% per rail, SRAMs at 2.0 mW | 0.60% (4.2 mV), each rail fed over its 19 M9 pin shapes | run 6b, fd12d6f |
| power | no target | 68.1 mW on the workload, extracted | run 6b, fd12d6f |
| clock skew | within 80 ps on core_clk, SRAMs included | 89.2 ps at SS, 52.9 ps at FF (`make skew`, extracted; run 3: 176.3 / 155.6) | run 6b, fd12d6f |
| clock slew and port-register spread | 60 ps at TT; 50 ps | 53.6 ps; 38.8 ps (`signoff` clocks) | run 6b, fd12d6f |
| pass-through | exactly two stages each way | checked by every bench run (`tsu_tb_pass_through_check`), passing on the RTL and both netlists | run 6b's sign-off, fd12d6f |
| scan | 9 chains, 0 to 7 within 10% | 1,251 to 1,252 flops on chains 0 to 7, 82 on chain 8, all nine shift on the final netlist (`scripts/scan_shift.sh`) | run 6b, fd12d6f |
| coverage | 90% of lines and branches | 99.7% lines, 96.3% branches, also in CI | run 6b's sign-off, fd12d6f |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 caught, 19 of 20 in control | run 6b's sign-off, fd12d6f |

Figures of run 6b are from `signoff run signoff/tsu.toml --record` on the routed database (extracted parasitics)
unless a project script is named, and `runs/signoff.csv` holds the recorded ones.
The SRAM timing and power rest on fakeram's typical-only view, so every SRAM path figure is an estimate.

## Release 1.0

Release 1.0 is commit 8dde1f3 (tagged v1.0), and **1.0 is not signed off**.
Its figures come from run 6b (`runs/006-closure.rst`): the flow of commit fd12d6f built the block from placement on in
this checkout (synthesis and floorplan of the same RTL and settings were reused; the release commit differs from it only in
documents and in the quoting of the ECO's swap list, which was empty in run 6b), `signoff run signoff/tsu.toml
--record` judged it, and `make own-checks` and `make views` ran on its final database.
`make signoff` from a clean checkout with an empty build folder was not run for the release, and
`signoff run --release` was not run, since items are open.
The verdict was `SIGNOFF OPEN tsu (not signed off): 27 passed; open: slack`, and the own skew script failed.
The misses, each in `signoff/pending`:

- hold at FF, −5.8 ps in func and in shift on four SRAM write-data inputs;
- clock skew, 89.2 ps at SS against 80 (own script), 52.9 ps at FF.

The targets table above is that run's.
`make views` built the hand-off views from run 6b's final database and read each back
(`runs/views-readback-run6b.rst`); the figures of `doc/integration.rst` are still those of run 3.

## RTL freeze

The RTL is frozen at commit 119445e, with a die of 204.444 x 136.08 um and a core of 201.204 x 133.92 um.
An RTL change from here on needs a reason from a report, a review or a failing test.
The die size is a goal in `signoff/tsu.toml`, so every sign-off run checks it.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`), the reference model
and its cases, the full-size RTL (frozen), the self-checking bench (ten runs, passing on the RTL and on both netlists),
coverage in CI, mutants, the constraints for `func` and `shift`, and the flow to GDS with a routed-database ECO stage
(`flow/eco.tcl`, threshold-voltage swaps on extracted parasitics; run 6b met setup without it).
The closure fixes of run 6 took setup at SS from −29.4 to +30.6 ps, removed the 31 data-slew and five port-buffer
misses, the clock slew and port-register spread misses and the reset removal in shift, and took the extracted skew
from 176.3 to 89.2 ps at SS.
The own checks for four-state reset (RTL and netlist), window-entry clock gates, scan shift, SLVT share and layout
pass, and each was seen to fail on its bad input.
The hand-off views (`make views`) and the chip integration notes (`doc/integration.rst`) exist; the views were read
back on run 3's and on run 6b's databases, and the integration notes' figures are run 3's.

No testbench run fails, so there is no `tb/pending`.

Open (the first two with their figures in `signoff/pending`; the others have no check and are listed here only):

- hold at FF, 5.8 ps short on four SRAM write-data inputs. The ECO repairs setup only: a trial of an ECO that adds
  cells rerouted every net (928,936 markers at 30% of the router's first pass), so no hold buffer can go into the
  routed block yet;
- clock skew of 89.2 ps at SS (52.9 at FF) against 80, after three attempts (`runs/006-closure.rst`);
- the pass-through stage columns: fixing the stage flops in two edge columns overflowed global route at the west
  column (run 6a, pictures in `doc/images/band_run6a.png` and `band_congestion_run6a.png`), so global placement
  places them freely, and the specification's band plan undercounts the input-side wires;
- 6,015 hold buffers in run 6b (4,979 in run 5), with the input ports (1,839), whose hold budget is 0 ps against the
  mean clock arrival, as the largest class; no class was fixed at its cause;
- the router's first-pass markers (24,955) were counted by rule and layer from its log but not placed by region,
  since the per-pass reports were not written.

The one surviving mutant of the sign-off draw (`!complete_q` stuck at 1 in the flag-gate enable of
`tsu_window_entry`, which only reloads flags with the values they hold) changes no port, so the sign-off bench, which
reaches the block through its ports alone, cannot kill it, and it still counts as a survivor there (19 of 20 control
mutants killed).
The specification now states when each window entry's clock gates open (Gather window, Entry clock gates), and
`make window-gates` checks those enables in every cycle of every entry through all ten bench runs, from a wrapper
around the bench that reaches into the entries.
It passes on the RTL and fails all ten runs on a copy carrying that mutant (`tests/cases/window_gate_open.sh`, in
`make bad-inputs`); a gate that never opens has not been tried as a bad input.
The four-state check runs in Icarus, which takes the else branch of an `if` on an unknown value, so on the RTL a flop
whose reset branch is its only clear can come out known by accident.
Its netlist mode runs the same four scenarios on the synthesized netlist, where every such `if` has become gates that
pass an unknown select on.
On run 3's synthesized netlist it passes with the same port tables as the RTL, and its bad netlist fails with the
synchronizers at X and at 00, where the RTL copy with the same fault fails only at 00.
The netlist run shows what the RTL run hides in the start handshake. After both resets from an unknown start, the core
leaves its reset at 11.5 ns, but the ring clears its start request only at 47.3 ns, so the synchronized request is
unknown from 13.5 to 48.5 ns and `job_tag`, `start_discarded` and their bits in both status snapshots (nine flops)
stay unknown to the end of the run.
They are status data and no watched port, so the check passes.
Not checked: the netlists after scan insertion and the final one, the SRAM (a behavioural model whose own `if` on
its pins can hide an unknown, so the testbench watches the pins instead), cell delays, scan_mode or scan_en high, and
any state but the idle one after reset, in which four one-bit data registers qualified by a reset valid stay unknown.
The skew script's bad input turned a passing database into a failing one once, on run 5's tree: run 5's
`4_cts.odb` read 47.1 ps at SS and 34.6 ps at FF (pass), and the same database with six buffers ahead of one SRAM
read 177.6 and 93.9 ps (fail). `make bad-inputs` builds the bad case on the current run's tree, which passes or fails
on its own.
The view scripts (`scripts/views.sh`) stop on a register without a clock arrival, an M9 shape outside the supply pins
and a library without the clock gate's condition; each was seen to stop once on a bad input made by hand, and those
inputs are not kept in `tests/cases/`.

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
| four-state reset | `make four-state`, and `make four-state-netlist` (`scripts/four_state.sh --netlist`) on the synthesized netlist | no control output is unknown after reset, in Icarus from an unknown start, on the RTL and on the netlist with the kit's cell models | two RTL copies with one reset line removed, and for the netlist `tests/cases/four_state_ready_hold.py` (the fac_ready flop holds its value through core reset) |
| window-entry clock gates | `make window-gates` | each entry's static, operand and flag gate enables follow the specification's rule in every cycle of the ten bench runs (Verilator, RTL) | `tests/cases/window_gate_open.sh` (the flag gate also opens while a complete row waits) |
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
