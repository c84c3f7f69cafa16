==============================================
Run 7: hold ECO with new cells, tree balance
==============================================

Run 6b left two misses: hold at FF on four SRAM write-data inputs (-5.8 ps extracted) and the project's skew
script (89.2 ps at SS against 80).
This round rebuilt run 6b from a clean checkout, found which placement change had moved the late clock branches,
balanced the tree again on global-route parasitics, and extended the routed-database ECO to hold buffers.
All runs are on this machine (15 cores, 47 GB), at 4 threads before detailed routing unless a row says otherwise.

Run 7a: run 6b rebuilt
======================

``make global-route`` of commit 2e8c290 in a checkout with an empty build folder reproduced run 6b at global route
exactly: WNS +42.0 ps, hold WNS +5.46 ps, 68,358 standard cells, 371 hold buffers added in the stage, and the same
6,015 hold buffers by class.
The project's skew script read 91.1 ps at SS and 60.0 ps at FF, with the same earliest (configuration-node flops at
377.8 ps) and latest flops (``gather.retire_value`` at 469.0 ps).
Synthesis to global route took 31 minutes.
Run 7a was then routed at 8 threads, to serve the hold correlation and the ECO below.

Which placement change moved the late branches
==============================================

Run 6 changed three things ahead of the tree against run 5: the resizer may size scan flops, repair aims 15% under
the slew limit, and clock gates move to their flops' centroid before the tree.
Each was undone alone on run 7a's databases, restarting from global placement (the first two) or from detailed
placement (the third), and judged at global route.

.. list-table:: Attribution trials at global route (skew by ``scripts/clock_skew.sh``, hold buffers by
   ``scripts/hold_buffers.tcl``)
   :header-rows: 1

   * - trial
     - skew SS / FF (ps)
     - flops at SS, min to max (ps)
     - setup / hold WNS (ps)
     - hold buffers
     - pass-through / func class
   * - run 7a (all three)
     - 91.1 / 60.0
     - 377.8 to 469.0
     - +42.0 / +5.5
     - 6,015
     - 1,105 / 2,322
   * - 7e1: scan flops not sized
     - 83.7 / 56.5
     - 377.9 to 461.7
     - +42.2 / +6.5
     - 5,152
     - 818 / 1,707
   * - 7e2: no slew margin
     - 89.4 / 56.3
     - 382.0 to 471.4
     - +44.8 / +3.8
     - 5,621
     - 874 / 2,176
   * - 7e3: clock gates left in place
     - 91.9 / 59.8
     - 377.8 to 469.8
     - +40.0 / +7.1
     - 6,038
     - 1,106 / 2,308

Sizing the scan flops is the change that moved the late end (7.3 ps of the 91.1) and added 863 hold buffers, all in
the pass-through and func classes, where the larger flops' faster clock-to-output shortens the paths between
neighbouring flops.
Gates at their centroid changed neither, and the slew margin little.
7e1 had no slew, capacitance or setup miss at global route, where the buffering of repair_design now carries the
scan flops' loads, so the flow no longer sizes scan flops.
Note that 7e2 restarted from global placement, whose timing-driven repair also reads the slew margin, so it undoes
the margin only from detailed placement on.

Tree balance on global-route parasitics
=======================================

``flow/clock_rebalance.tcl`` runs between the tree step and the global-route stage, in a session of its own.
It routes the block globally, groups every core_clk sink by the driver of its clock net, and moves a late leaf's
driver up the tree or puts delay buffers ahead of an early one, against the median flop arrival at the slow corner.
Leaves that hold pass-through flops, or registers within 20 ps of a hold miss from an input port, aim 12 ps earlier.
The global-route stage then removes the buffers that the moves left without loads, reads the SDC again so that the
port budgets follow the new mean arrival, and repairs as before.

Three faults came up on the way, and each shaped the script:

- ``insert_buffer`` stops with EST-0104 (inconsistent parasitics state) once the block is globally routed, and so
  does the resizer after edits made in the same session, even when the global router's incremental mode brackets
  them. The delay buffers are made with odb, and the balance has its own session.
- Removing a buffer while global-route parasitics are live crashed the estimator (signal 11 in
  ``MakeWireParasitics::layerRC``), so the nets left without loads are listed and pruned at the start of the
  global-route stage, before its first estimate.
- Moves that were timed between edits put the estimator in the same state, so every move is chosen first and made
  afterwards.

.. list-table:: Tree balance trials at global route
   :header-rows: 1

   * - trial
     - skew SS / FF (ps)
     - flop mean at SS (ps)
     - setup / hold WNS (ps)
     - hold buffers
     - SRAM / scan / pass-through / input port / func
   * - run 7a
     - 91.1 / 60.0
     - 426.9
     - +42.0 / +5.5
     - 6,015
     - 9 / 740 / 1,105 / 1,839 / 2,322
   * - 7x1: balance, scan flops sized
     - 74.1 / 38.9
     - 427.8
     - +40.6 / +3.5
     - 6,558
     - 3 / 816 / 1,165 / 2,071 / 2,503
   * - 7x2: balance, scan flops not sized
     - 63.9 / 36.1
     - 421.2
     - +40.5 / +9.5
     - 5,399
     - 4 / 818 / 885 / 1,837 / 1,855

The skew figures of 7x1 and 7x2 are read from the script's tables. The script itself stopped on both with an error,
because 30 and 14 clock nets that the moves had left without loads had no parasitics; the release flow prunes
those nets.
In 7x2 the latest flops are a lane's multiplier stage-1 registers at 462.6 ps, and the earliest sink is the clock
pin of ``buf0_bank2`` at 398.7 ps, ahead of the pass-through credit flops at 403.0 ps.
The BUFx4 delay buffer adds 27.4 ps on an early leaf, so a leaf less than 13.7 ps early gets none: 270 leaves were
early and 18 buffers went in.

The input-port class did not shrink (1,837). Its buffers go in at the tree step's repair, before this balance moves
the port registers ahead.

The earliest and latest sinks explain what is left.
In 7x2 and in the release run the pass-through credit flops and one SRAM are the earliest at SS, about 20 ps ahead of
the median, because the 12 ps lead and the 27 ps buffer step overshoot together.
At FF the same balance leaves the pass-through's stage-1 flops late: in the release run's global-routed database,
``pass_through.first_data[100]`` is clocked 13.5 ps after the FF mean, and its path from ``bus_in_data[100]``
carries three hold buffers, so a balance at SS alone cannot put the port registers ahead at both corners.

Hold at global route against extraction, by class
=================================================

``scripts/hold_classes.tcl`` writes each endpoint's worst hold slack at FF in func mode with its class, and
``scripts/hold_correlation.py`` compares the global-route estimate with the extraction of the same run.
The SDC is read after the parasitics, as sign-off reads it, because the port budgets count from the mean clock
arrival that the SDC measures as it is read; a first version read it before them and put the input-port class's
95th percentile at 12.7 ps on run 7a.
Over the endpoints whose extracted slack is below 30 ps:

.. list-table:: Hold slack lost from global route to extraction, FF, func (ps): median, 95th percentile, largest
   :header-rows: 1

   * - class
     - run 7a endpoints
     - run 7a
     - run 8 endpoints
     - run 8
   * - SRAM inputs
     - 187
     - 8.87 / 15.91 / 20.17
     - 32
     - 7.78 / 18.20 / 22.84
   * - input ports
     - 534
     - 1.40 / 8.74 / 11.86
     - 603
     - 0.79 / 8.95 / 11.52
   * - pass-through
     - 782
     - 2.46 / 5.31 / 7.87
     - 728
     - 1.36 / 4.76 / 8.94
   * - other func paths
     - 3,915
     - 0.97 / 6.35 / 10.75
     - 3,828
     - 0.90 / 4.44 / 11.82
   * - scan links
     - 9,115
     - 0.48 / 1.84 / 25.37
     - 9,099
     - 0.49 / 1.84 / 10.69

Every endpoint gets the repair's 10 ps margin (``HOLD_SLACK_MARGIN``), which covers the 95th percentile of every
class but the SRAM inputs.
The SRAM inputs lose up to 20 to 23 ps and get 12 ps more (``flow/hold_margins.tcl``), for 22 ps in all.
That margin was set from run 6b's four worst SRAM inputs (11.3 ps lost) before this table existed, and run 8 was
started with it. In run 8 only 32 SRAM inputs came within 30 ps of a miss and none missed.
The input ports lose up to 11.5 ps, and run 8's misses before its ECO were nearly all there (19 of 21 endpoints, the
factor skid buffer's flops behind ``fac_data``, worst -7.6 ps). The flow's own repair sessions read the SDC before
their parasitics too, which moves the port budgets by a few ps, so the next step for this class is the SDC order in
the repair sessions and then a class margin.
The scan links in shift mode could not be timed this way, because OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, so shift mode leaves most registers untimed in the flow's own sessions (the
sign-off times them). The scan-link row is the same paths timed in func mode, where the gates are free.
Run 3's databases no longer exist, so the table has runs 7a and 8.
Run 7a's extracted worst is -5.76 ps on ``store.sram.buf0_bank2/wd_in[45]``, equal to run 6b's sign-off.

The ECO trial of run 6
======================

Run 6's first ECO version extracted the routed block, repaired it and ran ``detailed_route`` in the same session,
and the router took up every net (928,936 markers at 30% of its first pass).
That trial's database was not kept, so the cause was found by repeating its steps.
``scripts/extraction_wires.tcl`` compares every routed net's wire before and after ``extract_parasitics``:

.. code-block:: text

   EXTRACTION WIRES: 66874 of 66874 routed nets have other wire entries after extract_parasitics    (run 7a)
   EXTRACTION WIRES: 431 of 431 routed nets have other wire entries after extract_parasitics        (gcd, ASAP7)

Extraction rewrites every wire of the database in memory, the same fault that had cost run 6b's first sign-off its
wire patches.
On the small block, a ``detailed_route`` after extraction in the same session reported 5,698 markers on 443 nets and
stopped with DRT-0206 (connectivity), while the same ``detailed_route`` without the extraction changed the wires of 6
of 431 nets and ended with none.
The route guides were in place in both (431 of 443 nets), and the filler cells and placement status played no part
on the small block, so the extraction in the routing session was the trial's fault.

Hold ECO on run 7a
==================

``flow/eco.tcl`` extracts the routed block, reads the SPEF once for each corner, frees the scan selects so that the
func and the shift paths are timed together, and repairs setup by threshold-voltage swaps and hold by buffers.
It writes only a patch list.
``flow/eco_apply.tcl`` reads a fresh copy of the routed database, removes the filler, creates the buffers and their
nets in the global router's incremental mode, legalizes them with every other cell locked, destroys the wires of the
nets whose pins changed, routes those nets globally and then runs ``detailed_route``, and puts the filler back.
It counts the unchanged nets whose wires the router touched.
``flow/eco_check.tcl`` extracts and times the patched block again.

.. code-block:: text

   ECO before repair: setup 30.6 ps (0 endpoints below 0), hold -5.8 ps (3 endpoints below 0)
   ECO: 0 threshold-voltage swaps, 19 buffers added, 19 pins moved to another net
   ECO after repair, buffers' nets estimated: setup 30.6 ps (0 endpoints below 0), hold 4.0 ps (0 endpoints below 0)
   ECO apply: 19 buffers placed, 38 nets changed, 19 of them had wires

The analysis took about 2 minutes.
The detailed route, at 8 threads, walked the whole block: its first pass took 17 minutes and ended with 1,083
markers, and its peak was 25.2 GB, as much as the block's full route.
It was stopped in its second pass to free the machine for the release run's route, since both would not fit in
memory, so no patched database was written and the wires of the unchanged nets were not compared.

A second try on run 7a ran at 6 threads beside run 8's sign-off, with the scripts of commit afb0175 (the SDC read
after the SPEF, and a new route after DRT-1231).
The analysis found 4 endpoints below 0 (-5.8 ps) and placed 25 buffers on 50 changed nets.
The router's first pass took 24 minutes and left 1,101 markers, its second 25 minutes and left 1,063, and in the
third it stopped with ``[ERROR DRT-1231] Pin gather.entry\[1\].row.slot_value\[36\]$_DFF_P_/D does not have
access point``, on a net that no buffer had changed.
The script freed that net's wires and started the router again, and the run was stopped there, 70 minutes in, to end
the session.
So the ECO has placed its buffers on run 7a and on run 8, but no routed database with them has been written.
Where it failed: each ``detailed_route`` on the routed block walks every worker tile (24 minutes a pass here, about
what the block's full route spends on its first pass), leaves about 1,100 markers that the next pass barely lowers,
and stops on untouched pins that have lost their access points.
The next attempt is the one the sign-off notes give for this case, destroying every wire and keeping the guides, or
placing the buffers where the router's pin access is known to stay open.
