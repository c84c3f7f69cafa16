// Scan shift testbench for the tsu gate netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = 9;
  localparam int CORE = 0;
  localparam int RING = 1;

  // ring_clk runs at its own period, so a chain counted in the wrong clock fails
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 14.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Functional inputs are quiet, and both resets are held high as the scan
  // protocol requires through every shift
  tsu dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .fac_valid      (1'b0),
    .fac_ready      (),
    .fac_data       ('0),
    .row_valid      (1'b0),
    .row_ready      (),
    .row_data       ('0),
    .bus_in_valid   (1'b0),
    .bus_in_data    ('0),
    .bus_out_valid  (),
    .bus_out_data   (),
    .crd_in         ('0),
    .crd_out        (),
    .vin_valid      (1'b0),
    .vin_ready      (),
    .vin_data       ('0),
    .vout_valid     (),
    .vout_ready     (1'b0),
    .vout_data      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain table
  int chain_count;
  int domain [WIDTH];
  int length [WIDTH];
  bit inverted [WIDTH];

  // Pattern per chain, by cycle index: L zeros to flush, a single one at
  // index L, L zeros, then 3L bits of PRBS31. The driver and the checker each
  // run their own copy of the generator, the checker L cycles behind.
  int drive_index [WIDTH];
  bit [30:0] drive_lfsr [WIDTH];
  int expect_index [WIDTH];
  bit [30:0] expect_lfsr [WIDTH];

  int cycle [WIDTH];
  int compared [WIDTH];
  int mismatches [WIDTH];
  int unknowns [WIDTH];

  // The flush length is measured on scan_out as it is, without the stated
  // polarity: the cycle at which the single one shows against the flushed
  // level, taken halfway between the end of the fill and its expected arrival.
  logic flush_level [WIDTH];
  int flush_length [WIDTH];
  bit finished [WIDTH];
  int finished_count;

  function automatic int pattern_size(int chain);
    return 5 * length[chain] + 1;
  endfunction

  function automatic bit pattern_bit(int chain, bit checking);
    int index;
    bit [30:0] lfsr;
    bit value;
    index = checking ? expect_index[chain] : drive_index[chain];
    lfsr = checking ? expect_lfsr[chain] : drive_lfsr[chain];
    if (index == length[chain]) begin
      value = 1'b1;
    end else if (index <= 2 * length[chain]) begin
      value = 1'b0;
    end else begin
      value = lfsr[30] ^ lfsr[27];
      lfsr = {lfsr[29:0], value};
    end
    if (checking) begin
      expect_index[chain] = index + 1;
      expect_lfsr[chain] = lfsr;
    end else begin
      drive_index[chain] = index + 1;
      drive_lfsr[chain] = lfsr;
    end
    return value;
  endfunction

  // One shift cycle of every chain on a clock, between its rising edges.
  // scan_out is sampled first (the value after the last edge), then the next
  // bit goes onto scan_in for the coming edge. The bit driven at cycle n must
  // reach scan_out by cycle n + L.
  function automatic void shift(int clock);
    bit observed;
    bit expected;
    int size;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (domain[chain] != clock || finished[chain]) continue;
      size = length[chain];
      if (cycle[chain] >= size) begin
        expected = pattern_bit(chain, 1'b1);
        observed = scan_out[chain] ^ inverted[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end
        if (observed !== expected) begin
          mismatches[chain]++;
        end
        if (cycle[chain] == size + size / 2) begin
          flush_level[chain] = scan_out[chain];
        end else if (cycle[chain] > size + size / 2 && cycle[chain] <= 3 * size && flush_length[chain] < 0
            && scan_out[chain] !== flush_level[chain]) begin
          flush_length[chain] = cycle[chain] - size;
        end
      end
      if (drive_index[chain] < pattern_size(chain)) begin
        scan_in[chain] = pattern_bit(chain, 1'b0);
      end else begin
        scan_in[chain] = 1'b0;
      end
      cycle[chain]++;
      if (cycle[chain] == pattern_size(chain) + size) begin
        finished[chain] = 1'b1;
        finished_count++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    shift(CORE);
  end

  always @(negedge ring_clk) begin
    shift(RING);
  end

  // Chain table from the stitcher's header lines, converted by scan_shift.sh
  function automatic bit read_chains();
    string path;
    string line;
    int file;
    int fields;
    int chain;
    int clock;
    int size;
    int polarity;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR: no +chains=<file>");
      return 1'b0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      return 1'b0;
    end
    chain_count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%d %d %d %d", chain, clock, size, polarity);
      if (fields != 4 || chain != chain_count || chain >= WIDTH || clock < CORE || clock > RING || size < 1) begin
        $display("ERROR: bad chain entry: %s", line);
        $fclose(file);
        return 1'b0;
      end
      domain[chain] = clock;
      length[chain] = size;
      inverted[chain] = polarity != 0;
      chain_count++;
    end
    $fclose(file);
    if (chain_count != WIDTH) begin
      $display("ERROR: %0d chains in the chain file, scan_in has %0d bits", chain_count, WIDTH);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    realtime limit;
    bit passed;
    string clock_name;
    string polarity_name;
    string verdict;
    string flush_text;

    if (!read_chains()) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    limit = 0;
    finished_count = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      drive_index[chain] = 0;
      expect_index[chain] = 0;
      drive_lfsr[chain] = 31'h2545_f491 ^ 31'(chain * 32'h0101_0101);
      expect_lfsr[chain] = drive_lfsr[chain];
      cycle[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      flush_length[chain] = -1;
      finished[chain] = 1'b0;
      if ((pattern_size(chain) + length[chain] + 8) * (domain[chain] == CORE ? CORE_PERIOD : RING_PERIOD) > limit) begin
        limit = (pattern_size(chain) + length[chain] + 8) * (domain[chain] == CORE ? CORE_PERIOD : RING_PERIOD);
      end
    end

    fork
      wait (finished_count == chain_count);
      #(limit);
    join_any

    passed = 1'b1;
    for (int chain = 0; chain < WIDTH; chain++) begin
      bit good;
      good = finished[chain] && mismatches[chain] == 0 && unknowns[chain] == 0 && flush_length[chain] == length[chain]
        && compared[chain] == pattern_size(chain);
      passed &= good;
      clock_name = domain[chain] == CORE ? "core_clk" : "ring_clk";
      polarity_name = inverted[chain] ? "inverted" : "true";
      verdict = good ? "PASS" : "FAIL";
      if (flush_length[chain] < 0) begin
        flush_text = "none";
      end else begin
        flush_text = $sformatf("%0d", flush_length[chain]);
      end
      $display("chain %0d  %s  length %0d  %s  flush %s  bits %0d  mismatches %0d  unknown %0d  %s",
        chain, clock_name, length[chain], polarity_name, flush_text, compared[chain], mismatches[chain],
        unknowns[chain], verdict);
    end
    if (passed) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
