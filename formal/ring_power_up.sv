// Ring node and core configuration joined by crossings of free delay, from an arbitrary power-up state

module ring_crossing #(
  parameter int WIDTH = 1,
  parameter bit RECENT_ONLY = 1'b0
) (
  input  logic             launch_clk,
  input  logic             clk,
  input  logic [WIDTH-1:0] sent,
  input  logic [WIDTH-1:0] late,
  output logic [WIDTH-1:0] received
);

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] launched;
  logic [WIDTH-1:0] delayed;

  always_ff @(posedge clk) begin
    previous <= sent;
  end

  always_ff @(posedge launch_clk) begin
    launched <= sent;
  end

  assign delayed = RECENT_ONLY ? (late & (launched ^ sent)) : late;
  assign received = (delayed & previous) | (~delayed & sent);

  // A late arrival before the first receiving edge brings the level held since power-up.
  always_comb begin
    if ($initstate) begin
      assume (previous == sent);
    end
  end

endmodule

module ring_power_up #(
  parameter int CLOCK_RATIO = 0,
  parameter bit POWER_UP_ONLY = 1'b0
) (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        scan_en,
  input logic [1:0]  ring_in_op,
  input logic [31:0] ring_in_data,
  input logic [7:0]  flag_set,
  input logic        late_reset_hold,
  input logic        late_reset_active,
  input logic        late_reset_ack,
  input logic        late_status_request,
  input logic [12:0] late_status_word,
  input logic        late_status_ack,
  input logic        late_update_request,
  input logic [12:0] late_update_word,
  input logic        late_update_ack,
  input logic        late_ring_reset
);

  localparam bit RING_RECENT_ONLY = CLOCK_RATIO != 0;

  // crossing signals as sent
  logic        core_reset_hold;
  logic        core_reset_active;
  logic        core_reset_ack;
  logic        status_request;
  logic [12:0] status_word;
  logic        status_ack;
  logic        update_request;
  logic [12:0] update_word;
  logic        update_ack;

  // and as they reach the other domain
  logic        core_reset_hold_at_ring;
  logic        core_reset_active_at_ring;
  logic        core_reset_ack_at_core;
  logic        status_request_at_ring;
  logic [12:0] status_word_at_ring;
  logic        status_ack_at_core;
  logic        update_request_at_core;
  logic [12:0] update_word_at_core;
  logic        update_ack_at_ring;
  logic        ring_rst_n_at_core;

  logic [1:0]  ring_out_op;
  logic [31:0] ring_out_data;
  logic [4:0]  cfg_scale;
  logic [7:0]  flags;
  logic        update;
  logic        core_in_reset;
  logic        apply;

  ring_node node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .ring_in_op          (ring_in_op),
    .ring_in_data        (ring_in_data),
    .ring_out_op         (ring_out_op),
    .ring_out_data       (ring_out_data),
    .core_reset_hold     (core_reset_hold_at_ring),
    .core_reset_active   (core_reset_active_at_ring),
    .core_reset_ack      (core_reset_ack),
    .status_request      (status_request_at_ring),
    .status_word         (status_word_at_ring),
    .status_ack          (status_ack),
    .update_request      (update_request),
    .update_word         (update_word),
    .update_ack          (update_ack_at_ring),
    .update              (update),
    .core_in_reset       (core_in_reset)
  );

  ring_core core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ring_rst_n          (ring_rst_n_at_core),
    .flag_set            (flag_set),
    .cfg_scale           (cfg_scale),
    .core_reset_hold     (core_reset_hold),
    .core_reset_active   (core_reset_active),
    .core_reset_ack      (core_reset_ack_at_core),
    .status_request      (status_request),
    .status_word         (status_word),
    .status_ack          (status_ack_at_core),
    .update_request      (update_request_at_core),
    .update_word         (update_word_at_core),
    .update_ack          (update_ack),
    .flags               (flags),
    .apply               (apply)
  );

  // crossings
  // Each level reaches its receiving flops at the first receiving edge after it was launched, or
  // at the second if its late input is 1 in the step before that edge. With free clocks this is
  // any path delay up to the 1162.5 ps set_max_delay of the constraints, and a first synchronizer
  // flop that goes metastable and settles either way. Every level and every bit of a word choose
  // on their own, so levels launched together may arrive in either order. A change launched at the
  // receiving edge itself counts as launched after it. Left out are arrivals later than one
  // receiving period, a metastable value that is still unsettled at the second flop, and
  // glitches, which these flop outputs do not have.
  // With CLOCK_RATIO set, a ring period is longer than the bound, so a level sent to the ring
  // side may only be late if it changed at the last core edge before the ring edge.
  ring_crossing #(
    .RECENT_ONLY (RING_RECENT_ONLY)
  ) reset_hold_crossing (
    .launch_clk (clk),
    .clk        (ring_clk),
    .sent       (core_reset_hold),
    .late       (late_reset_hold),
    .received   (core_reset_hold_at_ring)
  );

  ring_crossing #(
    .RECENT_ONLY (RING_RECENT_ONLY)
  ) reset_active_crossing (
    .launch_clk (clk),
    .clk        (ring_clk),
    .sent       (core_reset_active),
    .late       (late_reset_active),
    .received   (core_reset_active_at_ring)
  );

  ring_crossing reset_ack_crossing (
    .launch_clk (ring_clk),
    .clk        (clk),
    .sent       (core_reset_ack),
    .late       (late_reset_ack),
    .received   (core_reset_ack_at_core)
  );

  ring_crossing #(
    .RECENT_ONLY (RING_RECENT_ONLY)
  ) status_request_crossing (
    .launch_clk (clk),
    .clk        (ring_clk),
    .sent       (status_request),
    .late       (late_status_request),
    .received   (status_request_at_ring)
  );

  ring_crossing #(
    .WIDTH       (13),
    .RECENT_ONLY (RING_RECENT_ONLY)
  ) status_word_crossing (
    .launch_clk (clk),
    .clk        (ring_clk),
    .sent       (status_word),
    .late       (late_status_word),
    .received   (status_word_at_ring)
  );

  ring_crossing status_ack_crossing (
    .launch_clk (ring_clk),
    .clk        (clk),
    .sent       (status_ack),
    .late       (late_status_ack),
    .received   (status_ack_at_core)
  );

  ring_crossing update_request_crossing (
    .launch_clk (ring_clk),
    .clk        (clk),
    .sent       (update_request),
    .late       (late_update_request),
    .received   (update_request_at_core)
  );

  ring_crossing #(
    .WIDTH (13)
  ) update_word_crossing (
    .launch_clk (ring_clk),
    .clk        (clk),
    .sent       (update_word),
    .late       (late_update_word),
    .received   (update_word_at_core)
  );

  ring_crossing #(
    .RECENT_ONLY (RING_RECENT_ONLY)
  ) update_ack_crossing (
    .launch_clk (clk),
    .clk        (ring_clk),
    .sent       (update_ack),
    .late       (late_update_ack),
    .received   (update_ack_at_ring)
  );

  ring_crossing ring_reset_crossing (
    .launch_clk (ring_clk),
    .clk        (clk),
    .sent       (ring_rst_n),
    .late       (late_ring_reset),
    .received   (ring_rst_n_at_core)
  );

  // clock edges and sampled values
  // Flops take the value of the step before their edge, so the checks below do the same.
  logic        clk_q = 1'b1;
  logic        ring_clk_q = 1'b1;
  logic        rst_n_q = 1'b0;
  logic        ring_rst_n_q = 1'b0;
  logic        apply_q = 1'b0;
  logic        update_q = 1'b0;
  logic        core_in_reset_q = 1'b0;
  logic [4:0]  scale_q = '0;
  logic [7:0]  flags_q = '0;
  logic        clk_rise;
  logic        ring_rise;

  assign clk_rise = clk & ~clk_q;
  assign ring_rise = ring_clk & ~ring_clk_q;

  always_ff @($global_clock) begin
    clk_q <= clk;
    ring_clk_q <= ring_clk;
    rst_n_q <= rst_n;
    ring_rst_n_q <= ring_rst_n;
    apply_q <= apply;
    update_q <= update;
    core_in_reset_q <= core_in_reset;
    scale_q <= cfg_scale;
    flags_q <= flags;
  end

  // power-up resets
  logic core_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;
  logic core_reset_now;
  logic ring_reset_now;

  assign core_reset_now = clk_rise & ~rst_n_q;
  assign ring_reset_now = ring_rise & ~ring_rst_n_q;

  always_ff @($global_clock) begin
    if (core_reset_now) begin
      core_reset_seen <= 1'b1;
    end
    if (ring_reset_now) begin
      ring_reset_seen <= 1'b1;
    end
  end

  // core edges within one ring period
  // A core edge in the same step as a ring edge counts for the period that this ring edge starts.
  logic [3:0] core_edges = 4'(CLOCK_RATIO);

  always_ff @($global_clock) begin
    if (ring_rise) begin
      core_edges <= {3'd0, clk_rise};
    end else if (clk_rise && core_edges != 4'(CLOCK_RATIO)) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  // accepted UPDATEs not yet applied
  // A ring reset withdraws the request of an UPDATE that the core may already hold in its
  // synchronizer, and such an UPDATE may still be applied whole or not at all. We allow that once,
  // at the three core edges after the ring reset that the withdrawn level needs to cross and to
  // pass the two synchronizer flops. A core reset, and the ring side seeing the core in reset,
  // cancel both kinds.
  logic       accepted = 1'b0;
  logic [1:0] withdrawn = '0;
  logic       accepted_next;
  logic [1:0] withdrawn_next;

  always_comb begin
    accepted_next = accepted;
    withdrawn_next = withdrawn;
    if (clk_rise) begin
      if (apply_q && withdrawn != 2'd0) begin
        withdrawn_next = 2'd0;
      end else if (apply_q) begin
        accepted_next = 1'b0;
      end else if (withdrawn != 2'd0) begin
        withdrawn_next = withdrawn - 2'd1;
      end
      if (!rst_n_q) begin
        accepted_next = 1'b0;
        withdrawn_next = 2'd0;
      end
    end
    if (ring_rise) begin
      if (!ring_rst_n_q && accepted_next) begin
        accepted_next = 1'b0;
        withdrawn_next = 2'd3;
      end
      if (core_in_reset_q) begin
        accepted_next = 1'b0;
        withdrawn_next = 2'd0;
      end
      if (ring_rst_n_q && update_q) begin
        accepted_next = 1'b1;
      end
    end
  end

  always_ff @($global_clock) begin
    accepted <= accepted_next;
    withdrawn <= withdrawn_next;
  end

  // environment
  // Each domain powers up in reset for at least one of its cycles, the two in either order, and
  // either may be reset again at any time. Each reset is synchronous to its own clock, so it moves
  // only at that clock's rising edge. Steps where neither clock moves change nothing and are left
  // out. With CLOCK_RATIO 0 the clocks are free, and otherwise every ring period holds at least
  // that many core edges, which is 8 for the 1162.5 ps and 10 ns periods of func mode.
  // POWER_UP_ONLY keeps both resets high once they have risen and sends no UPDATE, so that any
  // UPDATE applied comes from the power-up state.
  always_comb begin
    if (!core_reset_seen && !core_reset_now) begin
      assume (!rst_n);
    end
    if (!ring_reset_seen && !ring_reset_now) begin
      assume (!ring_rst_n);
    end
    if (!clk_rise) begin
      assume (rst_n == rst_n_q);
    end
    if (!ring_rise) begin
      assume (ring_rst_n == ring_rst_n_q);
    end
    assume (clk != clk_q || ring_clk != ring_clk_q);
    assume (!scan_en);
    if (CLOCK_RATIO != 0 && ring_rise) begin
      assume (core_edges >= 4'(CLOCK_RATIO));
    end
    if (POWER_UP_ONLY) begin
      assume (ring_in_op != 2'd3);
      if (core_reset_seen && rst_n_q) begin
        assume (rst_n);
      end
      if (ring_reset_seen && ring_rst_n_q) begin
        assume (ring_rst_n);
      end
    end
  end

  // checks
  // From the core's power-up reset on, scale and flags change only by a core reset or an applied
  // UPDATE. An UPDATE is applied only once, and only if it was accepted after the last core reset
  // and after the ring side last saw the core in reset, and after the last ring reset or just
  // before it as above. The checks start before the ring's power-up reset, because a word applied
  // while the ring clock has not started yet would outlast that reset. An apply in a core reset
  // cycle is not checked, since the reset wins.
  always_comb begin
    if (core_reset_seen && clk_rise && rst_n_q) begin
      assert (cfg_scale == scale_q || apply_q);
      assert ((flags_q & ~flags) == 8'd0 || apply_q);
      if (apply_q) begin
        assert (accepted || withdrawn != 2'd0);
      end
    end
  end

endmodule
