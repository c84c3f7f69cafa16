====
Runs
====

Every run below is the flow of ``flow/config.mk`` at 1.0 ns with scan flops, clock gates, 5% derates and 30 ps setup
uncertainty in, on 4 threads unless the record says otherwise.
Slacks are OpenSTA's at the slow corner (setup) and the fast corner (hold) as the flow reports them, with estimated
parasitics, so they are estimates until extraction.
Cells count standard cells with taps, without the eight SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - core area (um2)
     - cells
   * - 1 (`record <001-trial-placement.rst>`__)
     - 6d6d254 with the first FP units
     - global placement
     - -63.1
     - -863
     - -7.2
     - not run
     - not run
     - 26,945
     - 56,483
   * - 2 (`record <002-placement-and-tree.rst>`__)
     - 119445e
     - global placement
     - -38.4
     - -266.5
     - -6.5
     - not run
     - not run
     - 26,945
     - 59,016
   * - 2
     - 119445e
     - detailed placement
     - +73.9
     - 0
     - -6.8
     - not run
     - not run
     - 26,945
     - 59,120
   * - 2
     - 119445e
     - clock tree, after repair
     - +9.7
     - 0
     - +8.2
     - not run
     - not run
     - 26,945
     - 65,086
   * - 2
     - 119445e
     - global route, after repair
     - -0.04
     - -0.04
     - not read
     - 0
     - not run
     - 26,945
     - 65,086
   * - 3 (`record <003-route-and-signoff.rst>`__)
     - 119445e
     - detailed route and GDS, flow report with OpenRCX
     - -29.4
     - -364.1
     - +1.4
     - 0
     - 2 router markers, sign-off routing and DRC clean
     - 26,945
     - 67,789
   * - 3
     - 119445e
     - whole sign-off run (extracted, func SS setup, shift SS removal)
     - -29.4
     - see record
     - -100.6 (removal, shift)
     - 0
     - clean
     - 26,945
     - 67,789
   * - 4 (`record <004-clock-balance.rst>`__)
     - 119445e
     - global route, after repair, with the clock balance
     - +2.78
     - 0
     - +4.31
     - 0
     - not run
     - 26,945
     - 68,099
   * - 5 (`record <005-rebuild-and-margins.rst>`__)
     - 119445e
     - global route, after repair, flow of 4d8f8fb
     - +21.9
     - 0
     - +5.8
     - 0
     - not run
     - 26,945
     - 67,061
   * - 6a (`record <006-closure.rst>`__)
     - 119445e
     - clock tree, after repair, pass-through columns fixed (stopped in global route with overflow)
     - +41.0
     - 0
     - +1.8
     - 887 gcells after 15 extra iterations
     - not run
     - 26,945
     - not read
   * - 6 (`record <006-closure.rst>`__)
     - 119445e
     - global route, after repair (route stopped: skew 102.6 ps at SS)
     - +40.9
     - 0
     - +7.2
     - 0
     - not run
     - 26,945
     - 68,358
   * - 6b (`record <006-closure.rst>`__)
     - 119445e
     - global route, after repair, tree of run 6 with the target-aimed moves
     - +42.0
     - 0
     - +5.5
     - 0
     - not run
     - 26,945
     - 68,358
   * - 6b
     - 119445e
     - detailed route (5 passes, 0 markers), ECO (no setup miss), GDS, whole sign-off run (extracted)
     - +30.6
     - 0
     - -5.8 (func and shift, FF)
     - 0
     - clean (sign-off routing, DRC on sampled windows, LVS by tracing)
     - 26,945
     - 66,294 placed (68,358 with taps at global route)
   * - 6 trial (`record <006-closure.rst>`__)
     - 119445e
     - tree and global route of run 5's placed database with run 6's tree and margins (judged only)
     - +28.9
     - 0
     - +6.6
     - 0
     - not run
     - 26,945
     - 67,212
   * - 7a (`record <007-second-round.rst>`__)
     - 119445e
     - global route, clean rebuild of commit 2e8c290 (reproduces run 6b)
     - +42.0
     - 0
     - +5.5
     - 0
     - not run
     - 26,945
     - 68,358
   * - 7a
     - 119445e
     - detailed route at 8 threads (5 passes, 0 markers, 1 h 31 min); ECO analysis on extracted parasitics
     - +30.6
     - 0
     - -5.8 (FF, both modes in one session)
     - 0
     - 0 router markers
     - 26,945
     - 66,294 placed
   * - 7a ECO (first try)
     - 119445e
     - 19 hold buffers placed, detailed route stopped in its second pass (1,083 markers after the first)
     - not read
     - not read
     - +4.0 (estimate before routing)
     - not run
     - 1,083 router markers after pass 0
     - 26,945
     - 66,294 placed before the ECO, 19 buffers added
   * - 7e1 (`record <007-second-round.rst>`__)
     - 119445e
     - global route, scan flops not sized (judged only)
     - +42.2
     - 0
     - +6.5
     - 0
     - not run
     - 26,945
     - 67,528
   * - 7e2
     - 119445e
     - global route, no slew margin from detailed placement on (judged only)
     - +44.8
     - 0
     - +3.8
     - 0
     - not run
     - 26,945
     - 67,869
   * - 7e3
     - 119445e
     - global route, clock gates not moved to their flops (judged only)
     - +40.0
     - 0
     - +7.1
     - 0
     - not run
     - 26,945
     - 68,385
   * - 7x1
     - 119445e
     - global route, tree balanced on global-route parasitics, scan flops sized (judged only)
     - +40.6
     - 0
     - +3.5
     - 0
     - not run
     - 26,945
     - 68,924
   * - 7x2
     - 119445e
     - global route, tree balanced on global-route parasitics, scan flops not sized (judged only)
     - +40.5
     - 0
     - +9.5
     - 0
     - not run
     - 26,945
     - 67,796
   * - 7x3
     - 119445e
     - global route, as 7x2 with hold repaired at global route only (judged only)
     - +40.6
     - 0
     - +4.2
     - 0
     - not run
     - 26,945
     - 67,815
   * - 8 (`record <008-release.rst>`__)
     - 119445e
     - global route, clean checkout (release run)
     - +41.5
     - 0
     - +8.3
     - 0
     - not run
     - 26,945
     - 67,765
   * - 8
     - 119445e
     - detailed route (12 threads, 0 markers, 58 min), ECO given up after two router stops (DRT-1231), GDS, whole
       sign-off run (extracted)
     - +6.4
     - 0
     - -7.6 (func and shift, FF, 21 endpoints)
     - 0
     - clean (sign-off routing, DRC, LVS)
     - 26,945
     - 65,701
   * - 7a ECO (second try)
     - 119445e
     - 25 hold buffers placed, commit afb0175's scripts; detailed route stopped by hand in its third pass after
       DRT-1231
     - not read
     - not read
     - +4.0 (estimate before routing)
     - not run
     - 1,101 after pass 0, 1,063 after pass 1
     - 26,945
     - 66,294 placed before the ECO, 25 buffers added
   * - 9a (`record <009-third-round.rst>`__)
     - 119445e
     - global route from run 8's placement: hold repaired after the second balance, SDC after the parasitics, class
       margins (judged only; setup read 30 ps high on SRAM paths, +18.7 ps as sign-off reads them)
     - +41.6
     - 0
     - +9.6
     - 0
     - not run
     - 26,945
     - 68,735
   * - 9b
     - 119445e
     - global route, as 9a without the port-register lead (judged only)
     - +41.9
     - 0
     - +8.7
     - 0
     - not run
     - 26,945
     - 68,610
   * - 9c
     - 119445e
     - global route, as 9a with a 10 ps base hold margin (judged only)
     - +41.6
     - 0
     - +6.0
     - 0
     - not run
     - 26,945
     - 67,835
   * - 8 ECO, swaps only
     - 119445e
     - run 8's routed database with 55 slower-Vt swaps (no wire changed), final stage, ``signoff run --only slack``
     - +6.4
     - 0
     - -5.6 (func and shift, FF, 9 endpoints)
     - 0
     - not run
     - 26,945
     - 65,701
   * - 8 ECO, control route
     - 119445e
     - run 8's routed database, no cell added, one scan-enable net freed (8 threads); first pass stopped with
       DRT-1231 on an untouched scan-enable pin just after 50%; the retry was killed by the out-of-memory killer
       at 60% beside a second route (first recorded as reaching 60% without DRT-1231, a misreading)
     - not read
     - not read
     - not read
     - not run
     - 423 at the stop, 1,343 at 60% of the retry
     - 26,945
     - 65,701
   * - 8 ECO, control route again
     - 119445e
     - the same control alone at 12 threads, two router passes: the same DRT-1231 on the same pin, one more net
       freed, then both passes of the retry (45 min in all)
     - not read
     - not read
     - not read
     - not run
     - 1,755 after pass 0, 1,727 after pass 1
     - 26,945
     - 65,701
   * - 8 ECO, swaps and buffers
     - 119445e
     - run 8's routed database with 55 swaps and 21 hold buffers, every signal net routed again from its guides (12
       threads, 70 min, no DRT-1231), final stage, ``signoff run --only slack``
     - +14.5
     - 0
     - -2.5 (func and shift, FF, 7 endpoints)
     - 0
     - 0 markers after pass 7 (router)
     - 26,945
     - 65,722
   * - 9 (`record <009-release.rst>`__)
     - 119445e
     - global route, clean checkout of e96c44f (release run)
     - +41.6
     - 0
     - +9.6
     - 0
     - not run
     - 26,945
     - 68,742
   * - 9
     - 119445e
     - detailed route (12 threads, 0 markers, 58 min), ECO with nothing to patch, GDS, whole sign-off run (extracted)
     - +21.1
     - 0
     - +4.1 (func and shift, FF)
     - 0
     - clean (sign-off routing, DRC, LVS)
     - 26,945
     - 66,678
   * - 10 (`record <010-release.rst>`__)
     - 119445e
     - global route, clean checkout of 6ffdd7e (release run, flow inputs of e96c44f)
     - +41.6
     - 0
     - +9.6
     - 0
     - not run
     - 26,945
     - 68,742
   * - 10
     - 119445e
     - detailed route (12 threads, 0 markers, 59 min), ECO with nothing to patch, GDS, ``make signoff`` ending SIGNOFF
       PASS, then ``signoff run --release`` SIGNOFF PASS; final netlist and DEF equal to run 9's
     - +21.1
     - 0
     - +4.1 (func and shift, FF)
     - 0
     - clean (sign-off routing, DRC, LVS)
     - 26,945
     - 66,678
   * - 10 trace
     - 119445e
     - global-route stage again on run 9's ``4_cts.odb`` with the database written right after the repair; the stage
       repeated exactly (input-port hold traced in ``runs/010-release.rst``)
     - +41.6
     - 0
     - +9.6 (+12.0 right after the repair)
     - 0
     - not run
     - 26,945
     - 68,742
   * - 11 (`record <011-trials.rst>`__)
     - 119445e
     - trials 13a to 13h from run 10's placement: tree step, second balance and global route (4 threads each)
     - +40.2 to +41.6
     - 0
     - +7.8 to +11.3
     - 0
     - not run
     - 26,945
     - 63,834 (13d)
   * - 11 (13g)
     - 119445e
     - global route with the flow of 8297c7a (leaf clusters, scan order, pass-through gate move, HB hold cells and
       their trim)
     - +40.3
     - 0
     - +11.3
     - 0
     - not run
     - 26,945
     - 63,834
   * - 12 (`record <012-release.rst>`__)
     - 119445e
     - global route, clean clone of dd74d7c (release run of 1.3; placement equal to release 1.2's)
     - +40.3
     - 0
     - +11.3
     - 0
     - not run
     - 26,945
     - 63,834
   * - 12
     - 119445e
     - detailed route (12 threads, 0 markers, 61 min), ECO with one slew swap, GDS, ``make signoff`` ending SIGNOFF
       PASS, then ``signoff run --release`` SIGNOFF PASS
     - +13.3
     - 0
     - +1.3 (func and shift, FF)
     - 0
     - clean (sign-off routing, DRC, LVS)
     - 26,945
     - 61,770
   * - 12 (1.2 rebuild)
     - 119445e
     - global route of a rebuild of 6ffdd7e beside run 12, for the setup trace; run 10's stage figures repeated
     - +41.6
     - 0
     - +9.6
     - 0
     - not run
     - 26,945
     - 68,742
   * - 12 (1.2 rebuild)
     - 119445e
     - detailed route of the same rebuild (12 threads, run 10's markers after every pass), ECO with nothing to
       patch, final stage, ``signoff run --only parasitics,slack``; run 10's setup and hold repeated
     - +21.1
     - 0
     - +4.1 (FF)
     - 0
     - 0 router markers; DRC and LVS not run
     - 26,945
     - 66,678
