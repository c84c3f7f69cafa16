==========================================
Run 4: clock balance after the tree builder
==========================================

Run 3 measured the tree of run 2 with ``scripts/clock_skew.sh`` and found 210.7 ps of core_clk skew at SS (193.0 ps
at FF) over the 10,015 flops and eight SRAM clock pins, against the specification's 80 ps.
Two causes showed up.

- The tree builder puts the 172 clock gates and the eight SRAMs on one macro tree and only coarsely balances it
  against the registers. Each gate's own branch is balanced to within a few ps, but the branches sit 90 ps apart
  (TT, placement parasitics), with the large gather, skid and pass-through branches earliest and the small
  multiplier and adder branches latest.
- The four SRAMs of banks 0 and 1 hang on one leaf buffer at the end of a chain of five delay buffers. Their clock
  pins see 463 to 472 ps of slew at SS and arrive up to 147 ps after the flops' mean.

``flow/clock_balance.tcl`` now runs in the tree step's hook (``flow/cts_post.tcl``) before timing repair.
It first gives each SRAM clock pin its own BUFx12 at the pin.
It then groups every core_clk flop under its clock gate, takes the 98th percentile of the flop arrivals at SS as the
target, and puts a chain of BUFx4 cells (27.9 ps each here) ahead of every gate whose branch arrives early.
An SRAM whose pin still arrives late would be moved up its chain, and none was.
The ring_clk tree is left alone.

Run 4 repeats the tree and global route of run 2's placed database (``3_place.odb``) with this script, on 4 threads.

.. code-block:: text

   clock balance: 10015 flops from 314.9 to 461.4 ps, target 449.8 ps (98th percentile), 180 branch roots
   clock balance: BUFx4_ASAP7_75t_L adds 27.9 ps
   clock balance: 0 SRAM clock pins moved up, 256 buffers inserted
   CLOCK SKEW PASS slow: core_clk skew 64.5 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics estimated
   CLOCK SKEW PASS fast: core_clk skew 46.3 ps over 10023 flop and SRAM clock pins, limit 80 ps, parasitics estimated

.. list-table:: Global-routed databases, flow estimates and ``scripts/clock_skew.sh`` with global-route parasitics
   :header-rows: 1

   * - figure
     - run 2 (tree builder alone)
     - run 4 (with the balance)
   * - core_clk skew, SS / FF (ps)
     - 210.7 / 193.0
     - 64.5 / 46.3
   * - flop arrivals at SS, min to max (ps)
     - 310.3 to 451.4
     - 406.5 to 457.7
   * - SRAM clock arrivals at SS (ps)
     - 378.7 to 521.0
     - 449.5 to 471.0
   * - mean insertion delay, SS / FF (ps)
     - 388.4 / 229.6
     - 439.9 / 259.4
   * - hold buffers after the tree
     - 4,882
     - 5,542
   * - setup WNS after global-route repair (ps)
     - -0.04
     - +2.78
   * - hold WNS after global-route repair (ps)
     - not read
     - +4.31
   * - standard cells with taps at global route
     - 65,086 after the tree
     - 68,099
   * - overflow
     - 0
     - 0

The balance costs 256 buffers and 660 more hold buffers, since every early branch now carries up to 120 ps of delay
that no other branch shares, and the 5% derates act on it.
Setup gains about 3 ps at global route.

Run 4 was judged at global route only.
Detailed routing, extraction and sign-off of this tree have not been run, so the skew figures above are estimates
from global-route parasitics and the routed block of run 3 still has the old tree.

The same commit moves the ``ring_clk`` pin 2.4 um west of ``core_clk`` in ``flow/pins.tcl``, since the pin placer had put
it on the next M5 track and the router of run 3 left its two markers there.
Run 4 started from run 2's placed database, so it does not have the move either.
From this commit on, ``make signoff`` from a clean checkout rebuilds the block with both changes, and its figures
are not measured yet.
