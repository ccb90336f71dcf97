// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  int length [CHAINS];
  int inverters [CHAINS];
  int cycles;
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int failures = 0;

  // Both clocks at the shift period, ring_clk out of phase with clk
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Functional inputs idle, scan_en held high
  veu_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .bnd_fma_valid  (1'b0),
    .bnd_fma_op     (3'd0),
    .bnd_fma_dst    (4'd0),
    .bnd_fma_src_a  (4'd0),
    .bnd_fma_src_b  (4'd0),
    .bnd_fma_src_c  (4'd0),
    .bnd_add_valid  (1'b0),
    .bnd_add_op     (3'd0),
    .bnd_add_dst    (4'd0),
    .bnd_add_src_a  (4'd0),
    .bnd_add_src_b  (4'd0),
    .bnd_cvt_valid  (1'b0),
    .bnd_cvt_op     (2'd0),
    .bnd_cvt_dst    (4'd0),
    .bnd_cvt_src    (4'd0),
    .bnd_ld_valid   (1'b0),
    .bnd_ld_dst     (4'd0),
    .bnd_ld_addr    (10'd0),
    .bnd_st_valid   (1'b0),
    .bnd_st_src     (4'd0),
    .bnd_st_addr    (10'd0),
    .bnd_prm_valid  (1'b0),
    .bnd_prm_src    (4'd0),
    .int_take       (1'b0),
    .int_return     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dma_req_valid  (1'b0),
    .dma_req_ready  (),
    .dma_req_write  (1'b0),
    .dma_req_addr   (10'd0),
    .dma_req_wdata  (64'd0),
    .dma_rsp_valid  (),
    .dma_rsp_rdata  (),
    .prm_out_valid  (),
    .prm_out_data   (),
    .prm_in_valid   (1'b0),
    .prm_in_dst     (4'd0),
    .prm_in_data    (64'd0),
    .ring_in_op     (2'd0),
    .ring_in_data   (32'd0),
    .ring_out_op    (),
    .ring_out_data  ()
  );

  // Pattern bits from one xorshift generator a chain
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // At each falling edge the chain outputs are sampled and the next bits
  // driven. A bit driven at falling edge n is in the first flop after rising
  // edge n+1 and reaches scan_out after rising edge n+L.
  task automatic shift(input int first, input int last, input bit ring);
    bit [31:0] state [CHAINS];
    for (int c = first; c <= last; c++) state[c] = 32'h9e37_79b9 + 32'(c) * 32'h0101_0101;
    for (int n = 0; n < cycles; n++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge clk);
      for (int c = first; c <= last; c++) begin
        seen[c][n] = scan_out[c];
        state[c] = next_state(state[c]);
        sent[c][n] = state[c][0];
        scan_in[c] = sent[c][n];
      end
    end
  endtask

  function automatic int mismatches(int c, int delay, bit invert);
    automatic int count = 0;
    for (int n = delay; n < cycles; n++) begin
      if (seen[c][n] != (sent[c][n - delay] ^ invert)) count++;
    end
    return count;
  endfunction

  initial begin
    automatic int longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      automatic int flops;
      automatic int count;
      automatic bit given;
      given = $value$plusargs($sformatf("length%0d=%%d", c), flops);
      given &= $value$plusargs($sformatf("inverters%0d=%%d", c), count);
      if (!given || flops < 1) begin
        $display("SCAN SHIFT FAIL: no length or inverter count for chain %0d", c);
        $finish;
      end
      length[c] = flops;
      inverters[c] = count;
      if (flops > longest) longest = flops;
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end

    fork
      shift(0, CORE_CHAINS - 1, 1'b0);
      shift(CORE_CHAINS, CHAINS - 1, 1'b1);
    join

    // Each flop inverts, so does each inverter on the way
    for (int c = 0; c < CHAINS; c++) begin
      automatic bit invert = 1'((length[c] + inverters[c]) % 2);
      automatic int compared = cycles - length[c];
      automatic int wrong = mismatches(c, length[c], invert);
      if (wrong == 0) begin
        $display("chain %0d on %0s: %0d flops, %0d pattern bits, %0d compared at scan_out after %0d shifts, %0s, ok",
                 c, c < CORE_CHAINS ? "clk" : "ring_clk", length[c], cycles, compared, length[c],
                 invert ? "inverted" : "not inverted");
      end else begin
        automatic int found = -1;
        automatic bit found_invert = 1'b0;
        for (int delay = 1; delay < cycles - MARGIN && found < 0; delay++) begin
          for (int i = 0; i < 2 && found < 0; i++) begin
            if (mismatches(c, delay, 1'(i)) == 0) begin
              found = delay;
              found_invert = 1'(i);
            end
          end
        end
        $display("chain %0d: %0d of %0d bits wrong after %0d shifts (%0s); the pattern %0s",
                 c, wrong, compared, length[c], invert ? "inverted" : "not inverted",
                 found < 0 ? "never appears at scan_out"
                           : $sformatf("appears after %0d shifts, %s", found, found_invert ? "inverted" : "not inverted"));
        failures++;
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
