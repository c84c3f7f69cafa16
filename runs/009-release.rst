====================
Run 9: release 1.2
====================

Run 9 is ``make signoff RECORD=--record`` of a fresh clone of commit e96c44f with an empty build folder, run to its
end as committed, with the Makefile's thread counts (4, and 12 for detailed routing and the ECO), on this machine.
It started at 05:49 and ended at 09:02 (3 h 13 min). The trials and diagnosis that shaped its flow are in
``runs/009-third-round.rst``.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 14 min
     - 57,398 cells at synthesis
   * - tree (``4_1_cts``), setup repair only
     - 6 min 5 s
     - skew 75.7 ps at SS, 51.5 ps at FF (``scripts/clock_skew.sh``, placement estimate)
   * - balance on global-route parasitics (``4_2_rebalance``)
     - 7 min
     - spread 88.0 to 58.9 ps in its own session, 69 leaves moved up, 13 delay buffers
   * - global route and repair (``5_1_grt``)
     - 43 min 3 s
     - setup +41.6 ps, hold +9.6 ps, 0 overflow, 6,351 hold buffers; skew 44.6 ps at SS, 29.7 ps at FF
   * - detailed route, 12 threads
     - 58 min 21 s
     - 0 markers after the last pass (24,545 after pass 0), peak 26.2 GB
   * - ECO analysis
     - 3 min
     - ``ECO before repair: setup 21.1 ps (0 endpoints below 0), hold 4.1 ps (0 endpoints below 0)``, so
       ``ECO: no setup or hold miss, database unchanged``
   * - ECO apply and check
     - 2 min
     - ``ECO apply: 0 cells swapped, no cell added``; the check session's extraction read the same
   * - final stage and GDS
     - 4 min
     -
   * - sign-off, ``signoff run signoff/tsu.toml -j 4 --record``
     - about 23 min
     - verdict below
   * - own checks and views
     - 31 min
     - every one passed

The global route reproduced trial 9a's database at the tree and the balance (the same spread before and after, the
same moves); its repair differs from 9a's, since the SRAM pins now keep their setup uncertainty: it found 28
endpoints below the 40 ps setup margin (9a: 3), all SRAM address inputs, and mended them with 24 threshold-voltage
swaps and 17 buffers. ``scripts/setup_paths.tcl`` on the global-route database read +41.63 ps, equal to the flow's
report, with the worst SRAM address input at +42.25 ps.

Sign-off
========

The sign-off passed every group but one, and that one failed on the pending list itself:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 401 s
           fail pending/*: nothing fails under the pending row tsu:slack: remove the row
   SIGNOFF FAIL tsu (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` therefore ended with exit 2 after the own checks. The row stood in ``signoff/pending`` from run 8.
Commit 3023a19 removed both pending rows (slack and skew), and commit e451449 wrote this run's recorded figures
into ``runs/signoff.csv``. ``signoff run signoff/tsu.toml --release -j 8`` then ran on the same build folder from
e451449, whose flow inputs are those of e96c44f (the commits between change only ``doc/``, ``runs/`` and
``signoff/pending``), in 15 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 145 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed: lock, placement, size, structure, grid, design, equiv, macros, rtl, electrical, parasitics,
slack, corners, crossings, lvs, bench, coverage, power, gatesim, ir (VDD 5.07 mV, VSS 4.35 mV), exceptions, clocks,
constrained, sdc, routing, drc, mutants, goals and record. A first try with ``--record`` as well stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``) and judged
nothing.

Figures of the sign-off (``runs/signoff.csv``, ``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (release 1.1)
     - run 9
   * - setup at SS (ps)
     - +6.4
     - +21.1 (``gather.head_q[2]`` to ``gather.retire_value[51]``)
   * - hold at FF (ps), endpoints below 0
     - -7.6, 21
     - +4.1, 0 (``pass_through.bus_out_data[488]`` to ``pass_through.first_data[3]``)
   * - core_clk skew, own script, SS / FF (ps)
     - 82.7 / 41.4
     - 55.2 / 33.5
   * - sign-off clock skew, clock slew at TT, port-register spread (ps)
     - 78.7, 53.2, 22.2
     - 52.8, 45.1, 24.3
   * - hold buffers at global route, SRAM / scan / pass-through / input port / func
     - 5,383: 6 / 824 / 865 / 1,842 / 1,846
     - 6,351: 4 / 991 / 1,034 / 2,147 / 2,175
   * - standard cells in the final database
     - 65,701
     - 66,678
   * - cell area, utilization
     - 9,644.84 um2
     - 9,717.09 um2, 57.1%
   * - wire length, vias
     - 515,019 um
     - 516,336 um, 738,810
   * - power on the workload at TT, IR drop
     - 68.0 mW, 0.72%
     - 68.2 mW, 0.72% (5.07 mV)

Skew of the third attempt
=========================

.. list-table:: core_clk skew by ``scripts/clock_skew.sh``, SS / FF (ps)
   :header-rows: 1

   * - stage
     - parasitics
     - run 8
     - run 9
   * - tree step (``4_1_cts.odb``)
     - placement, clock wires on M5
     - 75.7 / 51.5
     - 75.7 / 51.5
   * - global route (``5_1_grt.odb``)
     - global route
     - 78.9 / 39.5
     - 44.6 / 29.7
   * - final
     - extracted
     - 82.7 / 41.4
     - 55.2 / 33.5

At global route the attempt was judged against 80 - 3.8 = 76.2 ps, run 8's shift from global route to extraction.
Run 9 moved by +10.6 ps at SS from global route to extraction, more than run 8's +3.8 and run 6b's -1.9, and ended
at 55.2 ps. The earliest and latest sinks at SS were 374.9 and 430.1 ps; the SRAM clock pins, 388.9 to 406.5 ps,
lie inside the flops' range.

Own checks
==========

From ``make signoff``'s own-check loop:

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

The bad inputs include the new class-margin case, caught on this run's global-route database:
``hold margins: pass_through.bus_out_data[62]$_DFF_P_/SI fell by 331.36 ps, not 2.00``.
The views were built inside the bad inputs from this run's final database and read back (``runs/views-readback-run9.rst``).

What did not run
================

- The ECO's swaps and buffers: the routed block met setup and hold on the ECO's extraction, so the stage wrote the
  routed database unchanged. Its swap and reroute paths were shown on run 8's database only
  (``runs/009-third-round.rst``).
- The extracted hold loss by class was not measured on this run.
- The bad input of the SRAM setup check (``tests/cases/hold_margins_sram_setup.tcl``) was added after the release
  commit; it ran by hand on this run's global-route database and was caught (``doc/checks.rst``).
- The layout picture (``doc/images/routed.png``) was drawn by ``flow/layout_image.tcl`` from this run's final database
  by hand, not by ``make routed-image``.
