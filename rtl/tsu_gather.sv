// Gather window of ROWS_IN_FLIGHT rows, with one oldest-first arbiter per
// bank, the bank read registers and the in-order retire into the lanes. The
// oldest entry that still needs a bank always wins it, so the head row makes
// progress and the window cannot deadlock. A row may enter at the edge at
// which the head row retires, because the window-free condition counts the
// head's registered complete flag, and four entries then sustain one row per
// cycle when the reads of a row hit distinct banks.

module tsu_gather #(
  parameter int ROWS_IN_FLIGHT = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  // row from the front
  input  logic         enter,
  output logic         window_free,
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

  // iterate store reads
  output logic [3:0]   read_valid,
  output logic [31:0]  read_address,
  input  logic [255:0] read_data,

  // retire register, to the lanes
  output logic         retire_valid,
  output logic [7:0]   retire_slot_valid,
  output logic [127:0] retire_value,
  output logic [255:0] retire_operand,
  output logic [31:0]  retire_b,
  output logic [31:0]  retire_rdiag,
  output logic         retire_last
);

  localparam int R = ROWS_IN_FLIGHT;

  logic [R-1:0]        head_q;
  logic [R-1:0]        tail_q;
  logic [R*R-1:0]      older_q;

  logic [R-1:0]        entry_valid;
  logic [R-1:0]        entry_complete;
  logic [4*R-1:0]      entry_request;
  logic [32*R-1:0]     entry_request_address;
  logic [4*R-1:0]      entry_grant;
  logic [8*R-1:0]      entry_slot_valid;
  logic [128*R-1:0]    entry_value;
  logic [256*R-1:0]    entry_operand;
  logic [32*R-1:0]     entry_b;
  logic [32*R-1:0]     entry_rdiag;
  logic [R-1:0]        entry_last;

  logic [3:0]          bank_valid;
  logic [31:0]         bank_address;
  logic [255:0]        bank_data;

  logic                head_complete;
  logic [7:0]          head_slot_valid;
  logic [127:0]        head_value;
  logic [255:0]        head_operand;
  logic [31:0]         head_b;
  logic [31:0]         head_rdiag;
  logic                head_last;
  logic                retire;
  logic                pointer_clk;
  logic                age_clk;
  logic                retire_flag_clk;
  logic                retire_data_clk;

  // Window room, from registered flags
  assign head_complete = |(head_q & entry_complete & entry_valid);
  assign window_free = !(&entry_valid) | head_complete;
  assign retire = head_complete & !hold;

  // Head and tail
  tsu_clock_gate pointer_gate (
    .clk       (clk),
    .enable    (enter | retire | rst),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      head_q <= R'(1);
      tail_q <= R'(1);
    end else begin
      if (retire) begin
        head_q <= {head_q[R-2:0], head_q[R-1]};
      end
      if (enter) begin
        tail_q <= {tail_q[R-2:0], tail_q[R-1]};
      end
    end
  end

  // Age matrix: bit R*e + j is set when entry j is older than entry e
  tsu_clock_gate age_gate (
    .clk       (clk),
    .enable    (enter | rst),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (rst) begin
      older_q <= '0;
    end else begin
      for (int e = 0; e < R; e++) begin
        for (int j = 0; j < R; j++) begin
          if (tail_q[e]) begin
            older_q[R*e + j] <= entry_valid[j] & !(retire & head_q[j]) & (j != e);
          end else if (tail_q[j]) begin
            older_q[R*e + j] <= 1'b0;
          end
        end
      end
    end
  end

  // Entries
  for (genvar e = 0; e < R; e++) begin : entry
    tsu_window_entry row (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .hold            (hold),
      .allocate        (enter & tail_q[e]),
      .retire          (retire & head_q[e]),
      .new_valid       (new_valid),
      .new_fetch       (new_fetch),
      .new_leader      (new_leader),
      .new_half        (new_half),
      .new_bank        (new_bank),
      .new_address     (new_address),
      .new_value       (new_value),
      .new_b           (new_b),
      .new_rdiag       (new_rdiag),
      .new_last        (new_last),
      .bank_valid      (bank_valid),
      .bank_address    (bank_address),
      .bank_data       (bank_data),
      .request         (entry_request[4*e +: 4]),
      .request_address (entry_request_address[32*e +: 32]),
      .grant           (entry_grant[4*e +: 4]),
      .valid           (entry_valid[e]),
      .complete        (entry_complete[e]),
      .slot_valid      (entry_slot_valid[8*e +: 8]),
      .slot_value      (entry_value[128*e +: 128]),
      .slot_operand    (entry_operand[256*e +: 256]),
      .b               (entry_b[32*e +: 32]),
      .rdiag           (entry_rdiag[32*e +: 32]),
      .last            (entry_last[e])
    );
  end

  // Oldest-first arbiter and read issue, one per bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_valid[bank] = 1'b0;
      read_address[8*bank +: 8] = '0;
      for (int e = 0; e < R; e++) begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < R; j++) begin
          blocked = blocked | (entry_request[4*j + bank] & older_q[R*e + j]);
        end
        entry_grant[4*e + bank] = entry_request[4*e + bank] & !blocked;
        read_valid[bank] = read_valid[bank] | entry_request[4*e + bank];
        read_address[8*bank +: 8] = read_address[8*bank +: 8] | (entry_request_address[32*e + 8*bank +: 8] & {8{entry_grant[4*e + bank]}});
      end
    end
  end

  // Bank read registers
  for (genvar bank = 0; bank < 4; bank++) begin : bank_read
    tsu_bank_read register (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .hold          (hold),
      .issue         (read_valid[bank]),
      .issue_address (read_address[8*bank +: 8]),
      .sram_data     (read_data[64*bank +: 64]),
      .bank_valid    (bank_valid[bank]),
      .bank_address  (bank_address[8*bank +: 8]),
      .bank_data     (bank_data[64*bank +: 64])
    );
  end

  // Retire register
  tsu_clock_gate retire_flag_gate (
    .clk       (clk),
    .enable    (!hold | rst),
    .scan_en   (scan_en),
    .gated_clk (retire_flag_clk)
  );

  always_ff @(posedge retire_flag_clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  tsu_clock_gate retire_data_gate (
    .clk       (clk),
    .enable    (retire),
    .scan_en   (scan_en),
    .gated_clk (retire_data_clk)
  );

  always_comb begin
    head_slot_valid = '0;
    head_value = '0;
    head_operand = '0;
    head_b = '0;
    head_rdiag = '0;
    head_last = 1'b0;
    for (int e = 0; e < R; e++) begin
      head_slot_valid = head_slot_valid | (entry_slot_valid[8*e +: 8] & {8{head_q[e]}});
      head_value = head_value | (entry_value[128*e +: 128] & {128{head_q[e]}});
      head_operand = head_operand | (entry_operand[256*e +: 256] & {256{head_q[e]}});
      head_b = head_b | (entry_b[32*e +: 32] & {32{head_q[e]}});
      head_rdiag = head_rdiag | (entry_rdiag[32*e +: 32] & {32{head_q[e]}});
      head_last = head_last | (entry_last[e] & head_q[e]);
    end
  end

  always_ff @(posedge retire_data_clk) begin
    retire_slot_valid <= head_slot_valid;
    retire_value <= head_value;
    retire_operand <= head_operand;
    retire_b <= head_b;
    retire_rdiag <= head_rdiag;
    retire_last <= head_last;
  end

endmodule
