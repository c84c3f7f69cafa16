// Bank read register with a one-entry skid for the hold. The issue stage
// records that the SRAM sampled an address, and the word is taken into the
// register in the next cycle and broadcast to every slot. A word that comes
// back in the cycle in which the hold rises is kept in the skid, because the
// SRAM output is undefined after a cycle without enable, and the register
// takes it from there when the hold falls.

module tsu_bank_read (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        issue,
  input  logic [7:0]  issue_address,
  input  logic [63:0] sram_data,

  output logic        bank_valid,
  output logic [7:0]  bank_address,
  output logic [63:0] bank_data
);

  logic        issued_q;
  logic [7:0]  issued_address_q;
  logic        skid_valid_q;
  logic [63:0] skid_q;
  logic        bank_valid_q;
  logic [7:0]  bank_address_q;
  logic [63:0] bank_data_q;

  logic        skid_load;
  logic        control_clk;
  logic        address_clk;
  logic        skid_clk;
  logic        data_clk;

  // Issue stage and valid flags
  assign skid_load = hold & issued_q & !skid_valid_q;

  tsu_clock_gate control_gate (
    .clk       (clk),
    .enable    (!hold | skid_load | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      issued_q <= 1'b0;
      skid_valid_q <= 1'b0;
      bank_valid_q <= 1'b0;
    end else if (hold) begin
      skid_valid_q <= 1'b1;
    end else begin
      issued_q <= issue;
      skid_valid_q <= 1'b0;
      bank_valid_q <= issued_q;
    end
  end

  tsu_clock_gate address_gate (
    .clk       (clk),
    .enable    (!hold & issue),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    issued_address_q <= issue_address;
  end

  // Skid
  tsu_clock_gate skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= sram_data;
  end

  // Bank read register
  tsu_clock_gate data_gate (
    .clk       (clk),
    .enable    (!hold & issued_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_address_q <= issued_address_q;
    bank_data_q <= skid_valid_q ? skid_q : sram_data;
  end

  assign bank_valid = bank_valid_q;
  assign bank_address = bank_address_q;
  assign bank_data = bank_data_q;

endmodule
