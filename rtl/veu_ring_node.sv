// Ring register of the slice with the ring-side halves of the status and update handshakes.
// Each ring cycle the register takes the incoming word, counts down CAPTURE and UPDATE, and
// answers one that reaches count 0. A CAPTURE returns the last status word received from the
// core, and an UPDATE is held for the core behind a level request. Operations aimed at the
// slice are refused within 12 ring cycles of an accepted UPDATE or of the end of a core reset.
// The refusal follows the core's reset level through a synchronizer that a ring reset leaves
// running, and the core's reset indication is acknowledged through one that a ring reset clears.

module veu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  ring_in_op,
  input  logic [31:0] ring_in_data,
  output logic [1:0]  ring_out_op,
  output logic [31:0] ring_out_data,
  input  logic        core_reset_hold,
  input  logic        core_reset_active,
  output logic        core_reset_ack,
  input  logic        status_request,
  input  logic [12:0] status_word,
  output logic        status_ack,
  output logic        update_request,
  output logic [12:0] update_word,
  input  logic        update_ack
);

  localparam logic [1:0] OP_SHIFT = 2'd1;
  localparam logic [1:0] OP_CAPTURE = 2'd2;
  localparam logic [1:0] OP_UPDATE = 2'd3;

  logic        core_in_reset;
  logic        status_request_seen;
  logic        update_ack_seen;
  logic [3:0]  holdoff;
  logic        overrun;
  logic [12:0] status_copy;
  logic        status_load;
  logic        status_clk;
  logic        update_clk;
  logic        counted;
  logic        targeted;
  logic        refused;
  logic        capture;
  logic        update;
  logic [31:0] status_data;

  // synchronizers
  // The refusal must hold through a ring reset while the core is in reset, so this one is
  // never cleared.
  veu_sync #(
    .CLEARED (1'b0)
  ) core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_reset_active),
    .sync_out (core_in_reset)
  );

  veu_sync core_reset_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_reset_hold),
    .sync_out (core_reset_ack)
  );

  veu_sync status_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (status_request),
    .sync_out (status_request_seen)
  );

  veu_sync update_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (update_ack),
    .sync_out (update_ack_seen)
  );

  // operation decode
  assign counted = ring_in_op[1];
  assign targeted = counted & (ring_in_data[31:24] == 8'd0);
  // An UPDATE is also refused while the previous one is still crossing. At the specified
  // clocks the holdoff always outlasts the handshake, so this only guards a slow core clock.
  assign refused = targeted & ((holdoff != 4'd0) | core_in_reset
                 | (ring_in_op[0] & (update_request | update_ack_seen)));
  assign capture = targeted & ~refused & (ring_in_op == OP_CAPTURE);
  assign update = targeted & ~refused & (ring_in_op == OP_UPDATE);

  assign status_data = {11'd0, status_copy[12:8], 7'd0, overrun, status_copy[7:0]};

  // ring register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_op <= '0;
      ring_out_data <= '0;
    end else if (refused) begin
      ring_out_op <= OP_SHIFT;
      ring_out_data <= '0;
    end else if (capture) begin
      ring_out_op <= OP_SHIFT;
      ring_out_data <= status_data;
    end else if (update) begin
      ring_out_op <= OP_SHIFT;
      ring_out_data <= ring_in_data;
    end else if (counted) begin
      ring_out_op <= ring_in_op;
      ring_out_data <= {ring_in_data[31:24] - 8'd1, ring_in_data[23:0]};
    end else begin
      ring_out_op <= ring_in_op;
      ring_out_data <= ring_in_data;
    end
  end

  // overrun and holdoff
  // The holdoff counter starts at 11 so that the 12th ring cycle after an accepted UPDATE,
  // or after the core reset indication falls, is the first one served again.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      overrun <= 1'b0;
      holdoff <= '0;
    end else begin
      if (refused) begin
        overrun <= 1'b1;
      end else if (update & ring_in_data[8]) begin
        overrun <= 1'b0;
      end
      if (update | core_in_reset) begin
        holdoff <= 4'd11;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  // update request
  // The word is not reset and changes only while the request is low, so a request withdrawn
  // by a ring reset leaves the core either the whole word or nothing.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || core_in_reset) begin
      update_request <= 1'b0;
    end else if (update) begin
      update_request <= 1'b1;
    end else if (update_ack_seen) begin
      update_request <= 1'b0;
    end
  end

  veu_clock_gate update_gate (
    .clk         (ring_clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_word <= {ring_in_data[20:16], ring_in_data[7:0]};
  end

  // status receive
  assign status_load = status_request_seen & ~status_ack;

  always_ff @(posedge ring_clk) begin
    status_ack <= ring_rst_n & status_request_seen;
  end

  veu_clock_gate status_gate (
    .clk         (ring_clk),
    .enable      (status_load | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_copy <= {13{ring_rst_n}} & status_word;
  end

endmodule
