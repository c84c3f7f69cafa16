// One row of the gather window, held until every operand it needs has
// arrived. A slot that leads a read asks its bank for the word until an
// arbiter grants it. Every slot still missing its operand watches its bank's
// read register and takes its half when the address matches, whichever row
// caused the read.

module tsu_window_entry (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         allocate,
  input  logic         retire,

  // decoded row
  input  logic [7:0]   new_valid,
  input  logic [7:0]   new_fetch,
  input  logic [7:0]   new_leader,
  input  logic [7:0]   new_half,
  input  logic [31:0]  new_bank,
  input  logic [63:0]  new_address,
  input  logic [127:0] new_value,
  input  logic [31:0]  new_b,
  input  logic [31:0]  new_rdiag,
  input  logic         new_last,

  // bank read registers
  input  logic [3:0]   bank_valid,
  input  logic [31:0]  bank_address,
  input  logic [255:0] bank_data,

  // read requests, one per bank
  output logic [3:0]   request,
  output logic [31:0]  request_address,
  input  logic [3:0]   grant,

  output logic         valid,
  output logic         complete,
  output logic [7:0]   slot_valid,
  output logic [127:0] slot_value,
  output logic [255:0] slot_operand,
  output logic [31:0]  b,
  output logic [31:0]  rdiag,
  output logic         last
);

  logic         valid_q;
  logic         complete_q;
  logic [7:0]   pending_q;
  logic [7:0]   present_q;

  logic [7:0]   valid_bits_q;
  logic [7:0]   fetch_q;
  logic [7:0]   half_q;
  logic [31:0]  bank_q;
  logic [63:0]  address_q;
  logic [127:0] value_q;
  logic [31:0]  b_q;
  logic [31:0]  rdiag_q;
  logic         last_q;

  logic [31:0]  wanted;
  logic [31:0]  first;
  logic [7:0]   granted;
  logic [7:0]   capture;
  logic [7:0]   present_next;
  logic         static_clk;
  logic         flag_clk;

  // Requests, lowest slot first within each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic seen;
      seen = 1'b0;
      for (int k = 0; k < 8; k++) begin
        wanted[8*bank + k] = pending_q[k] & bank_q[4*k + bank];
        first[8*bank + k] = wanted[8*bank + k] & !seen;
        seen = seen | wanted[8*bank + k];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      request[bank] = |wanted[8*bank +: 8];
      request_address[8*bank +: 8] = '0;
      for (int k = 0; k < 8; k++) begin
        request_address[8*bank +: 8] = request_address[8*bank +: 8] | (address_q[8*k +: 8] & {8{first[8*bank + k]}});
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      granted[k] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        granted[k] = granted[k] | (grant[bank] & first[8*bank + k]);
      end
    end
  end

  // Static fields
  tsu_clock_gate static_gate (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (static_clk)
  );

  always_ff @(posedge static_clk) begin
    valid_bits_q <= new_valid;
    fetch_q <= new_fetch;
    half_q <= new_half;
    bank_q <= new_bank;
    address_q <= new_address;
    value_q <= new_value;
    b_q <= new_b;
    rdiag_q <= new_rdiag;
    last_q <= new_last;
  end

  // Operand capture from the broadcast
  for (genvar k = 0; k < 8; k++) begin : slot
    logic [3:0]  bank_select;
    logic [7:0]  watched_address;
    logic        watched_valid;
    logic [63:0] watched_word;
    logic [31:0] operand_q;
    logic        operand_clk;

    assign bank_select = bank_q[4*k +: 4];

    always_comb begin
      watched_address = '0;
      watched_valid = 1'b0;
      watched_word = '0;
      for (int bank = 0; bank < 4; bank++) begin
        watched_address = watched_address | (bank_address[8*bank +: 8] & {8{bank_select[bank]}});
        watched_valid = watched_valid | (bank_valid[bank] & bank_select[bank]);
        watched_word = watched_word | (bank_data[64*bank +: 64] & {64{bank_select[bank]}});
      end
    end

    assign capture[k] = valid_q & !present_q[k] & watched_valid & (watched_address == address_q[8*k +: 8]) & !hold;

    tsu_clock_gate operand_gate (
      .clk       (clk),
      .enable    (capture[k]),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_q <= half_q[k] ? watched_word[63:32] : watched_word[31:0];
    end

    // Out-of-range and invalid slots give +0.0
    assign slot_operand[32*k +: 32] = operand_q & {32{fetch_q[k]}};
  end

  // Entry state
  assign present_next = present_q | capture;

  tsu_clock_gate flag_gate (
    .clk       (clk),
    .enable    (allocate | retire | (valid_q & !complete_q & !hold) | rst),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      complete_q <= 1'b0;
      pending_q <= '0;
      present_q <= '0;
    end else if (allocate) begin
      valid_q <= 1'b1;
      complete_q <= !(|new_fetch);
      pending_q <= new_leader;
      present_q <= ~new_fetch;
    end else if (retire) begin
      valid_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      complete_q <= &present_next;
      pending_q <= pending_q & ~granted & ~capture;
      present_q <= present_next;
    end
  end

  assign valid = valid_q;
  assign complete = complete_q;
  assign slot_valid = valid_bits_q;
  assign slot_value = value_q;
  assign b = b_q;
  assign rdiag = rdiag_q;
  assign last = last_q;

endmodule
