=====================================================
Run 5: the committed flow at global route, and margins
=====================================================

Run 5 is ``make global-route`` from a clean floorplan at commit 4d8f8fb (RTL 119445e), the first build with both the
clock balance and the pin moves of run 4's commit.
Placement ran on 10 threads and the tree and global route on 8.
It was judged at global route and not routed further.

.. list-table:: Global-routed database of run 5
   :header-rows: 1

   * - figure
     - run 5
   * - setup WNS / TNS after global-route repair (ps)
     - +21.9 / 0
   * - hold WNS after global-route repair (ps)
     - +5.8
   * - overflow
     - 0
   * - core_clk skew at SS / FF, ``scripts/clock_skew.sh``, global-route parasitics (ps)
     - 48.1 / 38.9
   * - mean flop arrival at SS (ps)
     - 423.1
   * - standard cells with taps
     - 67,061
   * - hold buffers (tree step + global route)
     - 4,508 + 471

Three faults remained that the estimates show before routing.

- Clock slew at TT (placement parasitics): one leaf net of the ungated register tree,
  ``clknet_2_0__leaf_core_clk_regs``, runs from the pass-through credit flops in the south-east to the status settle
  counters and the core reset synchronizer, and its far pins see 86 to 88 ps against the limit of 60.
  This is the same net that failed the clock slew and port-register spread checks of run 3.
- The five scan ports that failed ``port_buffers`` in run 3 still had no buffer, since the chains are stitched after
  global placement has buffered the ports.
- The scan swap keeps each flop's drive, and ``SDF*`` in ``DONT_USE_CELLS`` (there to keep synthesis off the scan
  flops) also kept the resizer from sizing them, so x1 scan flops drive up to seven loads.

Slack from global route to extraction
=====================================

Run 3's global-routed database was timed again with ``scripts/slack_correlation.tcl`` (the flow's global-route
parasitic estimate, the func SDC, one corner per session), and each endpoint's slack was compared with the slack of
the same endpoint in run 3's sign-off run (extracted parasitics, same SDC and corner).
A positive difference means that global route was optimistic.

.. list-table:: Run 3, global-route slack minus sign-off slack, over the sign-off's worst endpoints (ps)
   :header-rows: 1

   * - check
     - endpoints
     - mean
     - median
     - 90th percentile
     - 95th percentile
     - largest
   * - setup, SS
     - 100
     - 20.4
     - 20.7
     - 39.0
     - 42.9
     - 47.2
   * - setup, SS
     - 300
     - 7.8
     - 8.5
     - 39.3
     - 40.9
     - 47.2
   * - hold, FF
     - 100
     - 6.3
     - 6.2
     - 9.2
     - 9.6
     - 15.3
   * - hold, FF
     - 300
     - 4.5
     - 4.4
     - 8.2
     - 9.1
     - 15.3

The worst setup endpoint read -2.3 ps at global route and -29.4 ps at sign-off.
Its path (``gather.head_q[1]`` to ``gather.retire_operand[18]``) starts at an x1 scan flop whose one-hot select bit
fans out to 457 loads through a chain of six buffers (about 630 ps of the path), and the launch clock arrived 100 ps
after the capture clock in run 3's tree.
Both long wires and the chain are where extraction departs most from the estimate.

The flow's repair margins follow from the table: ``SETUP_SLACK_MARGIN`` is 40 ps (the 95th percentile over the worst
300 setup endpoints), and ``HOLD_SLACK_MARGIN`` stays at 10 ps, which covers the 95th percentile of 9.1 ps at FF.
``SLEW_MARGIN`` is 15%, since run 3's worst slew after extraction was 0.367 ns against 0.32 (14.7% over) where the
global-route estimate had none over.

Hold buffers by class
=====================

``scripts/hold_buffers.tcl`` follows every hold buffer (a cell named ``hold<N>``) to the pins it feeds and back to
its source.
The flow repairs hold in the func mode only, at SS and FF together, so the table has no split by mode or corner.

.. list-table:: Hold buffers of run 5's global-routed database
   :header-rows: 1

   * - class
     - buffers
   * - SRAM inputs
     - 10
   * - scan links (SI pins)
     - 696
   * - crossings
     - 0
   * - pass-through
     - 786
   * - other input ports
     - 1,780
   * - ordinary func paths
     - 1,707
   * - all
     - 4,979

The input ports are the largest class.
Their budgets give 0 ps of outside delay at hold against the mean clock arrival, so every port register clocked
after the mean needs a buffer of its own, and a bus bit often needs two.
The pass-through's stage-1 flops are such port registers too.
