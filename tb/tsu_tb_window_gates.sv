// Clock-gate enables of every gather window entry, checked around the top-level testbench

`timescale 1ns/1ps

module tsu_tb_window_gates;

  import tsu_tb_pkg::*;

  localparam int ENTRIES = 4;

  tsu_tb bench ();

  int unsigned edges_checked = 0;
  int unsigned flag_opens = 0;
  int unsigned complete_waits = 0;
  int unsigned operand_opens = 0;
  int unsigned rows_retired = 0;

  // A hierarchical reference cannot size a generate loop, so the entry count is stated here and compared
  initial begin
    if ($bits(bench.dut.gather.entry_valid) != ENTRIES)
      fail($sformatf("window gates: the design has %0d window entries, this check expects %0d",
                     $bits(bench.dut.gather.entry_valid), ENTRIES));
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic       allocate;
    logic       retire;
    logic       reset;
    logic       hold;
    logic       valid;
    logic       complete;
    logic [7:0] new_fetch;
    logic       static_enable;
    logic       flag_enable;
    logic [7:0] operand_enable;

    assign allocate = bench.dut.gather.entry[e].row.allocate;
    assign retire = bench.dut.gather.entry[e].row.retire;
    assign reset = bench.dut.gather.entry[e].row.rst;
    assign hold = bench.dut.gather.entry[e].row.hold;
    assign valid = bench.dut.gather.entry[e].row.valid;
    assign complete = bench.dut.gather.entry[e].row.complete;
    assign new_fetch = bench.dut.gather.entry[e].row.new_fetch;
    assign static_enable = bench.dut.gather.entry[e].row.static_gate.enable;
    assign flag_enable = bench.dut.gather.entry[e].row.flag_gate.enable;

    for (genvar k = 0; k < 8; k++) begin : slot
      assign operand_enable[k] = bench.dut.gather.entry[e].row.slot[k].operand_gate.enable;
    end

    // Slots of the row in the entry that read a word, and those whose operand gate has opened
    logic [7:0] fetch_expected = '0;
    logic [7:0] opened = '0;
    bit         tracking = 1'b0;

    // The gate latches its enable while the clock is low, so sample it there
    always @(negedge bench.core_clk) begin
      logic flag_expected;

      edges_checked++;

      // Entry flags
      flag_expected = allocate | retire | reset | (valid & !complete & !hold);
      if (flag_enable !== flag_expected)
        fail($sformatf("window entry %0d: flag gate enable %b, expected %b (allocate %b retire %b reset %b valid %b complete %b hold %b)",
                       e, flag_enable, flag_expected, allocate, retire, reset, valid, complete, hold));
      if (flag_enable && valid && !complete && !hold)
        flag_opens++;
      if (valid && complete && !retire && !reset)
        complete_waits++;

      // Static fields
      if (static_enable !== allocate)
        fail($sformatf("window entry %0d: static gate enable %b, allocate %b", e, static_enable, allocate));

      // Operands: once for each slot that reads a word, never under hold
      if (reset) begin
        tracking = 1'b0;
        opened = '0;
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (operand_enable[k]) begin
            operand_opens++;
            if (!valid || hold || (tracking && (!fetch_expected[k] || opened[k])))
              fail($sformatf("window entry %0d: operand gate %0d opens with valid %b hold %b, slot reads a word %b, opened before %b",
                             e, k, valid, hold, fetch_expected[k], opened[k]));
            opened[k] = 1'b1;
          end
        end
        if (retire) begin
          if (tracking && opened != fetch_expected)
            fail($sformatf("window entry %0d: row retires with operand gates %b opened, slots reading a word %b",
                           e, opened, fetch_expected));
          rows_retired += tracking;
          tracking = 1'b0;
        end
        if (allocate) begin
          fetch_expected = new_fetch;
          opened = '0;
          tracking = 1'b1;
        end
      end
    end
  end

  final begin
    $display("window gates: %0d entry edges, %0d flag opens for a waiting row, %0d cycles of a complete row waiting, %0d operand opens, %0d rows retired",
             edges_checked, flag_opens, complete_waits, operand_opens, rows_retired);
    if (flag_opens == 0 || operand_opens == 0 || rows_retired == 0)
      fail("window gates: no entry was seen loading and retiring a row");
  end

endmodule
