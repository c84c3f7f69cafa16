=============================
SRAM activity on the workload
=============================

The eight SRAMs are the largest share of the block's power on the workload, and a gate-level run of the workload
gave every ``ce_in`` a duty of 0.3287.
``make sram-activity`` (``scripts/sram_activity.sh``, Verilator 5.046) splits those enabled cycles on the RTL, in the
sign-off testbench's workload run (2,048 rows, four sweeps, 10,124 ``core_clk`` edges from power-on to the end of the
run).
The fractions below are over all 10,124 edges, as the gate-level duty is.

Repeated reads
==============

On the RTL of 6464f2e every SRAM was enabled in 3,328 cycles (0.3287), the gate-level figure exactly.
Of its 2,816 reads, 1,376 reached no slot.
Each of them was a repeat of a word that the same SRAM had read one cycle earlier for the row ahead.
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

Not run
=======

The counts are the RTL's.
No gate-level run or sign-off power analysis was made with either change, so the figures above are estimates from
the Liberty view and the counted cycles.
