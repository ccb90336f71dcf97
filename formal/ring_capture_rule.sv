// CAPTURE answers of one ring stage against the core's own status, across ring resets

module ring_capture_rule #(
  parameter int SETTLE = 12,
  parameter int WINDOW = 12,
  parameter int CLOCK_RATIO = 8,
  parameter int WATCHED = 0
) (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        scan_en,
  input logic [1:0]  ring_in_op,
  input logic [31:0] ring_in_data,
  input logic [7:0]  flag_set
);

  logic [1:0]  ring_out_op;
  logic [31:0] ring_out_data;
  logic [4:0]  cfg_scale;
  logic [7:0]  flags;
  logic        refused;

  ring_design design (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .scan_en               (scan_en),
    .ring_in_op            (ring_in_op),
    .ring_in_data          (ring_in_data),
    .ring_out_op           (ring_out_op),
    .ring_out_data         (ring_out_data),
    .flag_set              (flag_set),
    .cfg_scale             (cfg_scale),
    .\config_status.flags  (flags),
    .\node.refused         (refused)
  );

  // clock edges and sampled inputs
  // Flops take the value of the step before their edge, so the checks below do the same.
  logic        clk_q = 1'b1;
  logic        ring_clk_q = 1'b1;
  logic        rst_n_q = 1'b0;
  logic        ring_rst_n_q = 1'b0;
  logic [1:0]  op_q = '0;
  logic [31:0] data_q = '0;
  logic        refused_q = 1'b0;
  logic [2:0]  start_phase = '0;
  logic        started;
  logic        clk_rise;
  logic        ring_rise;

  assign clk_rise = clk & ~clk_q;
  assign ring_rise = ring_clk & ~ring_clk_q;

  always_ff @($global_clock) begin
    clk_q <= clk;
    ring_clk_q <= ring_clk;
    rst_n_q <= rst_n;
    ring_rst_n_q <= ring_rst_n;
    op_q <= ring_in_op;
    data_q <= ring_in_data;
    refused_q <= refused;
    if (start_phase == 3'd0 || start_phase >= 3'd4) begin
      if (ring_rise && start_phase != 3'd6) begin
        start_phase <= start_phase + 3'd1;
      end
    end else if (clk_rise) begin
      start_phase <= start_phase + 3'd1;
    end
  end

  // Synchronizers that no reset clears hold their power-up values until the core's reset
  // indication has been raised and sampled. So both resets are held over a ring edge, three
  // core edges after it and two more ring edges.
  assign started = start_phase == 3'd6;

  // core clock edges within one ring period
  // A core edge in the same step as a ring edge counts for the period that this ring edge starts.
  logic [3:0] core_edges = 4'(CLOCK_RATIO);

  always_ff @($global_clock) begin
    if (ring_rise) begin
      core_edges <= {3'd0, clk_rise};
    end else if (clk_rise && core_edges != 4'(CLOCK_RATIO)) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  // ring cycles since the ring reset ended
  logic [3:0] ring_cycles = '0;
  logic [3:0] ring_cycles_now;

  always_comb begin
    ring_cycles_now = ring_cycles;
    if (ring_rise) begin
      if (!ring_rst_n_q) begin
        ring_cycles_now = 4'd0;
      end else if (ring_cycles != 4'(SETTLE)) begin
        ring_cycles_now = ring_cycles + 4'd1;
      end
    end
  end

  always_ff @($global_clock) begin
    ring_cycles <= ring_cycles_now;
  end

  // one status bit and the ring edges since it last changed in the core
  // Every bit has the same path through both handshakes, so each task watches one flag bit or
  // one scale bit.
  logic [12:0] status;
  logic [12:0] answer;
  logic        watched_status;
  logic        watched_answer;
  logic        watched_status_q = 1'b0;
  logic [3:0]  steady = '0;
  logic [3:0]  steady_now;

  assign status = {cfg_scale, flags};
  assign answer = {ring_out_data[20:16], ring_out_data[7:0]};
  assign watched_status = status[WATCHED];
  assign watched_answer = answer[WATCHED];

  always_comb begin
    steady_now = steady;
    if (watched_status != watched_status_q) begin
      steady_now = 4'd0;
    end else if (ring_rise && steady != 4'(WINDOW + 1)) begin
      steady_now = steady + 4'd1;
    end
  end

  always_ff @($global_clock) begin
    watched_status_q <= watched_status;
    steady <= steady_now;
  end

  // CAPTURE served at this ring edge
  logic served;

  assign served = ring_rise && ring_rst_n_q && op_q == 2'd2 && data_q[31:24] == 8'd0 && !refused_q;

  // environment
  // Both domains start in reset, and func mode has scan shift off (slice specification, section
  // Clocks, resets and modes). Each reset is synchronous to its own clock (interface
  // specification, section Ports), so it moves only at that clock's rising edge. Steps where
  // neither clock moves change no design state and are left out.
  // In func, clk has a period of 1162.5 ps and ring_clk one of 10 ns (slice specification,
  // section Clocks, resets and modes), so every ring period holds at least eight core edges.
  // CLOCK_RATIO below eight only widens the environment.
  always_comb begin
    if (!started) begin
      assume (!rst_n && !ring_rst_n);
    end
    assume (!scan_en);
    assume (clk != clk_q || ring_clk != ring_clk_q);
    if (!clk_rise) begin
      assume (rst_n == rst_n_q);
    end
    if (!ring_rise) begin
      assume (ring_rst_n == ring_rst_n_q);
    end
    if (ring_rise) begin
      assume (core_edges >= 4'(CLOCK_RATIO));
    end
  end

  // checks
  // A CAPTURE in the first ring cycle after a ring reset returns zeros. From the SETTLE-th ring
  // cycle on, a bit that held its value in the core for the last WINDOW ring cycles comes back
  // with that value (interface specification, sections Ring and Reset).
  always_comb begin
    if (served && ring_cycles_now == 4'd1) begin
      assert (!watched_answer);
    end
    if (served && ring_cycles_now >= 4'(SETTLE) && steady_now > 4'(WINDOW)) begin
      assert (watched_answer == watched_status);
    end
  end

endmodule
