===================
Run 8: release 1.1
===================

Run 8 is ``make signoff`` of a fresh clone of the repository with an empty build folder and the Makefile's default
thread counts (4, and 12 for detailed routing and the ECO), on this machine.
It began as ``make global-route`` of commit 0bcb510 and went on with ``make signoff RECORD=--record`` once the other
detailed route on the machine (run 7a's) had ended, since both would not fit in memory.
The ECO stage of that commit stopped (below), and ``make signoff`` went on in the same build folder from commit
afb0175, which differs from 0bcb510 only in ``flow/eco.tcl``, ``flow/eco_apply.tcl`` and ``flow/eco_check.tcl``, so
only the ECO stage and the stages after it ran again.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 12 min
     - 57,398 cells at synthesis
   * - tree (``4_1_cts``)
     - 4 min 24 s
     - balance after the tree: 236 delay buffers
   * - balance on global-route parasitics (``4_2_rebalance``)
     - 7 min
     - 86 leaves moved up, 15 delay buffers, 14 nets left without loads
   * - global route and repair (``5_1_grt``)
     - 10 min 57 s
     - setup +41.5 ps, hold +8.3 ps, 0 overflow, 67,765 standard cells; skew 78.9 ps at SS, 39.5 ps at FF
   * - detailed route, 12 threads
     - 57 min 48 s
     - 0 markers after pass 4 (24,353 after pass 0), peak 26.3 GB
   * - ECO analysis, commit 0bcb510
     - 2 min
     - setup +6.4 ps, hold -8.7 ps on 32 endpoints, 76 buffers planned
   * - ECO apply, commit 0bcb510
     - 15 min
     - stopped in the router's first pass: ``[ERROR DRT-1231] Pin gather.retire_operand\[120\]$_DFF_P_/SE does
       not have access point``
   * - ECO analysis, commit afb0175
     - 2 min
     - setup +6.4 ps, hold -7.6 ps on 21 endpoints, 47 buffers planned
   * - ECO apply, commit afb0175
     - 24 min, stopped
     - the router stopped twice with DRT-1231 (``retire_operand[120]`` SE, then ``gather.entry[0].row.bank_q[10]``
       SE), each time about 8 minutes into its first pass; after each stop the script freed that net's wires and
       routed again, and the third route was stopped by hand at 10% of its first pass
   * - final stage and GDS, unpatched routed database
     - 4 min
     - ``5_route.odb`` copied from ``5_3_fillcell.odb`` by hand, as the ECO stage does when it has nothing to patch

The first analysis read the SDC before the SPEF, so the port budgets came from arrivals without wires and the
input-port hold read about 1 ps worse than sign-off's order gives. The router's stop is a known trap of an ECO route
on a routed block: a pin next to a new buffer loses its access point. Commit afb0175 reads the SDC after the SPEF and
frees the wires of such a pin's net and routes again.
Each stop cost a router start and a part of its first pass, and the pins were on the scan-enable nets of flops that
no new buffer touched, so the stops did not look like ending soon. With about 90 minutes of the session left for the
sign-off, the own checks and the records, the ECO was given up and the routed database went to sign-off unpatched,
so run 8 carries the hold misses that the ECO had found (-7.6 ps on 21 endpoints in func at FF).
The sign-off and the own checks then ran by hand in the release checkout, at 6 and 3 threads side by side, in place
of ``make signoff``'s sequence at 4, to fit the session.

Sign-off
========

``signoff run signoff/tsu.toml -j 6 --record`` on run 8's final database took 19 minutes.

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 307 s
           fail hold/func/FF: -0.007597 ns (at least 0), fac_data[220] to fac_skid.out_data[220]$_DFF_P_/D; 21 of 20960
                endpoints miss, by 0.04786 ns in all
           fail hold/shift/FF: -0.007597 ns (at least 0), fac_data[220] to fac_skid.out_data[220]$_DFF_P_/D; 21 of
                20932 endpoints miss, by 0.04786 ns in all
   PASS  clocks       16 of 16 items passed, 1021 s
   PASS  electrical   13 of 13 items passed, 302 s
   PASS  routing      6 of 6 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  ir           2 of 2 items passed, 857 s
   SIGNOFF OPEN tsu (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed (lock, placement, size, structure, grid, design, equivalence, coverage, parasitics, corners,
bench, RTL, macros, crossings, power, gate-level simulation, exceptions, constrained, SDC, mutants, goals).
The 21 hold misses are 19 input-port endpoints (the factor skid buffer's flops behind ``fac_data``), one pass-through
stage-1 flop and one scan link from ``scan_in[3]``, by ``scripts/hold_classes.tcl`` on the same extraction.
Setup at SS fell from run 6b's +30.6 ps to +6.4 ps. The scan flops are no longer sized and the SRAM inputs carry
more hold buffers; the path was not read in this session.

.. list-table:: Run 6b against run 8 (extracted, sign-off unless named)
   :header-rows: 1

   * - figure
     - run 6b
     - run 8
   * - setup at SS (ps)
     - +30.6
     - +6.4
   * - hold at FF (ps), endpoints below 0
     - -5.8, 4 (SRAM inputs)
     - -7.6, 21 (input ports)
   * - core_clk skew, own script, SS / FF (ps)
     - 89.2 / 52.9
     - 82.7 / 41.4
   * - clock slew at TT, port-register spread (ps)
     - 53.6, 38.8
     - 53.2, 22.2
   * - hold buffers at global route (``scripts/hold_buffers.tcl``), SRAM / scan / pass-through / input port / func
     - 6,015: 9 / 740 / 1,105 / 1,839 / 2,322
     - 5,383: 6 / 824 / 865 / 1,842 / 1,846
   * - standard cells in the final database
     - 66,294
     - 65,701
   * - power on the workload (mW), IR drop
     - 68.1, 0.60%
     - 68.0, 0.72%

Skew from the tree step to extraction
=====================================

.. list-table:: core_clk skew by ``scripts/clock_skew.sh``, SS / FF (ps)
   :header-rows: 1

   * - stage
     - parasitics
     - run 6b (run 7a's rebuild before routing)
     - run 8
   * - tree step (``4_1_cts.odb``)
     - placement, clock wires on M5
     - 83.5 / 54.3
     - 75.7 / 51.5
   * - global route (``5_1_grt.odb``)
     - global route
     - 91.1 / 60.0
     - 78.9 / 39.5
   * - final
     - extracted
     - 89.2 / 52.9
     - 82.7 / 41.4

From global route to extraction the skew at SS moved by -1.9 ps in run 6b and +3.8 ps in run 8, so a skew read at
global route needs about 4 ps of margin against the 80 ps limit, and run 8's 78.9 ps had 1.1.
From the tree step to global route run 6b lost 7.6 ps, which the second balance was made to take back; run 8's balance
session read 88.4 ps of spread before its edits and 85.5 after (both in its own session, slow corner with both
corners loaded), and the global-route stage then read 78.9 ps.
Trial 7x3, which repairs hold only after the balance, read 46.7 ps at global route from the same flow's placement,
so the tree step's repair and the detailed placement after it are the likeliest cause of run 8's late window branch.
That was not traced further, and 7x3 was not routed.

Own checks
==========

``make own-checks NUM_CORES=3`` ran beside the sign-off.

.. code-block:: text

   PASS four-state
   PASS four-state-netlist
   PASS window-gates
   PASS operand-arrival
   FAIL skew
   PASS slvt-share
   FAIL layout-check
   FAIL bad-inputs
   PASS scan-shift

   CLOCK SKEW FAIL slow: core_clk skew 82.7 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   CLOCK SKEW PASS fast: core_clk skew 41.4 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   SLVT SHARE PASS: 5.00% of 65701 standard cells are SLVT, limit 35%

The skew miss is real (``signoff/pending``). The latest flops are a window entry's slot-0 operand registers at
455.0 ps, behind a gated branch that the balance left late, and the earliest are pass-through stage-2 flops at
372.4 ps, which the balance aims ahead as port registers.
The other two failures were faults of the checks:

- ``layout-check`` found chain 8 "broken after 82 flops": its walk followed a scan link through at most eight
  buffers, and run 8 has eight between chain 8's last flop and its scan_out buffer (four hold and three wire
  buffers). The walk now goes 32 deep, and the check passes 15 of 15 on the same database; the scan-shift simulation
  had shifted all nine chains.
- ``bad-inputs`` failed on its first case: the skew bad input was built on ``4_cts.odb``, which the balance session
  now leaves with route guides, and the skew script stopped on them (EST-0005) rather than on the late SRAM. The
  expect-failure wrapper reported it (``BAD INPUT NOT CAUGHT: the check failed (exit 1) but printed no line
  matching ...``). The case now starts from the tree step's ``4_1_cts.odb``.

Commit 2b7bb4e holds both fixes, and ``make bad-inputs`` and ``make layout-check`` ran again from it on the same
build:

.. code-block:: text

   make bad-inputs (exit 0), the line each bad input was caught on:
     CLOCK SKEW FAIL slow: core_clk skew 205.7 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics estimated
     SLVT SHARE FAIL: 39.32% of 65701 standard cells are SLVT, limit 35%
     chain 3  core_clk  length 1252  true  flush 1251  bits 6261  mismatches 4431  unknown 0  FAIL
     test.workload: ERROR 1564000 ps: window entry 2: flag gate enable 1, expected 0 (...)
     test.workload: ERROR 1570000 ps: operand arrival: conflict-free operand in entry 1 slot 0 arrived 7 cycles ...
     FAIL supply connections: 1180 cell or SRAM supply pins off the VDD and VSS nets
     VIEWS FAIL constraints: 1 register clock pins get no clock arrival in func, for example ...
     VIEWS FAIL layout: net VDD has an M9 shape outside the supply pins, so M9 can't be left open
     VIEWS FAIL: no ICG fall-arc condition found in .../asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
     VIEWS FAIL model read-back: func/FF output min vout_data[40]: 5.00 ps later than flat timing (model 47.21, ...)
     BAD INPUT NOT CAUGHT: the check failed (exit 1) but printed no line matching '^CLOCK SKEW FAIL slow: ...'
   make layout-check: 15 passed, 0 failed

The last line is the wrapper's own bad input, a check that fails for another reason than the one asked for.

``make views`` ran inside ``make bad-inputs`` and read every view back (``runs/views-readback-run8.rst``).
``signoff run --release`` was not run, since items are open.
