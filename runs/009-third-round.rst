=============================================
Run 9 trials: hold order, margins, swap ECO
=============================================

This round moves hold repair after the second clock balance, reads the SDC after the parasitics in every repair
session, gives the hold classes their margins, and adds threshold-voltage swaps to the routed-database ECO.
Trials 9a to 9c restart at the tree step from run 8's placement (``3_place.odb`` of release 1.1, whose inputs before
the tree are unchanged) and stop at global route, at 4 threads, side by side.
The ECO work ran on run 8's routed database (``5_3_fillcell.odb``).
Every figure below names the database it was read from; "script" figures come from a fresh OpenROAD session that
reads the database, the slow or fast Liberty, the global routing or a SPEF, and then the SDC.

Flow changes judged here
========================

- ``flow/cts_post.tcl``: the SDC is read after the tree balance and its placement estimate, and the tree step repairs
  setup only (``repair_timing_helper -setup``). Hold is repaired once, in the global-route stage, after the second
  balance, in the order of trial 7x3.
- ``flow/grt_pre.tcl``: the flow's ``repair_timing_helper`` is wrapped, so that the global-route stage reads the SDC
  after the global-route estimate that it repairs on, and puts the class margins on and off around the repair.
  ``flow/grt_post.tcl`` reads the SDC after the stage's last estimate and prints the hold that it leaves with.
- ``flow/clock_rebalance.tcl`` reads the SDC after its global-route estimate before it picks the port registers.
- ``flow/hold_margins.tcl`` and ``flow/config.mk``: margins by class (below), 12 ps for every endpoint.
- ``flow/clock_procs.tcl``: the balance no longer moves a leaf onto a clock gate's output (below).

Hold margins by class
=====================

The largest hold loss from global route to extraction, over runs 7a and 8 (``runs/007-second-round.rst``, endpoints
whose extracted slack is below 30 ps), against the margin that the repair now works to:

.. list-table::
   :header-rows: 1

   * - class
     - largest loss (ps)
     - margin in repair (ps)
   * - SRAM inputs
     - 22.84 (run 8)
     - 12 + 11 = 23
   * - input ports
     - 11.86 (run 7a)
     - 12 + 2 = 14
   * - pass-through
     - 8.94 (run 8)
     - 12
   * - other func paths
     - 11.82 (run 8)
     - 12
   * - scan links
     - 10.69 (run 8); 12.5 and 25.4 on two endpoints of run 7a
     - 12

The base margin (``HOLD_SLACK_MARGIN``) rose from 10 to 12 ps because the other func paths lost up to 11.82 ps and
cannot be told apart from the rest by a pin. The input ports get 2 ps more, since 19 of run 8's 21 misses were theirs
and 12 ps would have left 0.14 ps over their largest loss; the margin lowers their minimum input delay against the
SDC's own reference pin. The two run 7a scan links above 12 ps are single endpoints (``vin_skid.tail_q[18]`` SI,
25.4 ps, and ``pass_through.bus_out_valid`` SI, 12.5 ps): a scan-link margin would reach every flop's SI, so they are
left to the routed-database ECO, and this is a known gap of the margins.

Both margins check themselves on one endpoint: the first SRAM input's hold slack must fall by exactly 11 ps and the
first input-port endpoint's by exactly 2 ps, or the stage stops. ``tests/cases/hold_margins_no_reference.tcl`` sets
the ports' margin against the clock's ideal edge instead, and the stage stopped on run 8's global-route database with
``hold margins: pass_through.bus_out_data[62]$_DFF_P_/SI fell by 332.06 ps, not 2.00`` (``make bad-inputs``).

The SRAM margin hid 30 ps of setup
----------------------------------

An SRAM clock pin's own ``set_clock_uncertainty -hold`` also takes away the clock's 30 ps of setup uncertainty on that
pin. Reading trial 9a's global-route database as the flow does, ``store.sram.buf1_bank3/addr_in[1]`` had +48.74 ps of
setup slack with no uncertainty line in the path; read as sign-off reads it, the same path had +18.74 ps with the
30 ps line. Every repair that had the SRAM margin on (run 8's tree step and global route, trial 9a's global route)
worked against SRAM address and write-data paths 30 ps better than they are. Reading the SDC again did not remove the
pin's uncertainty either: trial 9a's ``5_1_grt.sdc`` still holds ``set_clock_uncertainty -hold 19`` on the SRAM
clock pins. ``flow/hold_margins.tcl`` (commit e96c44f) sets the SDC's 30 ps of setup uncertainty on the pins with the
hold margin, checks that the SRAM endpoint's setup slack does not move, and unsets both when it removes them. In a
session on trial 9a's tree-step database (placement estimate), the endpoint read setup +14.43 / hold +67.91 ps
before, +44.43 / +56.91 with hold uncertainty alone, and +14.43 / +56.91 with the fixed margins. Trials 9a to 9c ran
before this fix; the release run has it.

Trials at global route
======================

.. list-table:: Trials from run 8's placement, global-route databases
   :header-rows: 1

   * - trial
     - change against the flow above
     - skew SS / FF, script (ps)
     - flow's setup / hold at the end of the stage (ps)
     - hold buffers: SRAM / scan / pass-through / input port / func
     - standard cells
   * - run 8 (release 1.1)
     - hold repaired at the tree step and at global route, base margin 10
     - 78.9 / 39.5
     - +41.5 / +8.3
     - 5,383: 6 / 824 / 865 / 1,842 / 1,846
     - 67,765
   * - 9a
     - none (the flow of commit d28810f)
     - 44.6 / 29.7
     - +41.6 / +9.6
     - 6,351: 4 / 991 / 1,034 / 2,147 / 2,175
     - 68,735
   * - 9b
     - no 12 ps lead for port-register leaves
     - 48.4 / 34.7
     - +41.9 / +8.7
     - 6,223: 5 / 994 / 969 / 2,152 / 2,103
     - 68,610
   * - 9c
     - base margin 10, SRAM inputs 10 + 13
     - 44.6 / 29.7
     - +41.6 / +6.0
     - 5,451: 4 / 679 / 956 / 2,039 / 1,773
     - 67,835

All three had no overflow. The setup figures are the flow's and carry the 30 ps SRAM error above; read as sign-off
does, trial 9a's worst setup at SS was +18.74 ps on ``store.sram.buf1_bank3/addr_in[1]`` (``scripts/setup_paths.tcl``).

The flow's own hold report and ``scripts/hold_classes.tcl`` (FF, func, SDC after the parasitics) on the same
databases: 9a +9.64 against +8.73 ps (``fac_skid.tail_q[34]``, input port), 9b +8.72 against +8.40, 9c +5.97 against
+5.80 (``fac_skid.tail_q[70]``). They agree within 0.9 ps, where run 8's order had the input-port class about 1 ps
apart between repair and sign-off. The worst endpoints are input ports with 8 to 9 ps at global route, below the 14 ps
that the repair aimed at: the repair left them there, and why was not traced.

9a was kept. The 2 ps of base margin cost 900 hold buffers (9a against 9c) and 900 cells, and gave 3.7 ps more hold
at global route; without the port-register lead (9b) the skew rose by 3.8 ps at SS and 5.0 ps at FF and the hold
buffers fell by 128, so the lead stays. The input-port class did not shrink with hold repaired after the balance
(2,147 against run 8's 1,842): with the base margin at 12 ps every class grew.

Skew: why run 8 missed and trial 7x3 did not
============================================

Run 8's second balance moved two leaves of ``gather.entry[2]``'s slot-0 operand branch
(``clkbuf_2_2__f_...slot[0].operand_clk`` and ``clkbuf_2_1__f_...``, 17.3 and 16.6 ps late) up one net, onto the
output of the branch's clock gate (``operand_gate.icg``, an ICGx1). In a session on run 8's ``4_cts.odb`` with
global routing, the gate's output then came 58 ps after its input (24 ps for the same kind of gate on
``static_gate.icg``), and the branch's two other leaves arrived at 503.8 to 504.3 ps, 20 ps later than the lane's
other operand registers, which made the latest sinks of run 8 (455.0 ps once extracted). Trial 7x3 did not move
that branch's leaves. The tree step's repair and the detailed placement after it were not the cause: the
branch's flops stood in the same places, with the same leaf nets, in both runs' ``4_1_cts.odb``.
``balance_best_up`` now stops below a clock gate's output, so no leaf can move onto one. Trial 9a moved 69 leaves
(run 8: 86).

The skew at the tree step (``4_1_cts.odb``, placement estimate) is 75.7 ps at SS for 9a, as for run 8, since
the tree step is unchanged before its repair; the second balance took it to 44.6 ps at global route.

The port registers: the balance runs at SS only, and aims leaves with pass-through flops or near-miss port registers
12 ps ahead of the median there. Trial 9b without that lead was worse at both corners (above), and at FF the skew of
9a is 29.7 ps, so FF is not where the skew limit binds. Port registers late at FF get hold buffers from the repair,
which sees both corners.

Target at global route: the extracted skew of run 8 was 3.8 ps above its global-route figure (78.9 to 82.7 at SS),
and run 6b's moved by -1.9 ps, so a global-route figure is judged against 80 - 3.8 = 76.2 ps. Trial 9a's 44.6 ps
has 31.6 ps to spare there. The extracted figure of the release run decides (``runs/009-release.rst``).

Setup: where run 8 lost 35 ps
=============================

``scripts/setup_paths.tcl`` on run 7a (the rebuild of run 6b) and run 8, global route and extracted, slow corner,
SDC after the parasitics. In both runs the worst setup paths are SRAM address inputs of ``store.sram.buf1_bank3``
from a window entry's bank register:

.. list-table:: Worst extracted setup path of each run and the same endpoint at global route (ps)
   :header-rows: 1

   * - run, endpoint
     - slack GRT / extracted
     - launch Q arrival
     - data path
     - SRAM clk arrival
   * - 7a, ``buf1_bank3/addr_in[0]``
     - +48.9 / +30.6
     - 571.4 / 555.1
     - 726.8 / 735.5
     - 418.5 / 393.4
   * - 8, ``buf1_bank3/addr_in[1]``
     - +24.8 / +6.4
     - 572.8 / 550.7
     - 724.6 / 735.5
     - 393.4 / 364.7

The 35 ps that run 8 lost between the flow's global-route report (+41.5) and sign-off (+6.4) are two parts:

- about 17 ps that were never there: the flow's sessions read the SRAM pins without setup uncertainty (above), so its
  worst path (+41.5 ps) was not an SRAM path, while the SRAM address paths, read as sign-off reads them, had +24.8 ps
  at global route and were never repaired to the 40 ps margin;
- 18 ps from global route to extraction, the same as run 7a's 18.3: the SRAM clock pin arrives 25 to 29 ps earlier
  once extracted, against 16 to 22 ps for the launching flops, and the data path grows by 9 to 11 ps.

Against run 6b (run 7a), run 8's SRAM clock arrives 25 ps earlier at global route and 29 ps earlier extracted. Run
7a's ``buf1_bank3`` clock passes two BUFx4 delay buffers of the first balance (471.6 ps in its ``4_cts.odb`` on the
placement estimate). Run 8's second balance read that SRAM leaf +29.7 ps late on global-route parasitics
(``clock_balance_8711907/A``, one sink) and moved it up one net, past one of the two buffers (446.5 ps on the same
estimate in its ``4_cts.odb``); ``buf0_bank3``'s leaf, +18.6 ps late, moved the same way. Once extracted, the SRAM
clock came out early instead: from global route to extraction the SRAM clock pin gained 7 to 9 ps more than the
launching flops (above). Trial 9a's balance made the same two SRAM moves, and the release run keeps them; a balance
that leaves the SRAM leaves alone, or reads their nets as extraction does, was not tried in this round. No hold buffer lies on these paths (``scripts/setup_paths.tcl`` counts 0 on each of
the worst ten), and the scan flops' sizing does not reach them. The path's class is the SRAM address and write-data
inputs, clocked early: with the setup uncertainty back on the SRAM pins the repair now sees them as sign-off does,
with the 40 ps margin, which covers the 18 ps that extraction takes from them.

Hold ECO on run 8's routed database
===================================

Swaps
-----

``flow/eco.tcl`` now tries, for each endpoint below 4 ps of hold, the cells on its worst path: each takes its next
slower threshold voltage (SL to L, L to R; same outline and pins), and keeps it only if the setup slack through the
cell and the block's worst setup stay at or above 5 ps (or the block's worst before the swaps). On run 8's extracted
block it made 55 swaps in its first round, all of them the ``BUFx2`` port buffers (``input*``) from L to R, each
worth 2.1 to 3.1 ps; no swap was undone for setup. The second round found no cell left to swap on the 40 endpoints
still below 4 ps, since those paths hold only the port buffer before the flop. The ECO's own timing:
hold -7.6 ps on 21 endpoints before, -5.6 ps on 9 endpoints after the swaps, setup +6.4 ps before and after.

Swaps only, timed by sign-off: the patch's 55 swap lines were applied to a fresh copy of the routed database (no
wire changed), the final stage and GDS were made from it, and
``signoff run signoff/tsu.toml --only slack --out build/signoff-slack`` read:

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 354 s
           fail hold/func/FF: -0.00559 ns (at least 0), fac_data[220] to fac_skid.out_data[220]$_DFF_P_/D; 9 of 20960 endpoints miss, by 0.01634 ns in all
           fail hold/shift/FF: -0.00559 ns (at least 0), fac_data[220] to fac_skid.out_data[220]$_DFF_P_/D; 9 of 20932 endpoints miss, by 0.01634 ns in all
   figures: period_ns=1 setup_slack_ns=0.006427 hold_slack_ns=-0.00559

Against run 8's sign-off (hold -7.597 ps on 21 endpoints, 47.9 ps in all; setup +6.4 ps), the swaps took 2.0 ps off
the worst miss, 12 endpoints out of the list and 31.5 ps off the total, at no setup cost.

Swaps and buffers
-----------------

The rest of the patch adds 21 hold buffers (``repair_timing -hold`` after the swaps; run 8's patch without swaps had
47). Applied with only the changed nets rerouted, as before, the router stopped again in its first pass on
``[ERROR DRT-1231] Pin gather.retire_operand\[120\]$_DFF_P_/SE does not have access point``, the pin on which run 8's
ECO first stopped; the nearest of the 21 buffers was planned 20 um from that flop.

DRT-1231 control route
----------------------

The control patch (``tests/cases/eco_control_free_net.txt``) adds no cell and frees only ``net11519``, the
scan-enable net of that flop, on the same routed database in the same ECO session (``TSU_ECO_PATCH``). The route
stopped in its first pass with no new cell in the block:

.. code-block:: text

   Completing 50% with 423 violations.
   [ERROR DRT-1231] Pin gather.entry\[0\].row.bank_q\[10\]$_DFF_P_/SE does not have access point
   ECO apply: detailed route stopped on a pin without access point, 1 more nets lose their wires (attempt 1)

This section first said that the control reached 60% of its first pass with no DRT-1231. That was a misreading:
the lines read were those of the second attempt, which the ECO's retry loop had started after the stop above, and
which the kernel's out-of-memory killer ended at 60% when the swaps-and-buffers route started beside it. The log of
that try (8 threads) shows the stop just after its 50% mark, 13 min 43 s in. The control ran again alone at 12 threads, with the
router held to two passes (``-droute_end_iter 1``), and repeated it exactly: 423 markers, the same DRT-1231 on
``gather.entry[0].row.bank_q[10]`` SE, one more scan-enable net freed, then a second attempt whose first pass left
1,755 markers on the block that had been routed clean, and whose next pass left 1,727 (about 45 minutes in all).
Most markers are M1 and M2 spacing (673 and 1,055 after the first pass).

So the stop does not come from the new buffers. It comes from routing a block in detail while keeping its wires:
with one net freed and no cell added, the router still worked over every region, broke spacing next to wires it
had kept, and lost a pin's access point on a net that nothing had touched. Routing from the guides with every
signal wire freed, as the flow's own detailed route does, was clean with 21 buffers added (below).

The ECO stage now keeps incremental routing only for a patch that adds no cell. When cells are added, every signal
net loses its wires after the incremental global route and the router works from the guides, as the flow's own
detailed route does. A patch that only frees nets (the control's kind) still keeps the other wires, and the control
shows that this path does not route this block clean; no release patch uses it.

Swaps and buffers, routed from the guides
-----------------------------------------

The whole patch (55 swaps, 21 buffers) on run 8's routed database with the ECO stage of commit e96c44f, 12 threads:
the wires of all 66,144 routed signal nets went, and the router's passes left 24,760, 3,754, 3,086, 84, 17, 16, 16
and 0 markers, with no DRT-1231, in 70 minutes (peak 27.0 GB; 73 minutes for the whole apply session). The ECO's
check session then read, extracted:

.. code-block:: text

   ECO after patch, extracted: setup 14.5 ps (0 endpoints below 0), hold -2.2 ps (5 endpoints below 0)

The final stage and GDS were made from that database, and ``signoff run signoff/tsu.toml --only slack --out
build/signoff-slack`` read:

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 300 s
           fail hold/func/FF: -0.002493 ns (at least 0), fac_data[50] to fac_skid.out_data[50]$_DFF_P_/D; 7 of 20960 endpoints miss, by 0.008408 ns in all
           fail hold/shift/FF: -0.002493 ns (at least 0), fac_data[50] to fac_skid.out_data[50]$_DFF_P_/D; 7 of 20932 endpoints miss, by 0.008408 ns in all
   figures: period_ns=1 setup_slack_ns=0.014488 hold_slack_ns=-0.002493

Against run 8's sign-off: hold -7.6 to -2.5 ps, 21 to 7 endpoints, 47.9 to 8.4 ps in all; setup +6.4 to +14.5 ps,
since the full reroute changed every wire. The ECO's check session read five misses, all factor skid buffer flops
behind ``fac_data`` (-2.17 to -0.73 ps). The analysis had left the
block at +4.0 ps with the new buffers' nets estimated and every other net extracted; extracted after the reroute,
the worst endpoint read 6.2 ps less. One ECO round did not close this block once buffers were needed; the release
flow repairs hold at global route with the class margins so that the ECO should have at most swaps to make.
