=====================================
Sundsvall-TSU chip integration notes
=====================================

The chip places 16 copies of the block (``tsu``), one in each solver core, between the core's stream fetcher and its
SpMV unit.
The fetcher feeds the factor and row streams on the north edge and its 512-bit bus on the west edge, the bus leaves
on the east edge toward the SpMV unit, and the vector ports, the configuration ring, scan, clocks and resets are on
the south edge.
The block is a flat ASAP7 hard macro of 204.444 by 136.08 um with its own power grid up to M9.
These notes say what the chip must give each copy and what it gets back.
The ports and their behaviour are specified in the interface specification, and the block's design in the
specification.

Every figure below comes from the routed and extracted database of run 12, the release run of release 1.3 (RTL
119445e, flow of commit dd74d7c), unless another run is named.
The timing figures measured on the views themselves are recorded in the run record *Views read-back on run 12*.
The sign-off status is in the last section.


Hand-off views
==============

``make views`` builds the views from the final database into ``build/tsu/views`` with ``scripts/views.sh``, and reads
each one back once with the tool that uses it.
The folder holds a README that lists the files again.
Read together by OpenSTA at SS, ``tsu.v``, ``tsu.spef`` and ``tsu_func.sdc`` give the same worst setup slack as run 12's
sign-off (+13.31 ps).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tsu.gds``
     - Final layout with fill cells, as the flow streamed it with the platform's layer map. Top cell ``tsu``.
   * - ``tsu.lef``
     - Abstract: outline, signal pins on their edges, obstructions over the whole block on M1 to M8, ``VDD`` and
       ``VSS`` on M9.
   * - ``tsu.v``
     - Netlist for timing and simulation. No supply pins, and no fill, decap or tap cells.
   * - ``tsu_pg.v``
     - Netlist for LVS. ``VDD`` and ``VSS`` on every instance, and every instance of the layout kept.
   * - ``tsu.spef``
     - Parasitics of the flow's one extraction corner (OpenRCX with the platform's rules), used at SS and at FF.
   * - ``tsu_func_ss.lib``, ``tsu_func_ff.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF.
   * - ``tsu_shift_ss.lib``, ``tsu_shift_ff.lib``
     - Timing models of the scan shift mode at SS and FF.
   * - ``tsu_func.sdc``, ``tsu_shift.sdc``
     - The block's constraints by mode, written by OpenSTA on the final database. Lines that belong to the block
       alone end in ``;# block``.
   * - ``tsu_scan_chains.txt``
     - Scan flops of each chain in shift order, with the chain's clock, length and polarity.


Pins
====

Signal pins sit on the die edge, on M4 and M6 on the west and east edges and on M5 on the north and south edges.
No signal uses M7, M8 or M9.
Each budget is the delay outside the block, counted from the mean clock arrival at the block's port registers
(see Clocks).
Every input goes first into a flop and every output comes from a flop.

.. list-table:: Signal pins (x from the west edge, y from the south edge, read on run 12's LEF)
   :header-rows: 1
   :widths: 9 30 7 9 19 13 13

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um)
     - Clock
     - Budget in / out
   * - north
     - ``fac_valid``, ``fac_ready``, ``fac_data[255:0]``, ``row_valid``, ``row_ready``, ``row_data[63:0]``
     - 324
     - M5
     - x 88.0 to 183.9
     - core_clk
     - 450 / 450 ps
   * - west
     - ``bus_in_valid``, ``bus_in_data[511:0]``, ``crd_out[3:0]``
     - 517
     - M4, M6
     - y 2.1 to 30.4
     - core_clk
     - 550 / 550 ps
   * - east
     - ``bus_out_valid``, ``bus_out_data[511:0]``, ``crd_in[3:0]``
     - 517
     - M4, M6
     - y 2.1 to 30.4, each at its west partner's height and layer
     - core_clk
     - 500 / 500 ps
   * - south
     - ``vin_valid``, ``vin_ready``, ``vin_data[63:0]``
     - 66
     - M5
     - x 85.7 to 92.0
     - core_clk
     - 400 / 400 ps
   * - south
     - ``vout_valid``, ``vout_ready``, ``vout_data[63:0]``
     - 66
     - M5
     - x 112.5 to 118.8
     - core_clk
     - 400 / 400 ps
   * - south
     - ``ring_in_valid``, ``ring_in_data[39:0]``, ``ring_out_valid``, ``ring_out_data[39:0]``
     - 82
     - M5
     - x 167.7 to 175.5
     - ring_clk
     - 8 / 8 ns
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - M5
     - x 6.2 to 36.8
     - core_clk (func), both (shift)
     - 500 / 500 ps (func), 4 / 4 ns (shift)
   * - south
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - 4
     - M5
     - x 99.8 to 104.4
     - 
     - see Clocks and Resets

The budgets are the same at SS and FF, and the minimum delay outside is 0 ps on every port.
In shift every port has 4 ns in and out against the 10 ns clocks.
``fac_data[255:224]`` are unused by definition and go nowhere.

The pin placer sets the exact positions within regions that ``flow/pins.tcl`` fixes, so they can move between runs.
The regions (fractions of the die width, from the west) are north 0.10 to 0.90 for the streams, and south 0.03 to 0.18
for scan, 0.20 to 0.45 for ``vin``, 0.51 to 0.54 for the resets, 0.55 to 0.80 for ``vout`` and 0.82 to 0.97 for the ring.
``core_clk`` is at the centre of the south edge and ``ring_clk`` 2.4 um west of it.
The pass-through pins take every second M4 and M6 track from 1 um above the core's bottom edge, in bit order, at the
same heights on both edges.


Supplies
========

``VDD`` and ``VSS`` are the block's only supplies, each as 19 vertical M9 stripes, 1.6 um wide on a 10.8 um pitch,
from y = 1.071 to 135.009 um.
The ``VSS`` stripes start at x = 2.82 um and the ``VDD`` stripes at x = 5.22 um.
Below them the block has its own straps on M5 to M8 and the followpin rails on M1 and M2.
The LEF obstructs M8 over the whole block and leaves M9 open outside the stripes, so the chip can connect either by
continuing its M9 straps onto the stripes at the same x and width, or from a grid on the Pad layer through V9.
Every stripe of both rails must be connected.

The static IR drop limit of the specification is 2% per rail (14 mV of the 0.7 V supply), and it covers the block and
the chip together, because their drops add.
Run 12's sign-off measured the block's own share with ideal supplies at all 19 M9 stripes of each rail, on the
workload activity of the testbench.
Each SRAM was counted at 4.83 mW, which is the 2.83 mW that fakeram's typical-only view gives on the workload with
the specification's 2.0 mW added.

.. list-table:: Static IR drop (run 12 sign-off, ir section)
   :header-rows: 1
   :widths: 12 20 22 46

   * - Rail
     - Block's drop
     - Share of the 14 mV limit
     - Left to the chip's grid at the block's M9 pins
   * - VDD
     - 5.02 mV (0.72%)
     - 36%
     - 8.98 mV (1.28%)
   * - VSS
     - 4.33 mV (0.62%)
     - 31%
     - 9.67 mV (1.38%)

The chip's grid must therefore hold every ``VDD`` stripe within 8.98 mV below the supply and every ``VSS`` stripe within
9.67 mV above ground, while the block draws 63.2 mW (about 90 mA at 0.7 V, run 12's sign-off power on the workload
at TT).
The power and the drop rest on fakeram's typical-only view and the stated 2.0 mW per SRAM, so both are estimates.
The worst point of both rails is the clock balance cell ``clock_balance_8211825``, at (72.93, 92.61) um on ``VDD``
and (72.93, 92.88) um on ``VSS``.


Clocks
======

``core_clk`` runs at 1.0 GHz in the functional mode, and ``ring_clk`` at 50 MHz, asynchronous to it.
In scan shift both run at 100 MHz.
Both pins are on M5 on the south edge and are marked ``USE CLOCK`` in the LEF.
Each clock has one tree inside the block.

The insertion delays below are measured from each clock pin with an ideal edge at the pin, with the extracted
parasitics and no OCV derate.
The minimum and maximum are the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` for a rising edge.
The budget reference is the arrival that the port budgets count from, which the sign-off's SDC procedures take as
the clock's mean arrival at the registers. It lies below the plain mean over the flops that the read-back prints
beside it (364.3 against 371.0 ps for core_clk at SS).
The eight SRAM clock pins, whose load comes from fakeram's typical-only view, arrive within the flops' range
(360.6 to 388.3 ps at SS and 218.5 to 235.8 ps at FF), so the maximum ends at a flop.

.. list-table:: Clock insertion delay from the pin (run 12, ps)
   :header-rows: 1
   :widths: 16 12 18 18 20 16

   * - Clock
     - Corner
     - Minimum
     - Budget reference
     - Maximum
     - Pin load (fF)
   * - core_clk
     - SS
     - 330.7
     - 364.3
     - 395.9
     - 11.95
   * - core_clk
     - FF
     - 202.1
     - 220.6
     - 240.5
     - 12.41
   * - ring_clk
     - SS
     - 125.1
     - 131.7
     - 138.6
     - 9.53
   * - ring_clk
     - FF
     - 77.2
     - 81.0
     - 84.7
     - 9.99

Here is how a budget reads at SS.
The block's flops see ``core_clk`` about 364 ps after it reaches the pin.
A fetcher flop clocked at the moment ``core_clk`` reaches the block's pin therefore launches 364 ps ahead of the
budget's reference, and its clock-to-output delay and wire to ``fac_data`` may take up to 450 + 364 = 814 ps.
A chip that times the block with the Liberty models and propagated clocks gets this from the models' clock tree paths
and needs no such figure.

The core_clk skew inside the block is 53.5 ps at SS and 32.5 ps at FF over the 10,023 flop and SRAM clock pins
(``make skew``, whose flop mean of 396.9 ps at SS includes the SDC's BUFx4 driver at the pin), against the
specification's 80 ps.
The sign-off's clocks check reads 52.6 ps.
The latest flops are the gather's retire operand registers (``gather.retire_operand``, 421.8 ps at SS with the
driver), and the earliest are stage-2 pass-through flops (368.3 ps), which the balance places ahead as port
registers.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
Each is released through a synchronizer in its own domain inside the block, so the chip needs no timing relation
between a reset pin and its clock.
The minimum low times hold with the domain's clock running.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Pin
     - Minimum low
     - What it does alone
   * - ``core_rst_n``
     - 8 core_clk cycles
     - Abandons the job, stops the stream and vector ports, keeps the ring node's registers and the pass-through
       running.
   * - ``ring_rst_n``
     - 4 ring_clk cycles
     - Clears the ring node and lets a running job finish. Flits that reach the node during its reset are dropped.

At power-up both resets are applied together for at least their minimum lengths, with both clocks running.

After a core reset alone, beats that the fetcher still offers belong to the abandoned job, and the block can't tell
them from the next job's because beats carry no row number.
The stream sources must therefore be flushed, with every pending beat withdrawn, before the next start.
Software waits 200 ns after ``core_rst_n`` rises before it starts a job, or checks ``start_discarded`` after the start.
A ring reset of one copy drops the flits passing through that node, so the ring's master should not reset a single
node while requests are in flight on the chain.

In the functional SDC every path from a reset pin is bounded to 1 ns, with no hold check.
The functional models carry each pin as a setup arc (``setup_rising``) against its own clock pin and have no hold
arc.
The arc's negative value lets the release arrive after the clock edge at the pin, in run 12's models by up to
353.5 ps at SS and 216.3 ps at FF for ``core_rst_n``, and 119.1 ps and 74.5 ps for ``ring_rst_n``.
A release that misses the window costs one more clock edge, as the specification allows.
Both pins must stay high through every scan shift (see Scan).


Pass-through
============

``bus_in_valid`` and ``bus_in_data[511:0]`` reach ``bus_out_valid`` and ``bus_out_data`` exactly two ``core_clk``
cycles later, and ``crd_in[3:0]`` reaches ``crd_out[3:0]`` two cycles later.
There is no handshake, no reset and no hold, so a beat or credit is never lost or duplicated through a core or ring
reset, and the outputs follow their inputs once the clock has run for two cycles after power-up.
``bus_out_data`` is meaningful only with ``bus_out_valid``, because the data flops are clock-gated by the valid of
their stage.

The floorplan puts stage 1 at the input edge and stage 2 at the output edge, so that the 517 wires across the block
get a whole cycle.
In run 12's final database the four credit flops of each stage sit within 60 um of their edge, and 491 of the 513
stage-1 flops of the bus within 60 um of the west edge.
The bus's stage-2 flops are spread along the band, with 230 of the 513 within 60 um of the east edge, 97 in the
middle and 186 within 60 um of the west edge.
For a stage-2 flop near the west edge, the wire across the block lies between the flop and its ``bus_out`` pin and
is timed in the clock-to-output arc.
In run 12 the worst stage-to-stage path had 638.4 ps of setup slack at SS and 19.3 ps of hold slack at FF, nominal
(592.9 ps and 15.1 ps with 5% OCV).
The chip sees the stages only through the input arcs of ``bus_in_*`` and ``crd_in`` and the clock-to-output arcs of
``bus_out_*`` and ``crd_out``, and each of them met its budget in run 12's sign-off.


Configuration ring
==================

Each copy has one node on the chip's daisy-chained ring, on ``ring_clk``.
The node samples ``ring_in_valid`` and ``ring_in_data[39:0]`` at each rising edge and drives ``ring_out_valid`` and
``ring_out_data[39:0]`` one ``ring_clk`` cycle later, so the chip connects ``ring_out_*`` of one copy to ``ring_in_*``
of the next.
``ring_out_data`` holds the last flit while ``ring_out_valid`` is low.

A request is executed where its 4-bit hop count reaches zero, and each node that passes a request on decreases it.
Counting the copies from 0 along the chain from the ring's master, copy k is reached with hop count k, so 16 copies
use hop counts 0 to 15.
Every copy answers ``ID`` with the same value, 0x54535501, so the chip tells copies apart by their position on the
chain.
The flit format, the registers (CTRL, ROWS, STATUS, ID) and the start rules are in the interface specification.


Scan
====

The block has nine scan chains.
Every flop is on a chain except the two asynchronous stages of each reset synchronizer.

.. list-table:: Chains of run 12 (``tsu_scan_chains.txt``)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 5
     - core_clk
     - 1,251
     - inverted
   * - 1, 3, 4, 6, 7
     - core_clk
     - 1,252
     - true
   * - 8
     - ring_clk
     - 82
     - true

A shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` high and both reset pins held high, from
before the first shift edge until after the last.
``scan_en`` makes every scan flop take SI and opens every clock gate.
``scan_mode`` bypasses the reset synchronizers, so that in capture the reset pins act directly as the domains'
synchronous resets.
In the functional mode the chip ties ``scan_en`` and ``scan_mode`` low.
Run 12's scan shift simulation passed on all nine chains.
Only the shift mode has constraints, so capture timing and the switch of ``scan_en`` between shift and capture are
not signed off.


Timing models
=============

The four Liberty models describe the cell ``tsu`` at one corner and in one mode each, and each was written by
OpenSTA's ``write_timing_model`` in a session of its own.
They hold a setup and a hold arc from ``core_clk`` or ``ring_clk`` to every input that reaches a flop, a
clock-to-output table over load for every output, the pin loads, and the clock tree paths of both clock pins.
The unused ``fac_data[255:224]`` have no arc.
``VDD`` and ``VSS`` are pg_pins.
The models describe the block alone.
The SDC's BUFx4 input drivers and 5 fF output loads are left out, and so are its OCV derates, so every arc is nominal
at its corner and was found with an ideal edge at the pin.
``scan_en`` and ``scan_mode`` are constant in both modes and have no arcs.
The scan ports have arcs in both modes, because a scan flop checks its SI input whatever ``scan_en`` is, and
``scan_in[8]`` and ``scan_out[8]`` belong to ``ring_clk``.
The reset pins have a setup arc in the functional models and none in shift, where they are held high.

The setup and hold arcs expect the chip's timer to add the models' clock tree path to the clock's arrival at the pin,
which OpenSTA does for a propagated clock only, so the chip must time the block with its clocks propagated.
With an ideal clock the read-back of run 3 was off by the clock tree paths (246.7 ps on the worst input setup
at SS).
Read back with propagated clocks, run 12's models matched the flat database to 0.01 ps on the worst slack at every
port, at SS and FF and in both modes.

Each model has a min library beside it, named with ``_min`` at the end (``tsu_func_ss_min.lib`` for
``tsu_func_ss.lib``), and the chip must read it for its min analysis, with ``read_liberty -min`` in OpenSTA or as
the early library of the corner in other timers.
``write_timing_model`` builds every clock-to-output table from the latest path to the output, so with the model alone
a hold check at a chip register fed by the block is optimistic (by up to 27.9 ps at SS in run 12, on
``vout_valid``).
The min library is the same model with each clock-to-output table moved earlier by the gap between the latest and
the earliest nominal arrival at that output from the same clock edge, both taken from the paths at the output that
``write_timing_model`` reads.
The two tables can't share one library, because OpenSTA times only the first of two such arcs between the same pins,
in the max and the min analysis alike.
A min analysis in OpenSTA also takes its hold checks from the min library, and they are those of the model.

The read-back reads each model with its min library in this way and compares it with flat timing of the same
database at the same corner and mode, on the worst path of each clock, direction and side and on the worst slack at
every port.
It fails if a maximum differs by more than 0.05 ps, the rounding of the two-digit figures, or if a minimum is later
by more than that, which is a later output or a smaller hold constraint at an input.
A minimum may come out earlier, which only makes the chip's hold check pessimistic.
The reset pins are left out of the per-port setup comparison, because their 1 ns bound is an exception that the
models can't carry.

The arcs are nominal, and the chip's own derates do not reproduce the block's internal OCV.
With 5% OCV and an ideal edge, the flat block of run 12 had +3.64 ps of hold slack at FF on ``row_valid`` (28.66 ps
nominal), the least of any input.
Every input therefore meets hold at FF without help from the chip's driver and wire, but with only 3.6 ps to spare.
In run 9 the same figure was -2.50 ps on ``fac_data[34]``, which the SDC's BUFx4 driver covered.
No boundary path passes through an SRAM, so no arc rests on fakeram's view apart from the clock tree maximum.

The constraint files are OpenSTA's resolved form of ``constraints/func.sdc`` and ``constraints/shift.sdc``, with both
corners loaded.
The lines ending in ``;# block`` are the clock-domain crossing bounds and hold exceptions between the block's own
flops, and the 10% derate of the SRAM's typical-only view.
They hold wherever the block is timed flat.
The other lines (clocks, port budgets with their reference registers inside the block, drivers, loads, case analysis,
the 5% derate and the reset pins' exceptions) describe the boundary, where the chip's constraints take over.
A chip that times the block flat keeps the reset pins' 1 ns bound and dropped hold check as exceptions through the
block's reset pins.


What the views leave out
========================

- The SRAMs have no layout. ``fakeram_256x64`` is an abstract, its cell in the GDS is empty, and the real memory's
  layout, LEF and timing must replace it before tape-out. Every SRAM figure is an estimate.
- There is no transistor netlist for LVS. The ASAP7 kit has no LVS deck, and ``tsu_pg.v`` is the Verilog netlist with
  supplies. Sign-off's LVS traced the GDS's metal and vias to the cells' pins.
- The LEF has no antenna data (the kit has no antenna rules) and no obstructions on implant layers.
- The models have no power, leakage or noise data and no slew dependence at the inputs. Capture mode has no model.
- The SPEF is one RC corner for both timing corners.
- No DEF is handed off.


Sign-off
========

Release 1.3 is signed off by run 12. ``make signoff`` of a clean clone of commit dd74d7c ended with the line below,
and the project's checks (four-state on RTL and netlist, window gates, operand arrival, skew, SLVT share, layout,
bad inputs and scan shift) all passed.

.. code-block:: text

   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tsu.toml --release`` on the same build ended as follows.

.. code-block:: text

   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of run 12
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Limit
   * - Setup at SS (30 ps uncertainty, 5% OCV)
     - +13.3 ps
     - at least 0
   * - Hold at FF (8 ps uncertainty, 5% OCV), both modes
     - +1.3 ps
     - at least 0
   * - Clock slew at TT
     - 45.2 ps
     - at most 60 ps
   * - Port-register spread of core_clk at SS
     - 27.8 ps
     - at most 50 ps

The run is recorded in ``runs/012-release.rst``. Release 1.2 (run 10, commit 6ffdd7e) stays buildable from its
commit.

The block keeps only 1.3 ps of hold at FF inside itself, on the scan link from ``store.write_bank_q[3]`` to the SI
pin of ``front.count_q[3]``, and 8 ps of hold uncertainty on top. The capture flop of that link is clocked 29.7 ps
after the launch flop at FF. Where a chip times its blocks flat, hold inside a block has read a few picoseconds worse
than the block alone, because the chip's clock reaches the pin with its own slew and wire. The chip should therefore
run a flat hold check at FF across each copy, with ``tsu.v`` and ``tsu.spef``, and not rely on the models alone for
paths inside the block.

The worst setup path of run 12 runs from ``gather.entry[2].row.complete`` to the enable of the clock gate of
``gather.entry[3].row.static_gate``, with +13.3 ps at SS. It lies inside the block and reaches no port.

Run 12 has 2,891 HB1xp67 to HB4xp67 hold cells (220.3 um2), all inserted at global route after the second clock
balance, and 914 of them at input ports. Run 9 had 6,351 BUFx2 hold buffers, a third of them at input ports.
