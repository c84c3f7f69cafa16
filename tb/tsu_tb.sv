// Sundsvall-TSU top-level testbench

`timescale 1ns/1ps

module tsu_tb;

  import tsu_tb_pkg::*;

  // Reset timing behind tsu_reset_sync: the logic keeps running for two edges after the pin
  // falls, and is still held for four edges after it rises.
  localparam int RESET_ENTER_EDGES = 2;
  localparam int RESET_EXIT_EDGES = 4;
  localparam int CORE_RESET_MIN_CYCLES = 8;
  localparam int RING_RESET_MIN_CYCLES = 4;
  localparam real RING_PERIOD = 20.0;

  // Starved hold: two words in the vout buffer, and two edges before the registered hold flag acts
  localparam int STARVE_PAUSE_CYCLES = 40;
  localparam int STARVE_WORDS_MAX = 4;

  // Clocks
  real core_period = 1.0;
  real ring_offset = 5.0;
  real ring_stretch = 0.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  string test_name = "";
  int unsigned seed = 1;
  logic [31:0] random_state;

  // DUT ports
  logic         fac_valid;
  logic         fac_ready;
  logic [255:0] fac_data;
  logic         row_valid;
  logic         row_ready;
  logic [63:0]  row_data;
  logic         bus_in_valid;
  logic [511:0] bus_in_data;
  logic         bus_out_valid;
  logic [511:0] bus_out_data;
  logic [3:0]   crd_in;
  logic [3:0]   crd_out;
  logic         vin_valid;
  logic         vin_ready;
  logic [63:0]  vin_data;
  logic         vout_valid;
  logic         vout_ready;
  logic [63:0]  vout_data;
  logic         ring_in_valid;
  logic [39:0]  ring_in_data;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic [8:0]   scan_out;

  tsu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fac_valid      (fac_valid),
    .fac_ready      (fac_ready),
    .fac_data       (fac_data),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .bus_in_valid   (bus_in_valid),
    .bus_in_data    (bus_in_data),
    .bus_out_valid  (bus_out_valid),
    .bus_out_data   (bus_out_data),
    .crd_in         (crd_in),
    .crd_out        (crd_out),
    .vin_valid      (vin_valid),
    .vin_ready      (vin_ready),
    .vin_data       (vin_data),
    .vout_valid     (vout_valid),
    .vout_ready     (vout_ready),
    .vout_data      (vout_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Bench components
  tsu_tb_reset_window #(RESET_ENTER_EDGES, RESET_EXIT_EDGES) core_window (.clk(core_clk), .pin_n(core_rst_n));
  tsu_tb_reset_window #(RESET_ENTER_EDGES, RESET_EXIT_EDGES) ring_window (.clk(ring_clk), .pin_n(ring_rst_n));

  tsu_tb_stream_source #(.NAME("fac"), .WIDTH(256), .DEPTH(2048)) fac (
    .clk(core_clk), .ready(fac_ready), .valid(fac_valid), .data(fac_data));
  tsu_tb_stream_source #(.NAME("row"), .WIDTH(64), .DEPTH(2048)) row (
    .clk(core_clk), .ready(row_ready), .valid(row_valid), .data(row_data));
  tsu_tb_stream_source #(.NAME("vin"), .WIDTH(64), .DEPTH(1024)) vin (
    .clk(core_clk), .ready(vin_ready), .valid(vin_valid), .data(vin_data));
  tsu_tb_vector_sink #(.DEPTH(1024)) vout (
    .clk(core_clk), .judging(core_window.known), .valid(vout_valid), .data(vout_data), .ready(vout_ready));

  tsu_tb_ring_master ring (
    .clk(ring_clk), .node_reset(ring_window.acting),
    .in_valid(ring_in_valid), .in_data(ring_in_data),
    .out_valid(ring_out_valid), .out_data(ring_out_data));

  tsu_tb_pass_through_check pass (
    .clk(core_clk),
    .bus_in_valid(bus_in_valid), .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid), .bus_out_data(bus_out_data),
    .crd_in(crd_in), .crd_out(crd_out));

  // No transfer while the core logic is in reset, nor after it until a new start. The second check is
  // armed only for resets with no start in flight.
  bit port_checking = 1'b0;
  bit idle_check_armed = 1'b0;
  bit idle_after_reset = 1'b0;
  int unsigned core_reset_edges_seen = 0;
  int unsigned idle_edges_seen = 0;

  always @(negedge core_clk) begin
    if (ring_in_valid && ring_in_data[39:32] == {KIND_WRITE, 4'd0, REG_CTRL} && ring_in_data[0])
      idle_after_reset = 1'b0;
    if (port_checking && core_window.known && core_window.acting) begin
      core_reset_edges_seen++;
      idle_after_reset = idle_check_armed;
      if (fac_ready || row_ready || vin_ready)
        fail($sformatf("ready high in core reset: fac %b row %b vin %b", fac_ready, row_ready, vin_ready));
      if (vout_valid)
        fail("vout_valid high in core reset");
    end else if (idle_after_reset) begin
      idle_edges_seen++;
      if (fac_ready || row_ready || vin_ready || vout_valid)
        fail($sformatf("after core reset, before a start: fac_ready %b row_ready %b vin_ready %b vout_valid %b",
                       fac_ready, row_ready, vin_ready, vout_valid));
    end
  end

  // Current case
  string case_name = "";
  int unsigned rows = 0;
  int unsigned sweeps = 0;
  int unsigned words = 0;
  bit upper = 1'b0;
  bit column_flag = 1'b0;
  logic [31:0] case_config [3];
  logic [31:0] case_flags [1];
  realtime start_time = 0;
  int unsigned jobs_checked = 0;

  // Small helpers

  function automatic int unsigned random_below(int unsigned limit);
    return next_random(random_state) % limit;
  endfunction

  task automatic core_cycles(int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int unsigned count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Pin changes land 0.29 of a period after a core falling edge, away from every clock edge
  task automatic off_edge();
    @(negedge core_clk);
    #(0.29 * core_period);
  endtask

  // Move the next ring rising edge to frac of a core period after a core rising edge
  task automatic set_ring_phase(real frac);
    real next_edge;
    real cycles;
    real position;
    real stretch;
    @(posedge ring_clk);
    next_edge = $realtime + RING_PERIOD;
    cycles = $floor((next_edge - core_period / 2.0) / core_period);
    position = next_edge - core_period / 2.0 - cycles * core_period;
    stretch = frac * core_period - position;
    if (stretch < 0.0)
      stretch += core_period;
    ring_stretch = stretch;
    @(posedge ring_clk);
  endtask

  // Ring register access

  task automatic ring_access(input logic [1:0] kind, input logic [1:0] address, input logic [31:0] data,
                             output logic [1:0] response_kind, output logic [31:0] response_data);
    bit was_lost;
    ring.access(kind, address, data, response_kind, response_data, was_lost);
    if (was_lost)
      fail($sformatf("ring: access kind %b address %0d lost", kind, address));
  endtask

  task automatic write_register(logic [1:0] address, logic [31:0] data, logic [1:0] expect_kind,
                                logic [31:0] expect_data, string what);
    logic [1:0] kind;
    logic [31:0] value;
    ring_access(KIND_WRITE, address, data, kind, value);
    if (kind != expect_kind || value !== expect_data)
      fail($sformatf("%s: write %h to register %0d answered kind %b data %h, expected kind %b data %h",
                     what, data, address, kind, value, expect_kind, expect_data));
  endtask

  task automatic read_register(input logic [1:0] address, output logic [31:0] value);
    logic [1:0] kind;
    ring_access(KIND_READ, address, 32'd0, kind, value);
    if (kind != KIND_RESPONSE)
      fail($sformatf("read of register %0d answered kind %b", address, kind));
  endtask

  task automatic expect_register(logic [1:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic void check_status_shape(logic [31:0] status, string what);
    if ((status & ~STATUS_USED_BITS) != 0)
      fail($sformatf("%s: STATUS %h has unused bits set", what, status));
    if (status[STATUS_BUSY] && status[STATUS_DONE])
      fail($sformatf("%s: STATUS %h shows busy and done together", what, status));
  endfunction

  task automatic read_status(output logic [31:0] status, input string what);
    read_register(REG_STATUS, status);
    check_status_shape(status, what);
  endtask

  // Poll STATUS until busy clears
  task automatic wait_not_busy(output logic [31:0] status, input int unsigned limit, input string what);
    int unsigned polls = 0;
    read_status(status, what);
    while (status[STATUS_BUSY]) begin
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS still busy (%h) after %0d polls", what, status, polls));
        return;
      end
      ring_cycles(2);
      read_status(status, what);
    end
  endtask

  // Case files and job control

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    if (count_data_lines({base, ".cfg.hex"}) != 3 || count_data_lines({base, ".flags.hex"}) != 1) begin
      fail($sformatf("case %s: configuration files missing or malformed", name));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".flags.hex"}, case_flags);
    case_name = name;
    rows = case_config[0] + 1;
    sweeps = case_config[1] + 1;
    upper = case_config[2][0];
    column_flag = case_flags[0][0];
    words = (rows + 1) / 2;
    fac.load({base, ".fac.hex"}, rows);
    row.load({base, ".row.hex"}, rows);
    vin.load({base, ".vin.hex"}, words);
    vout.load({base, ".vout.hex"}, words, name);
  endtask

  function automatic logic [31:0] ctrl_fields(bit kind_upper, int unsigned sweep_count);
    return {28'd0, 2'(sweep_count - 1), kind_upper, 1'b0};
  endfunction

  // Sources offer the job's first beats at once; the block must take none before the start
  task automatic arm_job();
    vin.arm(1);
    fac.arm(sweeps);
    row.arm(sweeps);
    vout.arm();
  endtask

  task automatic flush_streams();
    vin.flush();
    fac.flush();
    row.flush();
    vout.abandon();
  endtask

  // Like software, wait for busy to clear (first snapshot after a reset, previous job) before writing
  task automatic start_job();
    logic [31:0] status;
    wait_not_busy(status, 40, {case_name, " before start"});
    write_register(REG_ROWS, rows - 1, KIND_RESPONSE, rows - 1, {case_name, " ROWS"});
    write_register(REG_CTRL, ctrl_fields(upper, sweeps) | 32'd1, KIND_RESPONSE, ctrl_fields(upper, sweeps),
                   {case_name, " CTRL start"});
    start_time = ring.sample_time[ring.tickets - 1];
  endtask

  // Wait for every unload word, then check the streams and STATUS
  task automatic finish_job(bit expect_discarded = 1'b0);
    longint limit;
    longint waited;
    logic [31:0] status;
    limit = 64'(rows) * sweeps * 16 + words * 8 + 4000;
    waited = 0;
    while (!vout.finished()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d unload words after %0d cycles (vin %0d/%0d, fac %0d/%0d, row %0d/%0d)",
                       case_name, vout.received, words, waited, vin.sent, vin.total, fac.sent, fac.total,
                       row.sent, row.total));
        return;
      end
    end

    if (vin.sent != words || fac.sent != rows * sweeps || row.sent != rows * sweeps)
      fail($sformatf("%s: accepted vin %0d, fac %0d, row %0d beats; expected %0d, %0d, %0d", case_name,
                     vin.sent, fac.sent, row.sent, words, rows * sweeps, rows * sweeps));
    if (vin.first_time <= start_time)
      fail($sformatf("%s: vin beat accepted at %0t, before the start at %0t", case_name, vin.first_time, start_time));
    if (fac.first_time <= vin.last_time || row.first_time <= vin.last_time)
      fail($sformatf("%s: factor or row beat accepted before the load finished", case_name));
    if (vout.first_edge <= fac.accept_edge[rows * (sweeps - 1)])
      fail($sformatf("%s: vout word before the first row of the last sweep", case_name));

    wait_not_busy(status, 40, {case_name, " end"});
    if (!status[STATUS_DONE] || status[1:0] != 2'd0)
      fail($sformatf("%s: STATUS %h after the job, expected done and idle", case_name, status));
    if (status[STATUS_COLUMN_RANGE] != column_flag)
      fail($sformatf("%s: STATUS column_range %b, expected %b", case_name, status[STATUS_COLUMN_RANGE], column_flag));
    if (status[STATUS_START_DISCARDED] != expect_discarded)
      fail($sformatf("%s: STATUS start_discarded %b, expected %b", case_name, status[STATUS_START_DISCARDED],
                     expect_discarded));
    jobs_checked++;
    $display("%0t ps: %s done, %0d rows x %0d sweeps, STATUS %h", $time, case_name, rows, sweeps, status);
  endtask

  task automatic run_case(string name);
    load_case(name);
    arm_job();
    start_job();
    finish_job();
  endtask

  task automatic set_stalls(int unsigned gap_percent, int unsigned gap_long_percent, int unsigned drop_percent,
                            int unsigned drop_long_percent, int unsigned arrival_percent);
    fac.set_gaps(gap_percent, gap_long_percent);
    row.set_gaps(gap_percent, gap_long_percent);
    vin.set_gaps(gap_percent, gap_long_percent);
    vout.set_drops(drop_percent, drop_long_percent, arrival_percent);
  endtask

  // Resets

  task automatic power_on_reset();
    logic [31:0] status;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(RING_RESET_MIN_CYCLES + 2);
    off_edge();
    ring_rst_n = 1'b1;
    core_cycles(3 + random_below(20));
    off_edge();
    core_rst_n = 1'b1;
    wait_reset_done();
    ring.checking = 1'b1;
    port_checking = 1'b1;
    wait_not_busy(status, 40, "power-on");
  endtask

  task automatic wait_reset_done();
    do
      @(negedge ring_clk);
    while (!ring_rst_n || ring_window.acting || !core_rst_n || core_window.acting);
  endtask

  realtime fall_time = 0;

  // The stream sources are flushed when the core pin falls, as the block requires
  task automatic core_reset_pulse(int unsigned cycles, bit flush = 1'b1);
    off_edge();
    fall_time = $realtime;
    core_rst_n = 1'b0;
    vout.abandon();
    if (flush)
      flush_streams();
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int unsigned cycles);
    off_edge();
    fall_time = $realtime;
    ring_rst_n = 1'b0;
    #(cycles * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(int unsigned core_length, int unsigned ring_length);
    off_edge();
    fall_time = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    flush_streams();
    #(core_length * core_period);
    core_rst_n = 1'b1;
    #((ring_length * RING_PERIOD) - core_length * core_period);
    ring_rst_n = 1'b1;
  endtask

  // A vin word offered from inside the core reset through the first cycles after it
  task automatic offer_vin_through_reset();
    while (core_rst_n)
      @(negedge core_clk);
    vin.flush();
    core_cycles(2);
    vin.arm(1);
  endtask

  // Re-offer the case from its first beat once the core reset has acted
  task automatic rearm_in_reset();
    while (!core_window.acting)
      @(negedge core_clk);
    @(negedge core_clk);
    arm_job();
  endtask

  // Read a register every ring cycle until both resets are over. Reads in reset must be dropped. The flit
  // sampled at the first edge the ring node handles sees reset values, so it is a STATUS read (0x00000020)
  // or a ROWS write that must be refused.
  int unsigned probe_answered = 0;
  int unsigned probe_lost = 0;

  task automatic probe_ring_through_reset(logic [31:0] ctrl_expected, logic [31:0] rows_expected, bit ring_involved,
                                          bit first_is_write);
    int tickets [$];
    logic [1:0] addresses [$];
    bit checked [$];
    int unsigned quiet = 0;
    int ticket;
    int first_ticket = -1;
    logic [1:0] address;
    bit ring_seen = 1'b0;
    realtime probe_start;
    probe_start = $realtime;
    address = REG_ID;
    while (quiet < 3) begin
      @(posedge ring_clk);
      #0.1;
      ring_seen |= ring_window.acting;
      if (ring_window.acting && !ring_window.acts_next()) begin
        if (first_is_write)
          first_ticket = ring.post(make_flit(KIND_WRITE, 4'd0, REG_ROWS, 32'h155));
        else
          first_ticket = ring.post(make_flit(KIND_READ, 4'd0, REG_STATUS, 32'd0));
      end else begin
        tickets.push_back(ring.post(make_flit(KIND_READ, 4'd0, address, 32'd0)));
        addresses.push_back(address);
        checked.push_back(!ring_involved || ring_seen);
        address = 2'(address + 1);
      end
      if (fall_time >= probe_start && ring_rst_n && !ring_window.acting && core_rst_n && !core_window.acting)
        quiet++;
    end
    ring.wait_answer(tickets[tickets.size() - 1]);

    if (ring_involved && first_ticket < 0)
      fail("reset probe: no flit placed at the first edge after the ring reset");
    if (first_ticket >= 0) begin
      if (ring.lost[first_ticket])
        fail("reset probe: flit at the first edge after the ring reset was dropped");
      else if (first_is_write && (ring.answer_kind[first_ticket] != KIND_ERROR || ring.answer_data[first_ticket] != 0))
        fail($sformatf("reset probe: ROWS write in the first cycle after ring reset answered %b %h, expected 11 00000000",
                       ring.answer_kind[first_ticket], ring.answer_data[first_ticket]));
      else if (!first_is_write && (ring.answer_kind[first_ticket] != KIND_RESPONSE
                                   || ring.answer_data[first_ticket] != 32'h20))
        fail($sformatf("reset probe: STATUS in the first cycle after ring reset answered %b %h, expected 10 00000020",
                       ring.answer_kind[first_ticket], ring.answer_data[first_ticket]));
    end

    foreach (tickets[index]) begin
      ticket = tickets[index];
      if (ring.lost[ticket]) begin
        probe_lost++;
      end else begin
        probe_answered++;
        if (ring.answer_kind[ticket] != KIND_RESPONSE)
          fail($sformatf("reset probe: read of %0d answered kind %b", addresses[index], ring.answer_kind[ticket]));
        else if (addresses[index] == REG_ID && ring.answer_data[ticket] != ID_VALUE)
          fail($sformatf("reset probe: ID reads %h", ring.answer_data[ticket]));
        else if (addresses[index] == REG_STATUS)
          check_status_shape(ring.answer_data[ticket], "reset probe");
        else if (!checked[index])
          ;
        else if (addresses[index] == REG_CTRL && ring.answer_data[ticket] != ctrl_expected)
          fail($sformatf("reset probe: CTRL reads %h, expected %h", ring.answer_data[ticket], ctrl_expected));
        else if (addresses[index] == REG_ROWS && ring.answer_data[ticket] != rows_expected)
          fail($sformatf("reset probe: ROWS reads %h, expected %h", ring.answer_data[ticket], rows_expected));
      end
    end
  endtask

  // Tests

  task automatic test_workload();
    real rate;
    longint cycles;
    pass.set_traffic(50, 25);
    load_case("workload");
    arm_job();
    start_job();
    finish_job();
    cycles = vout.last_edge - fac.first_edge + 1;
    rate = real'(rows * sweeps) / real'(cycles);
    $display("FIGURE rows_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    if (rate < 0.75)
      fail($sformatf("workload: %0.3f rows per cycle, below 0.75", rate));
  endtask

  task automatic test_upper_stalls();
    set_stalls(25, 15, 20, 10, 60);
    pass.set_traffic(40, 20);
    ring.background_percent = 20;
    run_case("upper");
    if (vout.arrival_drops == 0)
      fail("upper_stalls: no vout_ready drop in a cycle where a word arrived");
    if (fac.single_gaps == 0 || row.single_gaps == 0 || vin.single_gaps == 0)
      fail("upper_stalls: a stream had no one-cycle gap");
    $display("one-cycle gaps fac %0d row %0d vin %0d, arrival drops %0d", fac.single_gaps, row.single_gaps,
             vin.single_gaps, vout.arrival_drops);

    // Same case again with long vout stalls and starved inputs
    set_stalls(40, 50, 35, 40, 80);
    run_case("upper");
  endtask

  task automatic test_conflicts();
    int unsigned first;
    int unsigned last;
    longint span;
    longint pause_begin;
    longint pause_end;
    int unsigned words_out;
    pass.set_traffic(30, 20);
    run_case("conflict");
    $display("conflict: %0d cycles for %0d rows", vout.last_edge - fac.first_edge + 1, rows * sweeps);

    run_case("distinct");
    first = rows / 4;
    last = 3 * rows / 4;
    span = fac.accept_edge[last] - fac.accept_edge[first];
    $display("distinct: beats %0d to %0d accepted in %0d cycles (%0.3f per cycle)", first, last, span,
             real'(last - first) / real'(span));
    if (span != last - first)
      fail($sformatf("distinct: %0d beats took %0d cycles in the middle of the sweep, expected one per cycle",
                     last - first, span));

    // Starved hold in the last sweep
    // Both streams pause at full rate, so about 20 rows are in flight. The starved hold must freeze them,
    // which leaves only the words already in the vout buffer free to go out until the inputs return.
    fac.set_pause(rows / 2, STARVE_PAUSE_CYCLES);
    row.set_pause(rows / 2, STARVE_PAUSE_CYCLES);
    run_case("distinct");
    first = rows / 2 - 1;
    last = rows / 2;
    pause_begin = fac.accept_edge[first] > row.accept_edge[first] ? fac.accept_edge[first] : row.accept_edge[first];
    pause_end = fac.accept_edge[last] > row.accept_edge[last] ? fac.accept_edge[last] : row.accept_edge[last];
    words_out = 0;
    for (int unsigned word = 0; word < words; word++)
      if (vout.word_edge[word] > pause_begin && vout.word_edge[word] <= pause_end)
        words_out++;
    $display("distinct: input pause of %0d cycles, %0d vout words out during it", pause_end - pause_begin, words_out);
    if (pause_end - pause_begin < STARVE_PAUSE_CYCLES)
      fail($sformatf("distinct: input pause lasted %0d cycles, expected %0d", pause_end - pause_begin,
                     STARVE_PAUSE_CYCLES));
    if (words_out > STARVE_WORDS_MAX)
      fail($sformatf("distinct: %0d vout words left while the inputs were starved, at most %0d expected",
                     words_out, STARVE_WORDS_MAX));
  endtask

  task automatic test_fp_corners();
    pass.set_traffic(30, 20);
    run_case("fpcorner");
    set_stalls(20, 10, 20, 10, 50);
    run_case("fpcorner");
  endtask

  task automatic test_limits();
    pass.set_traffic(30, 20);
    run_case("rows1");
    run_case("rows2");
    set_stalls(20, 10, 20, 10, 50);
    run_case("rows37");
    set_stalls(0, 0, 0, 0, 0);
    run_case("rows2048");
    run_case("colrange");
    run_case("rows2");
    run_case("rows1");
  endtask

  task automatic test_pass_through();
    logic [31:0] status;
    pass.set_traffic(90, 70);
    core_cycles(200);
    load_case("rows37");
    arm_job();
    start_job();
    core_cycles(100 + random_below(100));
    core_reset_pulse(CORE_RESET_MIN_CYCLES);
    wait_reset_done();
    wait_not_busy(status, 40, "after core reset");
    run_case("rows37");
    ring_reset_pulse(RING_RESET_MIN_CYCLES);
    wait_reset_done();
    run_case("rows2");
    core_cycles(500);
    if (pass.compared < 2000 || pass.beats < 1500)
      fail($sformatf("pass-through: only %0d cycles compared, %0d beats", pass.compared, pass.beats));
    $display("pass-through: %0d cycles compared, %0d beats, %0d credit returns", pass.compared, pass.beats,
             pass.credits);
  endtask

  task automatic test_ring();
    logic [31:0] status;
    logic [31:0] previous;
    logic [31:0] value;
    logic [1:0] kind;
    int tickets [$];
    logic [39:0] flit;
    string phase_cases [4] = '{"rows37", "rows2", "fpcorner", "colrange"};

    pass.set_traffic(30, 20);

    // Reset values
    expect_register(REG_ID, ID_VALUE, "after reset");
    expect_register(REG_CTRL, 32'd0, "after reset");
    expect_register(REG_ROWS, 32'd0, "after reset");
    wait_not_busy(status, 20, "after reset");
    if (status != 32'd0)
      fail($sformatf("after reset: STATUS %h, expected 0", status));

    // Each register: written value, unused bits, read-back
    value = next_random(random_state);
    write_register(REG_ROWS, value, KIND_RESPONSE, value & 32'h7FF, "ROWS");
    expect_register(REG_ROWS, value & 32'h7FF, "ROWS");
    write_register(REG_ROWS, 32'hFFFF_FFFF, KIND_RESPONSE, 32'h7FF, "ROWS");
    write_register(REG_CTRL, 32'hFFFF_FFFE, KIND_RESPONSE, 32'hE, "CTRL");
    expect_register(REG_CTRL, 32'hE, "CTRL");
    write_register(REG_CTRL, 32'h6, KIND_RESPONSE, 32'h6, "CTRL");
    expect_register(REG_CTRL, 32'h6, "CTRL");
    read_status(previous, "STATUS write");
    write_register(REG_STATUS, 32'hFFFF_FDFF, KIND_RESPONSE, previous, "STATUS");
    write_register(REG_STATUS, 32'h0000_0200, KIND_RESPONSE, previous, "STATUS");
    write_register(REG_ID, 32'hFFFF_FFFF, KIND_ERROR, ID_VALUE, "ID");
    write_register(REG_ID, 32'h0, KIND_ERROR, ID_VALUE, "ID");
    expect_register(REG_ID, ID_VALUE, "ID after writes");
    read_status(status, "ID write");
    if (!status[STATUS_WRITE_IGNORED])
      fail($sformatf("write to ID left write_ignored clear (STATUS %h)", status));
    write_register(REG_STATUS, 32'h0000_0200, KIND_RESPONSE, status & ~32'h200, "STATUS clear");
    expect_register(REG_STATUS, status & ~32'h200, "STATUS after clear");

    // Flits for other nodes and responses, back to back with own reads
    for (int index = 0; index < 96; index++) begin
      flit = ring.random_flit();
      case (index % 4)
        0: flit[39:38] = KIND_WRITE;
        1: flit[39:38] = KIND_READ;
        default: ;
      endcase
      if (!flit[39] && flit[37:34] == 4'd0)
        flit[37:34] = 4'd1 + 4'(index % 15);
      tickets.push_back(ring.post(flit));
      if (index % 7 == 3)
        tickets.push_back(ring.post(make_flit(KIND_READ, 4'd0, 2'(index), 32'd0)));
    end
    ring.wait_answer(tickets[tickets.size() - 1]);
    expect_register(REG_CTRL, 32'h6, "after forwarded writes");
    expect_register(REG_ROWS, 32'h7FF, "after forwarded writes");
    $display("ring: %0d flits forwarded, %0d requests executed", ring.forwarded, ring.executed);

    // Busy: STATUS right after the start, then ignored writes
    ring.background_percent = 25;
    load_case("upper");
    arm_job();
    write_register(REG_ROWS, rows - 1, KIND_RESPONSE, rows - 1, "upper ROWS");
    @(posedge ring_clk);
    #0.1;
    tickets.delete();
    tickets.push_back(ring.post(make_flit(KIND_WRITE, 4'd0, REG_CTRL, ctrl_fields(upper, sweeps) | 32'd1)));
    tickets.push_back(ring.post(make_flit(KIND_READ, 4'd0, REG_STATUS, 32'd0)));
    tickets.push_back(ring.post(make_flit(KIND_WRITE, 4'd0, REG_ROWS, 32'd7)));
    ring.wait_answer(tickets[2]);
    if (ring.answer_kind[tickets[2]] != KIND_ERROR || ring.answer_data[tickets[2]] != rows - 1)
      fail($sformatf("ROWS write right after the start answered %b %h, expected 11 %h", ring.answer_kind[tickets[2]],
                     ring.answer_data[tickets[2]], rows - 1));
    start_time = ring.sample_time[tickets[0]];
    if (ring.answer_kind[tickets[0]] != KIND_RESPONSE || ring.answer_data[tickets[0]] != ctrl_fields(upper, sweeps))
      fail($sformatf("start write answered %b %h", ring.answer_kind[tickets[0]], ring.answer_data[tickets[0]]));
    status = ring.answer_data[tickets[1]];
    check_status_shape(status, "right after start");
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("STATUS right after the start reads %h, expected busy and not done", status));

    write_register(REG_CTRL, ctrl_fields(!upper, 1), KIND_ERROR, ctrl_fields(upper, sweeps), "CTRL while busy");
    write_register(REG_CTRL, ctrl_fields(!upper, 1) | 32'd1, KIND_ERROR, ctrl_fields(upper, sweeps),
                   "CTRL start while busy");
    read_status(status, "after ignored writes");
    if (!status[STATUS_WRITE_IGNORED] || !status[STATUS_BUSY])
      fail($sformatf("STATUS %h after ignored writes, expected busy and write_ignored", status));
    ring_access(KIND_WRITE, REG_STATUS, 32'h200, kind, value);
    if (kind != KIND_RESPONSE || value[STATUS_WRITE_IGNORED])
      fail($sformatf("write_ignored clear answered %b %h", kind, value));
    write_register(REG_ROWS, 32'd5, KIND_ERROR, rows - 1, "ROWS while busy");
    write_register(REG_ID, 32'd5, KIND_ERROR, ID_VALUE, "ID while busy");
    read_status(status, "after ignored writes");
    if (!status[STATUS_WRITE_IGNORED] || !status[STATUS_BUSY])
      fail($sformatf("STATUS %h after ignored writes, expected busy and write_ignored", status));
    ring_access(KIND_WRITE, REG_STATUS, 32'h200, kind, value);
    if (kind != KIND_RESPONSE || value[STATUS_WRITE_IGNORED])
      fail($sformatf("write_ignored clear answered %b %h", kind, value));
    expect_register(REG_CTRL, ctrl_fields(upper, sweeps), "CTRL after ignored writes");
    expect_register(REG_ROWS, rows - 1, "ROWS after ignored writes");
    finish_job();

    // One CTRL write with start and new fields at several ring phases
    ring.background_percent = 10;
    for (int step = 0; step < 6; step++) begin
      load_case(phase_cases[step % 4]);
      arm_job();
      write_register(REG_CTRL, ctrl_fields(!upper, 5 - sweeps), KIND_RESPONSE, ctrl_fields(!upper, 5 - sweeps),
                     "CTRL old fields");
      write_register(REG_ROWS, rows - 1, KIND_RESPONSE, rows - 1, "ROWS");
      set_ring_phase(real'(step) / 6.0);
      #0.1;
      write_register(REG_CTRL, ctrl_fields(upper, sweeps) | 32'd1, KIND_RESPONSE, ctrl_fields(upper, sweeps),
                     "CTRL start with new fields");
      start_time = ring.sample_time[ring.tickets - 1];
      $display("start write at %0.3f of a core period after a core rising edge",
               (start_time - core_period / 2.0) / core_period - $floor((start_time - core_period / 2.0) / core_period));
      finish_job();
    end
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] ctrl_value;
    int unsigned wait_count;
    int unsigned outcome_ran [3];
    int unsigned outcome_none [3];
    string kinds [3] = '{"core", "ring", "both"};
    realtime write_edge;
    int ticket;
    bit job_ran;

    pass.set_traffic(50, 30);
    ring.background_percent = 15;

    // Random start state
    set_stalls(random_below(30), 20, random_below(30), 20, 50);
    run_case(random_below(2) != 0 ? "rows37" : "fpcorner");

    // Core reset alone in mid-traffic: the abandoned job's beats stay offered and none may be taken
    $display("%0t ps: core reset alone in mid-job", $time);
    load_case("upper");
    arm_job();
    start_job();
    ctrl_value = ctrl_fields(upper, sweeps);

    // After the start handshake has finished, so no request is left up
    core_cycles(250 + random_below(1500));
    idle_check_armed = 1'b1;
    fork
      core_reset_pulse(CORE_RESET_MIN_CYCLES, 1'b0);
      probe_ring_through_reset(ctrl_value, rows - 1, 1'b0, 1'b0);
      offer_vin_through_reset();
    join
    core_cycles(100);
    if (fac.last_edge > core_window.clearing_edge || row.last_edge > core_window.clearing_edge
        || vin.last_edge > core_window.clearing_edge)
      fail($sformatf("core reset: beat taken after the clearing edge %0d (fac %0d, row %0d, vin %0d)",
                     core_window.clearing_edge, fac.last_edge, row.last_edge, vin.last_edge));
    expect_register(REG_CTRL, ctrl_value, "after core reset");
    expect_register(REG_ROWS, rows - 1, "after core reset");
    wait_not_busy(status, 40, "after core reset");
    if (status[STATUS_DONE] || status[1:0] != 2'd0 || status[STATUS_START_DISCARDED])
      fail($sformatf("after core reset: STATUS %h, expected idle, not done, nothing discarded", status));
    idle_check_armed = 1'b0;

    // Flushed sources, then a new job
    flush_streams();
    core_cycles(2);
    arm_job();
    core_cycles(20);
    if (vin.sent != 0)
      fail("after core reset: a vin beat was taken while idle");
    start_job();
    finish_job();

    // Ring reset alone in mid-job: the job finishes, ring registers return to reset values
    $display("%0t ps: ring reset alone in mid-job", $time);
    load_case("upper");
    arm_job();
    start_job();
    core_cycles(300 + random_below(1200));
    write_register(REG_CTRL, 32'h0, KIND_ERROR, ctrl_fields(upper, sweeps), "CTRL while busy");
    fork
      ring_reset_pulse(RING_RESET_MIN_CYCLES);
      probe_ring_through_reset(32'd0, 32'd0, 1'b1, 1'b0);
    join
    read_status(status, "after ring reset");
    if (status[STATUS_WRITE_IGNORED])
      fail($sformatf("after ring reset: write_ignored still set (STATUS %h)", status));
    expect_register(REG_CTRL, 32'd0, "after ring reset");
    expect_register(REG_ROWS, 32'd0, "after ring reset");
    finish_job();

    // Both resets together in mid-job
    $display("%0t ps: both resets in mid-job", $time);
    load_case("rows37");
    arm_job();
    start_job();
    core_cycles(20 + random_below(200));
    idle_check_armed = 1'b1;
    fork
      both_reset_pulse(CORE_RESET_MIN_CYCLES, RING_RESET_MIN_CYCLES);
      rearm_in_reset();
      probe_ring_through_reset(32'd0, 32'd0, 1'b1, 1'b1);
    join
    wait_not_busy(status, 40, "after both resets");
    idle_check_armed = 1'b0;
    if (status[STATUS_DONE] || status[1:0] != 2'd0)
      fail($sformatf("after both resets: STATUS %h, expected idle and not done", status));
    start_job();
    finish_job();

    // A reset in each ring cycle of the start handshake
    set_stalls(0, 0, 0, 0, 0);
    for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        $display("%0t ps: %s reset in ring cycle %0d of the start handshake", $time, kinds[reset_kind], offset);
        load_case("rows2");
        arm_job();
        write_register(REG_ROWS, rows - 1, KIND_RESPONSE, rows - 1, "handshake ROWS");
        @(posedge ring_clk);
        #0.1;
        ticket = ring.post(make_flit(KIND_WRITE, 4'd0, REG_CTRL, ctrl_fields(upper, sweeps) | 32'd1));
        @(negedge ring_clk);
        write_edge = $realtime + RING_PERIOD / 2.0;
        #(RING_PERIOD / 2.0 + offset * RING_PERIOD + (0.02 + 0.88 * random_below(1000) / 1000.0) * RING_PERIOD);
        case (reset_kind)
          0: fork
               core_reset_pulse(CORE_RESET_MIN_CYCLES);
               rearm_in_reset();
             join
          1: ring_reset_pulse(RING_RESET_MIN_CYCLES);
          default: fork
                     both_reset_pulse(CORE_RESET_MIN_CYCLES, RING_RESET_MIN_CYCLES);
                     rearm_in_reset();
                   join
        endcase
        ring.wait_answer(ticket);
        if (ring.lost[ticket] || ring.answer_kind[ticket] != KIND_RESPONSE)
          fail($sformatf("handshake: start write lost or refused (%b)", ring.answer_kind[ticket]));
        start_time = write_edge;
        wait_reset_done();

        // Either the job runs to its end, or no job runs and the block is idle
        wait_count = 0;
        while (!vout.finished() && wait_count < 60) begin
          ring_cycles(1);
          wait_count++;
        end
        job_ran = vout.finished();
        $display("%s reset %0.1f ns after the start write: %s", kinds[reset_kind], fall_time - write_edge,
                 job_ran ? "job ran" : "no job");
        if (job_ran) begin
          finish_job();
          outcome_ran[reset_kind]++;
        end else begin
          wait_not_busy(status, 40, "handshake reset");
          if (vin.sent != 0)
            fail($sformatf("%s reset at ring cycle %0d of the start: job started and stalled (vin %0d)",
                           kinds[reset_kind], offset, vin.sent));
          outcome_none[reset_kind]++;
        end
        if (reset_kind == 1 && !job_ran)
          fail($sformatf("ring reset at ring cycle %0d of the start: the job did not run", offset));
        if (reset_kind == 2 && job_ran)
          fail($sformatf("both resets at ring cycle %0d of the start: a job ran", offset));

        // The next start must work
        arm_job();
        start_job();
        finish_job();
      end
    end
    $display("handshake resets: core %0d ran %0d not, ring %0d ran, both %0d not", outcome_ran[0], outcome_none[0],
             outcome_ran[1], outcome_none[2]);

    // Core reset alone between the start write and its acknowledge
    $display("%0t ps: core reset across the start request", $time);
    load_case("rows37");
    arm_job();
    write_register(REG_ROWS, rows - 1, KIND_RESPONSE, rows - 1, "discard ROWS");
    @(posedge ring_clk);
    #0.1;
    ticket = ring.post(make_flit(KIND_WRITE, 4'd0, REG_CTRL, ctrl_fields(upper, sweeps) | 32'd1));
    @(negedge ring_clk);
    // The request rises one ring cycle after the write: hold the core in reset across it
    #(RING_PERIOD / 2.0 + RING_PERIOD - 6.0 * core_period);
    fork
      core_reset_pulse(CORE_RESET_MIN_CYCLES);
      rearm_in_reset();
    join
    ring.wait_answer(ticket);
    wait_reset_done();
    wait_not_busy(status, 40, "discarded start");
    if (!status[STATUS_START_DISCARDED] || status[STATUS_DONE])
      fail($sformatf("core reset across the start request: STATUS %h, expected start_discarded", status));
    ring_cycles(20);
    if (vin.sent != 0)
      fail("core reset across the start request: a job started");
    start_job();
    finish_job(1'b0);

    // Both resets at minimum length within 20 ns of a start
    for (int delay = 0; delay < 5; delay++) begin
      $display("%0t ps: both resets %0d ns after a start", $time, delay * 4);
      load_case("rows2");
      arm_job();
      write_register(REG_ROWS, rows - 1, KIND_RESPONSE, rows - 1, "both ROWS");
      @(posedge ring_clk);
      #0.1;
      ticket = ring.post(make_flit(KIND_WRITE, 4'd0, REG_CTRL, ctrl_fields(upper, sweeps) | 32'd1));
      @(negedge ring_clk);
      #(RING_PERIOD / 2.0 + delay * 4.0 + random_below(2500) / 1000.0);
      fork
        both_reset_pulse(CORE_RESET_MIN_CYCLES, RING_RESET_MIN_CYCLES);
        rearm_in_reset();
      join
      ring.wait_answer(ticket);
      start_time = ring.sample_time[ticket];
      wait_reset_done();
      ring_cycles(20);
      if (vin.sent != 0) begin
        fail($sformatf("both resets %0.1f ns after a start write: the start ran as a job (vin %0d)",
                       fall_time - start_time, vin.sent));
        finish_job();
        arm_job();
      end else begin
        wait_not_busy(status, 40, "both resets after start");
        if (status[STATUS_DONE] || status[1:0] != 2'd0)
          fail($sformatf("both resets after a start: STATUS %h, expected idle and not done", status));
      end
      start_job();
      finish_job();
    end
    $display("reset probes: %0d reads answered, %0d dropped in reset; %0d core reset edges and %0d idle edges checked",
             probe_answered, probe_lost, core_reset_edges_seen, idle_edges_seen);
    if (idle_edges_seen == 0)
      fail("no idle cycle after a core reset was checked");
  endtask

  // Main

  initial begin : main
    real watchdog_ns;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 1);
    fac.seed(seed);
    row.seed(seed);
    vin.seed(seed);
    vout.seed(seed);
    ring.seed(seed);
    pass.seed(seed);

    // Ring phase: 0.13 to 0.71 of a core period after a core rising edge, never on the reset pin offsets
    ring_offset = 4.0 * core_period + core_period / 2.0 + (0.13 + 0.04 * (seed % 15)) * core_period;

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_offset);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0 + ring_stretch);
          ring_stretch = 0.0;
        end
      end
    join_none

    watchdog_ns = 2.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "upper_stalls": test_upper_stalls();
      "conflicts": test_conflicts();
      "fp_corners": test_fp_corners();
      "resets": test_resets();
      "ring": test_ring();
      "pass_through": test_pass_through();
      "limits": test_limits();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    core_cycles(50);
    if (jobs_checked == 0 && test_name != "")
      fail("no job was checked");
    $display("%0d jobs checked, %0d errors", jobs_checked, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
