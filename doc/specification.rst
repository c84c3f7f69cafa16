===========================
Sundsvall-TSU specification
===========================

Sundsvall-TSU applies a sparse unit-lower or upper ILU(0) factor to a vector by one to four Jacobi sweeps.
The chip has 16 of them, one in each solver core, placed between the core's stream fetcher and its SpMV unit.
The block is hardened flat in ASAP7 at 1.0 GHz and contains eight 256x64 single-port SRAMs (``fakeram_256x64``)
and about 50,000 placed standard cells.
It also carries the fetcher's 512-bit bus across to the SpMV unit, and it has a node on the chip's configuration ring.

Ports, field layouts, registers and everything else that can be seen at the pins are specified in the interface
specification (``doc/interface.rst``).
This document explains how the block works and how it is built.


Operation
=========

A job is set up over the configuration ring (factor kind, sweep count, row count N) and started by writing the start
bit of CTRL.
The block then goes through three phases:

1. Load. The starting iterate arrives on the vector load port, two FP32 elements per 64-bit beat, and is written into
   buffer 0. The block takes ceil(N/2) beats.
2. Sweeps. For each sweep the fetcher streams all N rows in ascending order, one factor beat and one row beat per row.
   Each row is computed from the previous iterate only, and the results are written to the other buffer.
3. Last sweep. The results go out on the vector unload port instead of into the store, so the unload overlaps the
   last sweep. When the last word has been taken, the block goes idle and STATUS shows done.

For row i, with slots k = 0 to 7 of its factor beat,

.. code-block:: text

   T        = ((p0 + p1) + (p2 + p3)) + ((p4 + p5) + (p6 + p7))
   pk       = value_k * x_old[column_k]          for a valid slot
   pk       = +0.0                                for an invalid slot (no multiply)
   lower:     x_new[i] = b[i] - T
   upper:     x_new[i] = (b[i] - T) * rdiag[i]

where value_k is the slot's BF16 value and b[i], rdiag[i] come from the row beat.
The reduction order is fixed, so results are bit-exact against the reference model (``model/tsu_model.py``).

The store has two buffers of four banks each.
Sweep s (counted from 1) reads buffer (s-1) mod 2 and writes buffer s mod 2.
The last sweep reads as usual and writes nothing.
Results are paired two rows per word (rows 2k and 2k+1 in word k), because the SRAMs have no write mask.
With N odd the last word's upper half is +0.0.

A sweep reads what the previous sweep wrote, so a new sweep begins only when the last write of the previous sweep has
completed.
At the sweep boundary the front end stops taking beats and the pipeline drains with bubbles.
This drain is a planned gap and not a stall.

Throughput
----------

When a row's reads hit different banks the block takes one row per cycle.
The sustained workload is the lower factor of a 7-point stencil on a 16x16x8 grid (N = 2,048, four sweeps), in which
row i = x + 16y + 256z reads the grid neighbours at x-1, y-1 and z-1 where they exist (columns i-1, i-16 and i-256).
The bank map below puts the words of each such row on different banks, so inside a sweep the rate is one row per
cycle.

The figure that counts is printed by the testbench's workload run as ``FIGURE rows_per_cycle``.
It is rows times sweeps divided by the cycles from the first factor beat accepted to the last unload beat accepted,
counting both edges.
The target is at least 0.75.
We expect about 0.99, from the drain estimate below.

With the planned stage counts, the last row of a sweep is accepted at edge a, its result is written at a+21, and the
first beat pair of the next sweep can be accepted at a+22.
That is 21 cycles without an accepted row at each of the three sweep boundaries, plus about 21 cycles from the last
row to the last unload beat.
Four sweeps of 2,048 rows then take about 8,192 + 3 x 21 + 21 = 8,276 cycles, which is 0.99 rows per cycle.
Each extra cycle of compute latency adds four cycles to the run.


Floating point
==============

All arithmetic is FP32 and follows the same rules in the model, the RTL and the testbench.
These rules differ from IEEE 754 in subnormals, NaN payloads and the flush point, so please read them as written.

* A BF16 value is widened to FP32 by appending 16 zero bits.
* An input with exponent field 0 and a nonzero mantissa (a subnormal) is read as zero of the same sign.
  This applies to all operands (BF16 values, iterate elements, b and rdiag).
* Each multiply and add forms the exact result, then rounds it to nearest even at 24 significant bits with an
  unbounded exponent (there is no subnormal grid).
  Only then is the rounded magnitude compared with the limits.
  Below 2^-126 the result is zero with the result's sign (flush).
  At or above 2^128 it is infinity with the result's sign.
* Any NaN input gives the canonical quiet NaN 0x7FC00000, and so do Inf x 0 and Inf + (-Inf).
* A product's sign is the XOR of the operand signs, also when the product is zero.
* A sum whose exact value is zero is +0.0, except (-0) + (-0) = -0.
  So x + (-x) = +0.0, (+0) + (+0) = +0.0 and (+0) + (-0) = +0.0.
  A sum whose exact value is nonzero but flushes to zero keeps the sign of the exact value.
* The subtract b - T is computed as b + (-T), with the sign of T flipped. A NaN T stays the canonical NaN.
* An invalid slot contributes +0.0 and no multiply takes place.
* A valid slot with column >= N uses the operand +0.0 without reading the store, and the product is still formed,
  so an infinite value gives NaN and a finite value gives a signed zero.
  The job's sticky ``column_range`` flag is set.
* For a lower row, rdiag is ignored.

Flush after rounding
--------------------

The flush compares the value after rounding to 24 bits, and that matters right under 2^-126.
Take the BF16 value 0x3F00 (0.5) times the FP32 operand 0x00FFFFFF, which is (2 - 2^-23) x 2^-126 and a normal number.
The exact product (1 - 2^-24) x 2^-126 already fits in 24 bits, so rounding leaves it unchanged.
It is below 2^-126, so the result is +0.0.
An IEEE unit that rounds on the subnormal grid first would land exactly halfway and round up to 2^-126 (0x00800000),
which is not what we want.
The same holds for the scale multiplier with FP32 0x3F000000 times 0x00FFFFFF, which also gives +0.0.
The ``fpcorner`` case contains both products.

.. list-table:: Examples
   :header-rows: 1
   :widths: 40 20 40

   * - Operation
     - Result
     - Rule
   * - 0x3F00 (BF16) x 0x00FFFFFF
     - 0x00000000
     - rounded magnitude below 2^-126, flushed with sign +
   * - 0xBF80 (BF16, -1.0) x 0x00000000
     - 0x80000000
     - product sign is the XOR, also for zero
   * - 0x7F80 (BF16, +Inf) x +0.0
     - 0x7FC00000
     - Inf x 0
   * - 0x3F800000 + 0xBF800000
     - 0x00000000
     - exact zero sum is +0.0
   * - 0x80000000 + 0x80000000
     - 0x80000000
     - (-0) + (-0) = -0
   * - 0x7F7FFFFF + 0x7F7FFFFF
     - 0x7F800000
     - rounded magnitude at or above 2^128
   * - 0x00000001 x anything finite
     - signed zero
     - subnormal input read as zero


Iterate store and bank map
==========================

Each buffer holds 2,048 FP32 elements in four banks of 256 words, two elements per word.
Element j (11 bits) is placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - word
     - j[10:1]
   * - half
     - j[0] (0 is bits 31:0, 1 is bits 63:32)
   * - bank
     - (j[2:1] + 2*j[4] + 3*j[9:8]) mod 4
   * - address
     - j[10:3]

The map is one to one, because the bits that move the bank (j[4] and j[9:8]) are also part of the address, so j[2:1]
can be recovered from the bank.
The SRAM for buffer p and bank b is ``buf<p>_bank<b>``, index 4p+b of the buses of ``tsu_sram_array``.

Eight reads per row from one array would need eight read ports, and extra read ports of a RAM cost a copy of the
whole array each (ECE1756, lecture 9 part 2, "RAM blocks", on read ports).
We bank instead and let a row read up to four words per cycle, one per bank.

On the workload a row reads the words of x[i-1], x[i-16] and x[i-256].
Roughly, a step of 16 rows flips j[4], which moves the bank by 2, and a step of 256 rows moves j[9:8] by one, which
moves the bank by 3, while the neighbour in x differs from the row only in the low bits.
The steps that also carry into other bits are what the count below checks.
The reference model counts the rows whose words share a bank, and finds none in the 2,048 rows of either the lower or
the upper workload (upper rows read i+1, i+16 and i+256).
For example row 300 reads elements 299, 284 and 44, in words 149, 142 and 22 on banks 0, 3 and 2.
A plain low-order interleave puts the offsets of 16 and 256 on one bank on almost all rows.
Note that the count holds for grid neighbours only.
Rows at x = 0 or y = 0 have no neighbour at x-1 or y-1, and a case generator that still used columns i-1 or i-16 there
would see 154 rows with two words on one bank.

Other matrices are not conflict-free.
Stencils on 8x8x32, 32x32x2 and 10x10x20 grids give 0.74 to 0.83 rows per cycle in the model with four rows in flight,
and 1.00 with six.
Rows of four random columns give 0.66 at four and 0.85 at eight.

The load port and the writeback share the store's write path.
They are not active at the same time, because the load port only writes in the load phase and the writeback only in
a sweep that is not the last.


Pipeline
========

A row moves through the stages below, counted from the rising edge at which its beat pair is accepted (edge a).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - a
     - factor and row beats taken into their skid buffers
   * - a+1
     - front register, decode in the following cycle (bank, address, half, range check, merge of slots on one word)
   * - a+2
     - row enters the gather window, arbiters issue reads in the same cycle
   * - a+3
     - SRAMs sample the address, read data about 240 ps later (SS, typical view derated by 10%)
   * - a+4
     - bank read registers
   * - a+5
     - operand captured in its slot from the broadcast
   * - a+6
     - head row retired into the multiply lanes
   * - a+8
     - products (two multiply stages)
   * - a+14
     - sum T (three adder levels of two stages)
   * - a+16
     - b - T (two stages)
   * - a+19
     - scale by rdiag (three stages, passed through for lower rows so the latency is the same)
   * - a+20
     - pairing register (two rows per word)
   * - a+21
     - write into the new buffer, or into the vout buffer in the last sweep

An operand therefore reaches its slot five cycles after its beat is accepted, which is inside the limit of six.
The compute unit's ``LATENCY`` parameter is the binding count for a+6 to a+19 (planned 13).

The operand-arrival testbench (``tb/tsu_tb_operand_arrival.sv``, run by ``tb/operand_arrival.sh``) measures this for
every slot that reads a word, in every bench run.
It counts the edges from edge a, the later of the two beat acceptances, to the edge that loads the operand into its
slot, and leaves out every edge at which the hold is asserted, because a held edge moves no stage from the front
register inward.
An operand is conflict-free unless a bank conflict delayed it, which is the case when at some edge before it arrives
the slot that leads the read of its word is pending and not granted (an older row or a lower slot of the same row has
the bank), or when its row waits for the window or in a skid buffer behind a row that such a conflict has already
delayed.
A conflict-free operand that arrives more than six cycles after edge a fails the run.


Gather window
=============

The window has ``ROWS_IN_FLIGHT`` entries (planned 4).
An entry holds one row with its eight slots (column, value, valid, bank, address, half, operand, operand present), b
and rdiag.
Without conflicts a row holds its entry for four cycles (a+2 to a+5), so four entries sustain one row per cycle.

That rate needs a new row to enter at the same edge at which the head row retires.
The window-full flag is registered, and it is computed a cycle ahead.
It counts the row that will enter and does not count the head row when that row will retire at the same edge.
A flag that counts the retiring row as busy makes the window behave one entry short, and the rate falls to 0.8.

Each bank has an arbiter that picks, in each cycle, the oldest entry that still needs a word from that bank.
The head row therefore always makes progress and the window cannot deadlock.
Slots of one row that need the same word share a single read, which decode has merged.
Each bank's read word is broadcast to all slots of all entries, and each slot that waits for that word takes its
half, so one read can serve slots of more than one row.
Rows retire in order from the head, so results leave in row order whatever order the reads were served in.

A full window only stops the front end from taking new rows.
The arbiters, the broadcast and the compute pipeline go on, because a hold of the arbiters on a full window could not
clear.

Entry clock gates
-----------------

Each entry's registers sit behind three kinds of clock gate, and each gate opens only for an edge at which its
registers have something new to load.
A gate opens at a rising edge of ``core_clk`` when its enable is high in the cycle before that edge, and in functional
mode (``scan_en`` low) it opens exactly in the cycles below and in no others.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Gate
     - Registers
     - Enable high in a cycle in which
   * - static
     - slot columns, values, valid bits, banks, addresses and halves, b, rdiag, last
     - a row enters the entry
   * - operand (one per slot)
     - the slot's operand
     - the entry holds a row, the slot still waits for its word, the slot's bank read register holds that word, and
       the hold is low
   * - flag
     - valid, complete, pending requests, operand present
     - a row enters the entry, the entry's row retires, the core reset acts, or the entry holds a row that is not yet
       complete and the hold is low

So a complete row that waits for an older row to retire keeps its flag gate closed, and so does every entry under a
hold.
An operand gate opens once for each slot of a row that reads a word, and never for an invalid or out-of-range slot.
Note that a flag gate that also opened while its complete row waits would only reload the values that its flags
already hold, so the ports cannot show that fault.
The window-gate testbench (``tb/tsu_tb_window_gates.sv``, run by ``tb/window_gates.sh``) checks these enables in every
cycle of every entry.


Hold
====

A stall holds the whole pipeline for a cycle.
There are two sources:

* the output is not ready, in the last sweep, when the vout buffer has no room for another word,
* the inputs are starved, when the front end has no beat pair while rows of the current sweep remain.

The hold is decoded from registered flags, and in the same cycle it reaches all pipeline registers from the front
register inward (through their clock gates) and all SRAM enables.
It carries no multicycle or false-path exception.
The flag registers are copied per floorplan region, and each copy drives the gates of its region, which keeps the
net short enough for one cycle.

The port buffers are outside the hold, because the hold waits on them.
The input skid buffers and their ready flops follow their port handshakes, so a beat that arrives during a starved hold
is taken and ends the hold.
The vout port has a two-entry buffer, and the output-stall flag comes from its fill level.
A vout_ready that falls in the cycle in which a new word arrives therefore loses nothing, and no word goes out twice.

The SRAM's read data is not guaranteed to hold after a cycle without enable (fakeram's is undefined then).
A word that returns in the cycle in which the hold rises is kept in a one-entry skid at the bank read register and used
when the hold falls.
Nothing in the pipeline relies on the SRAM output keeping its value.


Stream inputs
=============

The factor and row streams are paired by order. Row i of a sweep is the i-th factor beat and the i-th row beat of that
sweep.
Each stream has a two-entry skid buffer, and the front register takes a pair when both have a beat.
Beats carry no row number, which is why the block is strict about when it takes them.
vin_ready is high only in the load phase, and fac_ready and row_ready only in a sweep while rows of that sweep remain
to be accepted.
All three are low at the sweep-boundary drain, when idle and in reset, and the block takes exactly N factor beats and
N row beats per sweep and ceil(N/2) vin beats per job.

After a core reset alone, beats that the fetcher still offers belong to the abandoned job.
The block takes nothing while idle, but it cannot tell those beats from the next job's, so the stream sources must be
flushed (pending beats withdrawn) before the next start.


Pass-through
============

The fetcher's bus (``bus_in_valid``, ``bus_in_data[511:0]``, west) reaches ``bus_out_*`` on the east edge through two
flop stages, and the credit return ``crd_in[3:0]`` (east) reaches ``crd_out[3:0]`` (west) through two stages.
The wire across the block gets a whole cycle between the two stages, wherever placement puts them along the bit's
straight run (Floorplan, Pass-through band).
The data flops are clock-gated by the valid of their stage, so ``bus_out_data`` only means something while
``bus_out_valid`` is high.

The pass-through has no reset and is outside the hold.
Neither path has a ready, so a beat or credit dropped during a TSU reset would be lost for good.
It holds no state beyond its two stages and is flushed two cycles after the clock runs, so it needs none.
A core reset or ring reset does not affect it.


Configuration ring
==================

The ring node runs on ``ring_clk`` (50 MHz, asynchronous to ``core_clk``).
Each node forwards a 40-bit flit with its valid one ``ring_clk`` cycle later.
A request whose hop count is zero is executed here and sent on as a response, and any other request goes on with its
hop count decreased.
The node holds CTRL, ROWS, STATUS and ID. The flit format, the register bits, reset values and access rules are in the
interface specification.
The output data flops are clock-gated by ``ring_in_valid``, so ``ring_out_data`` keeps the last flit while nothing
arrives.

The node keeps a local busy, so that software does not see the previous job's done after a new start.

.. code-block:: text

   busy            = start_pending | !snapshot_valid | (snapshot.phase != idle)
   done            = snapshot.done & !start_pending
   start_discarded = snapshot.start_discarded & start_retired & !start_pending

``start_pending`` is set when a start is accepted.
It is cleared at the first ``ring_clk`` edge at which the captured snapshot carries that start's tag and the start
request is already down.
Until then STATUS shows busy with done low, and CTRL and ROWS writes are ignored with an error response, so the fields
cannot change while the core may still sample them.
The ring reset clears ``snapshot_valid``, ``start_retired`` and the captured snapshot, so done reads 0 until the first
snapshot arrives.
``snapshot_valid`` is set by the first snapshot, and ``start_retired`` when the first start after the ring reset
retires.
``start_retired`` hides a start_discarded that belongs to a request from before the ring reset, which the core may
discard after the ring node has forgotten it.

The job tag has two bits.
The core's tag resets to 00, and each start takes 01 or 10, whichever differs from the tag of the last snapshot.
The core adopts the tag of every request that it answers, started or discarded, and returns it in its snapshots.
A start's tag therefore never matches a snapshot taken before the core answered that start, whether the core has been
reset in between or not.


Clock domain crossings
======================

There are three crossings and no others.
The SDC bounds each of them with ``set_max_delay -ignore_clock_latency`` of 1.0 ns (one ``core_clk`` period) and
``set_false_path -hold``.
Each synchronizer (``tsu_sync``) is two flops with a synchronous reset of its own domain, so it reads 0 for two edges
after that domain leaves reset.
No decision is taken on that value. The status handshake has two settle flops on each side for this, and the start
handshake relies on them as described below.

Start (ring to core)
--------------------

The ring raises a four-phase request one ``ring_clk`` cycle after the CTRL write that starts a job, so the fields
written by that same write are already stable.
The request reaches the core through a two-flop synchronizer, and the acknowledge returns through another.
The configuration (upper, sweeps-1, rows-1 and the tag) sits in ring flops that do not change while the request is up,
and the core captures it as qualified data.
The core answers at the third ``core_clk`` edge after the request rises, so ``job_start`` pulses 22 to 23 ns after
the edge that sampled the CTRL write.

The core keeps an armed flag, which the core reset clears.
It is set when the synchronized request is low and the ring has acknowledged a status snapshot that the core loaded
after its reset (``status_linked`` below).
When the synchronized request is high and the acknowledge low, the core starts the job if it is armed and no job runs.
Otherwise it discards the request, sets ``start_discarded`` and adopts the request's tag.
Either way the core raises the acknowledge, and drops it when the synchronized request falls.
A start clears ``start_discarded``, and so does the core reset.
The ring drops the request once it sees the acknowledge and a captured snapshot carries the start's tag, and raises a
new one only after the acknowledge has fallen.
Holding the request until the tag comes back covers a core reset that lands after the core took the start but before
its snapshot reached the ring.
The reset clears the core's tag, the core then finds the request still up, discards it as left over and adopts its
tag, and the next snapshot retires the start.

The arming rule keeps a stale request from starting a job.
After a core reset alone the request synchronizer reads 0 for two edges, so a request from before the reset would look
new, but the core is not armed while it is up.
With both resets together at their minimum lengths the core leaves its reset about 13 ns after the pins fall, well
before the ring node enters its own (40 to 80 ns), and the ring may still raise a request in between.
The core arms only after a status round trip, and such a request is discarded.

The rule costs a short window after a core reset alone, in which a new start is discarded as well.
The core loads its first snapshot 128 ``core_clk`` cycles after it leaves reset (see the status handshake below), and
it arms when the ring has acknowledged that snapshot.
In a sweep of reset positions over the status handshake at the minimum reset length, the latest discarded CTRL start
write was sampled 172.6 ns after ``core_rst_n`` rose and the earliest one that started at 172.9 ns.
So after a core reset software waits 200 ns (ten ``ring_clk`` cycles) before it starts a job, or it checks
start_discarded after the start.

The ring reset clears the request and the held fields at the same edge.
This is safe because the core answers a request within three ``core_clk`` cycles of its rise, long before the next
``ring_clk`` edge.

Status (core to ring)
---------------------

The core sends a snapshot {tag, phase, sweep, done, column_range, start_discarded} under a second four-phase
handshake.
It loads the snapshot register while its request and the synchronized acknowledge are both low, then raises the
request.
The ring captures the snapshot when its synchronized request is high and its acknowledge low, sets ``snapshot_valid``
and raises the acknowledge.
``status_linked`` is high while the core's request and its synchronized acknowledge are both high.

The exchange runs continuously.
The ring raises its acknowledge at the third ``ring_clk`` edge after the core's request rises and drops it at the third
edge after the request falls, and the core takes about three ``core_clk`` cycles for each turn.
A snapshot is therefore captured every six ``ring_clk`` cycles (120 ns), and a change in the core is in the captured
snapshot between the third and the ninth ``ring_clk`` edge after it.
The core does not load in the cycle of ``job_start``, because its tag already names the new job there while the
sequencer still shows the previous state, and the ring would retire the start on that snapshot.

Both sides wait for their synchronizers after their own reset.
The core reset clears the request but not the snapshot register, because the ring may still capture that register
for up to three ``ring_clk`` edges after the request has fallen.
The core loads again only 128 ``core_clk`` cycles after it leaves reset.
By then the ring has seen the request low, and any acknowledge of a request from before the reset has reached the
core, so a stale acknowledge never passes for the answer to a new snapshot.
After a ring reset the ring node waits two edges and then acknowledges without capturing until it has seen the request
low.
The first snapshot it captures was therefore loaded after the ring reset, and STATUS never shows an older one.
With the core out of reset, its request is up when the ring node leaves reset.
The ring acknowledges it without capturing at the third edge of its running logic, drops the acknowledge at the
sixth once the request has fallen, and captures the next snapshot at the ninth.
That is the 13th rising ``ring_clk`` edge after ``ring_rst_n`` rises.
After a core reset alone, a snapshot loaded after the reset is captured by the tenth rising ``ring_clk`` edge after
``core_rst_n`` rises.

Reset synchronizers
-------------------

Each reset pin goes through ``tsu_reset_sync`` in its domain.
The pin clears two flops asynchronously (the only asynchronous flops in the block), and their output passes through
two ordinary flops of the same domain, so that assertion reaches the logic synchronously too.
A ``scan_mode`` mux follows (``scan_mode ? pin : synchronized``), and the result is the domain's active-high
synchronous reset.
The output rises after the second rising edge after the pin falls and falls after the fourth rising edge after the pin
rises.
Each takes one edge more when the pin changes inside the setup window of the first distribution stage (fall) or the
recovery window of the first synchronizer stage (rise).
All other flops that need a reset take it synchronously, the crossing synchronizers included.


Resets
======

Core reset alone
----------------

A ``core_rst_n`` pulse abandons the job.
The pipeline, the counters, the job flags and done are cleared, and the store's contents are left as they are.
The core's ends of both handshakes are cleared as well (acknowledge, armed flag, status request, tag and
``start_discarded``), while the snapshot register keeps its value until the first load after the reset.
The ring node keeps its registers.
A start request that is still up when the core leaves reset is acknowledged without starting, and STATUS shows
``start_discarded``, as it may for a start written in the first 200 ns after the reset.
The stream ports stop taking beats, and the stream sources must be flushed before the next start.
The pass-through carries on.

Ring reset alone
----------------

A ``ring_rst_n`` pulse clears the ring node (registers, flags, tag and its ends of both handshakes) and lets a running
job finish.
A start request that the core has already taken runs as a job, and one that it has not taken is dropped.
STATUS reads busy until the first snapshot arrives, and then shows the core as it is.
``start_discarded`` stays hidden until a start made after the ring reset has retired.

Both resets
-----------

Together each reset does what it does alone.
A start that was in flight does not start, either because the ring dropped it or because the core discards it as
left over.
At power-up both resets are applied together with both clocks running.

Sequence and minimum length
---------------------------

The fall of a reset pin clears the synchronizer's two asynchronous stages at once, and the two distribution stages
then synchronize the assertion.
We call the edge at which the logic clears the clearing edge.
It is the third rising edge after the fall, or the fourth if the fall lands in the setup window of the first
distribution stage.
After the pin rises, the two synchronizer stages and the two distribution stages keep the logic in reset for four more
edges, and it runs from the fifth (the sixth if the rise lands in the first stage's recovery window).

We size the minimum low time so that everything a reset must clear has been cleared while the pin is still low,
without counting on those four edges of the release.
Every flop clears at the clearing edge, the crossing synchronizers and settle flops included, so the handshakes add
nothing to the count.

.. list-table:: core_rst_n, in core_clk cycles
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Fall to the first rising edge, with both synchronizer stages cleared asynchronously at the fall
     - 1
   * - Two distribution stages, taking the assertion at the first edge and the second
     - 1
   * - One more edge when the first distribution stage resolves late
     - 1
   * - Clearing edge (pipeline, counters, job flags, done, both handshakes' core flops and synchronizers, tag,
       armed flag); the readys and vout_valid have cleared one edge earlier
     - 1
   * - Store quiet: an SRAM access launched at the clearing edge completes, and its word is dropped at the next edge
     - 1
   * - Needed
     - 5
   * - Specified minimum
     - 8

.. list-table:: ring_rst_n, in ring_clk cycles
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Fall to the first rising edge, with both synchronizer stages cleared asynchronously at the fall
     - 1
   * - Two distribution stages, taking the assertion at the first edge and the second
     - 1
   * - One more edge when the first distribution stage resolves late
     - 1
   * - Clearing edge (registers, flags, tag, snapshot, snapshot_valid, start request and held fields, status
       acknowledge, settle flops, synchronizers, ring_out_valid)
     - 1
   * - Needed and specified minimum
     - 4

The core figure leaves three cycles of margin over the count.
The ring count needs nothing for its handshakes, because the core follows the ring's fallen request and acknowledge
within three ``core_clk`` cycles, a small part of one ``ring_clk`` cycle.
So ``core_rst_n`` must be low for at least 8 ``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles,
with the clock of the domain running.

Because assertion is synchronized, the ports stop later than an asynchronous clear would stop them.
The ready flops of the input skid buffers and the valid flops of the vout buffer take a reset tap one stage ahead of
the rest, so they are low from the first edge at which the logic behind them clears.
A beat taken at the edge before belongs to the abandoned job.
The exact edges are given in the interface specification.


Scan and clock gating
=====================

All flops are on scan chains except the two asynchronous stages of each reset synchronizer, which ``scan_mode``
bypasses.
Chains 0 to 7 hold the ``core_clk`` flops and are balanced within 10% of each other (1,251 or 1,252 flops each in run 2).
Chain 8 holds every ``ring_clk`` flop (82) and is not balanced with the others.
No chain ends on the first stage of a synchronizer.
Scan ports are ``scan_in[8:0]`` and ``scan_out[8:0]`` on the south edge, and shift runs at 100 MHz.

Both reset pins must be held high (deasserted) through every shift, from before the first shift edge until after the
last.
In shift every scan flop takes SI, so a reset pin has nothing to do there, and a pin that moved would clear the
synchronizers' asynchronous flops, which are on no chain.
The shift mode's constraints hold both pins high by case analysis for this reason, and the scan shift simulation ties
them high.
The pins are free again in capture, where ``scan_mode`` hands them to the logic as its synchronous resets.

Each register group is behind an integrated clock gate (``tsu_clock_gate``, an ``ICGx1_ASAP7_75t_L`` whose SE is
``scan_en``).
The gate's enable includes the domain's reset, so that a synchronous reset reaches gated flops.
SRAMs, clock gates and synchronizers sit behind wrappers.


Modes and timing corners
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - core_clk
     - ring_clk
     - Case analysis
   * - func
     - 1.0 ns
     - 20 ns, asynchronous
     - scan_en = 0, scan_mode = 0
   * - shift
     - 10 ns
     - 10 ns
     - scan_en = 1, scan_mode = 1, core_rst_n = 1, ring_rst_n = 1

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 30 ps of setup and 8 ps of hold uncertainty and 5%
OCV.
Neither the hold nor the broadcast carries a timing exception.


Port budgets
============

Each budget is the delay outside the block, counted from the mean clock arrival at the port registers.
The last column is what is left inside the block for the path from the pin to the first flop, or from the last flop
to the pin, after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 10 15 20 20

   * - Interface
     - Edge
     - Clock
     - Budget outside
     - Left inside
   * - fac_*, row_*
     - north
     - core_clk
     - 450 ps in and out
     - 520 ps
   * - bus_in_*, crd_out
     - west
     - core_clk
     - 550 ps in and out
     - 420 ps
   * - bus_out_*, crd_in
     - east
     - core_clk
     - 500 ps in and out
     - 470 ps
   * - vin_*, vout_*
     - south
     - core_clk
     - 400 ps in and out
     - 570 ps
   * - ring_in_*, ring_out_*
     - south
     - ring_clk
     - 8 ns in and out
     - 11.97 ns
   * - every port, shift mode
     - any
     - both at 10 ns
     - 4 ns in and out
     - 5.97 ns


Floorplan
=========

The outline is 3:2, wider than tall, at a starting utilization of 53% (standard cells, taps and SRAMs over the core
area).

.. code-block:: text

   north: fac_*, row_* (routed over the SRAM row on M5 and M7)
   +-----------------------------------------------------------------------+
   | b0k0  |ch| b1k0 | b0k1  |ch| b1k1 | b0k2  |ch| b1k2 | b0k3  |ch| b1k3 |  42 um
   |-----------------------------------------------------------------------|
   | bank read registers, broadcast, window slots above their lanes        |
   | front end (skid buffers, decode) at the centre                        |
   | lanes 0..7 in columns, reduction tree converging on the centre        |
   | subtract, scale, pairing, writeback, sequencer, vin and vout          |
   | pass-through band, M4 and M6, west to east                            |
   | stage 1 mostly in the west 60 um, stage 2 spread along the band       |  30 um
   +-----------------------------------------------------------------------+
   south: vin_*, vout_*, ring_*, scan_*, clocks and resets

   b0k0 is buf0_bank0, and ch is the channel between a bank's two SRAMs.

Outline
-------

The outline derived below (about 181 by 121 um) was the plan before synthesis.
The first synthesis at full size fixed it at a die of 204.444 by 136.08 um and a core of 201.204 by 133.92 um
(run 2 in ``runs/``), with 52.9% utilization at placement.
This outline is frozen with the RTL (see RTL freeze below).

RTL freeze
----------

The RTL is frozen at commit 119445e, the RTL of runs 2 to 4, and with it the outline:

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 204.444
     - 136.08
   * - core
     - 201.204
     - 133.92

From here on an RTL change needs a reason from a report, a review or a failing test, and the outline stays as it is.
``signoff/tsu.toml`` holds the die size as goals, so every sign-off run checks it.

Core area
---------

The eight SRAMs take 8 x 16.72 x 42 um = 5,618 um2.
About 50,000 placed cells at an average of about 0.12 um2 (a scan flop is 0.36 um2, small gates 0.06 to 0.13 um2)
give about 6,000 um2.
At 53% the core is (5,618 + 6,000) / 0.53 = 21,900 um2, which at 3:2 is about 181 by 121 um.

SRAM row
--------

The SRAMs form one row along the north edge, flush with the north, west and east core edges, in bank order from west to
east.
A fakeram's pins are all on one side edge, on M4, with the read data in the lower part of that edge and the address,
enables and clock near the top.
Each bank's two SRAMs face each other across a channel of about 8 um, with ``buf0_bank<b>`` mirrored (MY) and
``buf1_bank<b>`` in R0, so the read select between the buffers stays local to the channel.
The channels carry a placement blockage, because rows narrower than 14 um get no taps.
The row is 4 x (2 x 16.72 + 8) = 166 um wide, and at the planned width the remaining 15 um goes into the three gaps
between pairs, which are blocked for the same reason.

Logic placement
---------------

The bank read registers and the gather window sit right under the SRAM row, with the front end at the centre.
The eight lanes sit in columns below their slots, and the tree funnels toward the centre.
Subtract, scale, pairing and writeback sit at the south centre, and the write bus runs from there back up to the store,
with a pipeline stage if placement needs one.

Pass-through band
-----------------

The pass-through runs along a band at the south edge, from the core's bottom edge to 1 um above the highest
pass-through pin, 30.4 um in all.
Its 517 wires (512 data, valid and 4 credits) have their west and east pins in the same order, on M4 and M6, so every
bit has a straight run across the block.
This keeps the bus out of the middle, where the broadcast and the hold already compete, and away from the SRAM row.

Global placement places the stage flops freely.
Run 6a fixed them in two columns of five flops a row, stage 1 at the south-west corner and stage 2 at the south-east
corner, and global route overflowed at the west column (887 gcells, nearly all horizontal and west of x = 20 um),
because each row there carries its flops' wires from the pins as well as those toward the east edge
(``runs/006-closure.rst``).
Left free, the flops can sit anywhere on a bit's straight run without adding wire length, so nothing holds stage 2 at
the east edge.

The figures below are from run 8's final database, the release run, measured by ``scripts/band_cuts.tcl`` on
the routed wires.

.. list-table:: Stage flops in run 8 (cell centres, um)
   :header-rows: 1

   * - flops
     - count
     - x min
     - x median
     - x max
   * - stage 1, ``first_data`` and ``first_valid``
     - 513
     - 3.3
     - 27.7
     - 90.3
   * - stage 2, ``bus_out_data`` and ``bus_out_valid``
     - 513
     - 8.1
     - 105.6
     - 200.5
   * - stage 1 credits, ``first_credit``
     - 4
     - 155.7
     - 160.2
     - 175.6
   * - stage 2 credits, ``crd_out``
     - 4
     - 25.1
     - 32.5
     - 35.5

Stage 1 gathers near the west pins, with 491 of its 513 flops west of x = 60 um.
Stage 2 is spread along the whole band, with about half of it east of x = 100 um and 81 flops east of x = 190 um.
Both data stages fill the band's height (y 1.8 to 30.4 um).
The credit flops sit at its top (y 30.1 to 30.6 um), level with the highest pins, and in run 7a's route guides the
credit wires between the two stages ran just above the band (y 32.5 to 38.2 um).

.. list-table:: Nets across vertical cuts in the band, run 8, routed
   :header-rows: 1

   * - cut x (um)
     - pin to stage 1
     - stage 1 to stage 2
     - stage 2 to pin
     - other nets
     - total
   * - 1.71
     - 516
     - 0
     - 4
     - 0
     - 520
   * - 21.66
     - 295
     - 205
     - 64
     - 30
     - 594
   * - 41.61
     - 118
     - 238
     - 120
     - 44
     - 520
   * - 61.56
     - 16
     - 279
     - 182
     - 217
     - 694
   * - 81.51
     - 5
     - 268
     - 187
     - 307
     - 767
   * - 101.46
     - 0
     - 202
     - 239
     - 326
     - 767
   * - 121.41
     - 0
     - 183
     - 248
     - 234
     - 665
   * - 141.36
     - 0
     - 175
     - 257
     - 237
     - 669
   * - 161.88
     - 2
     - 134
     - 307
     - 233
     - 676
   * - 181.83
     - 4
     - 57
     - 399
     - 184
     - 644
   * - 201.78
     - 6
     - 0
     - 490
     - 0
     - 496
   * - 202.92
     - 4
     - 0
     - 513
     - 0
     - 517

The cuts are on gcell edges every 20 um from the west core edge, and the last is at the east core edge.
A net counts once at a cut, whichever layers it crosses on.
The credit return is counted with the bus, so its wires from stage 2 to ``crd_out`` are the 4 at the west edge and
those from ``crd_in`` to stage 1 are the few near the east edge.
Each segment includes its buffers and inverters.
From each west pin a bit passes a port buffer and about three hold buffers (517 and 1,716 in all) before stage 1, so
the input side still has 295 nets across x = 21.66 um.
A bit crosses a cut on more than one net wherever its buffers and flops sit on both sides of it, and the pass-through
count at a cut peaks at 564 there, above the 517 wires.

Each cut has 633 M4 tracks and 475 M6 tracks in the band, and the six VDD and VSS strap pairs on M6 take 72 of them,
which leaves 1,036 on the two layers.
The router also uses M2, where 675 tracks are clear of the followpin rails, and puts most other nets there.
The pass-through nets take 54% of the free M4 and M6 tracks at their peak, and the busiest cuts (x = 81.51 and
101.46 um) take 45% of the free M2, M4 and M6 tracks.
Run 7a's route guides gave nearly the same table (peak 560 at x = 21.66 um).


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Layers
   * - north
     - fac_*, row_* (324 pins)
     - M5, M7
   * - west
     - bus_in_*, crd_out (517 pins, inside the south band)
     - M4, M6
   * - east
     - bus_out_*, crd_in (517 pins, inside the south band, same order as west)
     - M4, M6
   * - south
     - vin_*, vout_*, ring_*, scan_*, core_clk at the centre, ring_clk, resets (238 pins)
     - M5, M7


Power grid
==========

The standard-cell rows have followpin rails on M1 and M2.
Straps run on M5 (also across the SRAMs' M4 supply pins), M6, M7, M8 and M9, and the block's supply pins are on M9.
Signals stay on M1 to M7, and M8 and M9 carry only power.
Static IR drop is held within 2% of the supply on each rail (14 mV at 0.7 V), with each SRAM counted at 2.0 mW at full
read rate (an estimate).
The eight SRAMs then draw about 16 mW, and the cells add what the workload run's activity gives.
At chip level this limit is shared with the drop above the block, since the two add.


Clock plan
==========

``core_clk`` enters at the south centre.
One tree reaches the flops, the clock gates and the eight SRAM clock pins, balanced together.
The SRAM clock pins are at the top of the macros near the north edge, which makes them the farthest sinks.
Skew is held within 80 ps over all ``core_clk`` sinks, SRAMs included, and a project script measures it.
The tree builder alone left 176 ps of skew at SS on the routed block of run 3, so a balance step follows it in the
flow.

The tree builder stops halving a branch once it holds 15 sinks or fewer, so it ends with leaves of about nine flops
(1,193 leaves with 8.5 flops on average in release 1.2), each on a BUFx12, and it evens out the halves with dummy
loads.
A BUFx12 can drive far more than nine flops within the slew limit, so the leaves are formed again after the tree
builder.
The dummy loads are removed.
Below every buffer or clock gate whose loads are all leaves, the flops are split along the longer side of their
bounding box until each cluster holds at most 32 flops within a half-perimeter of 36 um.
The span stays below the 40 um at which the balance step spreads a leaf net.
Each cluster gets one buffer at its centroid, of the smallest size in the list below that keeps the clock slew at
its flops within 40 ps at SS with placement parasitics.
Sign-off allows 60 ps of clock-pin slew at TT, and the 40 ps at SS before routing leaves room for the routed wires.

.. list-table:: Leaf buffers after clustering (trial 13d, release 1.2's placement)
   :header-rows: 1

   * - Buffer
     - Leaves
     - Flops per leaf (mean)
   * - BUFx4
     - 234
     - 6.3
   * - BUFx6f
     - 227
     - 18.2
   * - BUFx8
     - 63
     - 26.8
   * - BUFx10
     - 79
     - 29.7
   * - BUFx12
     - 15
     - 31.8

The clock gates sit at the centroid of the clock pins that they drive, placed before the tree is built.
Each scan chain is then ordered so that the flops of one leaf follow each other, in the order of the leaf's first
flop along the chain, with the chain's members and last flop unchanged.
A link between two leaves carries their skew into a hold fix, and the order cuts such links from 2,806 to 878.

Each SRAM clock pin gets a buffer of its own, and every clock gate whose branch arrives early gets delay buffers
ahead of its clock pin, up to the 98th percentile of the flop arrivals.
A second balance follows on global-route parasitics, after which every leaf whose sinks arrive late moves up the
tree and every early one gets delay buffers, against the median flop arrival at SS.
Leaves that hold pass-through flops aim 12 ps ahead of the median, because both ends of the pass-through are ports
with no hold budget against the mean clock arrival.
A clock gate whose leaves are all such leaves moves up the tree itself, since a leaf cannot move past its gate.
``ring_clk`` has a small separate tree for its 82 flops.


Size
====

.. list-table:: Planned cells
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - stream input and decode (skid buffers, front register)
     - 2,000
   * - gather (window, arbiters, read issue, bank read registers, broadcast)
     - 9,000
   * - iterate store access
     - 800
   * - multiply lanes
     - 7,000
   * - reduction tree
     - 9,500
   * - subtract and scale
     - 4,500
   * - writeback and vout buffer
     - 1,000
   * - sequencer and hold
     - 800
   * - pass-through
     - 1,200
   * - ring node and crossings
     - 900
   * - synthesis total
     - about 37,000

Clock tree, hold buffers, repair buffers and scan bring this to about 50,000 placed cells, and the first synthesis
replaces the estimates.
``ROWS_IN_FLIGHT`` is the top's sizing parameter, planned 4 and accepted from 2 to 8.
After the first synthesis we set it to the value whose placed count comes nearest 50,000, but not below 4, because the
throughput target is stated at four rows in flight.
If the count at 4 is already well above 50,000, the planned size is corrected instead.

That is the case.
The first full synthesis gave 57,406 cells at ``ROWS_IN_FLIGHT`` = 4, and placement 59,016 (run 2 in ``runs/``).
The FP units account for most of the difference: four-stage adders and three-stage lanes and scale, needed to meet
1.0 ns at SS, took the compute datapath to about 30,000 cells against the 21,000 planned.
With the clock tree and 4,882 hold buffers the count after the tree step is 65,086.
So ``ROWS_IN_FLIGHT`` stays at 4, and the planned size is corrected to about 65,000 placed cells (synthesis about
57,000).
A deeper window buys little on the workload, but it makes other grids conflict-tolerant, as the figures in the bank map
section show.
