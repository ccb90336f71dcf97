// One lane of the operand muxes and registers. Each operand register takes a one-hot AND-OR of
// the 12 bypass sources and the 16 register entries. The selects come from flops, so nothing but
// the AND-OR sits between a chain register and an operand register.

module veu_operand_lane (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [11:0][31:0] bypass,
  input  logic [15:0][31:0] registers,
  input  logic [6:0][27:0]  read_select,
  input  logic [6:0]        operand_enable,
  input  logic              prm_send_enable,
  output logic [6:0][31:0]  operand,
  output logic [31:0]       prm_send
);

  // operands: FMA a, b, c, add a, b, convert, store or permute send
  logic [27:0][31:0] source;
  logic [6:0][31:0]  operand_d;
  logic [6:0][31:0]  operand_q;
  logic [6:0]        operand_clk;
  logic [31:0]       prm_send_q;
  logic              prm_send_clk;

  assign source = {registers, bypass};

  always_comb begin
    for (int f = 0; f < 7; f++) begin
      operand_d[f] = 32'd0;
      for (int p = 0; p < 28; p++) begin
        operand_d[f] = operand_d[f] | (source[p] & {32{read_select[f][p]}});
      end
    end
  end

  for (genvar f = 0; f < 7; f++) begin : field
    logic [31:0] operand_data_q;

    veu_clock_gate gate (
      .clk         (clk),
      .enable      (operand_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk[f])
    );

    always_ff @(posedge operand_clk[f]) begin
      operand_data_q <= operand_d[f];
    end

    assign operand_q[f] = operand_data_q;
  end

  assign operand = operand_q[6:0];

  // permute send register
  veu_clock_gate prm_send_gate (
    .clk         (clk),
    .enable      (prm_send_enable),
    .test_enable (scan_en),
    .gated_clk   (prm_send_clk)
  );

  always_ff @(posedge prm_send_clk) begin
    prm_send_q <= operand_q[6];
  end

  assign prm_send = prm_send_q;

endmodule
