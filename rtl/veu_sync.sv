// Two-flop synchronizer, cleared by the destination domain's reset unless CLEARED is 0

module veu_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEARED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (CLEARED && !rst_n) begin
      first_stage <= '0;
      sync_out <= '0;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end

endmodule
