// First part of the partial-product reduction, 14 rows and the sign-extension offset to 4
//
// The Booth rows sum to the product plus the sum of 2^(25+2j) over the 13
// digits, so the tree adds the negated offset as a constant row and works
// modulo 2^76, the width of the merge with the addend. The constant row costs
// only inverters and OR gates, and most of its upper bits stay constant.

module veu_fma_product_tree (
  input  logic [13:0][49:0] rows,
  output logic [3:0][75:0]  reduced
);

  // minus the sum of 2^(25+2j) over the 13 Booth rows
  function automatic logic [75:0] booth_offset();
    logic [75:0] total;
    total = '0;
    for (int j = 0; j < 13; j++) begin
      total = total - (76'd1 << (25 + 2 * j));
    end
    return total;
  endfunction

  logic [14:0][75:0] level0;
  logic [9:0][75:0]  level1;
  logic [6:0][75:0]  level2;
  logic [4:0][75:0]  level3;

  for (genvar i = 0; i < 14; i++) begin : widen
    assign level0[i] = 76'(rows[i]);
  end
  assign level0[14] = booth_offset();

  // 15 to 10
  for (genvar i = 0; i < 5; i++) begin : stage1
    veu_fma_csa #(.WIDTH(76)) csa (
      .x     (level0[3*i]),
      .y     (level0[3*i+1]),
      .z     (level0[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end

  // 10 to 7
  for (genvar i = 0; i < 3; i++) begin : stage2
    veu_fma_csa #(.WIDTH(76)) csa (
      .x     (level1[3*i]),
      .y     (level1[3*i+1]),
      .z     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end
  assign level2[6] = level1[9];

  // 7 to 5
  for (genvar i = 0; i < 2; i++) begin : stage3
    veu_fma_csa #(.WIDTH(76)) csa (
      .x     (level2[3*i]),
      .y     (level2[3*i+1]),
      .z     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end
  assign level3[4] = level2[6];

  // 5 to 4
  veu_fma_csa #(.WIDTH(76)) stage4 (
    .x     (level3[0]),
    .y     (level3[1]),
    .z     (level3[2]),
    .sum   (reduced[0]),
    .carry (reduced[1])
  );
  assign reduced[2] = level3[3];
  assign reduced[3] = level3[4];

endmodule
