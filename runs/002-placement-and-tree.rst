==========================================
Run 2: placement and clock tree on 119445e
==========================================

With the deeper FP pipeline the design comes within 38.4 ps of 1.0 ns at global placement.
OpenSTA's report_checks after global placement (slow corner, ideal clocks, placement parasitics, scan flops in) gives
WNS -38.4 ps and TNS -266.5 ps over 31 endpoints, all from ``compute.add_total.stage3_sum`` to
``compute.add_total.out_sum``, the normalize-and-round stage of the last tree adder (about 22 gate levels).
The next groups have 70 ps or more of slack (gather entry to SRAM address, then the other tree adders).
The same netlist placed earlier gave +70 ps on that path, so it moves with placement and needs one stage's worth of
logic less in the RTL.
The flow's own stage metrics printed a different figure for the same stage, which we keep as seen:

.. code-block:: text

   globalplace__timing__setup__ws 75.4118
   globalplace__design__instance__count__stdcell 59016
   globalplace__design__instance__utilization 0.528601
   detailedplace__timing__setup__ws 73.8763
   detailedplace__timing__hold__ws -6.83851

.. image:: ../doc/images/placement.png

The picture is the placed design, drawn by ``flow/layout_image.tcl``.

The outline is 204.444 by 136.08 um (core 201.204 by 133.92 um, 3:2), and the utilization at placement is 52.9%
(standard cells, taps and SRAMs over the core).
Synthesis gives 57,406 cells (13,321 um2, 22% of it in flops) and 58,127 at ROWS_IN_FLIGHT = 8 in a plain Yosys run,
so the count at the planned 4 is already well above 50,000 and ROWS_IN_FLIGHT stays at 4.
The planned size in the specification was corrected to about 65,000 placed cells.

An earlier tree in this series left hold violations at 11,742 endpoints before repair, the worst (-346 ps) at the
SRAM address and data pins, and repair inserted 10,267 hold buffers.
The tree of run 2 (tree wires estimated on M5 by ``flow/cts_pre.tcl``, the SDC read again after the tree by
``flow/cts_post.tcl``) ends with:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4882 hold buffers.
   worst slack max 9.72
   worst slack min 8.17

The hold buffers are a tenth of the cells.
Moving the SRAM clock pins from the tree builder's macro tree onto the register tree is the next change to try, since
the SRAMs' late clock is what the SRAM-pin hold violations point to.

After the incremental repair at global route the flow reports WNS = TNS = -0.04 ps.
Global routing of the same database finished with no overflow on any layer (M2 to M7, with the stock 0.25 to 0.32
derating of each layer's tracks), in 3 minutes 37 seconds:

.. code-block:: text

   M2              563002        241231           42.85%             0 /  0 /  0
   M4              589351        228772           38.82%             0 /  0 /  0
   M6              452342        124303           27.48%             0 /  0 /  0
   Total          3445184        882764           25.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 620564 um

The south band's own congestion map was not drawn, so design-review row 8 rests on the whole-block figure for now.
The router also warned that ``scan_en`` reaches 10,272 pins unbuffered (GRT-0281); it is held by case analysis in
``func`` and still needs a buffer tree for ``shift``.

Skew and insertion delay were not yet measured with the project's own scripts, and detailed
routing was not started in this session.

The pass-through's stage 2 flops were not placed in a south-east column.
A 16 by 30 um region for each stage made global placement diverge (GPL-0302, then GPL-0305) with inclusive and
exclusive regions alike, so the regions were removed.
Stage 1 lands in the west (median x 27 um) and stage 2 spreads to a median x of 108 um.
Placing those flops by script is the next step.
