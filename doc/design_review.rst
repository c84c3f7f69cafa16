=============
Design review
=============

The plan of Sundsvall-TSU, now the specification, was reviewed before design work by working concrete cases through
it and recomputing its budgets.
Only faults that could be shown with a failing case were kept.
The table gives each one with its severity, the fix or the reason for none, and the testbench run or flow run that
covers it.
Rows 12 to 15 come from a second review of the fixed plan, and their fixes are rules of the specification.
Rows 16 to 19 come from the sign-off run of the first routed block (run 3) and its mutant run, and review the fixes
that changed a rule of the specification or the structure of the clock tree.
Rows 20 to 23 come from run 6b's sign-off and the trials of run 7 (``runs/007-second-round.rst``), and review the
changes to the flow's structure that followed.
Rows 24 to 28 come from run 8's sign-off and the trials of run 9 (``runs/009-third-round.rst``).
Rows 29 to 34 come from the power and area of release 1.2 and the trials of run 11 (``runs/011-trials.rst``).
Rows 35 to 37 come from run 12, the release run of 1.3 (``runs/012-release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - An XOR bank map put two words of a row on one bank in a quarter of the workload's rows. Row 18 read x[17]
       (word 8) and x[2] (word 1), both on bank 1. The model gave 0.914 rows per cycle without a bypass and the plan's
       own estimate was 0.826, so the margin rested on the longest gather path.
     - medium
     - The bank is (j[2:1] + 2*j[4] + 3*j[9:8]) mod 4 with address j[10:3]. No row of the lower or upper workload has
       two words on one bank, and the model gives 1.00 rows per cycle at four rows in flight with a four-cycle window
       and no bypass.
     - Model count of same-bank words per workload row (zero). ``+test=workload`` (FIGURE rows_per_cycle at least
       0.75). ``+test=conflicts`` (rows on distinct banks at one row per cycle).
   * - 2
     - The hold froze the port registers it waits on. A starved hold also held the input skid buffer and its ready,
       so the late beat was never taken and the hold never ended. A drop of vout_ready held the vout register and
       its valid, and one word went out twice.
     - medium
     - The hold covers the front register inward. The input skid buffers with their ready flops, and a two-entry vout
       buffer, follow their own handshakes.
     - ``+test=upper_stalls`` (a one-cycle gap on each input stream and a one-cycle drop of vout_ready, checked beat
       by beat against the model).
   * - 3
     - A vout stall reached the pipeline a cycle late. With the ready registered ahead of the hold decode, the vout
       register loaded word W1 over the unsent W0.
     - high
     - The two-entry vout buffer of row 2, with the output-stall flag taken from its fill level.
     - ``+test=upper_stalls`` (vout_ready falls in the cycle in which a new word arrives, in the last sweep, and every
       word is checked once).
   * - 4
     - A core reset alone left the start request up. After the reset the core ran the abandoned job again or waited
       for vin forever. With both resets at minimum length just after a start, the core could start a job that the
       ring had forgotten.
     - high
     - After its reset the core arms only when the request is low and the ring has acknowledged a status snapshot
       loaded since the reset. A request that comes while the core is not armed is acknowledged without starting,
       and STATUS shows start_discarded. A start written in the first 200 ns after a core reset alone can be
       discarded in the same way.
     - ``+test=resets`` (a core reset alone between the start write and its acknowledge, and both resets at minimum
       length within 20 ns of a start. No job may start, and the next start must work.) Unit bench (core reset alone
       at 46 offsets around the start request, and both resets at minimum length up to 30 ns after a start).
   * - 5
     - The pass-through lost bus beats and credits in a core reset. Its valid and credit flops were held clear, and
       neither path has a ready to refuse a beat, so the fetcher's credit pool shrank for good.
     - medium
     - The pass-through has no reset. It holds only its two stages and is flushed two cycles after the clock runs.
     - ``+test=pass_through`` (a core reset in mid-traffic, with every beat and credit checked two cycles later).
   * - 6
     - The start request and the new configuration changed at the same ring_clk edge, and nothing bounded the data
       path. The core could capture the old sweep count or factor kind.
     - medium
     - The request rises one ring_clk cycle after the fields are written. The SDC bounds each crossing with a
       set_max_delay of one core_clk period.
     - signoff crossing and constraint checks. ``+test=ring`` (one CTRL write with start and new fields at several
       phase offsets between the clocks). Unit bench (the same write at ten phase offsets).
   * - 7
     - Chain 8 (ring_clk, about 100 flops) could not be balanced within 10% of the core chains (about 600 flops each),
       so the scan target failed by construction.
     - medium
     - The 10% balance applies to chains 0 to 7. Chain 8 holds every ring_clk flop.
     - The CI floorplan and scan check, and the scan shift simulation through every chain.
   * - 8
     - The plan counted 1,034 wires in the south band, which is the flop count. Only 517 wires cross, and at 1,034 the
       30 um band would have been full.
     - medium
     - 517 crossing wires need about 22 um at 70% of the M4 and M6 tracks left by the straps. The band stays at 30 um.
     - The run record of the first global route in runs/, with the congestion and overflow of the south band.
   * - 9
     - The locked ceiling of 100,000 cells, with synthesis allowed 1.5 times the setting, lets synthesis reach 150,000
       cells against an estimate of 50,000.
     - medium
     - No change. The size is an estimate and synthesis settings alone move the count by half, so the ceiling only
       guards against gross errors. The cell count is compared with 50,000 at every synthesis and placement.
     - Cell count in every run record in runs/ and in the README's table.
   * - 10
     - Setting ROWS_IN_FLIGHT to reach 50,000 cells adds window entries that gain about 0.01 rows per cycle on the
       workload, and it lengthens the broadcast.
     - medium
     - No change to the rule. Rows in flight is the named sizing parameter with its accepted range, and deeper windows
       serve other matrices (0.74 to 0.83 rows per cycle at four entries and 1.00 at six on other stencil grids). The
       value never goes below 4.
     - The run record of the first synthesis with the chosen ROWS_IN_FLIGHT, and placed timing of the broadcast at
       that value.
   * - 11
     - A registered window-full flag that counted the head row as busy at the edge where it retires made the window
       one entry short, and the rate at four rows in flight fell to 0.8.
     - medium
     - The flag is computed a cycle ahead and counts the retiring row as free.
     - ``+test=conflicts`` (rows on distinct banks at one row per cycle).
   * - 12
     - Resets asserted asynchronously into flops that sample them synchronously. A core_rst_n fall just before an edge
       reached some flops in time and others not, so a reset in mid-transfer could clear a skid buffer and leave its
       ready high, or clear one flop of a handshake and not its partner.
     - high
     - Each reset synchronizer's output passes through two ordinary flops of its domain, so assertion reaches the
       logic at a clock edge too. The reset rises two edges after the pin falls and falls four edges after it rises,
       and the two flops are counted in the minimum lengths (8 core_clk cycles, 4 ring_clk cycles).
     - ``+test=resets`` (each reset alone and both together at minimum length, in each cycle of a transfer between
       the clocks). Unit bench (edge counts of the synchronizer at every core reset, both resets at minimum length).
       signoff crossing check.
   * - 13
     - After a start, STATUS showed the previous job's done until the core's next snapshot arrived, so a poll of done
       saw the new job finish before it began. A ROWS write in that window was accepted while the start request was
       up and the core could be capturing the field.
     - high
     - The ring node's local busy (start_pending) hides done and blocks CTRL and ROWS writes until a snapshot with the
       new job's tag has arrived and the start request is down. Writes in that window get an error response and set
       write_ignored.
     - ``+test=ring`` (a STATUS read and a ROWS write right after a start. busy = 1, done = 0, an error response and
       write_ignored are expected.) Unit bench (a STATUS read or a ROWS write right after a start, at ten phase offsets
       between the clocks).
   * - 14
     - After a core reset alone, the fetcher still offered the abandoned job's beats. Beats carry no row number, so a
       block that took beats while idle made them the first rows of the next job.
     - high
     - Each ready is high only in its own load or sweep phase, and nothing is taken while idle. After a core reset
       alone the stream sources must be flushed before the next start, as the interface specification states.
     - ``+test=resets`` (a core reset alone in mid-traffic with beats still offered, then flushed sources and a new
       job checked against the model).
   * - 15
     - The flush rule read two ways. Rounding on the subnormal grid first makes BF16 0x3F00 times FP32 0x00FFFFFF
       round up to 2^-126 (0x00800000), while rounding to 24 bits first gives +0.0, so the model and the RTL could
       disagree.
     - medium
     - The result is rounded to 24 significant bits with an unbounded exponent before the comparison with 2^-126. The
       example gives +0.0 in the lanes, and FP32 0x3F000000 times 0x00FFFFFF gives +0.0 in the scale multiplier.
     - ``+test=fp_corners`` (the fpcorner case, which holds both products).
   * - 16
     - In the shift mode of run 3's sign-off, ``core_rst_n`` was timed as a core_clk input with 0 ps of outside delay
       against the mean clock arrival, while the synchronizer flops it clears were clocked 93 ps after that mean. The
       removal check failed by 100.6 ps (ring side 32.6 ps), and one hold path from the pin failed by 1.1 ps.
     - medium
     - The scan protocol holds both reset pins high through every shift (Scan and clock gating). In shift every scan
       flop takes SI, so the pins have no work there. The shift constraints hold them high by case analysis, and the
       scan shift simulation ties them high. They stay free in capture.
     - Sign-off shift mode (removal and hold at SS and FF). ``scripts/scan_shift.sh`` on the final netlist.
   * - 17
     - The few ungated core_clk flops (pass-through stages, reset synchronizers, status settle counters) shared leaf
       nets that the tree builder ran across the die. Run 3 read 85 ps of clock slew at TT on six pass-through credit
       flops (limit 60) and a port-register spread of 53.1 ps (limit 50), and run 5 still read 88 ps at global route.
     - medium
     - After the tree builder, ``flow/clock_balance.tcl`` gives a leaf net whose flops and driver span more than 40 um
       a buffer for each 20 um tile of its flops, moves a leaf buffer whose flops arrive late up the tree toward the
       median flop arrival, and removes a tree buffer left without a load. Clock gates also move to the centroid of
       their flops before the tree is built.
     - Sign-off clocks check (clock slew, port-register spread). ``scripts/clock_skew.sh`` on the extracted final
       layout.
   * - 18
     - Mutant 109 of the sign-off draw (``!complete_q`` stuck at 1 in a window entry's flag-gate enable) survived. The
       flag gate then also opens while a complete row waits, and reloads flags with the values they hold, so no port
       differs and the bench cannot see it.
     - low
     - The specification states when each entry's static, operand and flag gates open (Gather window, Entry clock
       gates). The design is unchanged.
     - ``make window-gates`` (every cycle of every entry in the ten bench runs). ``tests/cases/window_gate_open.sh``
       fails it with the mutant applied.
   * - 19
     - Run 3's worst setup path (-29.4 ps at SS) ran from ``gather.head_q[1]``, one bit of the one-hot head pointer, to
       ``gather.retire_operand[18]``. The bit selects 457 loads through a chain of six buffers (about 630 ps), from an
       x1 scan flop that the flow was not allowed to size, and its launch clock came 100 ps after the capture clock.
     - medium
     - No RTL change. Copies of the select register merge in synthesis (Yosys merges equal flops, and a ``keep`` on
       the register did not stop it in a trial), so a replicated select would need a clock gate per copy. The flow
       sized scan flops from run 6 to run 6b (undone by row 22), repairs setup with a 40 ps margin measured from run 3's slack against extraction, and
       ends with an ECO on the extracted routed database, which in a trial on run 3's routed block took the worst
       setup slack from -29.4 to +7.8 ps with 24 threshold-voltage swaps and no wire changed.
     - Sign-off setup at SS, func mode.
   * - 20
     - Run 6b signed off with hold at FF 5.8 ps short on four SRAM write-data inputs (``store.write_data_q`` to
       ``wd_in``), which read +5.5 ps at global route. The routed-database ECO could only swap threshold voltages,
       because a trial that added cells and routed again in the session that had extracted the block took up every
       net (928,936 markers at 30% of the first pass).
     - high
     - Extraction rewrites every wire of the database in memory (431 of 431 routed nets on a small block, and all of
       run 7a's). The ECO now repairs in a session that writes only a patch list, and ``flow/eco_apply.tcl`` applies
       it to a fresh copy of the routed database, legalizes the new buffers with every other cell locked, destroys
       the wires of the changed nets only and routes again, global route first. ``flow/eco_check.tcl`` extracts and
       times the result. SRAM inputs also get 12 ps more hold margin in the repairs before routing.
     - Run 7a's ECO (``runs/007-second-round.rst``) and run 8's (``runs/008-release.rst``), whose routes had not
       finished: run 8's stopped twice on pins without an access point (DRT-1231). Sign-off hold at FF in both modes,
       where run 8 missed by 7.6 ps on input ports and no longer on the SRAM inputs.
   * - 21
     - The balance after the tree sees placement parasitics, and in run 6b the gated retire-register and
       pass-through branches came out about 20 ps later with routed parasitics, for 91.1 ps of skew at global route
       and 89.2 ps extracted, against 80.
     - medium
     - ``flow/clock_rebalance.tcl`` routes the block globally after the tree and moves every late leaf's driver up the
       tree, or puts delay buffers ahead of an early one, against the median flop arrival. It has a session of its
       own, because the resizer stops with EST-0104 after such edits.
     - Trials 7x1 and 7x2 at global route. ``make skew`` on run 8's extracted final layout: 82.7 ps at SS (run 6b
       89.2).
   * - 22
     - Sizing the scan flops, added in run 6 for slew, moved the late clock branches by 7.3 ps and added 863 hold
       buffers (trial 7e1 against run 7a), because larger flops load their leaves more and launch faster.
     - medium
     - Scan flops are no longer sized. Repair_design buffers their loads, and trial 7e1 had no slew, capacitance or
       setup miss at global route.
     - Sign-off electrical (slew) and setup at SS.
   * - 23
     - Input ports have a 0 ps hold budget from the mean clock arrival, so every port register clocked after the mean
       needs hold buffers, 1,839 in run 6b, the largest class.
     - low
     - The balance aims leaves that hold pass-through flops or registers near a hold miss from an input port 12 ps
       ahead of the median. The class did not shrink in trial 7x2 (1,837), because its buffers go in at the tree
       step's repair, before the balance.
     - Trials 7x2 and 7x3 at global route (``runs/007-second-round.rst``); run 8 had 1,842 input-port hold buffers.
   * - 24
     - The flow's repair sessions read the SDC before the parasitics they repair on, and the port budgets count from
       the mean clock arrival that the SDC measures as it is read. Run 8's ECO analysis in that order read its worst
       input-port hold at -8.7 ps where sign-off's order gives -7.6.
     - low
     - Every repair session reads the SDC after its parasitics: the tree step after the balance's estimate, the
       global-route stage inside a wrapper of the flow's repair, the second balance after its estimate.
     - Trials 9a to 9c: the flow's hold at the end of the global-route stage and ``scripts/hold_classes.tcl`` agree
       within 0.9 ps (``runs/009-third-round.rst``); the release run (``runs/009-release.rst``).
   * - 25
     - Input ports lost up to 11.9 ps of hold from global route to extraction, other func paths up to 11.8 ps,
       against the 10 ps margin of every endpoint; 19 of run 8's 21 hold misses were input ports.
     - medium
     - Margins by class from the correlation of runs 7a and 8: 12 ps for every endpoint, 23 for SRAM inputs, 14 for
       input ports, each checked on one endpoint to take its amount. Two run 7a scan links lost more than 12 ps and
       are left to the ECO.
     - Trials 9a and 9c (6,351 against 5,451 hold buffers, +9.6 against +6.0 ps at global route); bad input
       ``tests/cases/hold_margins_no_reference.tcl``; the release run.
   * - 26
     - Hold was repaired at the tree step, before the second balance moved the leaves, and the balance moved two
       leaves of a window entry's operand branch onto their clock gate's output, which slowed the gate from 24 to
       58 ps and left the branch's other leaves 20 ps late (run 8: 78.9 ps of skew at global route, 82.7 extracted).
     - medium
     - Hold is repaired only at global route, after the second balance; the balance moves no leaf onto a clock
       gate's output.
     - Trial 9a: 44.6 ps at SS and 29.7 at FF at global route; the release run's extracted skew.
   * - 27
     - The routed-database ECO added hold buffers whose detailed route stopped with DRT-1231 on pins of untouched
       flops (run 8, three times), so no patched layout was written.
     - medium
     - Hold misses first take slower threshold voltages on their paths where setup allows, with no wire changed;
       buffers are added only for the rest, and then every signal net is routed again from its guides.
     - Run 8's routed database: swaps alone took sign-off hold from -7.6 ps on 21 endpoints to -5.6 ps on 9, setup
       unchanged at +6.4 ps; the swaps-and-buffers route on the same database, and the control route with no cell
       added, which stopped the same way (``runs/009-third-round.rst``).
   * - 28
     - An SRAM clock pin's own hold uncertainty also removed the clock's 30 ps of setup uncertainty on that pin, so
       the repair read the SRAM address and write-data paths 30 ps better than sign-off (trial 9a,
       ``buf1_bank3/addr_in[1]``: +48.7 against +18.7 ps); run 8's setup fell to +6.4 ps on such a path.
     - high
     - The class margins set the SDC's setup uncertainty on the SRAM pins with the hold margin, check that an SRAM
       endpoint's setup slack does not move, and unset both afterwards.
     - Session on trial 9a's tree-step database (``runs/009-third-round.rst``); the release run's setup at SS.
   * - 29
     - The tree builder stops splitting a branch below 15 sinks, so release 1.2 had 1,193 BUFx12 leaves of 8.5
       flops on average and 872 dummy loads; its 1,645 BUFx12 drew 9.24 of the clock network's 10.64 mW at global
       route, nearly as much as all the combinational logic.
     - medium
     - ``flow/clock_leaves.tcl`` removes the dummy loads and clusters the flops below each all-leaf buffer again,
       at most 32 flops within 36 um a leaf, each leaf on the smallest buffer that keeps 40 ps of slew at SS.
     - Trials 13a and 13g: 6.60 mW at global route, skew 45.9 ps at SS and 25.7 ps at FF
       (``runs/011-trials.rst``).
   * - 30
     - Hold repair could use only BUFx2, since the platform bars every ``*xp*`` cell: 6,351 cells and 463 um2 at
       global route, 9.5% of the standard cells. With the HB cells freed, one HB4xp67 size overshot the margin by
       34 ps on average on func paths.
     - medium
     - The HB cells are freed for hold repair alone, and ``flow/hold_trim.tcl`` then gives each hold cell the
       smallest HB size that keeps the margin through it and over its input net's other loads.
     - Trials 13h, 13d and 13g: 2,891 cells and 220.3 um2 at global route, hold +11.3 ps at FF.
   * - 31
     - Chains stitched before the tree joined flops on different leaves in 2,806 links, and each such link carried
       the leaves' skew into hold buffers (960 scan-link buffers in trial 13a).
     - low
     - ``flow/scan_reorder.tcl`` orders each chain by leaf after the tree, with members, lengths and last flops
       unchanged, and rewrites the chain file.
     - Trial 13b: 878 links between leaves, 473 scan-link buffers; the scan shift check on the routed database.
   * - 32
     - The second balance matched port registers by timing names without escapes against database names with
       them, so the 12 ps lead reached 3 leaves besides the pass-through, and release 1.2 clocked the skid-buffer
       tails at the mean clock arrival instead of ahead of it (fac_skid -0.1 ps, vin_skid +7.6 ps, row_skid
       -13.4 ps at SS on run 10's global-route database).
     - low
     - Matched correctly, the lead left the input-port hold cells at 914 and raised the skew by 6 ps, so the rule
       now names the pass-through alone, whose gate also moves up the tree when all its leaves lead.
     - Trials 13c (no lead: 1,125 pass-through buffers against 865) and 13e.
   * - 33
     - On the workload each SRAM was enabled on 3,328 of 10,124 cycles, and 1,376 of its 2,816 reads repeated a
       word that the row ahead had just read and reached no slot. The SRAM view charges its clock pin on every edge
       whatever ``ce_in`` does, so the eight clock pins drew 21.5 mW of the block's 68.19 mW.
     - medium
     - A row is served by a read of its word by any entry, and each SRAM clock gets its own clock gate on its
       chip enable (about 4.2 mW, estimate). Both are held out of the main line, because their trial ended global
       route 6.5 ps under the setup repair's aim and has not been routed.
     - ``make sram-activity`` (``runs/sram-activity.rst``); ``make bench`` and ``make function`` on the changed
       RTL; trial 13s at global route (``runs/011-trials.rst``).
   * - 34
     - Global route read the 32-load net of a placement buffer under the slew limit, and extraction read 323.3 ps
       against 320 at SS on trial 13d's routed block.
     - low
     - The routed-database ECO swaps the driver of any net whose loads see more than 95% of the limit to its next
       faster threshold voltage, where hold allows.
     - Trial 13d: two swaps, sign-off's ``electrical`` group passed on the patched block.
   * - 35
     - Run 12 signed off at +13.3 ps of setup against release 1.2's +21.1 ps. Its two worst paths end global route
       at +51.1 and +44.3 ps, above the setup repair's 40 ps aim, and lose 37.6 and 31.0 ps to extraction on
       placement-buffer nets of 11 to 56 loads. On the select net ``net9701`` the wire delay to one load went from
       20.8 ps (release 1.2) to 40.6 ps with the net's length within 3%, after its driver moved one row.
     - low
     - None in 1.3, since the target is met and run 12 was past its route when the cause was found. The next job
       tries a larger setup aim at global route on nets above about 30 loads, or a fanout limit on the placement
       repair, on a routed trial.
     - Run 12's setup trace (``scripts/setup_paths.tcl``, ``scripts/setup_compare.py``, ``scripts/path_wires.tcl``)
       and sign-off's setup at SS.
   * - 36
     - The scan link ``store.write_bank_q[3]`` to ``front.count_q[3]`` SI ended the global-route stage at 11.69 ps,
       under the 12 ps that the hold repair works to, with no hold cell, and read +1.31 ps at FF after extraction.
       No repair follows the stage's last global route, and the ECO's threshold-voltage step had no cell to swap on
       a flop-to-flop link.
     - low
     - None in 1.3, since hold is met. A hold pass after the stage's last global route, or an ECO hold aim that
       may add a cell above 0 ps, would restore the margin.
     - Sign-off's hold at FF in func and shift; ``scripts/hold_classes.tcl`` on run 12's global-route and final
       databases.
   * - 37
     - ``scripts/setup_paths.tcl`` printed the first path group's worst slack as the block's: 759.73 ps on run 12's
       global-route database, whose worst is 40.30 ps. The rows it wrote were right.
     - low
     - It prints the least slack over all path groups.
     - The same database read again: 40.30 ps, the stage's own figure.
