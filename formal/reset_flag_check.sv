// Unit flags after a core reset, bound into veu_slice by formal/reset_flags.ys

module reset_flag_check (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] flag_set
);

  logic [5:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], ~rst_n};
  end

  // The internal reset is low two cycles after rst_n. The first bundle after it can raise a
  // unit flag in flag_set no earlier than the fifth cycle, so any flag in the four cycles
  // before comes from an op issued before the reset.
  always_comb begin
    if (|reset_history[5:2]) begin
      assert (flag_set[4:0] == 5'd0);
    end
  end

endmodule

bind veu_slice reset_flag_check reset_flags (
  .clk      (clk),
  .rst_n    (rst_n),
  .flag_set (flag_set)
);
