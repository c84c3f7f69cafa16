=======================================================
Run 11: clock tree and hold-cell trials for release 1.3
=======================================================

Release 1.2 spends 10.58 mW of its 68.19 mW in the clock network and 466 um2 of its 9,717 um2 of standard cells in
6,351 hold buffers (run 10).
The trials below restart at the tree step from run 10's placement, on 4 threads each, and are judged at the end of
the global-route stage.
They change only the flow's clock and hold-repair scripts, so the placement, the netlist before the tree and the
constraints are run 10's.

Figures at global route are read as follows.
Clock power is ``scripts/clock_power.tcl`` at TT with placement parasitics, every pin of the tree taking the toggle
rate of its clock gate (or clock port) from run 10's sign-off workload run.
On run 10's global-route database it reads 10.64 mW, against sign-off's 10.58 mW on the extracted final layout.
Hold cells are counted by class with ``scripts/hold_buffers.tcl``.
Skew is ``scripts/clock_skew.sh`` on the global-route database with estimated parasitics.
Setup and hold are the stage's own figures at SS and FF.

Why the tree was large
======================

The tree builder splits a branch until a region holds fewer than 15 sinks (``CTS-0032 Stop criterion found. Max
number of sinks is 15``), so a gated branch of 32 flops is halved twice and ends in four leaves of eight.
Run 10's tree had 1,193 BUFx12 leaves driving 8.5 flops on average, 872 dummy-load inverters to even out the
halves, 227 BUFx4 delay buffers from the first balance and 13 from the second.
Its 1,645 BUFx12 drew 9.24 of the network's 10.64 mW at global route (5.07 mW internal power at sign-off), where
the 176 clock gates drew 0.21 mW.
A BUFx12 can drive 32 flops within 40 ps of slew at SS, so the leaves were too small by a factor of three to four.

Changes tried
=============

.. list-table::
   :header-rows: 1

   * - trial
     - change against release 1.2
   * - 13a
     - ``flow/clock_leaves.tcl`` after the tree builder: dummy loads removed, leaves clustered again to at most 32
       flops within 36 um under every buffer or gate whose loads are all leaves, each leaf buffer sized (BUFx4,
       BUFx6f, BUFx8, BUFx10, BUFx12) to the smallest that keeps its flops' slew within 40 ps at SS
   * - 13b
     - 13a, with ``flow/scan_reorder.tcl`` ordering each scan chain by leaf and the second balance moving a clock
       gate up the tree when all its leaves are port-register leaves
   * - 13c
     - 13b without the 12 ps lead for pass-through leaves
   * - 13h
     - run 10's tree, with the HB delay cells freed for hold repair alone
   * - 13d
     - 13b with the HB delay cells for hold repair
   * - 13e
     - 13d, with port registers matched by their database names in the second balance (see below)
   * - 13g
     - the flow as committed at 8297c7a: 13d with the lead rule restated for the pass-through alone, and
       ``flow/hold_trim.tcl`` giving each hold cell the smallest HB size that keeps the repair's margin

Results at global route
=======================

.. list-table:: Global-route stage, release 1.2's placement (run 10's build from the tree step on)
   :header-rows: 1

   * - trial
     - clock power (mW)
     - hold cells
     - hold-cell area (um2)
     - SRAM
     - scan
     - pass-through
     - input port
     - func
     - skew SS / FF (ps)
     - setup / hold (ps)
     - design area (um2)
   * - run 10
     - 10.64
     - 6,351 BUFx2
     - 463.0
     - 4
     - 991
     - 1,034
     - 2,147
     - 2,175
     - 44.6 / 29.7
     - +41.6 / +9.6
     - 15,395
   * - 13a
     - 6.61
     - 5,944 BUFx2
     - 433.3
     - 8
     - 960
     - 968
     - 2,109
     - 1,899
     - 50.8 / 32.6
     - +40.3 / +9.0
     - 15,085
   * - 13b
     - 6.60
     - 5,420 BUFx2
     - 395.1
     - 6
     - 473
     - 865
     - 2,168
     - 1,908
     - 45.9 / 25.7
     - +40.3 / +10.7
     - 15,047
   * - 13c
     - 6.61
     - 5,625 BUFx2
     - 410.1
     - 7
     - 468
     - 1,125
     - 2,121
     - 1,904
     - 39.9 / 32.7
     - +40.3 / +10.6
     - 15,062
   * - 13h
     - 10.64
     - 3,501 HB4xp67
     - 357.3
     - 0
     - 812
     - 288
     - 913
     - 1,488
     - 44.6 / 29.7
     - +41.6 / +7.8
     - 15,290
   * - 13d
     - 6.60
     - 2,891 HB4xp67
     - 295.1
     - 0
     - 380
     - 229
     - 914
     - 1,368
     - 45.6 / 25.6
     - +40.2 / +11.0
     - 14,947
   * - 13e
     - 6.60
     - 2,921 HB4xp67
     - 298.1
     - 0
     - 378
     - 228
     - 914
     - 1,401
     - 51.3 / 32.1
     - +40.3 / +11.0
     - 14,949
   * - 13g
     - 6.60
     - 2,891 HB1xp67 to HB4xp67
     - 220.3
     - 0
     - 380
     - 229
     - 914
     - 1,368
     - 45.9 / 25.7
     - +40.3 / +11.3
     - 14,872

The classes are those of ``scripts/hold_buffers.tcl``, which files a chain under the first class that fits its
first loads and source cell.
Read by the endpoint's worst path instead (``scripts/hold_split.tcl``), most of run 10's "input port" buffers sit on
``bus_in_data`` paths into the pass-through's first stage, so the two classes are best read together.
Design area includes the eight SRAMs (5,617.9 um2).
Each trial's pre-route time was 30 to 57 minutes at 4 threads with up to five trials side by side.

The clock tree
--------------

Clustering the leaves (13a) took the clock network from 10.64 to 6.61 mW.
The tree after it has 1,474 cells instead of 2,928: 618 leaves (234 BUFx4, 227 BUFx6f, 63 BUFx8, 79 BUFx10, 15
BUFx12) driving 6 to 32 flops, 440 BUFx12 above them, 176 clock gates, and the balances' delay buffers.
The first balance inserted 259 delay buffers instead of 227, because the smaller leaf buffers leave more gated
branches early against the 98th percentile.
Skew at global route rose from 44.6 to 50.8 ps at SS with the leaves alone and came back to 45.9 ps once the
scan reorder and the pass-through gate's move were added (13b).

Scan order
----------

Ordering each chain by leaf (13b) cut the links between leaves from 2,806 to 878 and the scan-link hold buffers
from 960 to 473, with chain members, lengths and last flops unchanged.

The lead for port registers
---------------------------

The second balance was meant to lead leaves with pass-through flops or with registers within 20 ps of a hold miss
from an input port.
It collected the registers by their timing names (``vin_skid.tail_q[12]$_DFF_P_``) and tested the database names
(``vin_skid.tail_q\[12\]$_DFF_P_``), so only three leaves of unbracketed registers matched besides the
pass-through.
On run 10's global-route database (SS, placement parasitics) the skid-buffer tails sat at the mean flop arrival
(fac_skid -0.1 ps, vin_skid +7.6 ps and row_skid -13.4 ps on average) instead of 12 ps ahead of the median.
With the names matched (13e), 87 leaves took the lead and two gates moved, the input-port hold cells stayed at
914, and the skew rose to 51.3 ps at SS and 32.1 ps at FF.
Without any lead (13c), the pass-through needed 1,125 buffers instead of 865.
The rule now names the pass-through alone, which is what the measured flow did.

Hold cells
----------

The resizer picks its hold cell by delay per area among the buffers it may use.
With the platform's ``*xp*`` bar that was BUFx2 (about 15 ps at FF for 0.073 um2).
Freed for hold repair alone, it picks HB4xp67 (about 38 ps for 0.102 um2), and run 10's tree took 3,501 of them
instead of 6,351 BUFx2 (13h).
One cell type overshoots, though: on 13d the worst hold path through a hold cell had on average 34 ps more slack
than the 12 ps margin on func paths, and 29 ps on input-port paths.
``flow/hold_trim.tcl`` therefore gives each cell, largest slack first, the smallest HB size that keeps the worst
slack through it, and over the other loads of its input net, at the margin plus 0.5 ps.
In 13g it made 2,176 of 2,891 cells smaller (1,187 HB1xp67, 579 HB2xp67, 410 HB3xp67, 715 HB4xp67 remain),
295.1 to 220.3 um2, and the stage ended with +11.3 ps of hold at FF against +11.0 without it.
The slack that the step reads between its swaps is stale, because the swapped cells' nets are estimated again only
when the incremental global route closes, so its own line reports -1.53 ps; the estimate after it gives the
figure above.

Hold requirement by part
========================

``scripts/hold_split.tcl`` splits the hold requirement at FF of every endpoint behind a hold cell into the clock
skew between launch and capture (after the reconvergence credit), the reference term of an input port (the early
arrival of the SDC's reference pin below the mean), the 8 ps uncertainty, the class margin and the library hold
time.
Means in ps, on the global-route databases:

.. list-table::
   :header-rows: 1

   * - class
     - run 10: endpoints, skew, reference, margin, library, slack
     - 13d: endpoints, skew, reference, margin, library, slack
   * - scan
     - 830, 15.8, 0.1, 12.0, 5.5, 21.4
     - 385, 19.9, 0.3, 12.0, 6.2, 51.7
   * - pass-through
     - 700, 21.7, 12.5, 13.5, 5.3, 20.2
     - 687, 16.4, 12.2, 13.5, 5.6, 33.5
   * - input port
     - 803, 13.1, 16.0, 14.0, 4.7, 29.3
     - 772, 15.5, 15.5, 14.0, 5.9, 42.9
   * - func
     - 2,004, 25.5, 0.0, 12.0, 5.2, 19.6
     - 1,706, 22.9, 0.0, 12.0, 6.2, 45.9

The slack column is the worst path's slack as the SDC reads it, without the margin, so its excess over the margin
is the overshoot that the trim step recovers.
On paths from input ports about 34 ps of the 56 to 59 ps requirement is the clock tree's early-to-late spread at
about 245 ps of insertion at FF (the reference term and the late derate inside the skew term), which no clock
placement removes.
The func class is dominated by skew between leaves.

Trial 13d routed and signed off
===============================

Trial 13d (the leaf plan, scan order, pass-through gate move and HB4xp67 hold cells, without the sizing step) was
routed at 12 threads while other trials ran: 23,634 markers after the first pass, 0 after the last, 1 h 20 min and
25.8 GB.
The ECO's extraction read setup +10.4 ps and hold +2.8 ps with no miss, so it changed nothing.
``signoff run signoff/tsu.toml -j 8`` on that build (not a clean clone) ended ``SIGNOFF FAIL tsu (not signed off):
27 passed; failed: electrical, record``:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst place9977/A 0.3233 ns (at most 0.32), _70389_/A1 0.3223 ns (at most 0.32)
   fail cell_area_um2: 9268.4, recorded as 9717.1 (within 194)
   fail power_mw: 63.272, recorded as 68.195 (within 1.36)

The ``record`` items fail because the recorded figures are release 1.2's, and a release run records new ones.
The slew pins are the 32 loads of one placement buffer (``place9978``, BUFx5) and of one other net, not hold cells,
so the routed-database ECO now swaps such a driver to its next faster threshold voltage.
On 13d's routed database it swapped two drivers (``place9978`` 323.3 to 318.5 ps, ``place10120`` 317.0 to
302.3 ps, both BUFx5 from L to SL), and ``signoff run signoff/tsu.toml --only electrical,slack`` on the patched
final database passed both groups (13 of 13 and 39 of 39 items), setup and hold unchanged at +10.4 and +2.8 ps.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 10 (release 1.2)
     - trial 13d
   * - ``power_mw``
     - 68.19
     - 63.27
   * - ``clock_power_mw``
     - 10.58
     - 6.55
   * - ``combinational_power_mw``
     - 9.24
     - 8.31
   * - ``sequential_power_mw``
     - 9.73
     - 9.77
   * - ``cell_area_um2``
     - 9,717.1
     - 9,268.4
   * - setup at SS, hold at FF (ps)
     - +21.1, +4.1
     - +10.4, +2.8
   * - clock skew, port-register spread, clock slew (ps)
     - 52.8, 24.3, 45.1
     - 51.7, 27.3, 45.4
   * - mean core_clk arrival at SS and FF (ps)
     - 389.1, 231.4
     - 389.9, 230.6
   * - static IR drop
     - 0.72%
     - 0.72%

Setup lost 10.7 ps against run 10.
The worst path is the same in both, ``gather.head_q[2]`` to ``gather.retire_value[51]`` through six placement
buffers and two gates.
On it the clock gave 10.8 ps more in 13d (launch 434.0 against 439.4 ps, capture 1,362.6 against 1,357.0 ps), and
the data path took 23.5 ps longer (870.1 against 846.5 ps) through the same cells, so the loss is in that net's
routed wires; it has not been traced further.

SRAM activity
=============

The count of each SRAM's enabled cycles on the workload, the repeated-read fix and the SRAM clock gates, with
trial 13s's global route of them, are in ``runs/sram-activity.rst``.
They are held out of the main line until a routed trial of them signs off.

What did not run
================

- No release run of 1.3: no ``make signoff`` from a clean clone and no ``signoff run --release``.
- Trial 13g, the flow as committed at 8297c7a, was not routed to the end, so the smaller HB cells (HB1xp67 to
  HB3xp67) have not been through a finished detailed route or sign-off; trial 13d routed HB4xp67 alone. A route of
  13g at 10 threads was started late and had 23,559 markers after its first pass and 7,627 at 80% of its second
  when this record was written.
- The slew step of the routed-database ECO ran once, on trial 13d's routed database; after it only the
  ``electrical`` and ``slack`` groups of sign-off were run again, not the whole sign-off.
- The hold-cell sizing step's slew guard bound no cell on 13d's global-route database offline, and has not run in a
  flow stage.
- Trials 13e and 13f were judged at global route only; 13f (the committed flow without the sizing step) was stopped
  partway, since 13d had already measured the same flow.
- The class margins (12, 23 and 14 ps) were not revisited, because that needs a correlation on a routed database of
  this flow, which only trial 13d provides and which was not analysed for it.
