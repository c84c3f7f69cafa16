==========================
Views read-back on run 3
==========================

The hand-off views were built by ``scripts/views.sh`` from run 3's routed and extracted database (RTL 119445e), with
its GDS, its SPEF and the flow's scan chain list, and with the constraints of commit 36d321f, whose shift mode holds
both reset pins high.
The database and the GDS have the SHA-256 sums that run 3's sign-off report lists for its inputs (8428e32c for
``final.odb``, 1fee3d47 for ``final.gds``).
Each view was then read back once by the tool that uses it.
The run took 18 minutes on 3 threads, on a machine shared with other jobs.

.. code-block:: text

   NUM_CORES=3 scripts/views.sh <run 3>/final.odb <folder with run 3's final.gds, 6_final.spef and scan_chains.txt
       under the flow's names> constraints/func.sdc constraints/shift.sdc <out>

The lines below are from ``readback/summary.txt`` and the session logs beside it.
No figure here is signed off, because run 3 is not.


LEF abstract
============

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` obstructs every layer that holds a shape over the whole block.
On this block that included M9, where the obstruction covered the ``VDD`` and ``VSS`` stripes, and the six implant
layers.
The writer has no option to leave a layer out, so ``flow/views/layout.tcl`` drops the M9 and implant obstructions from
its output, after checking that every M9 shape of the database lies inside a supply pin.
It also marks ``core_clk`` and ``ring_clk`` as ``USE CLOCK``.
Without the bloat option the writer gives 2.9 MB of exact shapes, and its M9 obstruction still merges each ``VSS`` and
``VDD`` stripe pair into one 4 um rectangle over both pins.

.. code-block:: text

   DB PINS signal north M5 324          LEF PINS signal north M5 324
   DB PINS signal south M5 238          LEF PINS signal south M5 238
   DB PINS signal west M4 296           LEF PINS signal west M4 296
   DB PINS signal west M6 221           LEF PINS signal west M6 221
   DB PINS signal east M4 296           LEF PINS signal east M4 296
   DB PINS signal east M6 221           LEF PINS signal east M6 221
   DB PINS supply inside M9 2           LEF PINS supply inside M9 2
   LEF MACRO tsu class BLOCK, 204.444 x 136.080 um
   LEF PINS 1598 (1594 signal, 2 clock, 1 ground, 1 power)
   LEF SUPPLY VDD POWER: 19 shapes on M9
   LEF SUPPLY VSS GROUND: 19 shapes on M9
   LEF OBS M1 whole block
   ...
   LEF OBS M8 whole block


GDS
===

The GDS is the flow's ``6_final.gds``, copied.
KLayout found one top cell, the die outline, and the same cell counts as the database.

.. code-block:: text

   GDS TOP tsu
   GDS OUTLINE 0.000 0.000 204.444 136.080 um, database unit 0.00025 um
   GDS CELLS logic 65725            DB CELLS logic 65725
   GDS CELLS decap 43297            DB CELLS decap 43297
   GDS CELLS filler 38108           DB CELLS filler 38108
   GDS CELLS tap 2064               DB CELLS tap 2064
   GDS CELLS sram 8                 DB CELLS sram 8
   GDS EMPTY fakeram_256x64

The layers with shapes are M1 to M9, V0 to V8, the pin layers of M1, M2, M4, M5, M6 and M9 and the label layers of
M4, M5, M6 and M9, GATE, BOUNDARY and DIEAREA, all named by the platform's KLayout layer map, and 14 layers of the
standard cells' own GDS that the map does not name.
The fill is standard-cell fill (fillers and decaps), since the platform's flow inserts no metal fill.
The SRAM cell is empty, because fakeram has no layout.


Netlists, SPEF and constraints
==============================

OpenSTA read ``tsu.v``, ``tsu.spef`` and each mode's SDC view together, and OpenROAD read ``tsu_pg.v`` against the
cell LEFs.

.. code-block:: text

   NETLIST func/SS: 65733 instances, 66356 nets, 1596 ports
   SPEF func/SS: 878 drivers without parasitics, 0 of them with a load
   TIMING func/SS: worst slack max -29.39, worst slack min 16.34, tns max -364.13
   NETLIST shift/FF: 65733 instances, 66356 nets, 1596 ports
   SPEF shift/FF: 878 drivers without parasitics, 0 of them with a load
   TIMING shift/FF: worst slack max 891.18, worst slack min 2.56, tns max 0.00
   PG NETLIST 149202 instances, 1598 ports
   PG NETLIST supply pins POWER VDD 149202
   PG NETLIST supply pins GROUND VSS 149202
   SDC func: 62 block lines, 4795 boundary lines
   SDC shift: 62 block lines, 4799 boundary lines

The functional view gives run 3's sign-off figures exactly (-29.39 ps and 364.1 ps in all), so the netlist, the SPEF
and the resolved SDC agree with the database that was signed off.
The 878 drivers without parasitics drive nothing (846 cell outputs and the 32 unused ``fac_data`` bits).
In shift at FF, with the reset pins now held high, the worst hold is 2.56 ps at ``gather.entry[1].row.b[4]``, where
run 3's sign-off had failed one path from ``core_rst_n`` by 1.1 ps, and the worst setup is a 1 ns crossing bound
(891.18 ps).
This is the views' own reading of run 3 with the newer shift constraints, and not a sign-off result.


Liberty models
==============

Four models were written, func and shift at SS and FF, each in an OpenROAD session that loaded one corner only.
The SDC was read with ``set_driving_cell`` disabled and the output loads set to 0, so that the models describe the
block alone.
The same input path shows the difference, first as the SDC view's session (with the driver) reports it and then as
the model's session does.

.. code-block:: text

   with the SDC's BUFx4:    13.58   51.80   25.87  853.07 ^ fac_valid (in)
   as the model sees it:    13.58    0.00    0.00  799.20 ^ fac_valid (in)

``write_timing_model`` sets the SDC's derates aside itself, so the arcs are nominal.
OpenSTA read each model into a wrapper that holds one ``tsu`` instance, with the port budgets moved from their
reference registers onto the clock pins by those registers' nominal arrival, and with propagated clocks.
The flat figures come from the same session that wrote the model, nominal like the model, and with the SDC's 5% OCV
for comparison.

.. code-block:: text

   MODEL ARCS func/SS setup 925, hold 923, Reg Clk to Q 635, min and max clock tree path 2 each
   MODEL ARCS shift/SS setup 923, hold 923, Reg Clk to Q 635, min and max clock tree path 2 each
   SRAM func SS: 8 SRAMs, 0 paths from inputs to their pins, 0 from them to outputs

.. list-table:: Worst boundary slack, functional mode (ps)
   :header-rows: 1
   :widths: 10 12 16 10 12 10 10 20

   * - Corner
     - Clock
     - Path
     - Flat, OCV
     - Flat, nominal
     - Model
     - Model - flat
     - Port
   * - SS
     - core_clk
     - input setup
     - 71.60
     - 103.59
     - 103.59
     - 0.0
     - ``bus_in_valid``
   * - SS
     - core_clk
     - input hold
     - 4.82
     - 38.44
     - 38.44
     - 0.0
     - ``fac_data[14]``
   * - SS
     - core_clk
     - output max
     - 103.38
     - 120.84
     - 120.84
     - 0.0
     - ``bus_out_data[158]``
   * - SS
     - core_clk
     - output min
     - 73.28
     - 77.56
     - 96.89
     - 19.33
     - ``bus_out_data[421]``
   * - SS
     - ring_clk
     - input setup
     - 159.05
     - 184.37
     - 184.37
     - 0.0
     - ``scan_in[8]``
   * - SS
     - ring_clk
     - input hold
     - 25.65
     - 41.10
     - 41.10
     - 0.0
     - ``ring_in_data[0]``
   * - SS
     - ring_clk
     - output max
     - 368.25
     - 373.10
     - 373.10
     - 0.0
     - ``scan_out[8]``
   * - SS
     - ring_clk
     - output min
     - 73.59
     - 77.88
     - 93.35
     - 15.47
     - ``scan_out[8]``
   * - FF
     - core_clk
     - input setup
     - 227.04
     - 246.02
     - 246.02
     - 0.0
     - ``bus_in_valid``
   * - FF
     - core_clk
     - input hold
     - -0.83
     - 19.92
     - 19.92
     - 0.0
     - ``fac_data[203]``
   * - FF
     - core_clk
     - output max
     - 271.73
     - 281.17
     - 281.17
     - 0.0
     - ``bus_out_data[158]``
   * - FF
     - core_clk
     - output min
     - 38.10
     - 40.52
     - 48.52
     - 8.0
     - ``scan_out[1]`` (flat ``vout_data[17]``)
   * - FF
     - ring_clk
     - input setup
     - 257.33
     - 273.83
     - 273.83
     - 0.0
     - ``scan_in[8]``
   * - FF
     - ring_clk
     - input hold
     - 6.84
     - 16.77
     - 16.77
     - 0.0
     - ``ring_in_data[3]``
   * - FF
     - ring_clk
     - output max
     - 435.89
     - 437.51
     - 437.51
     - 0.0
     - ``scan_out[8]``
   * - FF
     - ring_clk
     - output min
     - 22.24
     - 23.83
     - 31.56
     - 7.73
     - ``scan_out[8]``

The pass-through's own ports give the same worst inputs and outputs at SS, and at FF its worst input hold is
``bus_in_data[31]`` (20.43 ps, -0.71 ps with OCV) and its worst output minimum ``bus_out_data[10]`` (51.12 ps in the
model against 42.26 ps flat).
Its stage-to-stage paths inside the block had 648.45 ps of setup slack at SS and 20.24 ps of hold slack at FF,
nominal (607.97 ps and 11.17 ps with OCV).
In shift every input setup, input hold and output maximum matched to 0.0 ps as well, and the output minimum was
again late in the model, by up to 19.33 ps at SS and 8.86 ps at FF.

The insertion delays from the pins, and the budget reference (the SDC's mean over the flops), were:

.. code-block:: text

   INSERTION func SS core_clk: 10023 sinks, min 258.4, max 434.7, flop mean 333.6, budget reference 326.4 ps
             (8 SRAM clock pins, 331.0 to 434.7)
   INSERTION func FF core_clk: 10023 sinks, min 158.0, max 313.7, flop mean 203.0, budget reference 199.2 ps
             (8 SRAM clock pins, 207.6 to 313.7)
   INSERTION func SS ring_clk: 84 sinks, min 126.4, max 136.1, flop mean 131.6, budget reference 128.6 ps
   INSERTION func FF ring_clk: 84 sinks, min 77.7, max 84.5, flop mean 81.5, budget reference 80.0 ps

These are late arrivals.
The models' ``min_clock_tree_path`` is the early one (core_clk 246.7 ps at SS and 151.9 ps at FF).
The maximum of ``core_clk`` ends at an SRAM clock pin, whose load comes from fakeram's typical-only view, so it is an
estimate.
No boundary path meets an SRAM in any of the four sessions, so no other model figure rests on that view.


Faults found and fixed
======================

The first shift models had 21 setup arcs and 7 clock-to-output arcs instead of about 920 and 635.
OpenSTA had no clock arrival on 10,047 of the 10,107 register clock pins in shift.
The ICG's CLK to GCLK fall arc in the platform's sequential libraries carries the condition
``(ENA) + (!ENA * SE)``, which OpenSTA reads as false once ``scan_en`` is held high, and so every gated clock stopped.
The functional mode was not touched, because there ``SE`` is low and the condition reads as ``ENA``.
The arc only exists while the gate passes the clock, so ``scripts/views.sh`` now gives every session copies of the
sequential libraries without the condition, which is also how sign-off's timing reads them.
The model session fails when a register clock pin has no arrival, and it did so on the platform's own libraries:

.. code-block:: text

   VIEWS FAIL timing model: 10047 register clock pins get no clock arrival in shift at SS, for example
   compute.add_01.out_sum[0]$_SDFF_PP0_/CLK, ...

.. list-table:: Shift models, before and after the library copies
   :header-rows: 1

   * - figure
     - platform libraries
     - copies without the condition
   * - register clock pins without a clock arrival
     - 10,047 of 10,107
     - 0
   * - setup / hold arcs (SS)
     - 21 / 21
     - 923 / 923
   * - clock-to-output arcs (SS)
     - 7
     - 635
   * - functional figures
     - as above
     - unchanged to the last digit

The first read-back of the functional SS model used ideal clocks, and its setup, hold and output maximum figures were
off by a clock tree path of the model: input setup -143.11 ps against 103.59 ps flat (246.7 ps, the minimum tree
path), input hold and output maximum 434.7 ps high (the maximum).
The model's arcs expect the timer to add the clock tree paths, which OpenSTA does for propagated clocks only, so the
read-back now propagates its clocks and the integration notes tell the chip to do the same.

``write_timing_model`` writes the supply ports as plain inputs.
The model session turns them into pg_pins with a voltage map at the library's nominal voltage (0.63 V at SS, 0.77 V
at FF).


Left open and unchecked
=======================

The clock-to-output minimum of the models is built from the maximum path and comes out late by up to 19.33 ps at SS
and 8.86 ps at FF.
The writer has no option for it, so the integration notes ask for that margin in the chip's hold checks.

With 5% OCV and no input driver the flat block has -0.83 ps of input hold slack at FF on ``fac_data[203]`` and
-0.71 ps on ``bus_in_data[31]``.
Sign-off, with the SDC's BUFx4 drivers, met hold there.

Not done: the LEF in a chip-level floorplan with a grid connected to the M9 stripes, DRC or LVS of the GDS beyond
sign-off's runs on the same file, a simulation of either netlist, and a chip-level read of the SDC views.
The scripts judge nothing beyond the tools' own errors and three preconditions: every register clock pin has an
arrival, every M9 shape of the database is a supply pin, and the sequential libraries hold the ICG condition that is
removed.
Each was seen to fail once: the first in the run on the platform's libraries above, the second on a copy of run 3's
database with one M9 rectangle added to ``VDD`` between two stripes, and the third on a library copy that had already
been stripped.
Those bad inputs were made in the build folder and are not kept under ``tests/cases``.
The pin, cell and slack figures are reported side by side and not judged.
