=====================
Run 12: release 1.3
=====================

Run 12 is ``make signoff RECORD=--record`` of a fresh clone of commit dd74d7c with an empty build folder, run to its
end as committed, with the Makefile's thread counts (4, and 12 for detailed routing and the ECO), and then
``signoff run signoff/tsu.toml --release -j 8`` on the same build into its own output folder.
Its flow is the power and area flow of ``runs/011-trials.rst``: the leaf plan, scan order by leaf, the pass-through
gate move, HB hold cells sized by ``flow/hold_trim.tcl`` with its slew guard, and the ECO's slew step.
It started at 01:12 and ``make signoff`` ended at 04:18 (3 h 6 min) with exit status 0.

Its placement database (``3_place.odb``) has the same MD5 sum as that of the rebuild of release 1.2 below, which
built commit 6ffdd7e at the same time: the flow is unchanged up to the tree step, so run 12 is release 1.2's
placement with the 1.3 tree, hold repair and ECO.

Trial 13g
=========

Trial 13g, the flow as committed at 8297c7a, was to be routed from its saved global-route database. That database
was lost with the machine's cache between sessions, together with run 10's and trial 13d's builds. Rebuilt from
release 1.2's placement, 13g is run 12 without the hold trim's slew guard (``flow/hold_trim.tcl``), and in run 12
the guard bound no cell: the global-route stage ended with the figures of 13g's global route in
``runs/011-trials.rst`` (2,891 hold cells, 2,176 of them made smaller, 220.3 um2, setup +40.30 ps, hold +11.33 ps).
Its detailed route also repeated the start of 13g's unfinished route (23,559 markers after the first pass, 7,627 at
80% of the second). So no separate 13g route was made: run 12 is the first finished route and sign-off of the
HB1xp67 to HB3xp67 hold cells, and it showed no defect of the committed flow (the route converged, the ECO fixed the
one load slew above its 95% step, and every sign-off group passed, ``record`` too in the release sign-off).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 11 min 29 s
     - 57,398 cells at synthesis
   * - tree (``4_1_cts``): leaf plan, scan order by leaf
     - 4 min 59 s
     -
   * - balance on global-route parasitics (``4_2_rebalance``)
     - 6 min 27 s
     -
   * - global route, repair and hold trim (``5_1_grt``)
     - 21 min 11 s
     - 2,891 hold cells, 2,176 made smaller (295.1 to 220.3 um2), setup +40.30 ps, hold +11.33 ps, 0 overflow
   * - detailed route, 12 threads
     - 60 min 40 s
     - 23,559, 3,598, 2,823, 84, 6, 4, 4, 10 and 0 markers after its passes, peak 25.6 GB
   * - ECO analysis, apply and check
     - 4 min 13 s
     - see below
   * - final stage and GDS
     - 5 min
     -
   * - ``signoff run signoff/tsu.toml -j 4 --record``
     - 27 min
     - ``SIGNOFF PASS``
   * - own checks, with the views built and read back inside the bad inputs
     - 44 min
     - every one passed
   * - ``signoff run signoff/tsu.toml --release -j 8 --out ...``, same build
     - 16 min 7 s
     - ``SIGNOFF PASS``
   * - ``make views``
     - 0 s
     - ``Nothing to be done``: the bad inputs had built them from this run's final database

The ECO stage's lines:

.. code-block:: text

   ECO before repair: setup 13.3 ps (0 endpoints below 0), hold 1.3 ps (0 endpoints below 0)
   ECO slew swap: place10120 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, worst load slew 307.8 to 292.6 ps
   ECO slew swaps: 1 swaps on 1 drivers of loads above 304.0 ps
   ECO hold swaps, round 1: 0 swaps, 1 endpoints below 4.0 ps at the start
   ECO: 1 threshold-voltage swaps, 0 buffers added, 0 pins moved to another net
   ECO apply: 1 cells swapped, no cell added
   ECO after patch, extracted: setup 13.3 ps (0 endpoints below 0), hold 1.3 ps (0 endpoints below 0)

The slew step swapped the one driver whose loads read more than 95% of the 320 ps limit. The hold step found one
endpoint under its 4 ps aim (the scan link at +1.3 ps, below) and no swap that kept setup, so it left it; hold passes
at sign-off with +1.3 ps.

Sign-off
========

``make signoff``'s own sign-off:

.. code-block:: text

   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not judged in a run that writes the record. It wrote 15 figures to ``runs/signoff.csv``. Ten are
unchanged from release 1.2 (``bench_cycles`` 8315, ``bench_rows_per_cycle`` 0.985, ``core_area_um2`` 26945.2,
``die_area_um2`` 27820.7, ``excepted_endpoints`` 130, ``exceptions`` 11, ``max_delays_ns`` 1, ``period_ns`` 1,
``synth_cells`` 57398, ``timed_endpoints`` 43196), and five moved:

.. code-block:: text

   cell_area_um2    9717.09  -> 9193.65
   hold_slack_ns    0.004061 -> 0.001313
   power_mw         68.1949  -> 63.2246
   setup_slack_ns   0.021118 -> 0.013308
   wire_length_um   516336   -> 509407

The release sign-off on the same build, into its own output folder:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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

   CLOCK SKEW PASS slow: core_clk skew 53.5 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   CLOCK SKEW PASS fast: core_clk skew 32.5 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   SLVT SHARE PASS: 4.55% of 61770 standard cells are SLVT, limit 35%
   15 passed, 0 failed                                   (layout check)

Release 1.2 against 1.3
=======================

Release 1.2's figures are run 10's (``runs/010-release.rst``), except the hold cells by class and the clock plan,
which were read this session on the global-route database of the rebuild of 6ffdd7e below; that rebuild repeated
run 10's global-route stage (6,351 hold buffers, setup +41.63 ps, hold +9.64 ps). Sign-off figures are from
``signoff run --record`` on the extracted final layout; hold cells from ``scripts/hold_buffers.tcl``; skew at SS and
FF from ``make skew``; the SLVT share from ``make slvt-share``.

.. list-table::
   :header-rows: 1

   * - target of 1.3
     - aim
     - release 1.2 (run 10)
     - release 1.3 (run 12)
   * - clock network power, sign-off ``clock_power_mw``
     - at most 7.5 mW
     - 10.58 mW
     - 6.55 mW
   * - hold-fix cells at global route
     - at most 3,200 cells and 235 um2
     - 6,351 BUFx2, 463.0 um2
     - 2,891 HB1xp67 to HB4xp67, 220.3 um2
   * - of them: SRAM inputs
     -
     - 4, 0.3 um2
     - 0
   * - scan links
     -
     - 991, 72.2 um2
     - 380, 27.0 um2
   * - pass-through
     -
     - 1,034, 75.4 um2
     - 229, 18.5 um2
   * - input ports
     -
     - 2,147, 156.5 um2
     - 914, 84.4 um2
   * - func paths
     -
     - 2,175, 158.6 um2
     - 1,368, 90.4 um2
   * - total power on the workload at TT, sign-off ``power_mw``
     - at most 65.5 mW
     - 68.19 mW
     - 63.22 mW
   * - standard-cell area, sign-off ``cell_area_um2``
     - at most 9,450 um2
     - 9,717.1 um2
     - 9,193.7 um2
   * - setup at SS (30 ps uncertainty, 5% OCV)
     - at least 0
     - +21.1 ps
     - +13.3 ps
   * - hold at FF (8 ps uncertainty), func and shift
     - at least 0
     - +4.1 ps
     - +1.3 ps
   * - core_clk skew at SS, FF (``make skew``)
     - at most 80 ps
     - 55.2 ps, 33.5 ps
     - 53.5 ps, 32.5 ps
   * - sign-off clock skew
     - at most 80 ps
     - 52.8 ps
     - 52.6 ps
   * - clock slew at TT
     - at most 60 ps
     - 45.1 ps
     - 45.2 ps
   * - port-register spread
     - at most 50 ps
     - 24.3 ps
     - 27.8 ps
   * - SLVT share of standard cells
     - at most 35%
     - 4.97% of 66,678
     - 4.55% of 61,770
   * - sustained throughput on the workload
     - at least 0.75 rows per cycle
     - 0.985 (8,315 cycles)
     - 0.985 (8,315 cycles)

Other sign-off figures of run 12: wire length 509,407 um (516,336 in run 10), 707,911 vias (738,810), 0 router
markers, utilization 55.2% (57.1%), static IR drop 0.72% (5.02 mV; 5.07 mV in run 10), sequential power 9.75 mW,
combinational 8.28 mW, SRAMs 38.64 mW.

Clock plan
==========

``scripts/clock_leaf_sizes.tcl`` on the global-route databases (run 12's final database gives the same figures),
and the insertion delay of ``make skew`` (nominal, from the clock pin with the SDC's BUFx4 driver, extracted) and of
sign-off's mean core_clk arrival:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 (run 12)
   * - leaf buffers
     - 1,189 (1,181 BUFx12, 8 BUFx4)
     - 611 (229 BUFx4, 225 BUFx6f, 63 BUFx8, 79 BUFx10, 15 BUFx12)
   * - sinks per leaf, min / mean / max
     - 1 / 8.4 / 23
     - 1 / 16.4 / 32
   * - dummy loads
     - 865
     - 0
   * - tree buffers and inverters, leaves included
     - 1,857 and the 865 dummy loads
     - 1,280
   * - clock gates, register and SRAM clock pins
     - 172, 10,023
     - 172, 10,023
   * - insertion delay at SS, flops min / mean / max (``make skew``)
     - 396.9 mean
     - 368.3 / 396.9 / 421.8
   * - insertion delay at FF, flops min / mean / max (``make skew``)
     - 235.4 mean
     - 218.2 / 234.2 / 250.7
   * - sign-off mean core_clk arrival at SS, FF
     - 389.1, 231.4
     - 390.1, 230.8

The insertion delay of about 390 ps at SS is the tree's depth (root buffers, the first balance's delay buffers and
the second balance's BUFx4 chains ahead of the gates); the 1.3 job did not change it.

Hold at FF by class
===================

``scripts/hold_classes.tcl`` read every endpoint at FF on run 12's global-route database (the stage's estimate) and
on its final database with sign-off's FF extraction. Among endpoints under 40 ps at global route, the largest loss
from the estimate to extraction was 26.4 ps at a scan link (``vin_skid.tail_q[59]`` SI, 35.1 to 8.7 ps), 14.6 ps at
an SRAM input, 13.6 ps at an input port, 12.8 ps on the pass-through and 11.4 ps on a func path; the 99th
percentiles were 3.6, 14.1, 13.3, 9.1 and 6.8 ps. The worst extracted endpoint is the scan link
``store.write_bank_q[3]`` to ``front.count_q[3]`` SI: 11.69 ps at global route, just under the 12 ps that the repair
works to (no repair follows the stage's last global route), and +1.31 ps extracted. It has no hold cell; its capture
flop is clocked 29.7 ps after the launch flop at FF. The worst of the other classes: func +5.6 ps, SRAM input +5.1 ps,
pass-through +8.3 ps, input port +8.3 ps.

Setup trace
===========

Release 1.2 signed off at +21.1 ps, trial 13d at +10.4 ps and run 12 at +13.3 ps, all at SS with 30 ps of
uncertainty and 5% OCV. The comparisons below use ``scripts/setup_paths.tcl`` (every endpoint's worst setup path
with launch, data and capture times), ``scripts/setup_compare.py`` (two runs' worst endpoints side by side) and
``scripts/path_wires.tcl`` (each net of a path with its routed length, vias and layers against its box).

**Not a shift of the distribution.** On the routed and extracted databases of run 10 and trial 13d (read in the
session before run 12, on builds that were lost with the cache), the 200 worst endpoints had:

.. list-table::
   :header-rows: 1

   * - run
     - worst
     - 10th
     - 50th
     - 200th
     - mean of 200 (ps)
   * - run 10
     - 21.1
     - 45.6
     - 65.2
     - 85.3
     - 71.0
   * - trial 13d
     - 10.4
     - 39.6
     - 65.1
     - 86.7
     - 71.7

121 endpoints were in both lists, and the median change of 13d's 200 worst against run 10 was -3.0 ps (-1.5 ps over
all 20,963 endpoints). So the loss is a tail of a few paths, not the whole distribution. At global route, on this
session's builds:

.. list-table::
   :header-rows: 1

   * - global route
     - worst
     - 10th
     - 50th
     - 200th
     - mean of 200 (ps)
   * - rebuild of release 1.2
     - 41.6
     - 47.4
     - 57.2
     - 77.2
     - 64.2
   * - run 12
     - 40.3
     - 48.6
     - 57.8
     - 72.8
     - 61.9

131 endpoints in both lists, median change -9.0 ps over the 177 of run 12's 200 worst that the rebuild also lists.
At global route the repair works every path up to its 40 ps aim, so both runs' worst lie just above it; run 12's
200 worst lie closer to the aim (200th 72.8 against 77.2 ps). Why the middle of the list moved was not traced.

The rebuild of 1.2 was then routed (12 threads, the markers of run 10 after every pass: 24,545, 3,946, 3,016, 93,
5, 5, 0), passed the ECO unchanged and read +21.118 ps of setup and +4.061 ps of hold in ``signoff run --only
parasitics,slack``, run 10's figures. Its 200 worst endpoints on sign-off's SS extraction against run 12's:

.. list-table::
   :header-rows: 1

   * - routed, sign-off extraction
     - worst
     - 10th
     - 50th
     - 200th
     - mean of 200 (ps)
   * - rebuild of release 1.2
     - 21.1
     - 45.6
     - 65.2
     - 85.3
     - 71.0
   * - run 12
     - 13.3
     - 41.8
     - 67.5
     - 87.1
     - 72.9

129 endpoints in both lists, median change -3.6 ps over the 163 of run 12's 200 worst that the rebuild lists. The
rebuild's figures equal those read on run 10 itself. The worst endpoints of run 12 against the rebuild:

.. code-block:: text

   endpoint                                   slack  change  launch  data   capture (changes in ps)
   gather.entry[3].row.static_gate.icg/ENA    13.3   not among the rebuild's paths (+118.8 there)
   gather.retire_value[51]$_DFF_P_/D          13.6   -7.6    +1.7   +14.9  +7.0
   gather.retire_value[54]$_DFF_P_/D          22.1   -3.5    +1.7   +14.7  +8.8
   gather.entry[3].row.flag_gate.icg/ENA      27.7   not among the rebuild's paths
   store.sram.buf1_bank3/addr_in[1]           29.2   not among the rebuild's paths
   gather.retire_value[59]$_DFF_P_/D          30.8   -16.5   +1.7   +17.4  +1.0
   gather.retire_value[63]$_DFF_P_/D          34.4   -19.1   +0.5   +8.6   +0.8

Every ``retire_value`` endpoint from ``head_q[2]`` takes 9 to 18 ps more data delay, the same select nets.

**The worst path.** ``gather.head_q[2]`` to ``gather.retire_value[51]`` is the worst path of release 1.2 and of 13d
and the second worst of run 12 (+13.55 ps). Its select runs from ``head_q[2]`` through a chain of six placement
buffers (``place9709``, ``place9706``, ``place9705``, ``place9704`` BUFx3, ``place9703``, ``place9702``, each a
BUFx5 but the one, with 33 to 56 loads each) to an OA22 and a NAND2. The same cells are on it in all three runs.
In run 12, per ``scripts/path_wires.tcl`` on sign-off's SS extraction:

.. code-block:: text

   NET net9708 driver place9709 BUFx5 at (56.75, 70.47) fanout 33 box 57.35 um wire 114.43 um vias 178 layers M1-M5
   NET net9705 driver place9706 BUFx5 at (61.24, 70.20) fanout 34 box 51.60 um wire 104.56 um vias 207 layers M1-M6
   NET net9704 driver place9705 BUFx5 at (93.04, 69.66) fanout 44 box 53.18 um wire 144.02 um vias 271 layers M1-M6
   NET net9703 driver place9704 BUFx3 at (131.11, 64.53) fanout 34 box 39.49 um wire 81.92 um vias 170 layers M1-M6
   NET net9702 driver place9703 BUFx5 at (131.98, 72.09) fanout 56 box 46.58 um wire 119.05 um vias 250 layers M1-M6
   NET net9701 driver place9702 BUFx5 at (153.58, 82.35) fanout 55 box 36.41 um wire 105.11 um vias 232 layers M1-M5

Each net's wire is two to three times its box, the same ratio along the whole chain, so no net stands out as a
detour. The arrival at ``place9702``'s output is the same in run 10 and 13d (1,149.3 and 1,148.9 ps,
session before run 12). The loss is on ``net9701``, the last select net: in run 10 its wire delay to
``_64466_/A1`` was 20.8 ps with 113.7 ps of slew there; in 13d 36.8 ps with 144.2 ps; in run 12 40.6 ps with
152.3 ps, and the OA22 after it is 4 to 5 ps slower on the worse slew. The net's routed length hardly changed (103.4
um in run 10 and its rebuild, 106.1 um in 13d, 105.1 um in run 12), but its driver moved from (153.58, 81.54) in
run 10 to (153.58, 82.35), one row, the OA22 ``_64466_`` from (139.48, 81.27) to (139.91, 81.54), and several other
loads by less than a micron. Run 12 routes it on M1 to M5 where the rebuild of 1.2 uses M1 to M4. The
cells on the path are the same and were not resized, so these moves come from the legalizations after the 1.3 tree
(611 leaves placed where run 10 had 1,189 and 865 dummy loads) and after its far smaller hold repair. With the
net's length within 3% and the wire delay to one load doubled, the change is in the shape of the net's tree, in
which branch ``_64466_`` hangs on; the tree itself was not drawn.

The global route saw the same: ``retire_value[51]`` read +57.74 ps at global route in the rebuild of 1.2 and
+51.12 ps in run 12, with the wire delay to ``_64466_/A1`` at 18.2 and 34.6 ps (the latter pair read in the session
before run 12 on run 10's and 13d's databases). Both ended above the repair's 40 ps aim, so neither was repaired.

**The global route's optimism on these nets.** From global route to extraction the path lost 36.6 ps in run 10 and
37.6 ps in run 12 (+51.12 to +13.55 ps). The other new path of run 12, ``gather.entry[2].row.complete`` to the
enable of ``gather.entry[3].row.static_gate`` (the worst, +13.31 ps), read +44.29 ps at global route and lost
31.0 ps; in run 10 the same endpoint had six SLVT cells from the repair and signed off at +118.8 ps, while in run 12
(and 13d) it sat at 44.3 ps, above the aim, and kept L and R cells. Its last net, ``net8399`` from ``place8400``
(BUFx2, 11 loads, 75.9 um of wire on a 69.4 um box), adds 28.8 ps of wire delay at 173.4 ps of slew.

**Congestion is not the cause.** Around ``net9701`` (its route guides' box grown by 5 um, 736 um2), the global route
of 13d was less crowded than run 10's on every layer (M2 13.96 against 14.95, M3 10.54 against 10.64, M4 7.10
against 7.35 um of guide per um2), with 2,796 against 3,193 nets crossing and 59.9% against 64.5% of the area in
cells, and neither overflowed (session before run 12).

**Cause.** The setup loss of 1.3 against 1.2 is in two paths whose data run through long select nets of 33 to 56
loads: the legalizations after the 1.3 tree and hold repair moved a select net's driver by one row and its loads by less
than a micron, which lengthened the wire to the worst load, and the global route, on which
the setup repair works to 40 ps, reads such nets 30 to 38 ps faster than extraction in both releases. A path that
ends global route just above 40 ps therefore signs off at 10 to 15 ps. No repair, leaf buffer or hold cell is on
the path; it is not congestion. Fixes that follow (for the next job, since run 12 was past its route when the
trace ended): a larger setup aim at global route for paths through nets of more than about 30 loads, or a
fanout limit on the placement repair's buffer trees for such selects. Neither has been tried on a routed trial.

What did not run
================

- Trial 13g's own route, whose database was lost (see above); run 12 stands for it.
- The ECO's buffer step, since the block met hold on the ECO's extraction.
- A routed trial of either setup fix named in the trace.
- The repeated-read fix and the SRAM clock gates, which are held out of 1.3 (``runs/sram-activity.rst``).
- The class margins (12, 23 and 14 ps) were not changed; the losses above were read after the run and are not fed
  back.
