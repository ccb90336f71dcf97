// Sticky status flags and configuration of the slice with the core-side handshake halves.
// An UPDATE from the ring is applied whole in one cycle, and the status word is sent to the
// ring over and over, each time sampled afresh. A core reset is held towards the ring until
// the ring acknowledges it, and neither handshake restarts before that round has finished.
// A reset that comes while the ring still acknowledges the previous one waits until that
// acknowledgement has fallen, so the indication is only ever released on its own answer. A
// second level, high from the reset until the indication is released, is what the ring side
// refuses on, so the wait leaves no gap in the refusal.

module veu_config_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_rst_n,
  input  logic [7:0]  flag_set,
  output logic [4:0]  cfg_scale,
  output logic        core_reset_hold,
  output logic        core_reset_active,
  input  logic        core_reset_ack,
  output logic        status_request,
  output logic [12:0] status_word,
  input  logic        status_ack,
  input  logic        update_request,
  input  logic [12:0] update_word,
  output logic        update_ack
);

  logic       ring_running;
  logic       reset_acked;
  logic       status_acked;
  logic       update_seen;
  logic       reset_pending;
  logic [1:0] reset_age;
  logic       reset_settled;
  logic       reset_indicate;
  logic       reset_done;
  logic       apply;
  logic       status_start;
  logic       status_clk;
  logic [7:0] flags;
  logic [7:0] clear;

  // synchronizers
  veu_sync ring_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_rst_n),
    .sync_out (ring_running)
  );

  // A core reset must not clear these two. The acknowledgement would come back from the
  // previous round looking fresh, and an UPDATE request left high would look new.
  veu_sync #(
    .CLEARED (1'b0)
  ) reset_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_reset_ack),
    .sync_out (reset_acked)
  );

  veu_sync status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_ack),
    .sync_out (status_acked)
  );

  veu_sync #(
    .CLEARED (1'b0)
  ) update_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (update_request),
    .sync_out (update_seen)
  );

  // reset indication
  // Raised only while the acknowledgement is low, held through the reset, and released on the
  // acknowledgement once the reset has ended. A reset meeting a high acknowledgement is pending.
  // Neither the release nor the end of the round comes before two edges after the reset, so the
  // uncleared synchronizers hold nothing from before it, power-up values included.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[0], 1'b1};
    end
  end

  assign reset_settled = reset_age[1];

  assign reset_indicate = core_reset_hold ? (~rst_n | ~reset_acked | ~reset_settled)
                                          : ((~rst_n | reset_pending) & ~reset_acked);

  always_ff @(posedge clk) begin
    core_reset_hold <= reset_indicate;
    reset_pending <= (~rst_n | reset_pending) & ~reset_indicate;
    core_reset_active <= ~rst_n | reset_pending | reset_indicate;
  end

  assign reset_done = reset_settled & ~core_reset_hold & ~reset_pending & ~reset_acked;

  // update receive
  // The acknowledgement follows the request, and a request is applied only when it rises
  // after the reset round has finished. One that is already high then is never applied,
  // whichever of the crossing levels falls first.
  assign apply = update_seen & ~update_ack & reset_done;
  assign clear = apply ? update_word[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    update_ack <= update_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_scale <= '0;
      flags <= '0;
    end else begin
      if (apply) begin
        cfg_scale <= update_word[12:8];
      end
      flags <= (flags & ~clear) | flag_set;
    end
  end

  // status send
  // The request is dropped while the ring side is in reset, and a fresh word is sent once
  // it runs again, so the ring never keeps a copy older than its own reset.
  assign status_start = ~status_request & ~status_acked & reset_done & ring_running;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_running) begin
      status_request <= 1'b0;
    end else if (status_request) begin
      status_request <= ~status_acked;
    end else begin
      status_request <= status_start;
    end
  end

  veu_clock_gate status_gate (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_word <= {cfg_scale, flags};
  end

endmodule
