// SRAM activity of the iterate store, counted per macro and bound into tsu

`timescale 1ns/1ps

module tsu_sram_activity #(
  parameter int ENTRIES = 4
) (
  input logic        clk,
  input logic        hold,
  input logic        write_buffer,
  input logic        load_active,
  input logic        write_valid,
  input logic [3:0]  write_bank,
  input logic [7:0]  chip_enable,
  input logic [7:0]  write_enable,
  input logic [63:0] address,
  input logic [3:0]  bank_valid,
  input logic [31:0] bank_address,
  input logic [7:0]  sram_clk
);

  // Captures from the broadcast, by bank
  logic [7:0]  entry_capture [ENTRIES];
  logic [31:0] entry_bank [ENTRIES];
  logic [3:0]  captured;

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    assign entry_capture[e] = gather.entry[e].row.capture;
    assign entry_bank[e] = gather.entry[e].row.bank_q;
  end

  always_comb begin
    captured = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 8; k++) begin
        captured = captured | (entry_bank[e][4*k +: 4] & {4{entry_capture[e][k]}});
      end
    end
  end

  // Counters, index 4*buffer + bank
  longint cycles = 0;
  longint enabled [8];
  longint reads [8];
  longint writes [8];
  longint used_reads [8];
  longint load_writes [8];
  longint result_writes [8];
  longint held [8];
  longint written_buffer_reads [8];
  longint both_buffer_reads [8];
  longint dropped_reads [8];
  longint repeated_reads [8];
  longint stray_writes [8];
  longint clock_edges [8];
  longint operands [4];
  int     errors = 0;

  // Reads between the SRAM edge and their broadcast, per bank
  typedef struct {
    int         index;
    logic [7:0] word;
  } read_record;

  read_record in_flight [4][$];

  initial begin
    for (int i = 0; i < 8; i++) begin
      enabled[i] = 0;
      reads[i] = 0;
      writes[i] = 0;
      used_reads[i] = 0;
      load_writes[i] = 0;
      result_writes[i] = 0;
      held[i] = 0;
      written_buffer_reads[i] = 0;
      both_buffer_reads[i] = 0;
      dropped_reads[i] = 0;
      repeated_reads[i] = 0;
      stray_writes[i] = 0;
      clock_edges[i] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      operands[b] = 0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : macro
    always @(posedge sram_clk[i]) begin
      clock_edges[i]++;
    end
  end

  always @(posedge clk) begin
    cycles++;

    // Broadcast of the oldest read in flight. Repeats are judged before it leaves,
    // because a word in the bank read register can still serve a row.
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        int i;
        i = 4*p + b;
        if (chip_enable[i] && !write_enable[i]) begin
          foreach (in_flight[b][n]) begin
            if (in_flight[b][n].index == i && in_flight[b][n].word == address[8*i +: 8]) begin
              repeated_reads[i]++;
              break;
            end
          end
        end
      end

      if (bank_valid[b] && !hold) begin
        if (in_flight[b].size() == 0) begin
          $display("FAIL sram activity: bank %0d broadcasts at %0t with no read in flight", b, $time);
          errors++;
        end else begin
          read_record oldest;
          oldest = in_flight[b].pop_front();
          if (oldest.word != bank_address[8*b +: 8]) begin
            $display("FAIL sram activity: bank %0d broadcasts word %0d at %0t, read was word %0d", b,
                     bank_address[8*b +: 8], $time, oldest.word);
            errors++;
          end
          if (captured[b]) begin
            used_reads[oldest.index]++;
          end else begin
            dropped_reads[oldest.index]++;
          end
        end
      end

      for (int e = 0; e < ENTRIES; e++) begin
        for (int k = 0; k < 8; k++) begin
          if (entry_capture[e][k] && entry_bank[e][4*k + b]) begin
            operands[b]++;
          end
        end
      end

      if (chip_enable[b] && chip_enable[4 + b] && !write_enable[b] && !write_enable[4 + b]) begin
        both_buffer_reads[b]++;
        both_buffer_reads[4 + b]++;
      end
    end

    // Enabled cycles of each macro
    for (int i = 0; i < 8; i++) begin
      if (chip_enable[i]) begin
        enabled[i]++;
        if (hold) begin
          held[i]++;
        end
        if (write_enable[i]) begin
          writes[i]++;
          if (write_valid && write_bank[i % 4] && write_buffer == (i / 4)) begin
            if (load_active) begin
              load_writes[i]++;
            end else begin
              result_writes[i]++;
            end
          end else begin
            stray_writes[i]++;
          end
        end else begin
          reads[i]++;
          // A read under the hold or on the written buffer never reaches the broadcast
          if (!hold && write_buffer == (i / 4)) begin
            written_buffer_reads[i]++;
          end
          if (!hold && write_buffer != (i / 4)) begin
            in_flight[i % 4].push_back('{index: i, word: address[8*i +: 8]});
          end
        end
      end
    end
  end

  // Table and counters that must have moved
  final begin
    longint unneeded;
    longint total_enabled = 0;

    $display("SRAM ACTIVITY cycles %0d", cycles);
    $display("SRAM ACTIVITY %-11s %7s %7s %7s %7s %7s %7s %8s %7s %7s %7s %7s %7s %7s", "macro", "enabled", "reads",
             "used", "dropped", "repeat", "writes", "load", "result", "held", "wrbuf", "both", "unneed", "clocks");
    for (int i = 0; i < 8; i++) begin
      unneeded = dropped_reads[i] + held[i] + written_buffer_reads[i] + stray_writes[i];
      total_enabled += enabled[i];
      $display("SRAM ACTIVITY buf%0d_bank%0d %7d %7d %7d %7d %7d %7d %8d %7d %7d %7d %7d %7d %7d", i / 4, i % 4,
               enabled[i], reads[i], used_reads[i], dropped_reads[i], repeated_reads[i], writes[i], load_writes[i],
               result_writes[i], held[i], written_buffer_reads[i], both_buffer_reads[i], unneeded, clock_edges[i]);
    end
    $display("SRAM ACTIVITY operands by bank %0d %0d %0d %0d", operands[0], operands[1], operands[2], operands[3]);
    $display("SRAM ACTIVITY enabled fraction %0.4f", real'(total_enabled) / real'(8 * cycles));

    for (int b = 0; b < 4; b++) begin
      if (in_flight[b].size() != 0) begin
        $display("FAIL sram activity: bank %0d ends with %0d reads never broadcast", b, in_flight[b].size());
        errors++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (enabled[i] == 0 || reads[i] == 0 || used_reads[i] == 0 || writes[i] == 0 || clock_edges[i] == 0) begin
        $display("FAIL sram activity: buf%0d_bank%0d counted no enabled cycle, read, used read, write or clock edge",
                 i / 4, i % 4);
        errors++;
      end
      if (load_writes[i] + result_writes[i] == 0) begin
        $display("FAIL sram activity: buf%0d_bank%0d counted no load or result write", i / 4, i % 4);
        errors++;
      end
    end
    $display("SRAM ACTIVITY END errors %0d", errors);
  end

endmodule

bind tsu tsu_sram_activity #(
  .ENTRIES (ROWS_IN_FLIGHT)
) sram_activity (
  .clk          (core_clk),
  .hold         (store.hold),
  .write_buffer (store.write_buffer),
  .load_active  (store.load_active),
  .write_valid  (store.write_valid_q),
  .write_bank   (store.write_bank_q),
  .chip_enable  (store.chip_enable),
  .write_enable (store.write_enable),
  .address      (store.address),
  .bank_valid   (gather.bank_valid),
  .bank_address (gather.bank_address),
  .sram_clk     ({store.sram.buf1_bank3.clk, store.sram.buf1_bank2.clk, store.sram.buf1_bank1.clk,
                  store.sram.buf1_bank0.clk, store.sram.buf0_bank3.clk, store.sram.buf0_bank2.clk,
                  store.sram.buf0_bank1.clk, store.sram.buf0_bank0.clk})
);
