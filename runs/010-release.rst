=====================
Run 10: release 1.2
=====================

Run 10 is ``make signoff RECORD=--record`` of a fresh clone of commit 6ffdd7e with an empty build folder, run to
its end as committed, with the Makefile's thread counts (4, and 12 for detailed routing and the ECO). Its flow
inputs are those of e96c44f, which run 9 built (``runs/009-release.rst``); the commits since change records,
documents, ``signoff/pending`` (removed) and one bad input. Run 9's own sign-off had failed on a stale pending row,
so its ``make signoff`` did not end in a pass; run 10 is the single run that the release asks for. It started at
10:55 and ``make signoff`` ended at 14:02 (3 h 6 min), with exit status 0.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 14 min 38 s
     - 57,398 cells at synthesis
   * - tree (``4_1_cts``), setup repair only
     - 5 min 51 s
     -
   * - balance on global-route parasitics (``4_2_rebalance``)
     - 7 min 33 s
     -
   * - global route and repair (``5_1_grt``)
     - 43 min 33 s
     - 6,351 hold buffers, 0 overflow
   * - detailed route, 12 threads
     - 59 min 22 s
     - 24,545, 3,946, 3,016, 93, 5, 5 and 0 markers after its passes, peak 26.3 GB
   * - ECO analysis, apply and check
     - 2 min 16 s
     - ``ECO before repair: setup 21.1 ps (0 endpoints below 0), hold 4.1 ps (0 endpoints below 0)``, so
       ``ECO: no setup or hold miss, database unchanged``; ``ECO apply: 0 cells swapped, no cell added``
   * - final stage and GDS
     - 5 min
     -
   * - ``signoff run signoff/tsu.toml -j 4 --record``
     - 21 min 45 s
     - ``SIGNOFF PASS``
   * - own checks, with the views built and read back inside the bad inputs
     - 26 min 28 s
     - every one passed
   * - ``signoff run signoff/tsu.toml --release -j 8 --out ...``, same build
     - 13 min 5 s
     - ``SIGNOFF PASS``
   * - ``make views``
     - 0 s
     - ``Nothing to be done``: the bad inputs had built them from this run's final database

Run 10 repeated run 9 exactly. The final netlist (``6_final.v``) and DEF (``6_final.def``) of the two runs have
the same MD5 sums, every sign-off figure is equal, and ``runs/signoff.csv`` came out unchanged. The hand-off views
equal run 9's apart from the build path in their headers and the GDS and SPEF dates, so the read-back of
``runs/views-readback-run9.rst`` holds for this run's views.

Sign-off
========

``make signoff``'s own sign-off:

.. code-block:: text

   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not judged in a run that writes the record. The release sign-off on the same build, into its own
output folder:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures (``runs/signoff.csv``; equal in runs 9 and 10)
   :header-rows: 1

   * - figure
     - run 10
   * - setup at SS (ps)
     - +21.1 (``gather.head_q[2]`` to ``gather.retire_value[51]``)
   * - hold at FF (ps), func and shift
     - +4.1 (``pass_through.bus_out_data[488]`` to ``pass_through.first_data[3]`` SI)
   * - sign-off clock skew, clock slew, port-register spread (ps)
     - 52.8, 45.1, 24.3
   * - standard cells, cell area, utilization
     - 66,678, 9,717.09 um2, 57.1%
   * - wire length, vias, router markers
     - 516,336 um, 738,810, 0
   * - power on the workload at TT, IR drop
     - 68.2 mW, 0.72% (5.07 mV)

Own checks
==========

.. code-block:: text

   PASS four-state
   PASS four-state-netlist
   PASS window-gates
   PASS operand-arrival
   PASS skew
   PASS slvt-share
   PASS layout-check
   PASS bad-inputs
   PASS scan-shift

   CLOCK SKEW PASS slow: core_clk skew 55.2 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   CLOCK SKEW PASS fast: core_clk skew 33.5 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   SLVT SHARE PASS: 4.97% of 66678 standard cells are SLVT, limit 35%
   15 passed, 0 failed                                   (layout check)
   SCAN SHIFT PASS

The bad inputs now include the SRAM setup case of the class margins, which run 9 had only run by hand. It was
caught on this run's global-route database with its own line:
``hold margins: store.sram.buf0_bank0/wd_in[0] setup slack moved from 569.07 to 599.07 ps``.

Input-port hold at global route
===============================

Runs 9 and 10 leave the global-route stage with +9.64 ps of hold at FF on ``fac_skid.tail_q[34]`` (from
``fac_data[34]``), under the 14 ps that the repair works to for input ports. Read on run 9's ``5_1_grt.odb`` with the
SDC after the global-route estimate, only two of the 408 input-port endpoints below 30 ps lie under 11 ps:
``fac_skid.tail_q[34]`` at 8.73 ps and ``row_skid.tail_q[29]`` at 9.78 ps. The other classes bottom out at 11.15 ps.
Both capture on a skid buffer's gated tail branch, 32 and 26 ps after the register that the SDC takes as the mean
clock arrival, and each path holds one hold buffer and the port buffer.

To see where the slack went, the global-route stage ran again on run 9's ``4_cts.odb`` with a hook that read the
SDC and wrote the database right after the repair, ahead of the stage's detailed placement and incremental global
route (4 threads, 34 minutes). It repeated the stage exactly (6,351 hold buffers, +41.63 / +9.64 ps at the end).
Right after the repair, with the margins off and the SDC read again, the same paths had:

.. list-table::
   :header-rows: 1

   * - endpoint
     - after the repair (ps)
     - end of the stage (ps)
     - data path after the repair / at the end (ps)
   * - ``fac_skid.tail_q[34]``
     - 18.65
     - 8.73
     - 63.42 / 54.41
   * - ``row_skid.tail_q[29]``
     - 14.67
     - 9.78
     - not split
   * - worst endpoint
     - 12.00
     - 9.64
     -

The capture clock did not move (260.25 ps at the flop in both), and the reference register's arrival moved by
0.9 ps. The loss is in the data path: the port's own delay fell from 16.70 to 11.27 ps, the hold buffer's from 28.62
to 24.16 ps and the port buffer's from 17.99 to 15.24 ps. The legalization moved ``hold14750`` by 1.6 um, too little
for that. The port net runs about 45 um south from the north edge and 30 um east to the skid buffer, and the repair
timed the nets that it had just changed on heavier parasitics than the global routes that they got afterwards. With
the placement estimate on the final database, the same endpoint reads 20.42 ps, close to the repair's 18.65 ps.
So on long port nets the repair's own view of a new hold buffer is about 5 to 10 ps slower than the global route.
The stage has no hold repair after its last global route, and none was added: the extracted hold of both endpoints
passed, and the block's worst hold at sign-off is a pass-through scan link.

What did not run
================

- The ECO's swaps and buffers, since the block met setup and hold on the ECO's extraction.
- The extracted hold loss by class was not measured on this run.
- The layout picture in the README is run 9's, which has the same DEF.
