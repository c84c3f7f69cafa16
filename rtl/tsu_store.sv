// Iterate store access. The vector load and the writeback share one write
// register, and reads always go to the buffer that is not being written, so a
// read and a write never meet on one SRAM.

module tsu_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         write_buffer,

  // vector load
  input  logic         load_active,
  input  logic         load_begin,
  input  logic [9:0]   words_m1,
  input  logic         load_valid,
  input  logic [63:0]  load_data,
  output logic         load_pop,

  // writeback
  input  logic         result_valid,
  input  logic [9:0]   result_word,
  input  logic [63:0]  result_data,
  input  logic         result_last,

  // gather reads
  input  logic [3:0]   read_valid,
  input  logic [31:0]  read_address,
  output logic [255:0] read_data,

  output logic         write_done
);

  logic [9:0]   load_word_q;
  logic         load_at_last_q;

  logic         write_valid_q;
  logic [3:0]   write_bank_q;
  logic [7:0]   write_address_q;
  logic [63:0]  write_data_q;
  logic         write_last_q;

  logic         write_request;
  logic [9:0]   write_word;
  logic [3:0]   write_bank;
  logic [7:0]   chip_enable;
  logic [7:0]   write_enable;
  logic [63:0]  address;
  logic [511:0] sram_data;
  logic         load_clk;
  logic         write_flag_clk;
  logic         write_data_clk;

  // Load word count
  assign load_pop = load_active & load_valid & !hold;

  tsu_clock_gate load_gate (
    .clk       (clk),
    .enable    (load_pop | load_begin | rst),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      load_word_q <= '0;
      load_at_last_q <= 1'b0;
    end else if (load_begin) begin
      load_word_q <= '0;
      load_at_last_q <= (words_m1 == 10'd0);
    end else begin
      load_word_q <= load_word_q + 10'd1;
      load_at_last_q <= (load_word_q + 10'd1 == words_m1);
    end
  end

  // Write register
  assign write_request = load_pop | result_valid;
  assign write_word = load_active ? load_word_q : result_word;

  tsu_bank_map write_map (
    .word (write_word),
    .bank (write_bank)
  );

  tsu_clock_gate write_flag_gate (
    .clk       (clk),
    .enable    (!hold | rst),
    .scan_en   (scan_en),
    .gated_clk (write_flag_clk)
  );

  always_ff @(posedge write_flag_clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_request;
    end
  end

  tsu_clock_gate write_data_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_bank_q <= write_bank;
    write_address_q <= write_word[9:2];
    write_data_q <= load_active ? load_data : result_data;
    write_last_q <= load_active ? load_at_last_q : result_last;
  end

  assign write_done = write_valid_q & write_last_q & !hold;

  // SRAM pins, index 4*buffer + bank
  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffer_select
    for (genvar bank = 0; bank < 4; bank++) begin : bank_select
      localparam int INDEX = 4*buffer + bank;
      logic written;

      assign written = (write_buffer == buffer[0]);
      assign chip_enable[INDEX] = !hold & (written ? write_valid_q & write_bank_q[bank] : read_valid[bank]);
      assign write_enable[INDEX] = written;
      assign address[8*INDEX +: 8] = written ? write_address_q : read_address[8*bank +: 8];
    end
  end

  tsu_sram_array sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   ({8{write_data_q}}),
    .read_data    (sram_data)
  );

  // Read word of each bank, from the buffer that is not written
  for (genvar bank = 0; bank < 4; bank++) begin : read_select
    assign read_data[64*bank +: 64] = write_buffer ? sram_data[64*bank +: 64] : sram_data[64*(4 + bank) +: 64];
  end

endmodule
