// Held results of one unit while an interrupt handler runs. A result sits in the slot picked by
// the low bits of its due count and re-enters the unit's first chain register at the end of the
// cycle in which the restore count equals its due count. Offsets are distinct per unit, so two
// held results never share a slot. A handler result that meets a held one is dropped and flagged.
// The match is registered from the slot's next state and the next restore count, which takes the
// count's decode off the path into the scoreboard.

module veu_drain_store #(
  parameter int INDEX_BITS = 2,
  parameter int WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            restore_count_next,
  input  logic                  arrive_valid,
  input  logic [3:0]            arrive_dst,
  input  logic [2:0]            arrive_due,
  input  logic [WIDTH-1:0]      arrive_data,
  input  logic                  direct_valid,
  output logic                  inject_valid,
  output logic [3:0]            inject_dst,
  output logic [WIDTH-1:0]      inject_data,
  output logic                  error
);

  localparam int SLOTS = 1 << INDEX_BITS;

  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0][3:0]        slot_dst;
  logic [SLOTS-1:0][2:INDEX_BITS] slot_due;
  logic [SLOTS-1:0][WIDTH-1:0]  slot_data;
  logic [SLOTS-1:0]             slot_clk;
  logic [SLOTS-1:0]             match;
  logic [SLOTS-1:0]             write;
  logic [SLOTS-1:0]             reject;

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic                  hit;
    logic                  valid_next;
    logic [2:INDEX_BITS]   due_next;
    logic                  valid_q;
    logic                  match_q;
    logic [3:0]            dst_q;
    logic [2:INDEX_BITS]   due_q;
    logic [WIDTH-1:0]      data_q;

    // slot choice
    assign hit = (arrive_due % 3'(SLOTS)) == 3'(s);
    assign write[s] = arrive_valid & hit & ~(slot_valid[s] & ~match[s]);
    assign reject[s] = arrive_valid & hit & slot_valid[s] & ~match[s];

    // next slot state
    assign valid_next = rst_n & (write[s] | (valid_q & ~match[s]));
    assign due_next = write[s] ? arrive_due[2:INDEX_BITS] : due_q;

    // The valid and match flops run on the free clock, so a reset inside a handler clears them
    // without the late rst_n reaching the gate's enable.
    always_ff @(posedge clk) begin
      valid_q <= valid_next;
      match_q <= valid_next & ((restore_count_next % 3'(SLOTS)) == 3'(s)) & (restore_count_next[2:INDEX_BITS] == due_next);
    end

    veu_clock_gate gate (
      .clk         (clk),
      .enable      (write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      dst_q <= arrive_dst;
      due_q <= arrive_due[2:INDEX_BITS];
      data_q <= arrive_data;
    end

    assign slot_valid[s] = valid_q;
    assign match[s] = match_q;
    assign slot_dst[s] = dst_q;
    assign slot_due[s] = due_q;
    assign slot_data[s] = data_q;
  end

  // re-injection
  always_comb begin
    inject_dst = 4'd0;
    inject_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      inject_dst = inject_dst | (slot_dst[s] & {4{match[s]}});
      inject_data = inject_data | (slot_data[s] & {WIDTH{match[s]}});
    end
  end

  assign inject_valid = |match;

  // a handler result meeting a held result, in the store or at the chain
  assign error = (|reject) | (inject_valid & direct_valid);

endmodule
