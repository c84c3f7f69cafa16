=========================
Sundsvall-TSU interface
=========================

This is what the block shows at its pins: the ports, the stream handshakes, the configuration ring and its registers,
the pass-through, and the behaviour around resets.
A testbench can be written from this page and the floating-point rules of the specification
(``doc/specification.rst``).
The top module is ``tsu`` with the parameter ``ROWS_IN_FLIGHT`` (default 4), which changes no port.


Ports
=====

Every port is a scalar or a packed vector.
Each budget is the delay outside the block in the func mode, against the mean clock arrival at the port registers.
In the shift mode every port has 4 ns in and out against the 10 ns clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 10 11 42

   * - Name
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Meaning
   * - core_clk
     - in
     - 1
     - south
     - 
     - 
     - core clock, 1.0 GHz, enters at the centre of the edge
   * - core_rst_n
     - in
     - 1
     - south
     - async
     - 
     - core reset, active low, asserted asynchronously
   * - ring_clk
     - in
     - 1
     - south
     - 
     - 
     - ring clock, 50 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - south
     - async
     - 
     - ring node reset, active low, asserted asynchronously
   * - fac_valid
     - in
     - 1
     - north
     - core_clk
     - 450 ps
     - a factor beat is offered
   * - fac_ready
     - out
     - 1
     - north
     - core_clk
     - 450 ps
     - the block takes a factor beat at this edge if fac_valid is high
   * - fac_data
     - in
     - 256
     - north
     - core_clk
     - 450 ps
     - one row of the factor in eight slots
   * - row_valid
     - in
     - 1
     - north
     - core_clk
     - 450 ps
     - a row beat is offered
   * - row_ready
     - out
     - 1
     - north
     - core_clk
     - 450 ps
     - the block takes a row beat at this edge if row_valid is high
   * - row_data
     - in
     - 64
     - north
     - core_clk
     - 450 ps
     - right-hand side b and reciprocal diagonal rdiag of one row
   * - bus_in_valid
     - in
     - 1
     - west
     - core_clk
     - 550 ps
     - fetcher bus valid, passed through
   * - bus_in_data
     - in
     - 512
     - west
     - core_clk
     - 550 ps
     - fetcher bus data, passed through
   * - crd_out
     - out
     - 4
     - west
     - core_clk
     - 550 ps
     - credit return toward the fetcher (crd_in two cycles earlier)
   * - bus_out_valid
     - out
     - 1
     - east
     - core_clk
     - 500 ps
     - bus_in_valid two cycles earlier
   * - bus_out_data
     - out
     - 512
     - east
     - core_clk
     - 500 ps
     - bus_in_data two cycles earlier, meaningful only with bus_out_valid
   * - crd_in
     - in
     - 4
     - east
     - core_clk
     - 500 ps
     - credit return from the SpMV unit
   * - vin_valid
     - in
     - 1
     - south
     - core_clk
     - 400 ps
     - a starting-iterate word is offered
   * - vin_ready
     - out
     - 1
     - south
     - core_clk
     - 400 ps
     - the block takes a vin word at this edge if vin_valid is high
   * - vin_data
     - in
     - 64
     - south
     - core_clk
     - 400 ps
     - two elements of the starting iterate
   * - vout_valid
     - out
     - 1
     - south
     - core_clk
     - 400 ps
     - a result word is offered
   * - vout_ready
     - in
     - 1
     - south
     - core_clk
     - 400 ps
     - the sink takes the result word at this edge if vout_valid is high
   * - vout_data
     - out
     - 64
     - south
     - core_clk
     - 400 ps
     - two elements of the result
   * - ring_in_valid
     - in
     - 1
     - south
     - ring_clk
     - 8 ns
     - a flit arrives from the previous node
   * - ring_in_data
     - in
     - 40
     - south
     - ring_clk
     - 8 ns
     - the arriving flit
   * - ring_out_valid
     - out
     - 1
     - south
     - ring_clk
     - 8 ns
     - a flit leaves for the next node
   * - ring_out_data
     - out
     - 40
     - south
     - ring_clk
     - 8 ns
     - the leaving flit, meaningful only with ring_out_valid (it holds the last flit otherwise, and the ring reset
       clears it)
   * - scan_en
     - in
     - 1
     - south
     - 
     - 
     - scan shift enable, 0 in the func mode
   * - scan_mode
     - in
     - 1
     - south
     - 
     - 
     - test mode, 0 in the func mode, which bypasses the reset synchronizers when high
   * - scan_in
     - in
     - 9
     - south
     - shift
     - 4 ns
     - chain inputs (chains 0 to 7 on core_clk, chain 8 on ring_clk)
   * - scan_out
     - out
     - 9
     - south
     - shift
     - 4 ns
     - chain outputs

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF for timing.
Every input goes first into a flop and every output comes from a flop.


Field layouts
=============

fac_data
--------

Slot k (0 to 7) occupies bits 28k+27 to 28k. Bits 255:224 are unused.

.. list-table::
   :header-rows: 1
   :widths: 10 20 25 25

   * - Slot
     - valid
     - column[10:0]
     - value (BF16)
   * - 0
     - 27
     - 26:16
     - 15:0
   * - 1
     - 55
     - 54:44
     - 43:28
   * - 2
     - 83
     - 82:72
     - 71:56
   * - 3
     - 111
     - 110:100
     - 99:84
   * - 4
     - 139
     - 138:128
     - 127:112
   * - 5
     - 167
     - 166:156
     - 155:140
   * - 6
     - 195
     - 194:184
     - 183:168
   * - 7
     - 223
     - 222:212
     - 211:196

Slots may come in any column order and any slot may be invalid.
An invalid slot contributes +0.0 whatever its column and value.
A valid slot with column >= N contributes value times +0.0 and sets ``column_range``.
The same factor beats are sent in every sweep.

row_data, vin_data and vout_data
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Bits 63:32
     - Bits 31:0
   * - row_data
     - rdiag (FP32, ignored for a lower factor)
     - b (FP32)
   * - vin_data, word k
     - x[2k+1]
     - x[2k]
   * - vout_data, word k
     - x_new[2k+1]
     - x_new[2k]

There are ceil(N/2) words on vin and on vout, in order of k.
With N odd, the upper half of the last vin word is ignored and the upper half of the last vout word is 0x00000000.

Ring flit
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - 39:38
     - kind
     - 00 write, 01 read, 10 response, 11 error response
   * - 37:34
     - hop count
     - 0 addresses this node, and each node that passes a request on decreases it by one
   * - 33:32
     - register address
     - 0 CTRL, 1 ROWS, 2 STATUS, 3 ID
   * - 31:0
     - data
     - write data of a request, register value of a response


Stream handshakes
=================

A transfer takes place at a rising ``core_clk`` edge where valid and ready are both high.
Every ready and ``vout_valid`` is a flop output, with no path from an input to it inside the same cycle.

* A ready may be high without valid, and it may fall without a transfer.
  The block does not need a source to keep a beat offered, so a source may drop valid or change its data in any
  cycle without a transfer.
* Once ``vout_valid`` is high it stays high, with ``vout_data`` unchanged, until the word is taken.
  Only a core reset ends an offered word without a transfer.
* ``vin_ready`` is high only in the load phase. The block takes exactly ceil(N/2) vin words per job.
* ``fac_ready`` and ``row_ready`` are high only in a sweep while rows of that sweep remain to be accepted.
  Each falls once its own stream has delivered the sweep's N beats.
  The block takes exactly N factor beats and N row beats per sweep.
  Both are low at the drain between sweeps, while idle and in reset.
* The two streams are paired by order. Row i of a sweep is the i-th factor beat and the i-th row beat of that sweep.
  At the ports they are independent, and either stream may run up to two beats ahead of the other.
* ``vout_valid`` is high only in the last sweep, for ceil(N/2) words in order.
* Beats carry no row number. After a core reset alone the sources must withdraw any pending beat before the next
  start, because the block would take a stale beat as the first row of the next job.

A job as seen at the ports runs as follows.

1. ROWS is written with N-1, then CTRL with start = 1, upper and sweeps-1.
2. ``vin_ready`` rises a few ``core_clk`` cycles after the start request reaches the core. The testbench waits for it
   rather than counting cycles.
3. ceil(N/2) vin words are taken.
4. For each of the S sweeps, N factor beats and N row beats are taken. In the last sweep the ceil(N/2) result words
   come out on vout while the rows go in.
5. After the last vout word has been taken, STATUS shows phase idle with done = 1.


Pass-through
============

``bus_out_valid`` and ``bus_out_data`` equal ``bus_in_valid`` and ``bus_in_data`` delayed by exactly two ``core_clk``
cycles, and ``crd_out`` equals ``crd_in`` with the same delay.
There is no handshake, no reset and no hold.
``bus_out_data`` is meaningful only while ``bus_out_valid`` is high.
After power-up the outputs follow their inputs once the clock has run for two cycles.
The pass-through keeps running through a core reset and a ring reset, and no beat or credit is lost or duplicated.


Configuration ring
==================

The node samples ``ring_in_valid`` and ``ring_in_data`` at each rising ``ring_clk`` edge and puts the result on
``ring_out_valid`` and ``ring_out_data`` one cycle later.
Without ``ring_in_valid`` at an edge, ``ring_out_valid`` is low for the following cycle and ``ring_out_data`` holds
the last flit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Arriving flit
     - Leaving flit
   * - request (00 or 01) with hop count 0
     - executed here, then sent on as a response with hop count 0 and the same address: kind 10 with data = the
       register's value after the access, or kind 11 with data = the register's unchanged value when the write was
       ignored
   * - request with hop count > 0
     - sent on with the hop count decreased by one, otherwise unchanged
   * - response (10 or 11)
     - sent on unchanged

A write is ignored, and answered with kind 11, in two cases: a write of CTRL or ROWS while busy, and any write of ID.
Every kind 11 answer sets write_ignored.
A STATUS write is never an error, and a read is never an error.

Registers
---------

Unused bits read 0 and ignore writes.
Reset values are those after a ring reset.

.. list-table:: CTRL, address 0
   :header-rows: 1
   :widths: 12 18 12 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - start
     - W1, reads 0
     - 0
     - writing 1 while not busy starts a job with the fields of this write and of ROWS
   * - 1
     - upper
     - RW
     - 0
     - 0 lower factor, 1 upper factor
   * - 3:2
     - sweeps-1
     - RW
     - 0
     - sweep count S from 1 to 4

.. list-table:: ROWS, address 1
   :header-rows: 1
   :widths: 12 18 12 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 10:0
     - rows-1
     - RW
     - 0
     - row count N from 1 to 2,048

.. list-table:: STATUS, address 2
   :header-rows: 1
   :widths: 12 18 12 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 1:0
     - phase
     - RO
     - 0
     - 0 idle, 1 load, 2 sweep, 3 last sweep
   * - 3:2
     - sweep-1
     - RO
     - 0
     - current sweep minus one, meaningful in phases 2 and 3
   * - 4
     - done
     - RO
     - 0
     - the last job has finished (snapshot done, with no start pending)
   * - 5
     - busy
     - RO
     - 1
     - a start is pending, or no snapshot has arrived since the ring reset, or the core is not idle
   * - 8
     - column_range
     - RO
     - 0
     - the job had a valid slot with column >= N
   * - 9
     - write_ignored
     - W1C
     - 0
     - a write was answered with kind 11 (CTRL or ROWS while busy, or ID)
   * - 10
     - start_discarded
     - RO
     - 0
     - the core acknowledged a start without starting it (shown once a start made since the ring reset has retired,
       and while no start is pending)

.. list-table:: ID, address 3
   :header-rows: 1
   :widths: 12 18 12 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - id
     - RO
     - 0x54535501
     - a write is answered with kind 11, sets write_ignored and changes nothing else

Phase, sweep, done, column_range and start_discarded come from the core's snapshot.
A snapshot is captured every six ``ring_clk`` cycles (120 ns), and a change in the core is seen by a STATUS read
sampled at the tenth rising ``ring_clk`` edge after the change or later, unless a core reset comes first, after which
STATUS may skip the change and shows the reset state as given under Core reset.
column_range is set when the row enters the gather window (edge a+2 of the specification's Pipeline table, later under
a hold or a full window).
The core clears done, column_range and start_discarded when it starts a job, and a core reset clears all three.
write_ignored is kept in the ring node and cleared only by a write of 1 to bit 9 or by a ring reset.
The answer to a STATUS write already shows write_ignored after the clear.

Start
-----

A CTRL write with start = 1 while not busy writes upper and sweeps-1 at that edge and sets ``start_pending``.
It also gives the start a two-bit job tag, 01 or 10, whichever differs from the tag of the last snapshot (the core's tag
is 00 after a core reset).
The start request rises one ``ring_clk`` cycle later, and ``job_start`` reaches the core 22 to 23 ns after the edge
that sampled the write.
From the next flit on, STATUS reads busy = 1, done = 0 and start_discarded = 0, and CTRL and ROWS writes are ignored.
``start_pending`` clears at the first edge at which the snapshot carries the start's tag and the request is down again.
In steady operation that is the sixth to twelfth rising ``ring_clk`` edge after the write, so a STATUS read sampled at
the thirteenth edge or later shows the new job, or start_discarded if the core did not start it.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two slots of one row on the same word
     - One read serves both, and each slot takes its own half (the same element if both name one column).
   * - two slots of one row on different words of one bank
     - The reads are served one per cycle, and the results are unchanged.
   * - two rows in flight on one bank
     - The older row is served first and the reads are serialized. Results leave in row order and are unchanged.
   * - two rows in flight on the same word
     - The order is free. One read can serve both, and the results are unchanged.
   * - load and writeback on the store's write path
     - Never at once. The load port writes only in the load phase, and the writeback only in a sweep that is not
       the last.
   * - a valid slot with column >= N
     - The operand is +0.0 and no read is made. The product is still formed, and column_range is set.
   * - CTRL or ROWS written while busy
     - Ignored, with a kind 11 response carrying the register's unchanged value, and write_ignored is set.
   * - CTRL written with start = 1 while busy
     - The same, and no start takes place.
   * - ID written
     - Ignored, with a kind 11 response carrying 0x54535501, and write_ignored is set.
   * - a start request reaching a running core
     - Acknowledged and discarded while the job goes on. start_discarded is set and the core takes the request's tag.
   * - a start request still up when the core leaves reset (also one written during the core reset)
     - Acknowledged without starting, and start_discarded is set. This holds also when the core had started the job
       before the reset, which abandoned it.
   * - a start written less than 200 ns after core_rst_n rises, after a core reset alone
     - The outcome is free. Either the job starts, or the start is acknowledged without starting and start_discarded
       is set. A start written 200 ns or more after the rise always starts.
   * - STATUS read while a start is in flight
     - busy = 1, done = 0 and start_discarded = 0, with the other fields from the last snapshot.
   * - a flit arriving at the edge where a snapshot is captured
     - The flit sees the registers as they were before that edge.
   * - a factor or row beat offered during a hold
     - Taken if its skid buffer has room, because the port buffers are outside the hold.
   * - vout_ready falling in the cycle in which a new word arrives
     - Nothing is lost and no word is sent twice.
   * - bus beats and credits during a core or ring reset
     - Unaffected. Each leaves two cycles after it entered.
   * - flits arriving while the ring node is in reset
     - Dropped, and ring_out_valid stays low.


Reset behaviour at the ports
============================

``core_rst_n`` must be low for at least 8 ``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles, with the domain's clock running.
Assertion passes the synchronizer's two distribution stages, so the ports react a few edges after the pin.
In what follows, the clearing edge is the third rising edge of the domain's clock after the pin falls, or the fourth
when the fall lands in the setup window of the first.

Core reset
----------

* A transfer on fac, row, vin or vout can still complete at each edge before the clearing edge. The block discards
  what it takes then, and a vout word sent then belongs to the abandoned job.
* ``fac_ready``, ``row_ready``, ``vin_ready`` and ``vout_valid`` clear one edge before the clearing edge, so no
  transfer completes at the clearing edge or while the core is in reset.
  They stay low after the release, because the block comes out of reset idle and takes nothing until a new start.
* The logic runs again from the fifth rising edge after ``core_rst_n`` rises (the sixth when the rise lands in the
  recovery window of the first synchronizer stage).
* The ring node keeps its registers. With no start pending, a STATUS read sampled at the 11th rising
  ``ring_clk`` edge after ``core_rst_n`` rises, or later, shows the core's reset state (phase idle, done, column_range
  and start_discarded 0).
  If the core was not idle before the reset, CTRL and ROWS writes are ignored with kind 11 until STATUS shows idle.
* A start that the core took before the reset is abandoned with its job. A start request still up when the core
  leaves reset is acknowledged without starting, and so may be a start written less than 200 ns after the rise.
  STATUS stays busy until the core has answered such a start and then shows start_discarded = 1.
  Software therefore waits 200 ns after the rise before it starts a job, or checks start_discarded.
* The stream sources must withdraw pending beats before the next start.
* The pass-through is unaffected.

Ring reset
----------

* Flits sampled before the clearing edge are handled as usual, and a write executed then is undone by the reset.
* From the clearing edge on, ``ring_out_valid`` is low and arriving flits are dropped.
* The first flit handled is the one sampled at the fifth rising ``ring_clk`` edge after ``ring_rst_n`` rises (the
  sixth when the rise lands in the recovery window of the first synchronizer stage).
* The registers take their reset values and STATUS reads 0x00000020 until the first snapshot. With the core out of
  reset, the first snapshot is captured at the 13th rising ``ring_clk`` edge after ``ring_rst_n`` rises (the 14th when
  the rise lands in the recovery window), so reads sampled from the next edge on see it. A CTRL or ROWS write before
  that is ignored with kind 11.
* start_discarded reads 0 until a start made after the ring reset has retired.
* A running job finishes, and the core ports are unaffected. A start request that the core had already taken runs as
  a job, and one that it had not taken is dropped.

Both resets
-----------

Each reset behaves as it does alone.
A start that the core had not taken when the pins fell is never started, even one that the ring node executes after
the fall and before its clearing edge.
Once the first snapshot has arrived STATUS reads 0, because start_discarded stays hidden after the ring reset.
At power-up both resets are applied together for at least their minimum lengths with both clocks running.


Numbers for the testbench
=========================

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - pass-through latency, bus and credits
     - 2 core_clk cycles
   * - ring node latency, forwarded or answered flit
     - 1 ring_clk cycle
   * - start request after the CTRL start write
     - 1 ring_clk cycle
   * - minimum core_rst_n low time
     - 8 core_clk cycles
   * - minimum ring_rst_n low time
     - 4 ring_clk cycles
   * - last possible stream transfer after core_rst_n falls
     - at the edge before the clearing edge (second rising edge, third if the fall is in the first stage's setup window)
   * - first flit handled after ring_rst_n rises
     - fifth rising ring_clk edge (sixth if the rise is in the first stage's recovery window)
   * - STATUS after a ring reset, before the first snapshot
     - 0x00000020
   * - first snapshot after ring_rst_n rises, core out of reset
     - captured at the 13th rising ring_clk edge (14th if the rise is in the recovery window)
   * - core's reset state in STATUS after core_rst_n rises
     - for reads sampled from the 11th rising ring_clk edge
   * - earliest CTRL start write that always starts after core_rst_n rises
     - sampled 200 ns after the rise
   * - snapshot period
     - 6 ring_clk cycles (120 ns)
   * - a change in the core seen by a STATUS read
     - sampled at the 10th rising ring_clk edge after the change, or later
   * - STATUS showing a new job after its CTRL start write
     - for reads sampled from the 13th rising ring_clk edge after the write
   * - ID
     - 0x54535501
   * - vin words, factor beats, row beats, vout words per job
     - ceil(N/2), N x S, N x S, ceil(N/2)
   * - throughput on the workload case
     - at least 0.75 rows per cycle
