// Operand arrival after the row's beat pair, measured around the top-level testbench

`timescale 1ns/1ps

module tsu_tb_operand_arrival;

  import tsu_tb_pkg::*;

  localparam int ENTRIES = 4;
  localparam int LIMIT = 6;

  tsu_tb bench ();

  initial begin
    if ($bits(bench.dut.gather.entry_valid) != ENTRIES)
      fail($sformatf("operand arrival: the design has %0d window entries, this check expects %0d",
                     $bits(bench.dut.gather.entry_valid), ENTRIES));
  end

  // Probes
  logic        reset;
  logic        hold;
  logic        fac_accept;
  logic        row_accept;
  logic        take;
  logic        enter;
  logic        front_blocked;
  logic [7:0]  new_fetch;
  logic [31:0] new_bank;
  logic [63:0] new_address;

  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] retire;
  logic [7:0]         pending [ENTRIES];
  logic [7:0]         granted [ENTRIES];
  logic [7:0]         capture [ENTRIES];

  assign reset = bench.dut.gather.rst;
  assign hold = bench.dut.gather.hold;
  assign fac_accept = bench.fac_valid & bench.fac_ready;
  assign row_accept = bench.row_valid & bench.row_ready;
  assign take = bench.dut.front.take;
  assign enter = bench.dut.front.enter;
  assign front_blocked = bench.dut.front.front_valid_q & !bench.dut.front.window_free;
  assign new_fetch = bench.dut.gather.new_fetch;
  assign new_bank = bench.dut.gather.new_bank;
  assign new_address = bench.dut.gather.new_address;

  assign head = bench.dut.gather.head_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    assign allocate[e] = bench.dut.gather.entry[e].row.allocate;
    assign retire[e] = bench.dut.gather.entry[e].row.retire;
    assign pending[e] = bench.dut.gather.entry[e].row.pending_q;
    assign granted[e] = bench.dut.gather.entry[e].row.granted;
    assign capture[e] = bench.dut.gather.entry[e].row.capture;
  end

  // Rows accepted and not yet in the window, oldest first
  typedef struct {
    longint      accepted;
    int unsigned age;
    bit          held;
    bit          delayed;
    bit          taken;
  } row_state;

  row_state waiting [$];
  longint   fac_edges [$];
  longint   row_edges [$];

  // Rows in the window
  bit          tracked [ENTRIES];
  row_state    row_in [ENTRIES];
  logic [7:0]  expected [ENTRIES];
  logic [7:0]  arrived [ENTRIES];
  logic [7:0]  conflicted [ENTRIES];
  int          leader [ENTRIES][8];

  // Results
  longint      edges = 0;
  int unsigned free_histogram [int];
  int unsigned conflict_histogram [int];
  int unsigned free_count = 0;
  int unsigned conflict_count = 0;
  int unsigned free_worst = 0;
  int unsigned conflict_worst = 0;
  int unsigned held_count = 0;
  int unsigned late_count = 0;

  function automatic void clear_all();
    waiting.delete();
    fac_edges.delete();
    row_edges.delete();
    for (int e = 0; e < ENTRIES; e++)
      tracked[e] = 1'b0;
  endfunction

  function automatic void record(int e, int k);
    int unsigned latency;
    bit is_free;
    latency = row_in[e].age;
    is_free = !conflicted[e][k] && !row_in[e].delayed;
    if (row_in[e].held)
      held_count++;
    if (is_free) begin
      free_count++;
      free_histogram[latency] = free_histogram.exists(latency) ? free_histogram[latency] + 1 : 1;
      if (latency > free_worst)
        free_worst = latency;
      if (latency > LIMIT) begin
        late_count++;
        fail($sformatf("operand arrival: conflict-free operand in entry %0d slot %0d arrived %0d cycles after its beat at edge %0d, limit %0d",
                       e, k, latency, row_in[e].accepted, LIMIT));
      end
    end else begin
      conflict_count++;
      conflict_histogram[latency] = conflict_histogram.exists(latency) ? conflict_histogram[latency] + 1 : 1;
      if (latency > conflict_worst)
        conflict_worst = latency;
    end
  endfunction

  function automatic string histogram_text(int unsigned histogram [int]);
    string text;
    text = "";
    foreach (histogram[latency])
      text = {text, text == "" ? "" : " ", $sformatf("%0d:%0d", latency, histogram[latency])};
    return text;
  endfunction

  // Every value is read before the edge updates it. Latency counts the edges at which the hold is low, because a
  // held edge stops every stage from the front register inward.
  always @(posedge bench.core_clk) begin
    bit stopped;
    bit cause;
    bit next_in_skid;
    bit advances;

    edges++;
    stopped = (hold === 1'b1);

    if (reset === 1'b1) begin
      clear_all();
    end else begin

      // Age of every row in flight
      foreach (waiting[index]) begin
        if (stopped)
          waiting[index].held = 1'b1;
        else
          waiting[index].age++;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (tracked[e]) begin
          if (stopped)
            row_in[e].held = 1'b1;
          else
            row_in[e].age++;
        end
      end

      // Reads left waiting on a bank
      if (!stopped) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (tracked[e]) begin
            for (int k = 0; k < 8; k++) begin
              if (expected[e][k] && !arrived[e][k] && capture[e][k] !== 1'b1
                  && pending[e][leader[e][k]] === 1'b1 && granted[e][leader[e][k]] !== 1'b1)
                conflicted[e][k] = 1'b1;
            end
          end
        end
      end

      // Waits before the window, behind a head row or an older row that a conflict has delayed
      if (!stopped) begin
        cause = 1'b0;
        if (front_blocked === 1'b1)
          for (int e = 0; e < ENTRIES; e++)
            if (head[e] === 1'b1 && tracked[e] && (conflicted[e] != 0 || row_in[e].delayed))
              cause = 1'b1;
        next_in_skid = 1'b1;
        foreach (waiting[index]) begin
          if (waiting[index].taken)
            advances = (enter === 1'b1);
          else begin
            advances = next_in_skid && (take === 1'b1);
            next_in_skid = 1'b0;
          end
          if (!advances && cause)
            waiting[index].delayed = 1'b1;
          cause = cause | waiting[index].delayed;
        end
      end

      // Arrivals and retires
      for (int e = 0; e < ENTRIES; e++) begin
        for (int k = 0; k < 8; k++) begin
          if (capture[e][k] === 1'b1) begin
            if (!tracked[e] || !expected[e][k] || arrived[e][k])
              fail($sformatf("operand arrival: entry %0d slot %0d captured a word it was not waiting for", e, k));
            else begin
              arrived[e][k] = 1'b1;
              record(e, k);
            end
          end
        end
        if (retire[e] === 1'b1) begin
          if (tracked[e] && arrived[e] != expected[e])
            fail($sformatf("operand arrival: entry %0d retired with operands %b of %b", e, arrived[e], expected[e]));
          tracked[e] = 1'b0;
        end
      end

      // Rows entering the window
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e] === 1'b1) begin
          if (waiting.size() == 0 || !waiting[0].taken) begin
            fail($sformatf("operand arrival: entry %0d loaded a row that was never taken from the streams", e));
          end else begin
            row_in[e] = waiting.pop_front();
            tracked[e] = 1'b1;
            expected[e] = new_fetch;
            arrived[e] = '0;
            conflicted[e] = '0;
            for (int k = 0; k < 8; k++) begin
              leader[e][k] = k;
              for (int j = k - 1; j >= 0; j--)
                if (new_fetch[j] && new_bank[4*j +: 4] == new_bank[4*k +: 4]
                    && new_address[8*j +: 8] == new_address[8*k +: 8])
                  leader[e][k] = j;
            end
          end
        end
      end

      // Front register
      if (take === 1'b1) begin
        int index;
        index = -1;
        foreach (waiting[position])
          if (index < 0 && !waiting[position].taken)
            index = position;
        if (index < 0)
          fail("operand arrival: the front register took a beat pair that was never accepted");
        else
          waiting[index].taken = 1'b1;
      end

      // Beats accepted at the ports, paired by order
      if (fac_accept === 1'b1)
        fac_edges.push_back(edges);
      if (row_accept === 1'b1)
        row_edges.push_back(edges);
      while (fac_edges.size() != 0 && row_edges.size() != 0) begin
        row_state row;
        row.accepted = fac_edges[0] > row_edges[0] ? fac_edges[0] : row_edges[0];
        row.age = 0;
        row.held = 1'b0;
        row.delayed = 1'b0;
        row.taken = 1'b0;
        waiting.push_back(row);
        void'(fac_edges.pop_front());
        void'(row_edges.pop_front());
      end
    end
  end

  final begin
    int unsigned in_flight;
    in_flight = waiting.size();
    for (int e = 0; e < ENTRIES; e++)
      in_flight += tracked[e];
    $display("operand arrival: free %0d worst %0d [%s] conflicted %0d worst %0d [%s] held %0d late %0d limit %0d",
             free_count, free_worst, histogram_text(free_histogram), conflict_count, conflict_worst,
             histogram_text(conflict_histogram), held_count, late_count, LIMIT);
    if (free_count + conflict_count == 0)
      fail("operand arrival: no operand was measured");
    if (in_flight != 0)
      fail($sformatf("operand arrival: %0d rows still in flight at the end", in_flight));
  end

endmodule
