==========
Own checks
==========

The ``signoff`` command judges the block, and only its SIGNOFF PASS signs the block off.
The project's own scripts cover what the command does not measure, and each is seen to fail on a bad input in
``make bad-inputs``, which passes only when the check prints the failing item's own line
(``tests/cases/expect_failure.sh``).
This page gives what each check can and cannot see.

Four-state reset
================

``make four-state`` runs Icarus from an unknown start through four reset scenarios and fails if a control output is
unknown after reset.
Icarus takes the else branch of an ``if`` on an unknown value, so on the RTL a flop whose reset branch is its only
clear can come out known by accident.
``make four-state-netlist`` runs the same scenarios on the synthesized netlist with the kit's cell models, where every
such ``if`` has become gates that pass an unknown select on.
On run 3's synthesized netlist it passed with the same port tables as the RTL, and its bad netlist
(``tests/cases/four_state_ready_hold.py``) failed with the synchronizers at X and at 00, where the RTL copy with the
same fault failed only at 00.

The netlist run shows what the RTL run hides in the start handshake.
After both resets from an unknown start, the core leaves its reset at 11.5 ns, but the ring clears its start request
only at 47.3 ns, so the synchronized request is unknown from 13.5 to 48.5 ns, and ``job_tag``, ``start_discarded``
and their bits in both status snapshots (nine flops) stay unknown to the end of the run.
They are status data and no watched port, so the check passes.

Not checked: the netlists after scan insertion and the final one, the SRAM (a behavioural model whose own ``if`` on
its pins can hide an unknown, so the testbench watches the pins instead), cell delays, scan_mode or scan_en high, and
any state but the idle one after reset, in which four one-bit data registers qualified by a reset valid stay unknown.

Window-entry clock gates
========================

``make window-gates`` checks each window entry's static, operand and flag gate enables against the specification's
rule (Gather window, Entry clock gates) in every cycle of every entry through the ten bench runs, from a wrapper
around the testbench that reaches into the entries.
It fails all ten runs on a copy carrying mutant 109 of the sign-off draw (``!complete_q`` stuck at 1 in the flag-gate
enable), which changes no port, so the sign-off bench, which reaches the block through its ports alone, cannot kill
it and still counts it as a survivor (19 of 20 control mutants killed).
A gate that never opens has not been tried as a bad input.

Operand arrival
===============

``make operand-arrival`` measures, in every bench run, the cycles from each accepted row beat pair to the arrival of
each of its operands, and fails on a conflict-free operand later than six cycles (definition in the specification's
pipeline section; figures in ``runs/operand-arrival.rst``).
It runs on the RTL only, and its Verilator build takes about three minutes, so it is not in ``make ci``.

SRAM activity
=============

``make sram-activity`` (``scripts/sram_activity.sh``) builds the sign-off testbench unchanged in Verilator with
``scripts/sram_activity.sv`` bound into ``tsu`` and runs the workload.
For each SRAM it counts the enabled cycles and splits them into reads and writes.
A read is used when at least one slot takes its word from the broadcast, and dropped when none does.
A read is a repeat when the same word of the same SRAM is still between its SRAM edge and its broadcast.
A write carries a vector-load word or a result.
Enables under the hold, reads of the buffer being written and writes without data are counted as well, and with the
dropped reads they make up the enabled cycles that no row needs.
The clock edges at each SRAM's clock pin are counted too.

The script fails when the testbench does not pass, when a read never reaches its broadcast or a broadcast has no
read, or when an SRAM counts no enabled cycle, read, used read, write or clock edge.
Its bad input is the workload without its configuration file (``make bad-inputs``).
The kit's ``fakeram_256x64.v`` ORs each write into the old word, so the script uses the project's behavioural SRAM
model (``tests/unit/fakeram_model.sv``), in which a write replaces the word.
It counts the RTL only.

Scan shift
==========

``scripts/scan_shift.sh`` writes a netlist from the database and shifts a pattern through each of the nine chains in
Verilator, with the stitcher's length and polarity.
Its bad input (``tests/cases/scan_broken_links.tcl``) cuts links in chains 3 and 6, and exactly those two must fail.

Clock skew
==========

``make skew`` reads every core_clk flop and SRAM clock pin of the final layout with the extracted SPEF, one corner a
session, and fails above 80 ps at SS or at FF.
Its bad input puts six buffers ahead of one SRAM's clock pin on the current run's tree, and both corners and that
SRAM's line must show it.
The tree of run 7a's tree step alone read 83.5 ps at SS with placement parasitics, so the bad input asks for more than
a failing verdict.

SLVT share, layout and views
============================

``make slvt-share`` fails above 35% SLVT cells (bad input: every second RVT cell swapped).
``make layout-check`` holds the final database to the floorplan and scan targets (utilization, outline, SRAM row, pin
sides, pass-through pins, chains and their balance, routing layers, supply connections); its bad input is the
global-routed database, whose repair buffers are not yet on the supply nets.
``make views`` reads every hand-off view back with the tool that uses it, and stops on a register without a clock
arrival, an M9 shape outside the supply pins, a library without the clock gate's condition, or a model whose maximum
differs from flat timing or whose minimum is later (``doc/integration.rst``).
Each of those four has its bad input in ``tests/cases/views_*``.

Hold class margins in the flow
==============================

``flow/hold_margins.tcl`` puts the class margins on for the global-route stage's repair and checks them on one
endpoint each: the first SRAM input's hold slack must fall by exactly the SRAM margin while its setup slack stays,
and the first input-port endpoint's hold slack must fall by exactly the port margin, or the stage stops.
Its bad inputs set the ports' margin against the clock's ideal edge instead of the SDC's reference pin
(``tests/cases/hold_margins_no_reference.tcl``), and give the SRAM pins their hold margin without setup uncertainty,
as run 8's margins did (``tests/cases/hold_margins_sram_setup.tcl``); each must stop the stage on its own line. On
run 9's global-route database the second read ``hold margins: store.sram.buf0_bank0/wd_in[0] setup slack moved from
569.07 to 599.07 ps``; it ran by hand after run 9's own checks, which had the first only. Run 10's own checks ran
both and caught each on its own line.
The check covers one endpoint of each class, not every one.
