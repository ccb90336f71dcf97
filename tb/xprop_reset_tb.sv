// Four-state check that no control output is unknown after reset
`timescale 1ns / 1ps

module xprop_reset_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        bnd_fma_valid = 1'b0;
  logic [2:0]  bnd_fma_op = '0;
  logic [3:0]  bnd_fma_dst = '0;
  logic [3:0]  bnd_fma_src_a = '0;
  logic [3:0]  bnd_fma_src_b = '0;
  logic [3:0]  bnd_fma_src_c = '0;
  logic        bnd_add_valid = 1'b0;
  logic [2:0]  bnd_add_op = '0;
  logic [3:0]  bnd_add_dst = '0;
  logic [3:0]  bnd_add_src_a = '0;
  logic [3:0]  bnd_add_src_b = '0;
  logic        bnd_cvt_valid = 1'b0;
  logic [1:0]  bnd_cvt_op = '0;
  logic [3:0]  bnd_cvt_dst = '0;
  logic [3:0]  bnd_cvt_src = '0;
  logic        bnd_ld_valid = 1'b0;
  logic [3:0]  bnd_ld_dst = '0;
  logic [9:0]  bnd_ld_addr = '0;
  logic        bnd_st_valid = 1'b0;
  logic [3:0]  bnd_st_src = '0;
  logic [9:0]  bnd_st_addr = '0;
  logic        bnd_prm_valid = 1'b0;
  logic [3:0]  bnd_prm_src = '0;
  logic        int_take = 1'b0;
  logic        int_return = 1'b0;
  logic        dma_req_valid = 1'b0;
  logic        dma_req_write = 1'b0;
  logic [9:0]  dma_req_addr = '0;
  logic [63:0] dma_req_wdata = '0;
  logic        prm_in_valid = 1'b0;
  logic [3:0]  prm_in_dst = '0;
  logic [63:0] prm_in_data = '0;
  logic [1:0]  ring_in_op = '0;
  logic [31:0] ring_in_data = '0;

  wire         dma_req_ready;
  wire         dma_rsp_valid;
  wire  [63:0] dma_rsp_rdata;
  wire         prm_out_valid;
  wire  [63:0] prm_out_data;
  wire  [1:0]  ring_out_op;
  wire  [31:0] ring_out_data;
  wire  [8:0]  scan_out;

  // 860.16 MHz core clock, 100 MHz ring clock
  always #0.58125 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  veu_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bnd_fma_valid  (bnd_fma_valid),
    .bnd_fma_op     (bnd_fma_op),
    .bnd_fma_dst    (bnd_fma_dst),
    .bnd_fma_src_a  (bnd_fma_src_a),
    .bnd_fma_src_b  (bnd_fma_src_b),
    .bnd_fma_src_c  (bnd_fma_src_c),
    .bnd_add_valid  (bnd_add_valid),
    .bnd_add_op     (bnd_add_op),
    .bnd_add_dst    (bnd_add_dst),
    .bnd_add_src_a  (bnd_add_src_a),
    .bnd_add_src_b  (bnd_add_src_b),
    .bnd_cvt_valid  (bnd_cvt_valid),
    .bnd_cvt_op     (bnd_cvt_op),
    .bnd_cvt_dst    (bnd_cvt_dst),
    .bnd_cvt_src    (bnd_cvt_src),
    .bnd_ld_valid   (bnd_ld_valid),
    .bnd_ld_dst     (bnd_ld_dst),
    .bnd_ld_addr    (bnd_ld_addr),
    .bnd_st_valid   (bnd_st_valid),
    .bnd_st_src     (bnd_st_src),
    .bnd_st_addr    (bnd_st_addr),
    .bnd_prm_valid  (bnd_prm_valid),
    .bnd_prm_src    (bnd_prm_src),
    .int_take       (int_take),
    .int_return     (int_return),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_write  (dma_req_write),
    .dma_req_addr   (dma_req_addr),
    .dma_req_wdata  (dma_req_wdata),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_rdata  (dma_rsp_rdata),
    .prm_out_valid  (prm_out_valid),
    .prm_out_data   (prm_out_data),
    .prm_in_valid   (prm_in_valid),
    .prm_in_dst     (prm_in_dst),
    .prm_in_data    (prm_in_data),
    .ring_in_op     (ring_in_op),
    .ring_in_data   (ring_in_data),
    .ring_out_op    (ring_out_op),
    .ring_out_data  (ring_out_data)
  );

  // Unknown counts from the end of both resets
  bit checking = 1'b0;
  int core_cycle = 0;
  int unknown_ready = 0;
  int unknown_rsp_valid = 0;
  int unknown_prm_valid = 0;
  int unknown_scan_out = 0;
  int unknown_ring_op = 0;
  int unknown_rdata_idle = 0;
  int unknown_rdata_valid = 0;
  int unknown_prm_data_idle = 0;
  int unknown_prm_data_valid = 0;
  int unknown_ring_data = 0;
  int responses = 0;
  int sends = 0;

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_first(input string name, input int count);
    if (count == 1) $display("unknown: %s in core cycle %0d after reset", name, core_cycle);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      if (unknown(dma_req_ready)) begin unknown_ready++; report_first("dma_req_ready", unknown_ready); end
      if (unknown(dma_rsp_valid)) begin unknown_rsp_valid++; report_first("dma_rsp_valid", unknown_rsp_valid); end
      if (unknown(prm_out_valid)) begin unknown_prm_valid++; report_first("prm_out_valid", unknown_prm_valid); end
      if (unknown(scan_out)) begin unknown_scan_out++; report_first("scan_out", unknown_scan_out); end
      if (dma_rsp_valid === 1'b1) begin
        responses++;
        if (unknown(dma_rsp_rdata)) unknown_rdata_valid++;
      end else if (unknown(dma_rsp_rdata)) begin
        unknown_rdata_idle++;
      end
      if (prm_out_valid === 1'b1) begin
        sends++;
        if (unknown(prm_out_data)) unknown_prm_data_valid++;
      end else if (unknown(prm_out_data)) begin
        unknown_prm_data_idle++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if (unknown(ring_out_op)) begin unknown_ring_op++; report_first("ring_out_op", unknown_ring_op); end
      if (unknown(ring_out_data)) unknown_ring_data++;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic idle_bundle;
    bnd_fma_valid = 1'b0;
    bnd_add_valid = 1'b0;
    bnd_cvt_valid = 1'b0;
    bnd_ld_valid = 1'b0;
    bnd_st_valid = 1'b0;
    bnd_prm_valid = 1'b0;
    prm_in_valid = 1'b0;
  endtask

  task automatic dma(input bit write, input logic [9:0] address, input logic [63:0] data);
    dma_req_valid = 1'b1;
    dma_req_write = write;
    dma_req_addr = address;
    dma_req_wdata = data;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge clk);
      if (dma_req_ready === 1'b1) break;
    end
    if (dma_req_ready !== 1'b1) $display("DMA request to %h never taken", address);
    @(negedge clk);
    dma_req_valid = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Both resets held over several ring cycles, inputs idle
    repeat (5) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0t, idle for %0d core cycles", $realtime, IDLE_CYCLES);
    core_cycles(IDLE_CYCLES);

    // A handful of bundles, two DMA requests and one ring CAPTURE
    prm_in_valid = 1'b1;
    prm_in_dst = 4'd1;
    prm_in_data = 64'h3f80_0000_4000_0000;
    core_cycles(1);
    prm_in_dst = 4'd2;
    prm_in_data = 64'h4040_0000_bf00_0000;
    core_cycles(1);
    idle_bundle();
    core_cycles(3);
    bnd_fma_valid = 1'b1;
    bnd_fma_dst = 4'd3;
    bnd_fma_src_a = 4'd1;
    bnd_fma_src_b = 4'd2;
    bnd_fma_src_c = 4'd1;
    bnd_add_valid = 1'b1;
    bnd_add_dst = 4'd4;
    bnd_add_src_a = 4'd1;
    bnd_add_src_b = 4'd2;
    bnd_cvt_valid = 1'b1;
    bnd_cvt_dst = 4'd5;
    bnd_cvt_src = 4'd2;
    core_cycles(1);
    idle_bundle();
    core_cycles(6);
    bnd_st_valid = 1'b1;
    bnd_st_src = 4'd3;
    bnd_st_addr = 10'h005;
    bnd_prm_valid = 1'b1;
    bnd_prm_src = 4'd4;
    core_cycles(1);
    idle_bundle();
    bnd_ld_valid = 1'b1;
    bnd_ld_dst = 4'd6;
    bnd_ld_addr = 10'h005;
    core_cycles(1);
    idle_bundle();
    core_cycles(4);
    bnd_prm_valid = 1'b1;
    bnd_prm_src = 4'd6;
    core_cycles(1);
    idle_bundle();
    dma(1'b1, 10'h105, 64'h0123_4567_89ab_cdef);
    dma(1'b0, 10'h105, 64'd0);
    dma(1'b0, 10'h005, 64'd0);
    @(negedge ring_clk);
    ring_in_op = 2'd2;
    ring_in_data = 32'h0000_0000;
    @(negedge ring_clk);
    ring_in_op = 2'd0;
    core_cycles(TRAFFIC_CYCLES);

    $display("checked %0d core cycles: %0d DMA responses, %0d permute sends", core_cycle, responses, sends);
    $display("control dma_req_ready unknown in %0d cycles", unknown_ready);
    $display("control dma_rsp_valid unknown in %0d cycles", unknown_rsp_valid);
    $display("control prm_out_valid unknown in %0d cycles", unknown_prm_valid);
    $display("control scan_out unknown in %0d cycles", unknown_scan_out);
    $display("control ring_out_op unknown in %0d ring cycles", unknown_ring_op);
    $display("data dma_rsp_rdata unknown in %0d cycles without a response and %0d with one", unknown_rdata_idle, unknown_rdata_valid);
    $display("data prm_out_data unknown in %0d cycles without a send and %0d with one", unknown_prm_data_idle, unknown_prm_data_valid);
    $display("data ring_out_data unknown in %0d ring cycles", unknown_ring_data);
    if (unknown_ready + unknown_rsp_valid + unknown_prm_valid + unknown_scan_out + unknown_ring_op != 0) begin
      $display("XPROP FAIL: a control output was unknown after reset");
    end else if (responses != 3 || sends != 2) begin
      $display("XPROP FAIL: expected 3 DMA responses and 2 permute sends");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
