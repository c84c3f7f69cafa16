// Four-state check of tsu's control outputs after both resets at their minimum lengths
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime RING_PHASE = 7.3;
  localparam realtime CORE_LOW = 8.2;
  localparam realtime RING_LOW = 80.3;
  localparam realtime CHECK_LENGTH = 1000.0;

  // Port numbers of the watch list
  localparam int FAC_READY = 0;
  localparam int ROW_READY = 1;
  localparam int VIN_READY = 2;
  localparam int VOUT_VALID = 3;
  localparam int SCAN_OUT_CORE = 4;
  localparam int BUS_OUT_VALID = 5;
  localparam int CRD_OUT = 6;
  localparam int RING_OUT_VALID = 7;
  localparam int SCAN_OUT_RING = 8;
  localparam int SRAM_ENABLE = 9;
  localparam int SRAM_ACCESS = 10;
  localparam int WATCHED = 11;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #10.0;
      ring_clk = 1'b0;
      #10.0;
    end
  end

  // Inputs, all known from time 0
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         fac_valid = 1'b0;
  logic [255:0] fac_data = '0;
  logic         row_valid = 1'b0;
  logic [63:0]  row_data = '0;
  logic         bus_in_valid = 1'b0;
  logic [511:0] bus_in_data = '0;
  logic [3:0]   crd_in = '0;
  logic         vin_valid = 1'b0;
  logic [63:0]  vin_data = '0;
  logic         vout_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [39:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;

  logic         fac_ready;
  logic         row_ready;
  logic         bus_out_valid;
  logic [511:0] bus_out_data;
  logic [3:0]   crd_out;
  logic         vin_ready;
  logic         vout_valid;
  logic [63:0]  vout_data;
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Resets at their minimum lengths: 8 rising core_clk edges and 4 rising ring_clk edges while low.
  // With +reset_at the pins stay high until then, so the clocks first run on an unknown
  // state with unknown resets, which gives the if statements less room to hide an X.
  realtime reset_at = 0.0;
  realtime end_time;
  bit      core_released = 1'b0;
  bit      ring_released = 1'b0;

  // With +sync_start the distribution stages of both reset synchronizers start at that value
  // instead of X. Icarus takes the else branch of an if on X, so at the first edges, where the
  // synchronized reset is still X, a flop that only its reset branch clears could come out
  // known. A start of 00 asserts the resets from the first edge and closes that gap.
  logic [1:0] sync_start;

`ifdef NETLIST
  // Instance names of the netlist's flops, written by scripts/four_state.sh
  `include "four_state_netlist.svh"

  // A force on a cell's output does not reach its state, so each stage is held until the
  // first rising edge of its clock has loaded the next stage from it
  initial begin
    if ($value$plusargs("sync_start=%b", sync_start)) begin
      force dut.`CORE_DELAY_0 .QN = !sync_start[0];
      force dut.`CORE_DELAY_1 .QN = !sync_start[1];
      force dut.`RING_DELAY_0 .QN = !sync_start[0];
      force dut.`RING_DELAY_1 .QN = !sync_start[1];
      fork
        begin
          @(posedge core_clk);
          #0.1;
          release dut.`CORE_DELAY_0 .QN;
          release dut.`CORE_DELAY_1 .QN;
        end
        begin
          @(posedge ring_clk);
          #0.1;
          release dut.`RING_DELAY_0 .QN;
          release dut.`RING_DELAY_1 .QN;
        end
      join
    end
  end
`else
  initial begin
    if ($value$plusargs("sync_start=%b", sync_start)) begin
      force dut.core_reset.delay_stage = sync_start;
      force dut.ring_reset.delay_stage = sync_start;
      #0.1;
      release dut.core_reset.delay_stage;
      release dut.ring_reset.delay_stage;
    end
  end
`endif

  initial begin
    void'($value$plusargs("reset_at=%f", reset_at));
    end_time = reset_at + CHECK_LENGTH;
    core_rst_n = reset_at == 0.0 ? 1'b0 : 1'b1;
    ring_rst_n = core_rst_n;
    #(reset_at);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(CORE_LOW);
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(RING_LOW);
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join
  end

  // SRAM pins. The macro model takes an unknown write enable as a read and drops a write to an
  // unknown address, so we catch those at the pins instead.
  logic [7:0]  sram_chip_enable;
  logic [7:0]  sram_write_enable;
  logic [63:0] sram_address;
  logic        sram_access_unknown;

`ifdef NETLIST
  assign sram_chip_enable = {dut.\store.sram.buf1_bank3 .ce_in, dut.\store.sram.buf1_bank2 .ce_in,
                             dut.\store.sram.buf1_bank1 .ce_in, dut.\store.sram.buf1_bank0 .ce_in,
                             dut.\store.sram.buf0_bank3 .ce_in, dut.\store.sram.buf0_bank2 .ce_in,
                             dut.\store.sram.buf0_bank1 .ce_in, dut.\store.sram.buf0_bank0 .ce_in};
  assign sram_write_enable = {dut.\store.sram.buf1_bank3 .we_in, dut.\store.sram.buf1_bank2 .we_in,
                              dut.\store.sram.buf1_bank1 .we_in, dut.\store.sram.buf1_bank0 .we_in,
                              dut.\store.sram.buf0_bank3 .we_in, dut.\store.sram.buf0_bank2 .we_in,
                              dut.\store.sram.buf0_bank1 .we_in, dut.\store.sram.buf0_bank0 .we_in};
  assign sram_address = {dut.\store.sram.buf1_bank3 .addr_in, dut.\store.sram.buf1_bank2 .addr_in,
                         dut.\store.sram.buf1_bank1 .addr_in, dut.\store.sram.buf1_bank0 .addr_in,
                         dut.\store.sram.buf0_bank3 .addr_in, dut.\store.sram.buf0_bank2 .addr_in,
                         dut.\store.sram.buf0_bank1 .addr_in, dut.\store.sram.buf0_bank0 .addr_in};
`else
  assign sram_chip_enable = dut.store.sram.chip_enable;
  assign sram_write_enable = dut.store.sram.write_enable;
  assign sram_address = dut.store.sram.address;
`endif

  always_comb begin
    sram_access_unknown = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      if (sram_chip_enable[bank] !== 1'b0) begin
        if ((^{sram_write_enable[bank], sram_address[8*bank +: 8]}) === 1'bx) begin
          sram_access_unknown = 1'b1;
        end
      end
    end
  end

  // Unknown flags, X or Z on any bit
  logic [WATCHED-1:0] unknown;

  assign unknown[FAC_READY] = (^fac_ready) === 1'bx;
  assign unknown[ROW_READY] = (^row_ready) === 1'bx;
  assign unknown[VIN_READY] = (^vin_ready) === 1'bx;
  assign unknown[VOUT_VALID] = (^vout_valid) === 1'bx;
  assign unknown[SCAN_OUT_CORE] = (^scan_out[7:0]) === 1'bx;
  assign unknown[BUS_OUT_VALID] = (^bus_out_valid) === 1'bx;
  assign unknown[CRD_OUT] = (^crd_out) === 1'bx;
  assign unknown[RING_OUT_VALID] = (^ring_out_valid) === 1'bx;
  assign unknown[SCAN_OUT_RING] = (^scan_out[8]) === 1'bx;
  assign unknown[SRAM_ENABLE] = (^sram_chip_enable) === 1'bx;
  assign unknown[SRAM_ACCESS] = sram_access_unknown;

  string   name [WATCHED];
  realtime first_known [WATCHED];
  realtime last_unknown [WATCHED];
  realtime check_from [WATCHED];
  bit      checking [WATCHED];
  int      edges_checked [WATCHED];
  int      edges_unknown [WATCHED];
  int      changes_unknown [WATCHED];
  bit      known_at_first [WATCHED];

  initial begin
    name[FAC_READY] = "fac_ready";
    name[ROW_READY] = "row_ready";
    name[VIN_READY] = "vin_ready";
    name[VOUT_VALID] = "vout_valid";
    name[SCAN_OUT_CORE] = "scan_out[7:0]";
    name[BUS_OUT_VALID] = "bus_out_valid";
    name[CRD_OUT] = "crd_out[3:0]";
    name[RING_OUT_VALID] = "ring_out_valid";
    name[SCAN_OUT_RING] = "scan_out[8]";
    name[SRAM_ENABLE] = "sram ce_in (8 macros)";
    name[SRAM_ACCESS] = "sram we_in, addr_in when enabled";
    for (int port = 0; port < WATCHED; port++) begin
      first_known[port] = -1.0;
      last_unknown[port] = -1.0;
      check_from[port] = -1.0;
      checking[port] = 1'b0;
      edges_checked[port] = 0;
      edges_unknown[port] = 0;
      changes_unknown[port] = 0;
      known_at_first[port] = 1'b0;
    end
  end

  // Value changes, from time 0
  always @(unknown) begin
    for (int port = 0; port < WATCHED; port++) begin
      if (!unknown[port] && first_known[port] < 0.0) begin
        first_known[port] = $realtime;
      end
      if (unknown[port]) begin
        last_unknown[port] = $realtime;
        if (checking[port]) begin
          changes_unknown[port]++;
        end
      end
    end
  end

  // Check windows. Core ports and the SRAM pins open at the first core_clk edge after
  // core_rst_n rises, ring ports at the first ring_clk edge after ring_rst_n rises. The
  // pass-through has no reset and opens after the second rising core_clk edge, once its
  // inputs have been known for two cycles.
  task automatic open_window(input int port);
    checking[port] = 1'b1;
    check_from[port] = $realtime;
  endtask

  initial begin
    wait (core_released);
    @(core_clk);
    open_window(FAC_READY);
    open_window(ROW_READY);
    open_window(VIN_READY);
    open_window(VOUT_VALID);
    open_window(SCAN_OUT_CORE);
    open_window(SRAM_ENABLE);
    open_window(SRAM_ACCESS);
  end

  initial begin
    repeat (2) @(posedge core_clk);
    @(core_clk);
    open_window(BUS_OUT_VALID);
    open_window(CRD_OUT);
  end

  initial begin
    wait (ring_released);
    @(ring_clk);
    open_window(RING_OUT_VALID);
    open_window(SCAN_OUT_RING);
  end

  // Edge checks
  int reported = 0;

  task automatic check_edge(input int port, input string edge_name);
    if (checking[port]) begin
      if (edges_checked[port] == 0) begin
        known_at_first[port] = !unknown[port];
      end
      edges_checked[port]++;
      if (unknown[port]) begin
        edges_unknown[port]++;
        if (reported < 20) begin
          reported++;
          $display("ERROR at %0.3f ns: %s unknown at %s", $realtime, name[port], edge_name);
        end
      end
    end
  endtask

  always @(core_clk) begin
    check_edge(FAC_READY, "core_clk");
    check_edge(ROW_READY, "core_clk");
    check_edge(VIN_READY, "core_clk");
    check_edge(VOUT_VALID, "core_clk");
    check_edge(SCAN_OUT_CORE, "core_clk");
    check_edge(BUS_OUT_VALID, "core_clk");
    check_edge(CRD_OUT, "core_clk");
    if (core_clk) begin
      check_edge(SRAM_ENABLE, "core_clk rise");
      check_edge(SRAM_ACCESS, "core_clk rise");
    end
  end

  always @(ring_clk) begin
    check_edge(RING_OUT_VALID, "ring_clk");
    check_edge(SCAN_OUT_RING, "ring_clk");
  end

  // Status handshake: the window must reach the first snapshot and the core's arming
  realtime snapshot_time = -1.0;
  realtime armed_time = -1.0;
  logic    snapshot_valid;
  logic    armed;

`ifdef NETLIST
  assign snapshot_valid = !dut.`SNAPSHOT_VALID .QN;
  assign armed = !dut.`ARMED .QN;
`else
  assign snapshot_valid = dut.config_node.status_handshake.snapshot_valid;
  assign armed = dut.config_node.start_handshake.armed;
`endif

  initial begin
    wait (ring_released);
    wait (snapshot_valid === 1'b1);
    snapshot_time = $realtime;
  end

  initial begin
    wait (core_released);
    wait (armed === 1'b1);
    armed_time = $realtime;
  end

  // Every net and register of the block, for the internal summary. In the netlist that is
  // the top level alone, where each flop is known by the net on its output.
  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
`ifdef NETLIST
      $dumpvars(1, dut);
`else
      $dumpvars(0, dut);
`endif
    end
  end

  // Report
  initial begin
    #0.001;
    #(end_time - $realtime);
    begin
      int failures;
      failures = 0;
      $display("core_rst_n low %0.1f to %0.1f ns, ring_rst_n low %0.1f to %0.1f ns, run to %0.1f ns",
               reset_at, reset_at + CORE_LOW, reset_at, reset_at + RING_LOW, end_time);
      $display("%-34s %12s %12s %10s %8s %8s %8s %s", "port", "first known", "checked from", "edges",
               "X edges", "X chgs", "at first", "result");
      for (int port = 0; port < WATCHED; port++) begin
        bit    good;
        string known;
        good = edges_checked[port] > 0 && known_at_first[port] && edges_unknown[port] == 0
               && changes_unknown[port] == 0 && last_unknown[port] < check_from[port];
        if (!good) begin
          failures++;
        end
        known = "never";
        if (first_known[port] >= 0.0) begin
          known = $sformatf("%0.3f ns", first_known[port]);
        end
        $display("%-34s %12s %9.3f ns %10d %8d %8d %8s %s", name[port], known,
                 check_from[port], edges_checked[port], edges_unknown[port], changes_unknown[port],
                 known_at_first[port] ? "known" : "X", good ? "ok" : "FAIL");
      end

      $display("first status snapshot captured at %0.3f ns, core armed at %0.3f ns", snapshot_time, armed_time);
      if (snapshot_time < 0.0 || armed_time < 0.0) begin
        $display("ERROR: the run ended before the status handshake completed");
        failures++;
      end

      if (failures == 0) begin
        $display("FOUR STATE PASS");
      end else begin
        $display("FOUR STATE FAIL (%0d of %0d watched)", failures, WATCHED);
      end
      $finish;
    end
  end

endmodule
