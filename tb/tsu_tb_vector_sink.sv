// Unload port sink: ready policy, protocol check, bit-exact compare

module tsu_tb_vector_sink #(
  parameter int DEPTH = 1024
) (
  input  logic        clk,
  input  logic        judging,
  input  logic        valid,
  input  logic [63:0] data,
  output logic        ready
);

  import tsu_tb_pkg::*;

  logic [63:0] expected [DEPTH];
  int unsigned length = 0;
  int unsigned received = 0;
  bit armed = 1'b0;
  bit abandoned = 1'b0;
  string case_name = "";

  // Ready policy
  int unsigned drop_percent = 0;
  int unsigned drop_long_percent = 0;
  int unsigned drop_on_arrival_percent = 0;
  int unsigned drop_left = 0;
  int unsigned arrival_drops = 0;

  longint edges = 0;
  longint first_edge = -1;
  longint last_edge = -1;
  realtime first_time = 0;
  realtime last_time = 0;
  longint word_edge [DEPTH];

  bit take = 1'b0;
  bit pending = 1'b0;
  logic [63:0] pending_data;
  bit last_valid = 1'b0;
  logic [31:0] random_state = 32'h2;

  initial
    ready = 1'b0;

  task automatic load(string file_name, int unsigned count, string name);
    int lines;
    lines = count_data_lines(file_name);
    if (lines != int'(count))
      fail($sformatf("vout: %s has %0d data lines, expected %0d", file_name, lines, count));
    if (lines > 0)
      $readmemh(file_name, expected);
    length = count;
    case_name = name;
  endtask

  task automatic arm();
    received = 0;
    first_edge = -1;
    last_edge = -1;
    armed = 1'b1;
    abandoned = 1'b0;
  endtask

  // After a core reset the job's remaining words are never owed
  task automatic abandon();
    abandoned = 1'b1;
  endtask

  task automatic set_drops(int unsigned percent, int unsigned long_percent, int unsigned on_arrival_percent);
    drop_percent = percent;
    drop_long_percent = long_percent;
    drop_on_arrival_percent = on_arrival_percent;
  endtask

  task automatic seed(int unsigned value);
    random_state = seed_state(value, 77);
  endtask

  function automatic bit finished();
    return armed && received == length;
  endfunction

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    // Nothing is taken or judged until a core reset has acted, since the
    // outputs are undefined from power-up until then.
    if (!judging) begin
      ready = 1'b0;
      take = 1'b0;
      pending = 1'b0;
      last_valid = 1'b0;
    end else begin
      sample();
    end
  end

  task automatic sample();
    // word taken at the edge just passed
    if (take) begin
      if (received < DEPTH)
        word_edge[received] = edges;
      received++;
      last_edge = edges;
      last_time = $realtime;
      if (first_edge < 0) begin
        first_edge = edges;
        first_time = $realtime;
      end
    end

    // a word offered and not taken must stay, unchanged
    if (pending && !abandoned) begin
      if (!valid)
        fail($sformatf("vout: valid fell before word %0d was taken", received));
      else if (data != pending_data)
        fail($sformatf("vout: data changed while stalled at word %0d: %h -> %h", received, pending_data, data));
    end

    // ready for the coming edge
    if (abandoned) begin
      ready = 1'b0;
    end else if (drop_left != 0) begin
      drop_left--;
      ready = 1'b0;
    end else if (valid && (!last_valid || take) && drop_on_arrival_percent != 0
                 && next_random(random_state) % 100 < drop_on_arrival_percent) begin
      arrival_drops++;
      ready = 1'b0;
    end else if (drop_percent != 0 && next_random(random_state) % 100 < drop_percent) begin
      if (next_random(random_state) % 100 < drop_long_percent)
        drop_left = 1 + next_random(random_state) % 40;
      ready = 1'b0;
    end else begin
      ready = 1'b1;
    end

    take = valid && ready;
    pending = valid && !ready;
    pending_data = data;
    last_valid = valid;

    if (take) begin
      if (!armed || received >= length)
        fail($sformatf("vout: word %h offered beyond the %0d words of %s", data, length, case_name));
      else if (data !== expected[received])
        fail($sformatf("vout %s word %0d (rows %0d, %0d): expected %h, seen %h", case_name, received,
                       2 * received, 2 * received + 1, expected[received], data));
    end
  endtask

endmodule
