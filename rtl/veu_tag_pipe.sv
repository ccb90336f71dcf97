// Destination tags of one unit from the R stage to the stage before its first chain register.
// A take marks every op that would land after the take cycle as held and gives it the restore
// count at which its result re-enters the chain (one count after the take, plus its offset).

module veu_tag_pipe #(
  parameter int LATENCY = 5
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic [2:0] restore_count,
  input  logic       issue_valid,
  input  logic [3:0] issue_dst,
  output logic       rd_valid,
  output logic       ex_valid,
  output logic       last_valid,
  output logic [3:0] last_dst,
  output logic       last_held,
  output logic [2:0] last_due
);

  // stage k holds the op in cycle t+1+k, and its offset after a take is LATENCY-k
  logic [LATENCY:1]      valid_q;
  logic [LATENCY:1][3:0] dst_q;
  logic [LATENCY:1]      held_q;
  logic [LATENCY:1][2:0] due_q;

  always_ff @(posedge clk) begin
    valid_q[1] <= rst_n & issue_valid;
    dst_q[1] <= issue_dst;
    held_q[1] <= take;
    due_q[1] <= restore_count + 3'(LATENCY);
    for (int k = 2; k <= LATENCY; k++) begin
      valid_q[k] <= rst_n & valid_q[k-1];
      dst_q[k] <= dst_q[k-1];
      held_q[k] <= held_q[k-1] | (take & (k < LATENCY));
      due_q[k] <= held_q[k-1] ? due_q[k-1] : restore_count + 3'(LATENCY - k + 1);
    end
  end

  assign rd_valid = valid_q[1];
  assign ex_valid = valid_q[2];
  assign last_valid = valid_q[LATENCY];
  assign last_dst = dst_q[LATENCY];
  assign last_held = held_q[LATENCY];
  assign last_due = due_q[LATENCY];

endmodule
