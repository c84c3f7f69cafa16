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
