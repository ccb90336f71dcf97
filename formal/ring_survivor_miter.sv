// Reference ring stage against a changed copy, both from reset on free-running clocks

module ring_survivor_miter #(
  parameter bit PORTS = 0,
  parameter bit WORD = 0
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

  localparam logic [31:0] STATUS_BITS = 32'h001f00ff;

  logic [1:0]  reference_op;
  logic [1:0]  variant_op;
  logic [31:0] reference_data;
  logic [31:0] variant_data;
  logic [4:0]  reference_scale;
  logic [4:0]  variant_scale;
  logic [12:0] reference_word;
  logic [12:0] variant_word;

  ring_reference reference (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .ring_clk                     (ring_clk),
    .ring_rst_n                   (ring_rst_n),
    .scan_en                      (scan_en),
    .ring_in_op                   (ring_in_op),
    .ring_in_data                 (ring_in_data),
    .ring_out_op                  (reference_op),
    .ring_out_data                (reference_data),
    .flag_set                     (flag_set),
    .cfg_scale                    (reference_scale),
    .\config_status.status_word   (reference_word)
  );

  ring_variant variant (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .ring_clk                     (ring_clk),
    .ring_rst_n                   (ring_rst_n),
    .scan_en                      (scan_en),
    .ring_in_op                   (ring_in_op),
    .ring_in_data                 (ring_in_data),
    .ring_out_op                  (variant_op),
    .ring_out_data                (variant_data),
    .flag_set                     (flag_set),
    .cfg_scale                    (variant_scale),
    .\config_status.status_word   (variant_word)
  );

  // clock edges and sampled inputs
  // Flops take the value of the step before their edge, so the checks below do the same.
  logic        clk_q = 1'b1;
  logic        ring_clk_q = 1'b1;
  logic        rst_n_q = 1'b0;
  logic        ring_rst_n_q = 1'b0;
  logic [1:0]  op_q = '0;
  logic [31:0] data_q = '0;
  logic [12:0] word_q = '0;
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
    word_q <= variant_word;
    if (start_phase == 3'd0 || start_phase >= 3'd4) begin
      if (ring_rise && start_phase != 3'd6) begin
        start_phase <= start_phase + 3'd1;
      end
    end else if (clk_rise) begin
      start_phase <= start_phase + 3'd1;
    end
  end

  // start-up
  // Synchronizers that no reset clears hold their power-up values until the core's reset
  // indication has been raised and sampled. So both resets are held over a ring edge, three
  // core edges after it and two more ring edges.
  assign started = start_phase == 3'd6;

  // CAPTURE answered at this ring edge
  logic captured = 1'b0;
  logic captured_now;

  assign captured_now = ring_rise ? (op_q == 2'd2 && data_q[31:24] == 8'd0) : captured;

  // status word the variant held one ring edge back
  logic [12:0] edge_word = '0;
  logic        edge_running = 1'b0;
  logic [12:0] predicted = '0;
  logic [12:0] predicted_now;

  assign predicted_now = ring_rise ? (edge_running ? edge_word : 13'd0) : predicted;

  always_ff @($global_clock) begin
    captured <= captured_now;
    predicted <= predicted_now;
    if (ring_rise) begin
      edge_word <= word_q;
      edge_running <= ring_rst_n_q;
    end
  end

  // both domains start in reset, scan shift off
  always_comb begin
    if (!started) begin
      assume (!rst_n && !ring_rst_n);
    end
    assume (!scan_en);
  end

  // checks
  always_comb begin
    if (started) begin
      assert (reference_op == variant_op);
      assert (reference_scale == variant_scale);
      assert (((reference_data ^ variant_data) & ~STATUS_BITS) == 32'd0);
      assert (reference_data == variant_data || captured_now);
      if (PORTS) begin
        assert (reference_data == variant_data);
      end
      if (WORD && reference_data != variant_data) begin
        assert ({variant_data[20:16], variant_data[7:0]} == predicted_now);
      end
    end
  end

endmodule
