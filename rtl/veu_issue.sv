// Issue register and the control pipeline behind it. The bundle is registered at the top edge,
// its source fields go to the scoreboard in the S stage, and the valids, op codes, addresses and
// destination tags then move one stage per cycle beside the operands and the units.

module veu_issue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            take,
  input  logic [2:0]      restore_count,

  // bundle
  input  logic            bnd_fma_valid,
  input  logic [2:0]      bnd_fma_op,
  input  logic [3:0]      bnd_fma_dst,
  input  logic [3:0]      bnd_fma_src_a,
  input  logic [3:0]      bnd_fma_src_b,
  input  logic [3:0]      bnd_fma_src_c,
  input  logic            bnd_add_valid,
  input  logic [2:0]      bnd_add_op,
  input  logic [3:0]      bnd_add_dst,
  input  logic [3:0]      bnd_add_src_a,
  input  logic [3:0]      bnd_add_src_b,
  input  logic            bnd_cvt_valid,
  input  logic [1:0]      bnd_cvt_op,
  input  logic [3:0]      bnd_cvt_dst,
  input  logic [3:0]      bnd_cvt_src,
  input  logic            bnd_ld_valid,
  input  logic [3:0]      bnd_ld_dst,
  input  logic [9:0]      bnd_ld_addr,
  input  logic            bnd_st_valid,
  input  logic [3:0]      bnd_st_src,
  input  logic [9:0]      bnd_st_addr,
  input  logic            bnd_prm_valid,
  input  logic [3:0]      bnd_prm_src,

  // S stage
  output logic [6:0][3:0] read_source,

  // R stage
  output logic [6:0]      operand_enable,
  output logic            rd_ld_valid,
  output logic [9:0]      rd_ld_addr,
  output logic            rd_st_valid,
  output logic [9:0]      rd_st_addr,

  // E1 stage
  output logic            ex_fma_valid,
  output logic [2:0]      ex_fma_op,
  output logic            ex_add_valid,
  output logic [2:0]      ex_add_op,
  output logic            ex_cvt_valid,
  output logic [1:0]      ex_cvt_op,
  output logic            ex_prm_valid,
  output logic            prm_out_valid,

  // last tag before the chains: FMA, add, load, convert
  output logic [3:0]      last_valid,
  output logic [3:0][3:0] last_dst,
  output logic [3:0]      last_held,
  output logic [3:0][2:0] last_due
);

  logic       iss_fma_valid;
  logic [2:0] iss_fma_op;
  logic [3:0] iss_fma_dst;
  logic       iss_add_valid;
  logic [2:0] iss_add_op;
  logic [3:0] iss_add_dst;
  logic       iss_cvt_valid;
  logic [1:0] iss_cvt_op;
  logic [3:0] iss_cvt_dst;
  logic       iss_ld_valid;
  logic [3:0] iss_ld_dst;
  logic [9:0] iss_ld_addr;
  logic       iss_st_valid;
  logic [9:0] iss_st_addr;
  logic       iss_prm_valid;

  logic [2:0] rd_fma_op;
  logic [2:0] rd_add_op;
  logic [1:0] rd_cvt_op;
  logic       rd_prm_valid;

  logic       rd_fma_valid;
  logic       rd_add_valid;
  logic       rd_cvt_valid;

  // issue register
  always_ff @(posedge clk) begin
    iss_fma_valid <= rst_n & bnd_fma_valid;
    iss_fma_op <= bnd_fma_op;
    iss_fma_dst <= bnd_fma_dst;
    read_source[0] <= bnd_fma_src_a;
    read_source[1] <= bnd_fma_src_b;
    read_source[2] <= bnd_fma_src_c;
    iss_add_valid <= rst_n & bnd_add_valid;
    iss_add_op <= bnd_add_op;
    iss_add_dst <= bnd_add_dst;
    read_source[3] <= bnd_add_src_a;
    read_source[4] <= bnd_add_src_b;
    iss_cvt_valid <= rst_n & bnd_cvt_valid;
    iss_cvt_op <= bnd_cvt_op;
    iss_cvt_dst <= bnd_cvt_dst;
    read_source[5] <= bnd_cvt_src;
    iss_ld_valid <= rst_n & bnd_ld_valid;
    iss_ld_dst <= bnd_ld_dst;
    iss_ld_addr <= bnd_ld_addr;
    iss_st_valid <= rst_n & bnd_st_valid;
    read_source[6] <= bnd_st_valid ? bnd_st_src : bnd_prm_src;
    iss_st_addr <= bnd_st_addr;
    iss_prm_valid <= rst_n & bnd_prm_valid;
  end

  // R stage
  always_ff @(posedge clk) begin
    rd_fma_op <= iss_fma_op;
    rd_add_op <= iss_add_op;
    rd_cvt_op <= iss_cvt_op;
    rd_ld_addr <= iss_ld_addr;
    rd_st_valid <= rst_n & iss_st_valid;
    rd_st_addr <= iss_st_addr;
    rd_prm_valid <= rst_n & iss_prm_valid;
  end

  // E1 stage and the permute send output
  always_ff @(posedge clk) begin
    ex_fma_op <= rd_fma_op;
    ex_add_op <= rd_add_op;
    ex_cvt_op <= rd_cvt_op;
    ex_prm_valid <= rst_n & rd_prm_valid;
    prm_out_valid <= rst_n & ex_prm_valid;
  end

  // destination tags
  veu_tag_pipe #(
    .LATENCY (5)
  ) fma_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take),
    .restore_count (restore_count),
    .issue_valid   (iss_fma_valid),
    .issue_dst     (iss_fma_dst),
    .rd_valid      (rd_fma_valid),
    .ex_valid      (ex_fma_valid),
    .last_valid    (last_valid[0]),
    .last_dst      (last_dst[0]),
    .last_held     (last_held[0]),
    .last_due      (last_due[0])
  );

  veu_tag_pipe #(
    .LATENCY (3)
  ) add_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take),
    .restore_count (restore_count),
    .issue_valid   (iss_add_valid),
    .issue_dst     (iss_add_dst),
    .rd_valid      (rd_add_valid),
    .ex_valid      (ex_add_valid),
    .last_valid    (last_valid[1]),
    .last_dst      (last_dst[1]),
    .last_held     (last_held[1]),
    .last_due      (last_due[1])
  );

  veu_tag_pipe #(
    .LATENCY (3)
  ) ld_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take),
    .restore_count (restore_count),
    .issue_valid   (iss_ld_valid),
    .issue_dst     (iss_ld_dst),
    .rd_valid      (rd_ld_valid),
    .ex_valid      (),
    .last_valid    (last_valid[2]),
    .last_dst      (last_dst[2]),
    .last_held     (last_held[2]),
    .last_due      (last_due[2])
  );

  veu_tag_pipe #(
    .LATENCY (2)
  ) cvt_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take),
    .restore_count (restore_count),
    .issue_valid   (iss_cvt_valid),
    .issue_dst     (iss_cvt_dst),
    .rd_valid      (rd_cvt_valid),
    .ex_valid      (ex_cvt_valid),
    .last_valid    (last_valid[3]),
    .last_dst      (last_dst[3]),
    .last_held     (last_held[3]),
    .last_due      (last_due[3])
  );

  // operand register enables: FMA a, b, c, add a, b, convert, store or permute send
  assign operand_enable[0] = rd_fma_valid;
  assign operand_enable[1] = rd_fma_valid;
  assign operand_enable[2] = rd_fma_valid;
  assign operand_enable[3] = rd_add_valid;
  assign operand_enable[4] = rd_add_valid;
  assign operand_enable[5] = rd_cvt_valid;
  assign operand_enable[6] = rd_st_valid | rd_prm_valid;

endmodule
