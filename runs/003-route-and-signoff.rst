=======================================================
Run 3: detailed routing, GDS and the whole sign-off run
=======================================================

Run 3 takes the global-routed database of run 2 (RTL 119445e, flow of 00c96b4, ``scan_en`` buffered in the resize
stage) through detailed routing, fill and GDS with ``make final NUM_CORES=8``, and then runs ``make signoff``.

Detailed routing
----------------

The router needed 48 minutes for its first pass and about 47 for each of the next two, then converged quickly.
At 8 threads it used 7.8 cores on average and peaked at 24.2 GB.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
   * - 0
     - 25,443
     - 48
   * - 1
     - 4,236
     - 47
   * - 2
     - 3,161
     - 47
   * - 3
     - 107
     - 19
   * - 4
     - 4
     - 3
   * - 5 to 10
     - 3 to 1
     - about 1 each

The router left two markers of one M5 spacing rule between the ``core_clk`` and ``ring_clk`` pin shapes at the south
edge (x = 102.2 um), which the pin placer had put on neighbouring tracks.
Sign-off's own run of the router's checker on the final database found no marker (``routing`` passed).
Wire length is 515,296 um on M2 to M7 (M7 carries 2,568 um), with 735,626 vias.

The flow's final report, with OpenRCX parasitics, gave WNS -29.4 ps and TNS -364.1 ps at SS and hold +1.4 ps at FF,
on 67,789 standard cells and taps (9,664 um2, 56.7% of the core with the SRAMs).

.. image:: ../doc/images/routed.png

The picture is the final database, drawn by ``flow/layout_image.tcl``.

Own checks before sign-off
--------------------------

``scripts/clock_skew.sh`` on run 2's global-routed database (global-route parasitics) gave the first skew figures of
the block, and they miss the specification's 80 ps:

.. code-block:: text

   sinks             count      min      max     mean   spread
   flops             10015    310.3    451.4    388.3    141.0
   SRAM clk pins         8    378.7    521.0    460.1    142.3
   flops and SRAMs   10023    310.3    521.0    388.4    210.7
   CLOCK SKEW FAIL fast: core_clk skew 193.0 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics estimated

The four SRAMs of banks 0 and 1 share one leaf buffer at the end of a delay chain and see 463 to 472 ps of clock
slew at SS.
Run 4 (``runs/004-clock-balance.rst``) fixes both in the tree step, but the routed block of this run keeps the tree
of run 2.

Sign-off
--------

``make signoff NUM_CORES=14 RECORD=--record`` ran end to end on this database in 21 minutes of sign-off and 10 of own
checks, and exited with an error, as it must while a check fails.
That first run still had the pending rows of run 2 and ended FAIL on those rows.
It also found three faults that were not in the layout, and they were mended before the run that counts:

- The bench's vout sink took a beat offered at 1 ns from the all-ones start, before any reset had acted, so
  every gate-level run from all ones failed. The sink now holds ready low and judges nothing until a core reset has
  acted (``tb/tsu_tb_vector_sink.sv``). The random starts had passed already.
- ``fac_data[255:224]`` are unread by definition and are now listed under ``[[allow]]``.
- ``scan_out[8]`` is chain 8's last ring_clk flop and is timed against core_clk in func, where it carries no data.
  It is now listed as a crossing of scheme ``other`` in func.

``signoff run signoff/tsu.toml -j 10 --record`` on the same files then ended OPEN (commit ca2445f):

.. code-block:: text

   signoff 1.6d: tsu (block, asap7); logs in build/signoff/tsu
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  macros       7 of 7 items passed, 108 s
   PASS  crossings    7 of 7 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 232 s
   OPEN  electrical   10 of 13 items passed, 234 s
           fail slew/func/SS: 31 pins over; worst place10486/A 0.3671 ns (at most 0.32), place10485/A 0.3642 ns (at most 0.32)
           fail slew/shift/SS: 31 pins over; worst place10486/A 0.3671 ns (at most 0.32), place10485/A 0.3642 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[8], scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  slack        40 of 45 items passed, 238 s
           fail setup/func/SS: -0.02939 ns (at least 0), gather.head_q[1]$_SDFFE_PP0P_/QN to gather.retire_operand[18]$_DFF_P_/D; 35 of 20963 endpoints miss, by 0.3641 ns in all
           fail removal/shift/SS: -0.10059 ns (at least 0), core_rst_n to core_reset.release_stage[1]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.2533 ns in all
           fail removal/shift/TT: -0.078189 ns (at least 0), core_rst_n to core_reset.release_stage[1]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.1963 ns in all
           fail removal/shift/FF: -0.069109 ns (at least 0), core_rst_n to core_reset.release_stage[1]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.1706 ns in all
           fail hold/shift/FF: -0.00109 ns (at least 0), core_rst_n to writeback.have_lower_q$_SDFF_PP0_/D; 1 of 20960 endpoints miss, by 0.00109 ns in all
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 245 s
   PASS  bench        14 of 14 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 362 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 388 s
   PASS  power        4 of 4 items passed, 486 s
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 657 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
   PASS  gatesim      20 of 20 items passed, 776 s
   PASS  routing      6 of 6 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1168 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 38514 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  exceptions   3 of 3 items passed, 1531 s
   OPEN  clocks       13 of 16 items passed, 1532 s
           fail port_skew/func/SS/core_clk: 0.053144 ns (at most 0.05), pass_through.first_credit[0]$_DFF_P_/CLK at 0.4061, mean 0.353; 3 of 1868 port registers over
           fail slew/func/TT: 85.099 ps (at most 60), pass_through.first_credit[0]$_DFF_P_/CLK; 6 of 10099 pins over
           fail slew/shift/TT: 85.099 ps (at most 60), pass_through.first_credit[0]$_DFF_P_/CLK; 6 of 10099 pins over
   PASS  constrained  19 of 19 items passed, 1532 s
   PASS  sdc          21 of 21 items passed, 1535 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_rows_per_cycle=0.985 bench_cycles=8315 synth_cells=57398 die_area_um2=27821 core_area_um2=26945 cell_area_um2=9604.3 wire_length_um=5.153e+05 power_mw=67.258 period_ns=1 setup_slack_ns=
   SIGNOFF OPEN tsu (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses, with their causes as read from the reports:

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - cause
   * - setup, func, SS
     - -29.4 ps, 35 endpoints
     - the gather window's head pointer selecting the retire operand; the path was not among the worst at global
       route and lost about 29 ps to extraction
   * - removal, shift
     - -100.6 ps at SS, 4 endpoints
     - ``core_rst_n`` reaches the reset synchronizers' asynchronous flops with its input delay counted from a gated
       branch at 326 ps, while the tree builder clocks those flops through eleven delay buffers at 419 ps
   * - hold, shift, FF
     - -1.1 ps, 1 endpoint
     - ``core_rst_n`` into ``writeback.have_lower_q``
   * - port-register spread
     - 53.1 ps against 50
     - three of 1,868 port registers, the worst a pass-through credit flop clocked 53 ps after the mean
   * - clock slew, TT
     - 85.1 ps against 60 on 6 pins
     - six clock pins, the worst the same credit flop
   * - data slew, SS
     - 31 pins, worst 0.367 ns against 0.32
     - an x1 scan flop in ``gather.bank_read`` driving a net of seven loads, the worst two of them repair buffers
   * - port buffers
     - 5 scan ports
     - ``scan_in[8]`` and ``scan_out[0..3]`` are joined by the scan stitcher after the resize stage has buffered the
       ports
   * - skew (own script)
     - 176.3 ps at SS, 155.6 ps at FF
     - the tree builder's coarse balance of gated branches and the SRAMs' delay chain (run 4)

The own checks of ``make signoff`` on the final database:

.. code-block:: text

   PASS four-state
   FAIL skew (see build/tsu/own/skew.log)
   PASS slvt-share
   PASS layout-check
   PASS bad-inputs
   PASS scan-shift

   CLOCK SKEW FAIL slow: core_clk skew 176.3 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   CLOCK SKEW FAIL fast: core_clk skew 155.6 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics extracted
   SLVT SHARE PASS: 4.95% of 65725 standard cells are SLVT, limit 35%
   chain 0  core_clk  length 1251  inverted  flush 1251  bits 6256  mismatches 0  unknown 0  PASS
   chain 8  ring_clk  length 82  true  flush 82  bits 411  mismatches 0  unknown 0  PASS
   SCAN SHIFT PASS

Mean insertion delay on core_clk is 360.3 ps at SS and 213.7 ps at FF (extracted).
The block is flat, so no flat timing across a hierarchy was run.
DRC ran on 59 of the die's 294 windows, as sign-off samples them, and LVS traced metal and vias to the cells' pins
since the kit has no LVS deck.
The static IR drop of 0.66% feeds each rail over all 19 of its M9 pin shapes, which is the block's own share and
leaves the bump pattern to the chip.

Not done in this run: an ECO on the routed database for the setup, slew and port-buffer misses, and routing the
balanced tree of run 4.

