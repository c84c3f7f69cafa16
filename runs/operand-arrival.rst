==============================
Operand arrival in bench runs
==============================

The specification limits a conflict-free operand to six cycles from its row's beat pair to its slot, and the pipeline
table plans five.
``make operand-arrival`` now measures it in all ten runs of the bench (``tb/operand_arrival.sh``, Verilator 5.046,
two build jobs) on the RTL at HEAD 2e8c290, where ``rtl/`` is unchanged since 119445e.
The definition of conflict-free and of the cycle count is the one in the specification's pipeline section.
In short, held edges are not counted, and an operand is conflicted when its word's lead slot was pending and not
granted at some edge, or when its row waited behind a row that such a refusal had delayed.

Results
=======

Every run passed. The summary lines as printed:

.. code-block:: text

   test.workload: operand arrival: free 22528 worst 5 [4:11008 5:11520] conflicted 0 worst 0 [] held 0 late 0 limit 6
   test.upper_stalls_seed.1: operand arrival: free 6150 worst 6 [4:2433 5:3635 6:82] conflicted 0 worst 0 [] held 5632 late 0 limit 6
   test.upper_stalls_seed.2: operand arrival: free 6150 worst 6 [4:2450 5:3622 6:78] conflicted 0 worst 0 [] held 5561 late 0 limit 6
   test.conflicts: operand arrival: free 6176 worst 5 [3:66 4:100 5:6010] conflicted 4016 worst 25 [4:22 5:14 6:136 7:156 8:144 9:178 10:258 11:320 12:518 13:496 14:382 15:322 16:280 17:226 18:198 19:188 20:94 21:40 22:22 23:14 24:4 25:4] held 25 late 0 limit 6
   test.fp_corners: operand arrival: free 1454 worst 6 [3:529 4:375 5:546 6:4] conflicted 274 worst 7 [4:83 5:78 6:112 7:1] held 591 late 0 limit 6
   test.resets_seed.1: operand arrival: free 7152 worst 6 [3:421 4:2579 5:4086 6:66] conflicted 1460 worst 10 [4:347 5:260 6:339 7:318 8:126 9:42 10:28] held 3794 late 0 limit 6
   test.resets_seed.2: operand arrival: free 8465 worst 6 [3:503 4:3086 5:4804 6:72] conflicted 1001 worst 10 [4:244 5:186 6:253 7:192 8:81 9:27 10:18] held 5831 late 0 limit 6
   test.ring: operand arrival: free 4413 worst 5 [3:526 4:1507 5:2380] conflicted 1320 worst 10 [4:254 5:198 6:452 7:292 8:84 9:24 10:16] held 0 late 0 limit 6
   test.pass_through: operand arrival: free 360 worst 5 [3:184 4:49 5:127] conflicted 669 worst 10 [4:155 5:111 6:150 7:155 8:63 9:21 10:14] held 0 late 0 limit 6
   test.limits: operand arrival: free 816 worst 5 [3:144 4:37 5:635] conflicted 8603 worst 16 [4:120 5:107 6:1406 7:1992 8:1887 9:1422 10:879 11:463 12:202 13:84 14:27 15:12 16:2] held 395 late 0 limit 6

The histograms are cycles:operands. ``held`` counts operands whose row saw at least one held edge, and those are
counted in their class with the held edges left out.

.. list-table::
   :header-rows: 1

   * - run
     - conflict-free operands
     - conflict-free worst
     - conflicted operands
     - conflicted worst
   * - workload
     - 22,528
     - 5
     - 0
     - none
   * - conflicts
     - 6,176
     - 5
     - 4,016
     - 25
   * - the other eight
     - 360 to 8,465
     - 5 or 6
     - 0 to 8,603
     - 7 to 16 where there are any

On the workload every operand is conflict-free, as the bank map promises, and arrives in five cycles or in four.
The four-cycle ones take the word that the previous row read from the broadcast (rows 2k+1 and 2k+2, for example,
read x[2k] and x[2k+1] from one word).
No conflict-free operand took more than five cycles in a run without holds.

Six cycles appear only in runs with holds.
Of the 152 six-cycle operands in ``upper_stalls`` seed 1, ``resets`` seed 1 and ``fp_corners``, 147 belong to rows
that saw held edges after their beat.
We dumped the signals around two of the other five.
Both rows were accepted at an edge at which the hold was asserted, into the skid buffer's second entry behind a row
that the hold had kept there, so they were taken one edge later.
That is inside the limit, and the check counts such rows as conflict-free.
``resets`` seed 2 was not traced.

Bad input
=========

``tests/cases/operand_late_broadcast.sh`` applies ``tests/cases/operand_late_broadcast.patch`` to a copy of the RTL.
The patch adds one register, gated by the hold, between each bank read register and the broadcast to the slots.
One extra stage alone gives six cycles, which is inside the limit.
The check still catches it, because each row now holds its entry for five cycles, so a stream of conflict-free rows
fills the window and waits for room, and those waits bring operands to seven and eight cycles.
Eight of the ten runs failed on the operand-arrival line, and no other check of the bench reported an error before
each run stopped at the error limit.
``pass_through`` and ``limits`` still passed (conflict-free worst 6), because their conflict-free rows come alone or
in short runs.
The script passed on this line:

.. code-block:: text

   BAD INPUT CAUGHT: test.workload: ERROR 1570000 ps: operand arrival: conflict-free operand in entry 1 slot 0 arrived 7 cycles after its beat at edge 1563, limit 6

A copy of the RTL with a syntax error gave ``operand arrival: cannot run: build failed`` and exit 2, and a run log
without a summary line gave ``FAIL, no summary line`` and exit 2.
The bad-input script accepts neither, because it wants exit 1 with the late-operand line.

Not covered
===========

The check runs on RTL only, not on a netlist.
It is not in ``make ci``, because the Verilator build takes about three minutes on two jobs (the ten runs together
take about two seconds).
