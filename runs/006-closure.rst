===================================
Run 6: closure fixes, route and ECO
===================================

Run 6 rebuilds the block from placement with every fix below, judged at global route and then routed, repaired by
the routed-database ECO and signed off.
Placement, the tree and global route ran on 10 threads, detailed routing and the ECO on 12.

Fixes and their causes
======================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - miss in run 3
     - cause
     - fix in run 6
   * - setup at SS, -29.4 ps
     - a one-hot select bit with 457 loads behind an x1 scan flop that the resizer was barred from sizing, and
       global route reading the path 27 ps better than extraction
     - scan flops may be sized from placement on (``flow/scan_drive.tcl``), repair aims 40 ps above the target
       (``SETUP_SLACK_MARGIN``, from the correlation of run 5's record), and ``flow/eco.tcl`` repairs what extraction
       shows after routing
   * - removal in shift, -100.6 ps, and one shift hold endpoint
     - the reset pins timed as shift-mode data into the synchronizers' asynchronous flops
     - the scan protocol holds both pins high through shift, and the shift constraints and simulation follow it
   * - clock slew 85 ps, port-register spread 53.1 ps
     - the few ungated flops on leaf nets across the die
     - leaf nets that span more than 40 um get a buffer per 20 um tile, and late leaf buffers move up the tree
       (``flow/clock_balance.tcl``); clock gates move to the centroid of their flops before the tree
   * - 31 data pins over the slew limit
     - x1 scan flops driving up to seven loads, and extraction reading slews up to 15% above the estimate
     - scan flops may be sized, ``SLEW_MARGIN`` of 15%, and the ECO's repair_design on extracted parasitics
   * - five scan ports without a port buffer
     - chains stitched after port buffering
     - ``flow/scan_stitch.tcl`` gives every scan port its buffer as it stitches
   * - 2 router markers, 46 minutes of iterations 5 to 64
     - M5 spacing between the ``core_clk`` and ``ring_clk`` pin shapes under the clock nets' double spacing
     - the pins moved apart in run 4's commit

Pass-through columns (run 6a, abandoned)
========================================

The first attempt at this run fixed the 1,034 pass-through stage flops in two columns before global placement, found
by name: stage 1 of the bus and stage 2 of the credits at the west edge, the others at the east edge, each flop in the
row nearest its pin, five flops a row over the 106 rows of the 28 um pin band.
Placement and the tree went through (setup +41.0 ps and hold +1.8 ps after the tree, placement parasitics), but global
route needed more than 18 of its 30 extra iterations and still reported overflow, nearly all of it horizontal and at
the west column:

.. code-block:: text

   congestion report after 15 extra iterations: 887 overflowing gcells
     x 0-10 um,  y 20-30 um   372
     x 0-10 um,  y  0-10 um   184
     x 0-10 um,  y 10-20 um   173
     x 10-20 um, y  0-20 um   102
     x 190-200 um (east column) 27
   violation type: Horizontal congestion
     srcs: ... net:bus_in_data[406] net:bus_in_data[381] ...
     comment: capacity:23 usage:27 overflow:4

Each flop row of the column carries the wires of five flops across a vertical cut twice, once from the pins through
the port and hold buffers to D, and once from QN toward the other edge, together with the clock, scan and enable
wires.
The specification's band estimate counted only the wires across the block, so the column as planned has no room for
the input side at the west edge.
The run was stopped in global route, and run 6 went on with global placement free to place the stage flops, as in
run 5.
The south band's layout and global-route congestion pictures of run 6a are ``doc/images/band_run6a.png`` and
``doc/images/band_congestion_run6a.png``.

.. image:: ../doc/images/band_run6a.png

.. image:: ../doc/images/band_congestion_run6a.png

Both pictures are of run 6a's database after the tree, drawn by ``flow/band_image.tcl`` over the south 34 um, the
second with a global route of five congestion iterations in the drawing session (red is full).
The west column's rows are solid red, the east column's less so, and the band between the columns is sparsely used.

Global route (runs 6 and 6b)
============================

Run 6 placed the block with global placement free again and went through the tree and global route with the fixes
above.
Its global-routed database met setup with the margin and had no overflow, but ``scripts/clock_skew.sh`` read
102.6 ps of core_clk skew at SS.
The late leaf buffers of the ungated flops had moved up the tree toward the median flop arrival before the delay
buffers, which lies far below the balanced tree, so the status settle counters and the pass-through credit flops
arrived at 366 to 372 ps against a mean of 427.
The route that had been started on it was stopped, the move was aimed at the balance target instead, and late clock
gates were allowed to move up as well.
Run 6b repeats the tree and global route of run 6's placed database with that change; no root was late enough at the
tree step to move.

.. code-block:: text

   clock balance: 66 leaf buffers on spread leaf nets
   clock balance: 10015 flops from 318.4 to 451.0 ps, target 439.6 ps (98th percentile), 188 branch roots
   clock balance: 0 roots moved up, 236 buffers inserted
   CLOCK SKEW FAIL slow: core_clk skew 91.1 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics estimated
   CLOCK SKEW PASS fast: core_clk skew 60.0 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics estimated

.. list-table:: Global-routed databases (flow estimates; skew and hold buffers by the project's scripts)
   :header-rows: 1

   * - figure
     - run 5
     - run 6
     - run 6b
   * - setup WNS / TNS (ps)
     - +21.9 / 0
     - +40.9 / 0
     - +42.0 / 0
   * - hold WNS (ps)
     - +5.8
     - +7.2
     - +5.5
   * - overflow
     - 0
     - 0
     - 0
   * - core_clk skew, SS / FF (ps)
     - 48.1 / 38.9
     - 102.6 / 63.8
     - 91.1 / 60.0
   * - flop arrivals at SS, min to max (ps)
     - not kept
     - 366.4 to 469.0
     - 377.8 to 469.0
   * - worst clock slew at TT, placement parasitics (ps)
     - 87.9
     - not read
     - 28.2
   * - standard cells with taps
     - 67,061
     - 68,358
     - 68,358
   * - hold buffers: SRAM / scan / crossing / pass-through / input port / func
     - 10 / 696 / 0 / 786 / 1,780 / 1,707
     - 9 / 745 / 0 / 1,103 / 1,836 / 2,322
     - 9 / 740 / 0 / 1,105 / 1,839 / 2,322
   * - hold buffers, all
     - 4,979
     - 6,015
     - 6,015

The skew of run 6b misses at SS from both ends.
The latest flops are the retire registers of the gather window (``gather.retire_value``, ``retire_operand``) and the
pass-through's stage-2 data at 468 to 469 ps, whose branches sat at the target after the tree step and came out
about 20 ps later with global-route parasitics, which the balance does not see.
The earliest are ungated configuration-node flops at 378 ps.
A trial of the same tree on run 5's placed database (same flow, placement of run 5) read 64.6 ps at SS and 47.5 ps at
FF after the tree step, so the new placement accounts for part of the rise.

Hold buffers rose by about 1,000 over run 5, in the pass-through (+317) and ordinary func (+615) classes.
The same tree and margins on run 5's placed database gave 5,001, so the rise comes with run 6's placement, where the
resizer now sizes the scan flops up (faster clock-to-output) and repairs to the 15% slew margin.
The input-port class, the largest, stays at about 1,800: it follows from the 0 ps hold budget of the ports against
the mean clock arrival and was not changed.

Run 6b was routed as it stood, since one route with its sign-off was all the session's time allowed; the skew miss
stays open with its figure.

Detailed routing (run 6b)
=========================

``make final`` routed run 6b's global-routed database at the pinned 12 threads.
The router converged after its fifth pass with no marker left, in 2 h 10 min (run 3: 3 h 48 min at 8 threads, with
two markers kept to the end).
Its peak was 26.0 GB, against 24.2 GB at 8 threads in run 3, so 12 threads fit the machine's 47 GB with room for
sign-off work beside it.

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it, run 6b
     - elapsed, run 6b (min)
     - markers after it, run 3
     - elapsed, run 3 (min)
   * - 0
     - 24,955
     - 33
     - 25,443
     - 48
   * - 1
     - 3,966
     - 46
     - 4,236
     - 59
   * - 2
     - 3,124
     - 32
     - 3,161
     - 47
   * - 3
     - 110
     - 15
     - 107
     - 24
   * - 4
     - 0
     - 4
     - 4
     - 4
   * - 5 to 64
     - not run
     - 0
     - 2 to 3
     - 46

The first pass's markers, from the router's own table, lie on M2 and M3 above all (M2: 6,438 end-of-line keep-out,
4,212 recheck, 2,487 short, 1,279 end-of-line, 692 spacing; M3: 2,573 recheck, 1,256 spacing, 963 keep-out), as in
run 3, so their cause is the pin access of the dense standard-cell rows and not one region.
The per-pass reports that ``-drc_report_iter_step 1`` asks for were not written (only the last pass's, empty), so the
markers could not be placed by region with ``scripts/drc_markers.py``; that breakdown is not done.
The time saved against run 3 comes from the 12 threads and from the 60 passes that run 3 spent on the two clock-pin
markers, which the pin move of run 4's commit removed.

Routed-database ECO
===================

``flow/eco.tcl`` runs between routing and the final stage.
It extracts the routed block with OpenRCX, times it, and repairs setup by threshold-voltage swaps only, whose cells
keep their outline and pins, then checks that every cell kept its name, connections and outline.
``flow/eco_apply.tcl`` applies the swap list to a fresh copy of the routed database.

Three trials on run 3's routed block (the only one with setup misses) shaped it.

- A first version added and resized cells, legalized them with the rest locked and ran ``detailed_route``
  again: the router took up every net and reported 928,936 markers at 30% of its first pass at 3 threads, and was
  stopped. Its estimate after repair was +5.5 ps with 20 resized cells.
- ``repair_timing -match_cell_footprint`` sized an OR3x1 to an OR3x2, which the kit gives the same footprint, and the
  outline check stopped the run.
- ``repair_timing -sequence vt_swap`` took the worst setup slack from -29.39 to +7.84 ps with 24 swaps, timed on the
  extracted parasitics, which the swaps do not change.

On run 6b the ECO found no setup miss (+30.63 ps before repair, -10.76 ps hold with both corners in one session).
Its first version wrote the database from the session that had run the extraction, and sign-off then found 22,052
M2 minimum-area markers, 19,892 V1 enclosure markers and three M2 wires missing from the GDS: extraction drops the
wires' patches from the database in memory.
The database now passes through untouched when nothing is to be repaired, and swaps go to a fresh copy, so no
extracted session writes a database.
The swap list's quoting of escaped names was mended after run 6b, whose list was empty, and the fixed version was
seen to apply the 24 swaps of run 3's trial.

Sign-off of run 6b
==================

``signoff run signoff/tsu.toml -j 13 --record`` on run 6b's final database took about 25 minutes.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        37 of 39 items passed
           fail hold/func/FF: -0.005762 ns (at least 0), store.write_data_q[45]$_DFF_P_/QN to
                store.sram.buf0_bank2/wd_in[45]; 4 of 20960 endpoints miss, by 0.0106 ns in all
           fail hold/shift/FF: -0.005762 ns (at least 0), ... 4 of 20932 endpoints miss
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=68.088 period_ns=1 setup_slack_ns=0.030629 hold_slack_ns=-0.005762 ...

.. list-table:: Sign-off figures, run 3 against run 6b (extracted)
   :header-rows: 1

   * - figure
     - run 3
     - run 6b
   * - setup WNS at SS, func (ps)
     - -29.4
     - +30.6
   * - hold WNS at FF, func / shift (ps)
     - +2.6 / -1.1
     - -5.8 / -5.8
   * - removal in shift (ps)
     - -100.6
     - not timed (pins held high)
   * - data pins over the slew limit
     - 31
     - 0
   * - scan ports without a buffer
     - 5
     - 0
   * - clock slew at TT, worst (ps)
     - 85.1
     - 53.6
   * - port-register spread (ps)
     - 53.1
     - 38.8
   * - core_clk skew at SS / FF, ``scripts/clock_skew.sh`` (ps)
     - 176.3 / 155.6
     - 89.2 / 52.9
   * - power on the workload (mW)
     - 67.3
     - 68.1
   * - IR drop
     - 0.66%
     - 0.60%
   * - placed cells
     - 65,725
     - 66,294

Hold at FF lost 11 ps against global route on these four SRAM write-data inputs (+5.5 ps at global route, -5.8 ps
extracted), more than the 10 ps margin drawn from run 3's correlation, and the ECO cannot add the buffers they need.

Own checks on the same database (``make own-checks``): four-state on the RTL and on the netlist, window gates,
SLVT share (4.93%), layout (15 of 15), bad inputs and scan shift through all nine chains pass; the skew script fails:

.. code-block:: text

   CLOCK SKEW FAIL slow: core_clk skew 89.2 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   CLOCK SKEW PASS fast: core_clk skew 52.9 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted

A first sign-off of run 6b, on the database that the first ECO version had written after extraction, failed routing
(22,052 M2 minimum-area markers and others), DRC (19,892 V1 enclosure markers), LVS (three M2 wires missing from the
GDS) and crossings (the chain-8 exit flop had changed from ``ring_out_data[30]`` to ``ring_out_data[17]``); the
second one above runs on the untouched routed database with the crossing entry named by the ring node's flops.
