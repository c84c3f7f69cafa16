=============================
SRAM activity on the workload
=============================

In run 10's sign-off power analysis of the workload, every SRAM's ``ce_in`` had an activity of 0.3287, and every SRAM
drew 2.83 mW, of which 2.69 mW was internal power.
That is the clock pin's term alone (1.345 pJ x 2 edges x 1 GHz).
``make sram-activity`` (``scripts/sram_activity.sh``, Verilator 5.046) splits the enabled cycles on the RTL, in the
sign-off testbench's workload run (2,048 rows, four sweeps, 10,124 ``core_clk`` edges from power-on to the end of the
run).
The fractions below are over all 10,124 edges.

Repeated reads
==============

On the RTL of 6464f2e every SRAM was enabled in 3,328 cycles (0.3287, as in the sign-off analysis).
Of its 2,816 reads, 1,376 reached no slot.
Each of them repeated a word that the same SRAM had read for an older row and that was still on its way to the
broadcast.
Rows 2k+1 and 2k+2 both need word k (x[2k] and x[2k+1]), and the same pairing holds for x[i-16] and x[i-256].
The row behind entered the window while the older row's word was still in the issue stage, kept its own request up,
took the older row's broadcast and then dropped the word of its own read.
No SRAM was enabled under the hold, no read went to the buffer being written, and every write carried a vector-load
word or a result.

The fix serves every entry that asks a bank for the word the bank reads in that cycle, and lets an entering row count
a word as served when it is read in that cycle or sits in the issue stage (specification, Gather window).

.. list-table:: Counts per SRAM over the workload run (every bank of a buffer gave the same figures)
   :header-rows: 1

   * - SRAM
     - enabled
     - reads
     - used reads
     - dropped (all repeats)
     - writes (load, result)
     - enabled fraction
   * - buf0, before
     - 3,328
     - 2,816
     - 1,440
     - 1,376
     - 512 (256, 256)
     - 0.3287
   * - buf1, before
     - 3,328
     - 2,816
     - 1,440
     - 1,376
     - 512 (0, 512)
     - 0.3287
   * - buf0, after
     - 1,952
     - 1,440
     - 1,440
     - 0
     - 512 (256, 256)
     - 0.1928
   * - buf1, after
     - 1,952
     - 1,440
     - 1,440
     - 0
     - 512 (0, 512)
     - 0.1928

Every bank delivered 5,632 operands before and after, and the workload kept 0.985 rows per cycle over 8,315 cycles.

What the count means for power
==============================

The SRAM's Liberty view gives the clock pin 1.345 pJ for each rising and each falling edge, with no ``when`` condition
on ``ce_in``.
The sign-off figure therefore charges every SRAM for every clock edge, 8 x 1.345 pJ x 2 x 1 GHz = 21.5 mW, whatever
the enable does.
A cut in ``ce_in`` alone leaves that term as it is.
The only enable-dependent terms in the view are the input pins' own 0.013 pJ per transition, and the 11,008 enabled
cycles removed change the enable's transitions by at most 22,016, which is under 0.03 mW over the run.

Gating each SRAM's clock with its own chip enable removes the edges of the cycles without enable.
The clock pins then draw 21.5 mW times the enabled fraction.

.. list-table:: SRAM clock-pin power on the workload (estimate, typical-only SRAM view)
   :header-rows: 1

   * - SRAM clock
     - enabled fraction
     - clock-pin power
   * - free-running (sign-off today)
     - any
     - 21.5 mW
   * - gated, with the repeated reads
     - 0.3287
     - 7.07 mW
   * - gated, without the repeated reads
     - 0.1928
     - 4.15 mW

SRAM clock gates
================

Each SRAM's clock now passes its own ``tsu_clock_gate`` in ``tsu_sram_array``, enabled by that SRAM's chip enable,
with ``scan_en`` on SE so that the gate passes the clock in shift.
``ce_in`` still gets the chip enable.
The SRAM model that the testbench runs acts only on a rising clock edge.
With ``ce_in`` high it reads or writes, and with ``ce_in`` low it leaves the array alone and makes ``rd_out``
unknown.
Behind the gate the low-enable edges do not reach it, so the array holds the same words at every edge, and only
``rd_out`` differs (it keeps its last word).
The bank read register takes ``rd_out`` only in the cycle after an enabled edge (or into its skid when the hold rises
in that cycle), so no register sees the difference.
The count then gives each SRAM 1,952 clock edges, equal to its enabled cycles, with the bench figures unchanged.

Timing
======

The gate's enable is the ``ce_in`` net, and the logic in front of it is unchanged.
For the buffer being read, ``chip_enable`` is the OR over the four window entries and eight slots of
``pending_q & bank_q`` for that bank (32 terms), ANDed with the hold (``hold_flags.copy[0]``, ``starved_q`` or
``stall_q``) and selected by ``write_buffer_q``.
For the buffer being written it is ``write_valid_q & write_bank_q`` from the store's write register.
The enable now also ends at the gate's ENA pin, which the clock reaches earlier than the SRAM's clock pin by the
gate's own delay and the SRAM's clock buffer.
ENA needs 41 to 60 ps of setup at SS for slews up to 80 ps, against the 50 ps that the SRAM's typical view asks of
``ce_in``.

The repeated-read fix adds two kinds of path, both ending at the entries' ``pending_q`` flops and none at an SRAM pin.
The entries' grants now compare each entry's request address with the bank's ``read_address``, so the arbiter's
output passes an 8-bit comparator before it reaches ``pending_q``.
An entering row's leaders are compared with ``read_address`` and with the bank read register's ``issued_address_q``
after the front decode's range check, merge, priority pick and address select.

``make synth`` was run on 6464f2e and on 80005f5, and OpenSTA read each synthesized database at SS with ideal clocks
and no wires.
The slacks are therefore only a comparison of logic depth.
Untouched floating-point paths also moved by tens of ps between the two syntheses, so only large differences count.

.. list-table:: Synthesized netlist, ideal clocks, SS
   :header-rows: 1

   * - figure
     - 6464f2e
     - 80005f5
   * - cells
     - 57,406
     - 58,649
   * - cell area (um2)
     - 13,321
     - 13,452
   * - worst slack to ``pending_q``, from the entries
     - 322.3 ps
     - 209.2 ps
   * - worst slack to ``pending_q``, from the front register
     - 361.1 ps
     - 208.5 ps
   * - worst slack to ``pending_q``, from any flop
     - 322.3 ps
     - 205.9 ps (from ``sequencer.rows_m1_q`` through the range check)
   * - worst slack to ``ce_in``
     - 431.3 ps
     - 466.2 ps
   * - worst slack to a gate's ENA
     - none
     - 463.6 ps (52.6 ps setup)
   * - worst slack in the block
     - 269.8 ps
     - 192.8 ps

On 80005f5 the worst ``pending_q`` endpoint is the ninth worst endpoint of the block.
The gated enable's worst path starts at ``sequencer.write_buffer_q``, whose output is heavily loaded.

The flow's clock scripts do not know the new gates yet.
``flow/cts_pre.tcl`` moves every clock gate to the centroid of its sinks, which for an SRAM gate is the middle of the
macro, and the legalizer must then find it a site outside.
``flow/clock_balance.tcl`` gives each SRAM clock pin its own buffer and takes that buffer as the SRAM's branch root,
but its search up a chain stops at a clock gate's output, so a late SRAM can no longer be moved up the tree.

Not run
=======

The counts are the RTL's.
Neither change went through placement, the clock tree, routing, a gate-level run or sign-off power analysis, so the
power figures above are estimates from the Liberty view and the counted cycles, and the slacks are synthesis-only.

Global route of both changes, and why they are held out
========================================================

Commit f9c88bf taught the clock scripts the new gates: an SRAM's gate is placed at the SRAM's clock pin, and both
balances take a gate that drives one load alone as that load's branch root.
Trial 13s then built 07deeef with f9c88bf from synthesis to the end of the global-route stage, on 4 threads.
The tree step made 631 leaves, the first balance inserted 107 delay buffers of 48.2 ps and the second 100 of
25.7 ps, and global route ended with setup +33.8 ps at SS, hold +6.5 ps at FF and 2,962 hold cells (229.8 um2)
in a design area of 15,069 um2.
The worst setup path at global route ran from ``gather.entry[1].row.slot_value[9]`` to ``gather.retire_value[9]``,
outside the new logic.

Setup at global route fell 6.5 ps below the repair's 40 ps aim, where the same flow on release 1.2's RTL ended at
+40.3 ps (trial 13g), and no routed or extracted figure exists yet for the changed RTL.
The main line therefore keeps release 1.2's RTL and clock scripts, and the two RTL changes and f9c88bf stay in its
history until a routed trial of them is signed off.
The count harness and this record stay in.
Trial 13s was not routed, and its clock-network and SRAM power were not measured: ``scripts/clock_power.tcl``
takes each clock gate's toggle rate from a sign-off run, and none exists for the SRAM gates.
