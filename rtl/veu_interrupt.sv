// Interrupt take and return. The restore count advances in every cycle outside a handler, so a
// held result is stored with the count at which it must re-enter its chain. Because the count
// stands still inside a handler, a result keeps its distance to its landing across a second take.

module veu_interrupt (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       int_take,
  input  logic       int_return,
  output logic       take,
  output logic [2:0] restore_count,
  output logic [2:0] restore_count_next,
  output logic       error
);

  logic handler_active;
  logic resume;

  // Accepted requests. A take in a reset cycle only marks tag stages whose valids the reset
  // clears at the same edge, and the handler state and the error flag are reset at their flops.
  assign take = int_take & ~int_return & ~handler_active;
  assign resume = int_return & ~int_take & handler_active;

  // ignored requests
  assign error = (int_take & int_return) | (int_take & handler_active) | (int_return & ~handler_active);

  // next restore count, also read by the drain stores' match registers
  assign restore_count_next = rst_n ? restore_count + {2'b00, ~handler_active} : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handler_active <= 1'b0;
    end else begin
      handler_active <= handler_active ^ (take | resume);
    end
    restore_count <= restore_count_next;
  end

endmodule
