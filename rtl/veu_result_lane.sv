// One lane of the result chains and the permute input registers. A chain's first register takes
// its unit's result, or the held result that the drain store re-injects, and later registers
// shift on the live bit of the stage before them. Every register here is a bypass source.

module veu_result_lane (
  input  logic              clk,
  input  logic              scan_en,

  // FMA, add, load, convert
  input  logic [3:0][31:0]  unit_result,
  input  logic [3:0]        inject_valid,
  input  logic [3:0][31:0]  inject_data,

  input  logic              prm_in_valid,
  input  logic [31:0]       prm_in_data,

  input  logic [11:0]       load_enable,
  output logic [11:0][31:0] bypass
);

  logic [3:0][31:0]  landing;
  logic [10:0][31:0] chain_d;
  logic [10:0][31:0] chain_q;
  logic [10:0]       chain_clk;
  logic [31:0]       prm_p0_q;
  logic [31:0]       prm_p1_q;
  logic              prm_p0_clk;
  logic              prm_p1_clk;

  // first chain registers
  for (genvar u = 0; u < 4; u++) begin : unit
    assign landing[u] = inject_valid[u] ? inject_data[u] : unit_result[u];
  end

  // positions: 0 FMA C1, 1-3 add C1-C3, 4-6 load C1-C3, 7-10 convert C1-C4
  always_comb begin
    for (int p = 1; p < 11; p++) begin
      chain_d[p] = chain_q[p-1];
    end
    chain_d[0] = landing[0];
    chain_d[1] = landing[1];
    chain_d[4] = landing[2];
    chain_d[7] = landing[3];
  end

  for (genvar p = 0; p < 11; p++) begin : position
    logic [31:0] chain_data_q;

    veu_clock_gate gate (
      .clk         (clk),
      .enable      (load_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (chain_clk[p])
    );

    always_ff @(posedge chain_clk[p]) begin
      chain_data_q <= chain_d[p];
    end

    assign chain_q[p] = chain_data_q;
  end

  // permute input P0 and P1
  veu_clock_gate prm_p0_gate (
    .clk         (clk),
    .enable      (prm_in_valid),
    .test_enable (scan_en),
    .gated_clk   (prm_p0_clk)
  );

  always_ff @(posedge prm_p0_clk) begin
    prm_p0_q <= prm_in_data;
  end

  veu_clock_gate prm_p1_gate (
    .clk         (clk),
    .enable      (load_enable[11]),
    .test_enable (scan_en),
    .gated_clk   (prm_p1_clk)
  );

  always_ff @(posedge prm_p1_clk) begin
    prm_p1_q <= prm_p0_q;
  end

  assign bypass[10:0] = chain_q;
  assign bypass[11] = prm_p1_q;

endmodule
