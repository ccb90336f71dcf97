// Self-checking top-level testbench of veu_slice: case replay and directed ring and reset runs
module veu_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_FIRST_EDGE = 3.7;
  localparam real GUARD_NS = 12 * RING_PERIOD;
  // An accepted UPDATE's clears take effect in the core within one and a half ring cycles of the
  // accepting edge, which lies a quarter period after the time that the bench gives the clear
  localparam real APPLY_NS = 1.75 * RING_PERIOD;
  localparam int FAIL_LIMIT = 5;
  localparam int CASE_RESET_CYCLES = 3;
  localparam int CAPTURE_WINDOW = 24;
  // The slice registers rst_n at the top edge and again in each band before the core acts on it
  localparam int RESET_LATENCY = 2;

  localparam logic [1:0] RING_NOP = 2'd0;
  localparam logic [1:0] RING_SHIFT = 2'd1;
  localparam logic [1:0] RING_CAPTURE = 2'd2;
  localparam logic [1:0] RING_UPDATE = 2'd3;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic bnd_fma_valid;
  logic [2:0] bnd_fma_op;
  logic [3:0] bnd_fma_dst;
  logic [3:0] bnd_fma_src_a;
  logic [3:0] bnd_fma_src_b;
  logic [3:0] bnd_fma_src_c;
  logic bnd_add_valid;
  logic [2:0] bnd_add_op;
  logic [3:0] bnd_add_dst;
  logic [3:0] bnd_add_src_a;
  logic [3:0] bnd_add_src_b;
  logic bnd_cvt_valid;
  logic [1:0] bnd_cvt_op;
  logic [3:0] bnd_cvt_dst;
  logic [3:0] bnd_cvt_src;
  logic bnd_ld_valid;
  logic [3:0] bnd_ld_dst;
  logic [9:0] bnd_ld_addr;
  logic bnd_st_valid;
  logic [3:0] bnd_st_src;
  logic [9:0] bnd_st_addr;
  logic bnd_prm_valid;
  logic [3:0] bnd_prm_src;
  logic int_take;
  logic int_return;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic dma_req_valid;
  logic dma_req_ready;
  logic dma_req_write;
  logic [9:0] dma_req_addr;
  logic [63:0] dma_req_wdata;
  logic dma_rsp_valid;
  logic [63:0] dma_rsp_rdata;
  logic prm_out_valid;
  logic [63:0] prm_out_data;
  logic prm_in_valid;
  logic [3:0] prm_in_dst;
  logic [63:0] prm_in_data;
  logic [1:0] ring_in_op;
  logic [31:0] ring_in_data;
  logic [1:0] ring_out_op;
  logic [31:0] ring_out_data;

  veu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bnd_fma_valid(bnd_fma_valid),
    .bnd_fma_op(bnd_fma_op),
    .bnd_fma_dst(bnd_fma_dst),
    .bnd_fma_src_a(bnd_fma_src_a),
    .bnd_fma_src_b(bnd_fma_src_b),
    .bnd_fma_src_c(bnd_fma_src_c),
    .bnd_add_valid(bnd_add_valid),
    .bnd_add_op(bnd_add_op),
    .bnd_add_dst(bnd_add_dst),
    .bnd_add_src_a(bnd_add_src_a),
    .bnd_add_src_b(bnd_add_src_b),
    .bnd_cvt_valid(bnd_cvt_valid),
    .bnd_cvt_op(bnd_cvt_op),
    .bnd_cvt_dst(bnd_cvt_dst),
    .bnd_cvt_src(bnd_cvt_src),
    .bnd_ld_valid(bnd_ld_valid),
    .bnd_ld_dst(bnd_ld_dst),
    .bnd_ld_addr(bnd_ld_addr),
    .bnd_st_valid(bnd_st_valid),
    .bnd_st_src(bnd_st_src),
    .bnd_st_addr(bnd_st_addr),
    .bnd_prm_valid(bnd_prm_valid),
    .bnd_prm_src(bnd_prm_src),
    .int_take(int_take),
    .int_return(int_return),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dma_req_valid(dma_req_valid),
    .dma_req_ready(dma_req_ready),
    .dma_req_write(dma_req_write),
    .dma_req_addr(dma_req_addr),
    .dma_req_wdata(dma_req_wdata),
    .dma_rsp_valid(dma_rsp_valid),
    .dma_rsp_rdata(dma_rsp_rdata),
    .prm_out_valid(prm_out_valid),
    .prm_out_data(prm_out_data),
    .prm_in_valid(prm_in_valid),
    .prm_in_dst(prm_in_dst),
    .prm_in_data(prm_in_data),
    .ring_in_op(ring_in_op),
    .ring_in_data(ring_in_data),
    .ring_out_op(ring_out_op),
    .ring_out_data(ring_out_data)
  );

  // One cycle of core inputs, in the column order of a stimulus file. The last two fields are
  // not inputs: they give the bench's expected FMA result and flags for a directed FMA.
  typedef struct packed {
    logic rst_n;
    logic fma_valid;
    logic [2:0] fma_op;
    logic [3:0] fma_dst;
    logic [3:0] fma_a;
    logic [3:0] fma_b;
    logic [3:0] fma_c;
    logic add_valid;
    logic [2:0] add_op;
    logic [3:0] add_dst;
    logic [3:0] add_a;
    logic [3:0] add_b;
    logic cvt_valid;
    logic [1:0] cvt_op;
    logic [3:0] cvt_dst;
    logic [3:0] cvt_src;
    logic ld_valid;
    logic [3:0] ld_dst;
    logic [9:0] ld_addr;
    logic st_valid;
    logic [3:0] st_src;
    logic [9:0] st_addr;
    logic prm_valid;
    logic [3:0] prm_src;
    logic int_take;
    logic int_return;
    logic dma_valid;
    logic dma_write;
    logic [9:0] dma_addr;
    logic [63:0] dma_wdata;
    logic pin_valid;
    logic [3:0] pin_dst;
    logic [63:0] pin_data;
    logic [63:0] fma_result;
    logic [7:0] fma_flags;
  } bundle_t;

  typedef enum int {DRIVE_OFF, DRIVE_MODEL, DRIVE_CASE} drive_mode_t;
  typedef enum int {RING_AUTO, RING_REFUSED, RING_NOT_APPLIED} ring_expect_t;

  // Run state
  real period = 0.0;
  string run_name = "";
  int fails = 0;
  int checks = 0;
  real watchdog_ns = 100000.0;

  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%s: %0d checks made", run_name, checks);
    if (fails > 0)
      $display("BENCH FAIL %s: %0d failures, stopped at %0.3f ns", run_name, fails, $realtime);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished)
      return;
    fails++;
    $display("BENCH FAIL %s: %s", run_name, text);
    if (fails >= FAIL_LIMIT)
      finish_run();
  endtask

  // A malformed case file or a directed plan that the bench cannot model stops the run at once
  task automatic bench_error(input string text);
    if (finished)
      return;
    fails++;
    $display("BENCH FAIL %s: bench error: %s", run_name, text);
    finish_run();
  endtask

  // Clocks
  initial begin : core_clock
    real next_edge;
    wait (period > 0.0);
    next_edge = period / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period / 2.0;
    end
  end

  initial begin : ring_clock
    #(RING_FIRST_EDGE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Ring edges are numbered from 1 at RING_FIRST_EDGE
  function automatic int ring_edge_after(input real t);
    int n;
    n = 1;
    while (RING_FIRST_EDGE + (n - 1) * RING_PERIOD <= t)
      n++;
    return n;
  endfunction

  // Watchdog
  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL %s: watchdog expired at %0.1f ns", run_name, $realtime);
        $finish;
      end
    end
  end

  // Arithmetic of the convert unit
  function automatic logic [31:0] fp32_to_fixed(input logic [31:0] x, input int scale, output logic [4:0] flags);
    logic sign;
    int exponent;
    longint mantissa;
    longint magnitude;
    longint remainder;
    longint half;
    int shift;
    flags = 5'b0;
    sign = x[31];
    exponent = int'(x[30:23]);
    mantissa = longint'({1'b1, x[22:0]});
    if (exponent == 255) begin
      if (x[22:0] != 0) begin
        flags[0] = 1'b1;
        return 32'h0000_8000;
      end
      flags[4] = 1'b1;
      return sign ? 32'h0000_8000 : 32'h0000_7fff;
    end
    if (exponent == 0)
      return 32'h0;
    shift = exponent - 150 + scale;
    if (shift >= 0) begin
      if (shift > 20)
        magnitude = 64'd1 << 40;
      else
        magnitude = mantissa << shift;
      remainder = 0;
    end
    else if (-shift > 26) begin
      magnitude = 0;
      remainder = 1;
    end
    else begin
      magnitude = mantissa >> (-shift);
      remainder = mantissa & ((64'd1 << (-shift)) - 1);
      half = 64'd1 << (-shift - 1);
      if (remainder > half || (remainder == half && magnitude[0]))
        magnitude++;
    end
    if (!sign && magnitude > 32767) begin
      flags[4] = 1'b1;
      return 32'h0000_7fff;
    end
    if (sign && magnitude > 32768) begin
      flags[4] = 1'b1;
      return 32'h0000_8000;
    end
    if (remainder != 0)
      flags[3] = 1'b1;
    if (sign)
      magnitude = -magnitude;
    return {16'h0, magnitude[15:0]};
  endfunction

  function automatic logic [31:0] fixed_to_fp32(input logic [31:0] x, input int scale);
    logic sign;
    int magnitude;
    int top;
    logic [31:0] fraction;
    if (x[15:0] == 16'h0)
      return 32'h0;
    sign = x[15];
    magnitude = sign ? 65536 - int'(x[15:0]) : int'(x[15:0]);
    top = 0;
    for (int i = 0; i < 17; i++)
      if (magnitude[i])
        top = i;
    fraction = 32'(magnitude) << (23 - top);
    return {sign, 8'(top - scale + 127), fraction[22:0]};
  endfunction

  function automatic logic [31:0] int_to_fp32(input int n);
    logic sign;
    int magnitude;
    int top;
    logic [31:0] fraction;
    if (n == 0)
      return 32'h0;
    sign = n < 0;
    magnitude = sign ? -n : n;
    top = 0;
    for (int i = 0; i < 24; i++)
      if (magnitude[i])
        top = i;
    fraction = 32'(magnitude) << (23 - top);
    return {sign, 8'(top + 127), fraction[22:0]};
  endfunction

  function automatic logic [31:0] convert_lane(input logic [1:0] op, input logic [31:0] x, input int scale,
                                               output logic [4:0] flags);
    flags = 5'b0;
    if (op == 2'b00)
      return fp32_to_fixed(x, scale, flags);
    return fixed_to_fp32(x, scale);
  endfunction

  // Known answers typed in from the arithmetic rules, so that a fault of the functions above
  // cannot hide a matching fault of the convert unit
  task automatic check_bench_arithmetic();
    logic [4:0] flags;
    logic [31:0] result;
    result = fp32_to_fixed(32'h3fc0_0000, 5, flags);
    if (result != 32'h30 || flags != 5'h00) bench_error("1.5 at scale 5");
    result = fp32_to_fixed(32'h3fc0_0000, 0, flags);
    if (result != 32'h2 || flags != 5'h08) bench_error("1.5 at scale 0");
    result = fp32_to_fixed(32'h4020_0000, 0, flags);
    if (result != 32'h2 || flags != 5'h08) bench_error("2.5 at scale 0");
    result = fp32_to_fixed(32'h447a_0000, 6, flags);
    if (result != 32'h7fff || flags != 5'h10) bench_error("1000.0 at scale 6");
    result = fp32_to_fixed(32'hc480_0000, 5, flags);
    if (result != 32'h8000 || flags != 5'h00) bench_error("-1024.0 at scale 5");
    result = fp32_to_fixed(32'h3dcc_cccd, 5, flags);
    if (result != 32'h3 || flags != 5'h08) bench_error("0.1 at scale 5");
    result = fp32_to_fixed(32'hc020_0000, 0, flags);
    if (result != 32'hfffe || flags != 5'h08) bench_error("-2.5 at scale 0");
    result = fp32_to_fixed(32'h7fc0_0000, 3, flags);
    if (result != 32'h8000 || flags != 5'h01) bench_error("NaN");
    if (fixed_to_fp32(32'h30, 5) != 32'h3fc0_0000) bench_error("48 at scale 5");
    if (fixed_to_fp32(32'h8000, 5) != 32'hc480_0000) bench_error("-32768 at scale 5");
    if (fixed_to_fp32(32'h1234_ffff, 0) != 32'hbf80_0000) bench_error("-1 at scale 0");
    if (int_to_fp32(-100) != 32'hc2c8_0000) bench_error("-100.0");
  endtask

  // Port drive
  task automatic apply(input bundle_t b);
    rst_n = b.rst_n;
    bnd_fma_valid = b.fma_valid;
    bnd_fma_op = b.fma_op;
    bnd_fma_dst = b.fma_dst;
    bnd_fma_src_a = b.fma_a;
    bnd_fma_src_b = b.fma_b;
    bnd_fma_src_c = b.fma_c;
    bnd_add_valid = b.add_valid;
    bnd_add_op = b.add_op;
    bnd_add_dst = b.add_dst;
    bnd_add_src_a = b.add_a;
    bnd_add_src_b = b.add_b;
    bnd_cvt_valid = b.cvt_valid;
    bnd_cvt_op = b.cvt_op;
    bnd_cvt_dst = b.cvt_dst;
    bnd_cvt_src = b.cvt_src;
    bnd_ld_valid = b.ld_valid;
    bnd_ld_dst = b.ld_dst;
    bnd_ld_addr = b.ld_addr;
    bnd_st_valid = b.st_valid;
    bnd_st_src = b.st_src;
    bnd_st_addr = b.st_addr;
    bnd_prm_valid = b.prm_valid;
    bnd_prm_src = b.prm_src;
    int_take = b.int_take;
    int_return = b.int_return;
    dma_req_valid = b.dma_valid;
    dma_req_write = b.dma_write;
    dma_req_addr = b.dma_addr;
    dma_req_wdata = b.dma_wdata;
    prm_in_valid = b.pin_valid;
    prm_in_dst = b.pin_dst;
    prm_in_data = b.pin_data;
  endtask

  // Scale of the configuration as a convert issued at time t sees it: old before an UPDATE,
  // new from 12 ring cycles after it, either in between (and just before it, see scale_set)
  int scale_old = 0;
  int scale_new = 0;
  real scale_from = 0.0;
  real scale_sure = 0.0;

  task automatic scale_at(input real t, input real margin, output int first, output int second);
    if (t < scale_from) begin
      first = scale_old;
      second = scale_old;
    end
    else if (t >= scale_sure + margin) begin
      first = scale_new;
      second = scale_new;
    end
    else begin
      first = scale_old;
      second = scale_new;
    end
  endtask

  task automatic scale_set(input real t, input int scale, input real window);
    int first;
    int second;
    scale_at(t, 0.0, first, second);
    if (first != second)
      bench_error("UPDATE while the previous scale is unsettled");
    // A convert reads the scale in its execute stage, so one issued up to a few cycles before
    // the UPDATE's edge may see the new value
    scale_old = first;
    scale_new = scale;
    scale_from = t - 6.0 * period;
    scale_sure = t + window;
  endtask

  // Sticky flags: raises by ops, clears by UPDATE (applied within APPLY_NS, certain after 12 ring
  // cycles) and by core reset (at once)
  typedef struct {
    real early;
    real late;
    logic [7:0] must;
    logic [7:0] may;
  } raise_t;

  typedef struct {
    real at;
    logic [7:0] mask;
    bit windowed;
    bit uncertain;
  } clear_t;

  raise_t raises[$];
  clear_t clears[$];

  function automatic logic [15:0] flag_bounds(input real capture);
    logic [7:0] must;
    logic [7:0] may;
    bit gone;
    bit maybe_gone;
    must = 8'h0;
    may = 8'h0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      foreach (raises[i]) begin
        if (raises[i].may[bit_index] && raises[i].early < capture) begin
          gone = 0;
          foreach (clears[k])
            if (clears[k].mask[bit_index] && !clears[k].uncertain) begin
              if (clears[k].windowed && raises[i].late < clears[k].at && clears[k].at + GUARD_NS <= capture)
                gone = 1;
              if (!clears[k].windowed && raises[i].early < clears[k].at && clears[k].at <= capture)
                gone = 1;
            end
          if (!gone)
            may[bit_index] = 1'b1;
        end
        if (raises[i].must[bit_index] && raises[i].late <= capture - GUARD_NS) begin
          maybe_gone = 0;
          foreach (clears[k])
            if (clears[k].mask[bit_index]) begin
              if (clears[k].windowed && clears[k].at < capture && clears[k].at + APPLY_NS > raises[i].early)
                maybe_gone = 1;
              if (!clears[k].windowed && clears[k].at > raises[i].early && clears[k].at <= capture)
                maybe_gone = 1;
            end
          if (!maybe_gone)
            must[bit_index] = 1'b1;
        end
      end
    end
    return {must, may};
  endfunction

  // Core model for directed traffic: permute input, convert, one directed FMA at a time,
  // permute send and DMA. Register values carry an alternative while the scale is unsettled.
  typedef struct {
    int at;
    int dst;
    logic [63:0] value;
    logic [63:0] other;
  } landing_t;

  typedef struct {
    int at;
    logic [63:0] value;
    logic [63:0] other;
  } word_t;

  typedef struct {
    logic write;
    logic [9:0] addr;
    logic [63:0] wdata;
  } request_t;

  typedef struct {
    int at;
    logic write;
    logic [9:0] addr;
    logic [63:0] wdata;
  } access_t;

  drive_mode_t mode = DRIVE_OFF;
  int cycle = 0;
  int reset_left = 0;
  // Directed resets as rst_n shows them. A reset still in progress has rise -1.
  typedef struct {
    real fall;
    real rise;
  } reset_span_t;

  reset_span_t reset_spans[$];
  // rst_n of the cycles to come, driven before reset_left, from the first cycle driven at or
  // after reset_at
  bit reset_wave[$];
  real reset_at = 0.0;
  real clock_edge = 0.0;
  bundle_t directed[$];
  bit traffic_core = 0;
  bit traffic_dma = 0;

  logic [63:0] reg_value [16];
  logic [63:0] reg_other [16];
  landing_t landings[$];
  word_t sends[$];
  word_t responses[$];
  request_t dma_queue[$];
  access_t accesses[$];
  logic [63:0] mem_value [int];
  logic [63:0] mem_other [int];
  bit model_valid = 0;
  bit ready_next = 0;
  bit rst_prev = 0;
  // rst_n of the last cycles, newest first. rst_n is low from time 0, and the cycle before is
  // taken as high, so the model starts with the first reset that the core is sure to see.
  bit reset_line [RESET_LATENCY] = '{0, 1};

  // Expected outputs of the cycle in progress. expect_send is 0 (none), 1 (a send) or 2 (not compared).
  bit check_now = 0;
  bit expect_ready = 0;
  bit expect_response = 0;
  logic [63:0] response_value;
  logic [63:0] response_other;
  int expect_send = 0;
  logic [63:0] send_value;
  logic [63:0] send_other;

  task automatic model_reset(input real at);
    for (int r = 0; r < 16; r++) begin
      reg_value[r] = 64'h0;
      reg_other[r] = 64'h0;
    end
    landings.delete();
    sends.delete();
    // A response already in its output register is still presented in the reset cycle
    begin
      word_t due[$];
      foreach (responses[i])
        if (responses[i].at == cycle)
          due.push_back(responses[i]);
      responses = due;
    end
    while (accesses.size() > 0) begin
      access_t access;
      access = accesses.pop_front();
      // A DMA write whose SRAM access falls in a reset cycle may or may not be performed
      if (access.write) begin
        mem_other[access.addr] = mem_value.exists(access.addr) ? mem_value[access.addr] : access.wdata;
        mem_value[access.addr] = access.wdata;
      end
    end
    dma_queue.delete();
    ready_next = 0;
    clears.push_back('{at: at, mask: 8'hff, windowed: 0, uncertain: 0});
    scale_old = 0;
    scale_new = 0;
    scale_from = at;
    scale_sure = at;
  endtask

  task automatic model_step(input bundle_t b);
    real issue_time;
    landing_t kept[$];
    word_t words[$];
    int first;
    int second;
    logic [63:0] source_value;
    logic [63:0] result_first;
    logic [63:0] result_second;
    logic [4:0] lane_flags;
    logic [7:0] flags_first;
    logic [7:0] flags_second;
    bit core_rst_n;

    issue_time = $realtime + 0.75 * period;
    check_now = model_valid;
    expect_ready = ready_next;
    expect_response = 0;
    expect_send = 0;
    core_rst_n = reset_line[RESET_LATENCY - 1];
    for (int i = RESET_LATENCY - 1; i > 0; i--)
      reset_line[i] = reset_line[i - 1];
    reset_line[0] = b.rst_n;

    // core reset
    if (!core_rst_n) begin
      model_reset(issue_time);
      foreach (responses[i]) begin
        expect_response = 1;
        response_value = responses[i].value;
        response_other = responses[i].other;
      end
      responses.delete();
      expect_send = rst_prev ? 2 : 0;
      rst_prev = 0;
      model_valid = 1;
      return;
    end

    // SRAM access of the previous cycle's grant
    while (accesses.size() > 0 && accesses[0].at == cycle) begin
      access_t access;
      access = accesses.pop_front();
      if (access.write) begin
        mem_value[access.addr] = access.wdata;
        mem_other[access.addr] = access.wdata;
        responses.push_back('{at: cycle + 2, value: 64'h0, other: 64'h0});
      end
      else begin
        if (!mem_value.exists(access.addr))
          bench_error($sformatf("DMA read of unwritten word %03h", access.addr));
        responses.push_back('{at: cycle + 2, value: mem_value[access.addr], other: mem_other[access.addr]});
      end
    end

    // landings, permute input last
    foreach (landings[i]) begin
      if (landings[i].at == cycle) begin
        reg_value[landings[i].dst] = landings[i].value;
        reg_other[landings[i].dst] = landings[i].other;
      end
      else
        kept.push_back(landings[i]);
    end
    landings = kept;
    if (b.pin_valid) begin
      reg_value[b.pin_dst] = b.pin_data;
      reg_other[b.pin_dst] = b.pin_data;
    end

    // ops of this bundle
    if (b.add_valid || b.ld_valid || b.st_valid || b.int_take || b.int_return)
      bench_error("directed bundle uses a slot that the bench does not model");
    if (b.cvt_valid) begin
      source_value = reg_value[b.cvt_src];
      if (source_value != reg_other[b.cvt_src] || b.cvt_op[1])
        bench_error("convert of an unsettled register or an FP16 convert");
      // A convert issued within 10 ps of the 12th ring edge may see either scale
      scale_at(issue_time, 0.01, first, second);
      flags_first = 8'h0;
      flags_second = 8'h0;
      for (int lane = 0; lane < 2; lane++) begin
        result_first[32*lane +: 32] = convert_lane(b.cvt_op, source_value[32*lane +: 32], first, lane_flags);
        flags_first[4:0] = flags_first[4:0] | lane_flags;
        result_second[32*lane +: 32] = convert_lane(b.cvt_op, source_value[32*lane +: 32], second, lane_flags);
        flags_second[4:0] = flags_second[4:0] | lane_flags;
      end
      landings.push_back('{at: cycle + 2, dst: b.cvt_dst, value: result_first, other: result_second});
      raises.push_back('{early: issue_time, late: issue_time + 4 * period,
                         must: flags_first & flags_second, may: flags_first | flags_second});
    end
    if (b.fma_valid) begin
      landings.push_back('{at: cycle + 5, dst: b.fma_dst, value: b.fma_result, other: b.fma_result});
      raises.push_back('{early: issue_time, late: issue_time + 7 * period, must: b.fma_flags, may: b.fma_flags});
    end
    foreach (landings[i])
      foreach (landings[k])
        if (i < k && landings[i].at == landings[k].at && landings[i].dst == landings[k].dst)
          bench_error("directed ops tie on one register");
    if (b.prm_valid)
      sends.push_back('{at: cycle + 4, value: reg_value[b.prm_src], other: reg_other[b.prm_src]});

    // DMA grant and acceptance
    if (rst_prev && dma_queue.size() > 0) begin
      request_t head;
      head = dma_queue.pop_front();
      accesses.push_back('{at: cycle + 1, write: head.write, addr: head.addr, wdata: head.wdata});
    end
    if (b.dma_valid && expect_ready)
      dma_queue.push_back('{write: b.dma_write, addr: b.dma_addr, wdata: b.dma_wdata});
    ready_next = dma_queue.size() < 4;

    // outputs of this cycle
    words = {};
    foreach (responses[i]) begin
      if (responses[i].at == cycle) begin
        expect_response = 1;
        response_value = responses[i].value;
        response_other = responses[i].other;
      end
      else
        words.push_back(responses[i]);
    end
    responses = words;
    words = {};
    foreach (sends[i]) begin
      if (sends[i].at == cycle) begin
        expect_send = 1;
        send_value = sends[i].value;
        send_other = sends[i].other;
      end
      else
        words.push_back(sends[i]);
    end
    sends = words;
    rst_prev = 1;
  endtask

  task automatic model_check();
    if (!check_now)
      return;
    checks = checks + 2 + (expect_send != 2);
    if (dma_req_ready !== expect_ready)
      fail($sformatf("cycle %0d field dma_req_ready expected %0d actual %0d", cycle, expect_ready, dma_req_ready));
    if (dma_rsp_valid !== expect_response)
      fail($sformatf("cycle %0d field dma_rsp_valid expected %0d actual %0d", cycle, expect_response, dma_rsp_valid));
    else if (expect_response && dma_rsp_rdata !== response_value && dma_rsp_rdata !== response_other)
      fail($sformatf("cycle %0d field dma_rsp_rdata expected %016h actual %016h", cycle, response_value, dma_rsp_rdata));
    if (expect_send != 2) begin
      if (prm_out_valid !== expect_send[0])
        fail($sformatf("cycle %0d field prm_out_valid expected %0d actual %0d", cycle, expect_send[0], prm_out_valid));
      else if (expect_send == 1 && prm_out_data !== send_value && prm_out_data !== send_other) begin
        if (send_value == send_other)
          fail($sformatf("cycle %0d field prm_out_data expected %016h actual %016h", cycle, send_value, prm_out_data));
        else
          fail($sformatf("cycle %0d field prm_out_data expected %016h or %016h actual %016h",
                         cycle, send_value, send_other, prm_out_data));
      end
    end
  endtask

  // Background traffic: a new permute input, a convert of it and a send of the previous
  // convert's result in every cycle, and a DMA request in every cycle over eight words.
  // The values are small integers, so that every scale up to 8 converts them exactly.
  logic [9:0] dma_words [8] = '{10'h000, 10'h1a5, 10'h2ff, 10'h3c3, 10'h011, 10'h17e, 10'h280, 10'h301};

  function automatic int small_integer();
    int n;
    n = 1 + int'($urandom_range(99, 0));
    return $urandom_range(1, 0) ? -n : n;
  endfunction

  function automatic bundle_t traffic_bundle();
    bundle_t b;
    int pick;
    b = '0;
    if (traffic_core) begin
      b.pin_valid = 1'b1;
      b.pin_dst = 4'd1;
      b.pin_data = {int_to_fp32(small_integer()), int_to_fp32(small_integer())};
      b.cvt_valid = 1'b1;
      b.cvt_op = 2'b00;
      b.cvt_dst = 4'd2;
      b.cvt_src = 4'd1;
      b.prm_valid = 1'b1;
      b.prm_src = 4'd2;
    end
    if (traffic_dma) begin
      pick = int'($urandom_range(7, 0));
      b.dma_valid = 1'b1;
      b.dma_addr = dma_words[pick];
      b.dma_write = !mem_value.exists(dma_words[pick]) || $urandom_range(1, 0) == 1;
      b.dma_wdata = {$urandom, $urandom};
    end
    return b;
  endfunction

  // Case replay state
  int stim_file = 0;
  int expect_file = 0;
  string stim_held = "";
  string expect_held = "";
  bit stim_has_held = 0;
  bit expect_has_held = 0;
  string case_name = "";
  int case_scale = 0;
  bit case_has_flags = 0;
  logic [7:0] case_flags = 8'h0;
  bit case_has_steady = 0;
  int steady_from = 0;
  int steady_to = 0;
  int case_line = 0;
  int case_reset_left = 0;
  bit case_checking = 0;
  bit case_done = 0;
  bit case_had_reset = 0;
  real case_last_low = -1.0;
  int capture_lines[$];
  logic [7:0] capture_flags[$];
  bit case_has_readout = 0;
  int readout_first = 0;
  int readout_size = 0;
  logic [63:0] case_responses[$];
  int slot_count [5] = '{0, 0, 0, 0, 0};
  int expect_field_widths [5] = '{1, 1, 64, 1, 64};
  string expect_field_names [5] = '{"dma_req_ready", "dma_rsp_valid", "dma_rsp_rdata", "prm_out_valid", "prm_out_data"};
  int stim_field_widths [33] = '{1, 1, 3, 4, 4, 4, 4, 1, 3, 4, 4, 4, 1, 2, 4, 4, 1, 4, 10, 1, 4, 10, 1, 4,
                                 1, 1, 1, 1, 10, 64, 1, 4, 64};

  function automatic bit is_blank(input string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 0;
    return 1;
  endfunction

  function automatic int field_count(input string line);
    int count;
    bit in_field;
    count = 0;
    in_field = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r")
        in_field = 0;
      else if (!in_field) begin
        in_field = 1;
        count++;
      end
    end
    return count;
  endfunction

  // Next line that is not blank, comments included, so that the header can be read
  task automatic read_line(input int file, output string line, output bit found);
    int got;
    found = 0;
    line = "";
    while (!found) begin
      got = $fgets(line, file);
      if (got == 0)
        return;
      if (!is_blank(line))
        found = 1;
    end
  endtask

  task automatic next_data_line(input bit from_stim, output string line, output bit found);
    if (from_stim && stim_has_held) begin
      line = stim_held;
      stim_has_held = 0;
      found = 1;
      return;
    end
    if (!from_stim && expect_has_held) begin
      line = expect_held;
      expect_has_held = 0;
      found = 1;
      return;
    end
    found = 0;
    forever begin
      read_line(from_stim ? stim_file : expect_file, line, found);
      if (!found || line[0] != "#")
        return;
    end
  endtask

  task automatic read_header(input bit from_stim);
    string line;
    string key;
    bit found;
    int value;
    int other;
    int got;
    forever begin
      read_line(from_stim ? stim_file : expect_file, line, found);
      if (!found)
        return;
      if (line[0] != "#") begin
        if (from_stim) begin
          stim_held = line;
          stim_has_held = 1;
        end
        else begin
          expect_held = line;
          expect_has_held = 1;
        end
        return;
      end
      key = "";
      got = $sscanf(line, "# %s", key);
      if (key == "scale") begin
        if ($sscanf(line, "# scale %d", value) != 1 || value < 0 || value > 31)
          bench_error({"bad header line: ", line});
        case_scale = value;
      end
      else if (key == "flags") begin
        if ($sscanf(line, "# flags %h", value) != 1 || value > 255)
          bench_error({"bad header line: ", line});
        case_flags = value[7:0];
        case_has_flags = 1;
      end
      else if (key == "steady") begin
        if ($sscanf(line, "# steady %d %d", value, other) != 2 || other <= value)
          bench_error({"bad header line: ", line});
        steady_from = value;
        steady_to = other;
        case_has_steady = 1;
      end
      else if (key == "capture" && from_stim) begin
        if ($sscanf(line, "# capture %d %h", value, other) != 2 || value < 0 || other > 255 ||
            (capture_lines.size() > 0 && value <= capture_lines[$] + CAPTURE_WINDOW))
          bench_error({"bad header line: ", line});
        capture_lines.push_back(value);
        capture_flags.push_back(other[7:0]);
      end
      else if (key == "readout") begin
        if ($sscanf(line, "# readout %d %d", value, other) != 2 || value < 0 || other <= 0)
          bench_error({"bad header line: ", line});
        readout_first = value;
        readout_size = other;
        case_has_readout = 1;
      end
    end
  endtask

  task automatic parse_stim(input string line, output bundle_t b);
    logic [63:0] f [33];
    int got;
    got = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13], f[14],
                  f[15], f[16], f[17], f[18], f[19], f[20], f[21], f[22], f[23], f[24], f[25], f[26], f[27],
                  f[28], f[29], f[30], f[31], f[32]);
    if (field_count(line) != 33)
      got = field_count(line);
    if (got != 33)
      bench_error($sformatf("stimulus line %0d has %0d readable fields, not 33", case_line, got));
    for (int i = 0; i < 33; i++)
      if (stim_field_widths[i] < 64 && (f[i] >> stim_field_widths[i]) != 0)
        bench_error($sformatf("stimulus line %0d field %0d is wider than its port", case_line, i + 1));
    b = '0;
    b.rst_n = f[0][0];
    b.fma_valid = f[1][0];
    b.fma_op = f[2][2:0];
    b.fma_dst = f[3][3:0];
    b.fma_a = f[4][3:0];
    b.fma_b = f[5][3:0];
    b.fma_c = f[6][3:0];
    b.add_valid = f[7][0];
    b.add_op = f[8][2:0];
    b.add_dst = f[9][3:0];
    b.add_a = f[10][3:0];
    b.add_b = f[11][3:0];
    b.cvt_valid = f[12][0];
    b.cvt_op = f[13][1:0];
    b.cvt_dst = f[14][3:0];
    b.cvt_src = f[15][3:0];
    b.ld_valid = f[16][0];
    b.ld_dst = f[17][3:0];
    b.ld_addr = f[18][9:0];
    b.st_valid = f[19][0];
    b.st_src = f[20][3:0];
    b.st_addr = f[21][9:0];
    b.prm_valid = f[22][0];
    b.prm_src = f[23][3:0];
    b.int_take = f[24][0];
    b.int_return = f[25][0];
    b.dma_valid = f[26][0];
    b.dma_write = f[27][0];
    b.dma_addr = f[28][9:0];
    b.dma_wdata = f[29];
    b.pin_valid = f[30][0];
    b.pin_dst = f[31][3:0];
    b.pin_data = f[32];
  endtask

  task automatic case_drive();
    string line;
    bit found;
    bundle_t b;
    if (case_reset_left > 0) begin
      b = '0;
      b.rst_n = case_reset_left <= RESET_LATENCY + 1;
      apply(b);
      if (!b.rst_n)
        case_last_low = $realtime;
      case_reset_left--;
      case_checking = 0;
      return;
    end
    next_data_line(1, line, found);
    if (!found) begin
      b = '0;
      b.rst_n = 1'b1;
      apply(b);
      case_checking = 0;
      case_done = 1;
      mode = DRIVE_OFF;
      next_data_line(0, line, found);
      if (found)
        fail($sformatf("expect file has more lines than the stimulus (%0d)", case_line));
      return;
    end
    parse_stim(line, b);
    apply(b);
    if (!b.rst_n) begin
      case_had_reset = 1;
      case_last_low = $realtime;
    end
    if (case_has_steady && b.rst_n && case_line >= steady_from && case_line < steady_to) begin
      slot_count[0] += b.fma_valid;
      slot_count[1] += b.add_valid;
      slot_count[2] += b.cvt_valid;
      slot_count[3] += b.ld_valid;
      slot_count[4] += b.st_valid;
    end
    case_checking = 1;
  endtask

  task automatic case_check();
    string line;
    bit found;
    string tokens [5];
    logic [63:0] expected;
    logic [63:0] actual [5];
    int got;
    if (!case_checking)
      return;
    next_data_line(0, line, found);
    if (!found) begin
      fail($sformatf("expect file ends at cycle %0d before the stimulus", case_line));
      case_line++;
      return;
    end
    got = $sscanf(line, "%s %s %s %s %s", tokens[0], tokens[1], tokens[2], tokens[3], tokens[4]);
    if (field_count(line) != 5)
      got = field_count(line);
    if (got != 5)
      bench_error($sformatf("expect line %0d has %0d fields, not 5", case_line, got));
    actual[0] = {63'h0, dma_req_ready};
    actual[1] = {63'h0, dma_rsp_valid};
    actual[2] = dma_rsp_rdata;
    if (dma_rsp_valid === 1'b1)
      case_responses.push_back(dma_rsp_rdata);
    actual[3] = {63'h0, prm_out_valid};
    actual[4] = prm_out_data;
    for (int i = 0; i < 5; i++) begin
      if (tokens[i] == "-")
        continue;
      checks++;
      if ($sscanf(tokens[i], "%h", expected) != 1 ||
          (expect_field_widths[i] < 64 && (expected >> expect_field_widths[i]) != 0))
        bench_error($sformatf("expect line %0d field %s is not a value: %s", case_line, expect_field_names[i], tokens[i]));
      if (actual[i] !== expected)
        fail($sformatf("cycle %0d field %s expected %0h actual %0h",
                       case_line, expect_field_names[i], expected, actual[i]));
    end
    case_line++;
  endtask

  // Core driver: inputs 1/4 period after the rising edge, checks 4/5 into the cycle
  initial begin : core_driver
    bundle_t b;
    reset_span_t span;
    wait (period > 0.0);
    b = '0;
    b.rst_n = 1'b0;
    apply(b);
    scan_en = 1'b0;
    scan_in = 9'h0;
    forever begin
      @(posedge clk);
      cycle++;
      clock_edge = $realtime;
      #(period / 4.0);
      if (mode == DRIVE_CASE)
        case_drive();
      else begin
        b = '0;
        if (directed.size() > 0)
          b = directed.pop_front();
        else if (traffic_core || traffic_dma)
          b = traffic_bundle();
        b.rst_n = 1'b1;
        if ($realtime >= reset_at && reset_wave.size() > 0)
          b.rst_n = reset_wave.pop_front();
        else if ($realtime >= reset_at && reset_left > 0) begin
          b.rst_n = 1'b0;
          reset_left--;
        end
        if (!b.rst_n && rst_n) begin
          span.fall = $realtime;
          span.rise = -1.0;
          reset_spans.push_back(span);
        end
        else if (b.rst_n && !rst_n && reset_spans.size() > 0)
          reset_spans[reset_spans.size() - 1].rise = $realtime;
        apply(b);
        if (mode == DRIVE_MODEL)
          model_step(b);
      end
      #(period * 0.55);
      if (mode == DRIVE_CASE)
        case_check();
      else if (mode == DRIVE_MODEL)
        model_check();
    end
  end

  task automatic core_issue(input bundle_t b);
    directed.push_back(b);
  endtask

  task automatic core_idle(input int cycles);
    bundle_t b;
    b = '0;
    repeat (cycles)
      directed.push_back(b);
  endtask

  task automatic core_settle();
    wait (directed.size() == 0);
    repeat (12)
      @(posedge clk);
  endtask

  // FMA product only: lane 0 underflows (the arithmetic rules' own example), lane 1 overflows
  task automatic core_fma_flags();
    bundle_t b;
    b = '0;
    b.pin_valid = 1'b1;
    b.pin_dst = 4'd4;
    b.pin_data = {32'h7f00_0000, 32'h3f7f_ffff};
    core_issue(b);
    b = '0;
    b.pin_valid = 1'b1;
    b.pin_dst = 4'd5;
    b.pin_data = {32'h7f00_0000, 32'h0080_0000};
    b.fma_valid = 1'b1;
    b.fma_op = 3'b100;
    b.fma_dst = 4'd6;
    b.fma_a = 4'd4;
    b.fma_b = 4'd5;
    b.fma_c = 4'd9;
    b.fma_result = {32'h7f80_0000, 32'h0000_0000};
    b.fma_flags = 8'h0e;
    core_issue(b);
    core_idle(4);
    b = '0;
    b.prm_valid = 1'b1;
    b.prm_src = 4'd6;
    core_issue(b);
  endtask

  task automatic core_convert(input logic [1:0] op, input logic [31:0] lane0, input logic [31:0] lane1);
    bundle_t b;
    b = '0;
    b.pin_valid = 1'b1;
    b.pin_dst = 4'd7;
    b.pin_data = {lane1, lane0};
    b.cvt_valid = 1'b1;
    b.cvt_op = op;
    b.cvt_dst = 4'd8;
    b.cvt_src = 4'd7;
    core_issue(b);
    core_idle(1);
    b = '0;
    b.prm_valid = 1'b1;
    b.prm_src = 4'd8;
    core_issue(b);
  endtask

  logic [1:0] convert_ops [8] = '{2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b01, 2'b01};
  logic [63:0] convert_inputs [8] = '{
    {32'hc020_0000, 32'h3fc0_0000},
    {32'h447a_0000, 32'h3dcc_cccd},
    {32'h4480_0000, 32'hc480_0000},
    {32'hff80_0000, 32'h7fc0_0000},
    {32'h33d6_bf95, 32'h0040_0000},
    {32'hc700_0000, 32'h46ff_fe00},
    {32'h0000_ffff, 32'h0000_0030},
    {32'h1234_7fff, 32'h0000_8000}};

  task automatic core_convert_set();
    foreach (convert_ops[i])
      core_convert(convert_ops[i], convert_inputs[i][31:0], convert_inputs[i][63:32]);
    core_settle();
  endtask

  // Ring side. One agent process drives the ring, so that its checks are expanded only once.
  // Every ring job starts and ends 2.5 ns after a rising edge of ring_clk.
  typedef enum int {JOB_SYNC, JOB_PASS, JOB_IDLE, JOB_FORWARD, JOB_TARGET, JOB_RESET, JOB_RAW} ring_job_t;

  bit overrun = 0;
  bit overrun_known = 1;
  int last_update_edge = -1000;
  // last ring cycle with ring_rst_n low, of every ring reset
  int ring_reset_edges[$];
  int sample_edge = 0;
  real sample_time = 0.0;
  real ring_ready_at = -1.0;

  bit job_pending = 0;
  ring_job_t job_kind;
  int job_count;
  logic [1:0] job_op;
  logic [31:0] job_data;
  ring_expect_t job_how;
  logic [1:0] job_out_op;
  logic [31:0] job_out_data;

  task automatic check_status(input logic [31:0] status, input real capture, input string what);
    logic [15:0] bounds;
    int first;
    int second;
    bounds = flag_bounds(capture);
    checks++;
    scale_at(capture, 0.0, first, second);
    if (!overrun_known)
      bench_error("status read while ring_overrun is unknown");
    if ($isunknown(status))
      fail($sformatf("ring edge %0d %s: status word %08h has unknown bits", sample_edge, what, status));
    if ((status[7:0] & bounds[15:8]) != bounds[15:8] || (status[7:0] & ~bounds[7:0]) != 0)
      fail($sformatf("ring edge %0d %s: status flags %02h, expected every bit of %02h and none outside %02h",
                     sample_edge, what, status[7:0], bounds[15:8], bounds[7:0]));
    if (status[8] !== overrun)
      fail($sformatf("ring edge %0d %s: ring_overrun expected %0d actual %0d", sample_edge, what, overrun, status[8]));
    if (status[20:16] != 5'(first) && status[20:16] != 5'(second))
      fail($sformatf("ring edge %0d %s: scale expected %0d actual %0d", sample_edge, what, first, status[20:16]));
    if (status[31:21] != 0 || status[15:9] != 0)
      fail($sformatf("ring edge %0d %s: status word %08h has bits set outside its fields", sample_edge, what, status));
  endtask

  // UPDATE data with junk in the unused bits, which must be forwarded unchanged and ignored
  function automatic logic [31:0] update_word(input int scale, input logic [7:0] clear, input bit clear_overrun);
    logic [31:0] junk;
    junk = $urandom;
    return {8'h0, junk[23:21], 5'(scale), junk[15:9], clear_overrun, clear};
  endfunction

  initial begin : ring_agent
    int steps;
    int counts [4] = '{1, 2, 3, 255};
    logic [1:0] op;
    logic [31:0] data;
    logic [1:0] want_op;
    logic [31:0] want_data;
    logic [1:0] held_op;
    logic [31:0] held_data;
    logic [1:0] out_op;
    logic [31:0] out_data;
    bit simple;
    bit refused;
    bit either;
    string what;
    forever begin
      wait (job_pending);

      // align to 2.5 ns after a ring edge
      if ($realtime != ring_ready_at) begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_ready_at = $realtime;
      end

      case (job_kind)
        JOB_PASS, JOB_IDLE, JOB_RESET: steps = job_count;
        JOB_FORWARD: steps = 8;
        JOB_SYNC: steps = 0;
        default: steps = 1;
      endcase
      if (job_kind == JOB_RESET)
        ring_rst_n = 1'b0;
      out_op = ring_out_op;
      out_data = ring_out_data;

      for (int i = 0; i < steps; i++) begin
        // input and expected output
        simple = 1;
        op = job_op;
        data = job_data;
        case (job_kind)
          JOB_PASS, JOB_IDLE: begin
            op = job_kind == JOB_PASS && $urandom_range(1, 0) ? RING_SHIFT : RING_NOP;
            data = $urandom;
            want_op = op;
            want_data = data;
            what = "pass-through";
          end
          JOB_FORWARD: begin
            op = i % 2 == 1 ? RING_UPDATE : RING_CAPTURE;
            data = {8'(counts[i / 2]), 24'($urandom)};
            want_op = op;
            want_data = {8'(counts[i / 2] - 1), data[23:0]};
            what = "forwarded with count-1";
          end
          JOB_RESET: begin
            // An UPDATE aimed at the slice in the last reset cycle and in every other one
            // before it. Each would set scale 31 and clear every flag if it were taken.
            if (i == steps - 1 || i % 2 == 0)
              op = RING_UPDATE;
            else
              op = 2'($urandom_range(2, 1));
            data = update_word(31, 8'hff, 1);
            want_op = RING_NOP;
            want_data = 32'h0;
            what = "during ring reset";
          end
          default:
            simple = 0;
        endcase

        // The model takes an accepted UPDATE before its edge, since converts issued
        // right after that edge may already use the new scale
        sample_time = ring_ready_at + 3.0 * RING_PERIOD / 4.0;
        sample_edge = ring_edge_after(ring_ready_at);
        either = job_kind == JOB_TARGET && job_how == RING_NOT_APPLIED && sample_edge - last_update_edge >= 12;
        refused = !either && (job_how != RING_AUTO || sample_edge - last_update_edge < 12);
        if (either && op != RING_UPDATE)
          bench_error("only an UPDATE may be refused or forwarded at will");
        if (job_kind == JOB_TARGET && refused) begin
          overrun = 1;
          overrun_known = 1;
        end
        if (job_kind == JOB_TARGET && !refused && !either && op == RING_UPDATE) begin
          clears.push_back('{at: sample_time, mask: data[7:0], windowed: 1, uncertain: 0});
          if (data[8]) begin
            overrun = 0;
            overrun_known = 1;
          end
          scale_set(sample_time, int'(data[20:16]), GUARD_NS);
          last_update_edge = sample_edge;
        end

        // one ring cycle: the output holds until the edge, then shows the input
        ring_in_op = op;
        ring_in_data = data;
        held_op = ring_out_op;
        held_data = ring_out_data;
        #(RING_PERIOD / 2.0);
        if (ring_out_op !== held_op || ring_out_data !== held_data)
          fail($sformatf("ring output changed between ring edges after input %0d/%08h", op, data));
        @(posedge ring_clk);
        if ($realtime != sample_time)
          bench_error("ring agent lost its alignment");
        #(RING_PERIOD / 4.0);
        out_op = ring_out_op;
        out_data = ring_out_data;
        ring_in_op = RING_NOP;
        ring_in_data = 32'h0;
        ring_ready_at = $realtime;

        checks++;
        if (simple) begin
          if (out_op !== want_op || out_data !== want_data)
            fail($sformatf("ring edge %0d %s: in %0d/%08h expected out %0d/%08h actual %0d/%08h",
                           sample_edge, what, op, data, want_op, want_data, out_op, out_data));
        end
        else if (job_kind == JOB_TARGET) begin
          // CAPTURE or UPDATE with count 0, refused within 12 ring cycles of the last UPDATE
          if (either) begin
            // An UPDATE that is forwarded here starts the guard but never reaches the core
            if (out_op === RING_SHIFT && out_data === 32'h0) begin
              overrun = 1;
              overrun_known = 1;
            end
            else if (out_op === RING_SHIFT && out_data === data)
              last_update_edge = sample_edge;
            else
              fail($sformatf("ring edge %0d UPDATE: expected out 1/00000000 or 1/%08h actual %0d/%08h",
                             sample_edge, data, out_op, out_data));
          end
          else if (refused) begin
            if (out_op !== RING_SHIFT || out_data !== 32'h0)
              fail($sformatf("ring edge %0d refused %s: expected out 1/00000000 actual %0d/%08h", sample_edge,
                             op == RING_UPDATE ? "UPDATE" : "CAPTURE", out_op, out_data));
          end
          else if (op == RING_CAPTURE) begin
            if (out_op !== RING_SHIFT)
              fail($sformatf("ring edge %0d CAPTURE: expected out op 1 actual %0d", sample_edge, out_op));
            else
              check_status(out_data, sample_time, "CAPTURE");
          end
          else begin
            if (out_op !== RING_SHIFT || out_data !== data)
              fail($sformatf("ring edge %0d UPDATE: expected out 1/%08h actual %0d/%08h", sample_edge, data,
                             out_op, out_data));
          end
        end
      end

      if (job_kind == JOB_RESET) begin
        ring_reset_edges.push_back(sample_edge);
        ring_rst_n = 1'b1;
        overrun = 0;
        overrun_known = 1;
        last_update_edge = -1000;
      end
      job_out_op = out_op;
      job_out_data = out_data;
      job_pending = 0;
    end
  end

  task automatic ring_job(input ring_job_t kind, input int count, input logic [1:0] op, input logic [31:0] data,
                          input ring_expect_t how);
    job_kind = kind;
    job_count = count;
    job_op = op;
    job_data = data;
    job_how = how;
    job_pending = 1;
    wait (!job_pending);
  endtask

  task automatic ring_sync();
    ring_job(JOB_SYNC, 0, RING_NOP, 32'h0, RING_AUTO);
  endtask

  // NOP and SHIFT pass unchanged, one register late
  task automatic ring_pass(input int cycles);
    ring_job(JOB_PASS, cycles, RING_NOP, 32'h0, RING_AUTO);
  endtask

  task automatic ring_idle(input int cycles);
    ring_job(JOB_IDLE, cycles, RING_NOP, 32'h0, RING_AUTO);
  endtask

  task automatic ring_forwarding();
    ring_job(JOB_FORWARD, 0, RING_NOP, 32'h0, RING_AUTO);
  endtask

  task automatic ring_reset(input int cycles);
    ring_job(JOB_RESET, cycles, RING_NOP, 32'h0, RING_AUTO);
  endtask

  task automatic ring_step(input logic [1:0] op, input logic [31:0] data, output logic [1:0] out_op,
                           output logic [31:0] out_data);
    ring_job(JOB_RAW, 1, op, data, RING_AUTO);
    out_op = job_out_op;
    out_data = job_out_data;
  endtask

  task automatic ring_target(input logic [1:0] op, input logic [31:0] data, input ring_expect_t how,
                             output logic [31:0] out_data);
    ring_job(JOB_TARGET, 1, op, data, how);
    out_data = job_out_data;
  endtask

  task automatic ring_capture(input ring_expect_t how);
    ring_job(JOB_TARGET, 1, RING_CAPTURE, {8'h0, 24'($urandom)}, how);
  endtask

  task automatic ring_update(input int scale, input logic [7:0] clear, input bit clear_overrun,
                             input ring_expect_t how);
    ring_job(JOB_TARGET, 1, RING_UPDATE, update_word(scale, clear, clear_overrun), how);
  endtask

  // CAPTUREs in the first ring cycles after power-up, before the core has sent a status word.
  // Each is refused or served with zeros, since the core has no flag and scale 0. The core's
  // status word register has no reset, so a ring side that copied it outside the handshake would
  // answer with its power-up contents here. A refusal sets ring_overrun, which a later answer shows.
  task automatic power_up_captures(input int cycles);
    logic [1:0] out_op;
    logic [31:0] out_data;
    for (int i = 1; i <= cycles; i++) begin
      ring_step(RING_CAPTURE, {8'h0, 24'($urandom)}, out_op, out_data);
      checks++;
      if (out_op === RING_SHIFT && out_data === 32'h0) begin
        if (!overrun)
          overrun_known = 0;
      end
      else if (out_op === RING_SHIFT && out_data === 32'h100 && (overrun || !overrun_known)) begin
        overrun = 1;
        overrun_known = 1;
      end
      else
        fail($sformatf("CAPTURE in ring cycle %0d after power-up: expected out 1/00000000%s actual %0d/%08h",
                       i, overrun || !overrun_known ? " or 1/00000100" : "", out_op, out_data));
    end
  endtask

  // Both resets from the start, then the ring passes data at once
  task automatic start_up();
    ring_rst_n = 1'b0;
    ring_in_op = RING_NOP;
    ring_in_data = 32'h0;
    mode = DRIVE_MODEL;
    reset_left = 4;
    ring_reset(2);
    power_up_captures(3);
    ring_forwarding();
    ring_pass(8);
  endtask

  // Ring cycles of the refusal around the core resets from reset_spans[first] on. A CAPTURE or
  // UPDATE aimed at the slice is refused from the third ring cycle after the first fall through
  // the 12th after the last rise, and served again by ready_edge at the latest, which a ring
  // reset during the refusal can move. An end that depends on a reset still to come or in
  // progress is left open.
  task automatic reset_window(input int first, output int first_seen, output int last_refused,
                              output int ready_edge);
    int fall_edge;
    int rise_edge;
    int bound;
    first_seen = 1 << 30;
    last_refused = 1 << 30;
    ready_edge = 1 << 30;
    if (reset_spans.size() <= first)
      return;
    first_seen = ring_edge_after(reset_spans[first].fall) + 3;
    if (reset_left > 0 || reset_wave.size() > 0 || reset_spans[reset_spans.size() - 1].rise < 0.0)
      return;
    ready_edge = 0;
    for (int i = first; i < reset_spans.size(); i++) begin
      fall_edge = ring_edge_after(reset_spans[i].fall);
      rise_edge = ring_edge_after(reset_spans[i].rise);
      if (i > first && fall_edge + 3 > last_refused + 1)
        bench_error("core resets too far apart for one refusal window");
      last_refused = rise_edge + 12;

      // served again 16 ring cycles after a short reset falls, 14 after a long one rises
      bound = fall_edge + 16 > rise_edge + 14 ? fall_edge + 16 : rise_edge + 14;
      // A reset that may meet the ring side still acknowledging the one before is indicated
      // only once that acknowledgement has fallen, which costs it two more ring cycles
      if (i > first && fall_edge < ready_edge && fall_edge + 18 > bound)
        bound = fall_edge + 18;
      if (bound > ready_edge)
        ready_edge = bound;
    end

    // A ring reset clears the acknowledgement, so one that comes before the indication is
    // released delays the release. We take every ring reset from the first fall on as such.
    foreach (ring_reset_edges[i])
      if (ring_reset_edges[i] >= ring_edge_after(reset_spans[first].fall) && ring_reset_edges[i] < ready_edge
          && ring_reset_edges[i] + 16 > ready_edge)
        ready_edge = ring_reset_edges[i] + 16;
  endtask

  // Time from t to the next ring edge
  function automatic real ring_lead(input real t);
    return RING_FIRST_EDGE + (ring_edge_after(t) - 1) * RING_PERIOD - t;
  endfunction

  // A CAPTURE aimed at the slice in every ring cycle from the next one, around the core resets
  // from reset_spans[first] on. Before the refusal window it may be served, with the status held
  // from before the resets. With to_service the CAPTUREs go on after the window until one is
  // served, by ready_edge at the latest. ring_overrun is set beforehand, so that no answer is
  // all zeros like a refusal. With quiet, NOPs stand in for every CAPTURE before ready_edge, so
  // that the CAPTURE there shows ring_overrun as the refusals before the call left it.
  task automatic captures_through_resets(input int first, input logic [31:0] held, input bit to_service,
                                         input bit quiet);
    int first_seen;
    int last_refused;
    int ready_edge;
    int next_edge;
    int served_edge;
    logic [1:0] out_op;
    logic [31:0] out_data;
    served_edge = -1;
    if (!overrun || !overrun_known)
      bench_error("refusals of a core reset checked while ring_overrun is clear");
    forever begin
      ring_sync();
      next_edge = ring_edge_after($realtime);
      reset_window(first, first_seen, last_refused, ready_edge);
      if (!to_service && next_edge > last_refused)
        break;

      if (next_edge >= first_seen && next_edge <= last_refused && !quiet)
        ring_target(RING_CAPTURE, {8'h0, 24'($urandom)}, RING_REFUSED, out_data);
      else if (quiet && next_edge < ready_edge)
        ring_idle(1);
      else begin
        ring_step(RING_CAPTURE, {8'h0, 24'($urandom)}, out_op, out_data);
        checks++;
        if (out_op !== RING_SHIFT)
          fail($sformatf("ring edge %0d CAPTURE near a core reset: expected out op 1 actual %0d", sample_edge,
                         out_op));
        else if (out_data !== 32'h0 && next_edge < first_seen) begin
          if (out_data !== held)
            fail($sformatf("ring edge %0d CAPTURE as the core reset starts: expected out 1/00000000 or 1/%08h actual 1/%08h",
                           sample_edge, held, out_data));
        end
        else if (out_data !== 32'h0) begin
          check_status(out_data, sample_time, "first CAPTURE served after the core reset");
          served_edge = next_edge;
          break;
        end
        else if (next_edge >= ready_edge) begin
          fail($sformatf("ring edge %0d CAPTURE after the core reset: expected a status word with ring_overrun 1 by now, actual 1/00000000",
                         sample_edge));
          break;
        end
      end
    end
    $display("%s: core resets from ring cycle %0d to %0d, refused %0d to %0d, served again in %0d (at the latest %0d)",
             run_name, ring_edge_after(reset_spans[first].fall), ring_edge_after(reset_spans[reset_spans.size() - 1].rise),
             first_seen, last_refused, served_edge, to_service ? ready_edge : -1);
  endtask

  // Core reset in mid-traffic, with a CAPTURE in every ring cycle in which the ring side
  // must refuse it and one UPDATE among them. With early_update, an UPDATE also arrives in the
  // ring cycle in which rst_n falls. It may be refused or forwarded, but never applied.
  task automatic core_reset_with_refusals(input int cycles, input bit early_update);
    int first;
    int first_seen;
    int last_refused;
    int ready_edge;
    int next_edge;
    logic [31:0] out_data;
    bit update_sent;
    first = reset_spans.size();
    if (early_update)
      ring_sync();
    reset_left = cycles;
    if (early_update)
      ring_update(31, 8'hff, 0, RING_NOT_APPLIED);
    wait (reset_left == 0);
    update_sent = 0;
    forever begin
      ring_sync();
      next_edge = ring_edge_after($realtime);
      reset_window(first, first_seen, last_refused, ready_edge);
      if (next_edge >= ready_edge)
        break;
      if (next_edge >= first_seen && next_edge <= last_refused) begin
        if (!update_sent && next_edge == first_seen + 2) begin
          ring_update(11, 8'hff, 1, RING_REFUSED);
          update_sent = 1;
        end
        else
          ring_target(RING_CAPTURE, {8'h0, 24'($urandom)}, RING_REFUSED, out_data);
      end
      else
        ring_pass(1);
    end
    if (!update_sent)
      bench_error("core reset window too short for the refusal checks");
  endtask

  // Ring reset in ring cycle N inside a long core reset that began in N-6, and an UPDATE to
  // scale 21 in N+1 to N+3, in the one given by update_after or in all three. The ring reset
  // must not end the refusal, so each UPDATE is refused and sets ring_overrun, and the scale
  // reads 0 once the slice serves again. Alone, the UPDATE is followed by NOPs up to that
  // CAPTURE, so that ring_overrun there is its own.
  task automatic ring_reset_in_core_reset(input int update_after);
    int first;
    int reset_edge;
    logic [31:0] out_data;
    first = reset_spans.size();
    ring_sync();
    reset_edge = ring_edge_after($realtime) + 6;
    reset_left = 360;
    ring_idle(6);
    if (ring_edge_after(reset_spans[first].fall) != reset_edge - 6)
      bench_error("core reset of the ring reset check fell outside its ring cycle");
    ring_reset(1);

    for (int after = 1; after <= 3; after++)
      if (update_after == 0 || update_after == after)
        ring_target(RING_UPDATE, 32'h0015_4000, RING_REFUSED, out_data);
      else
        ring_idle(1);
    captures_through_resets(first, 32'h0, 1, update_after != 0);
  endtask

  // One-cycle core reset sampled by the first clk edge at least position * 1.25 ns into ring
  // cycle F, a ring reset in F+1 and an UPDATE to scale 21 in F+3, which must be refused and
  // never applied. The slice must serve again by the 16th ring cycle after the ring reset. The
  // scale is 3 before and must read 0 afterwards.
  task automatic short_reset_then_ring_reset(input int position);
    int first;
    int reset_edge;
    real edge_before;
    real sample_edge_at;
    logic [31:0] out_data;
    ring_update(3, 8'h00, 0, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);

    // clk edge that samples rst_n, in ring cycle F
    first = reset_spans.size();
    ring_sync();
    reset_edge = ring_edge_after($realtime) + 1;
    edge_before = RING_FIRST_EDGE + (reset_edge - 2) * RING_PERIOD;
    sample_edge_at = clock_edge + period * ($floor((edge_before + position * 1.25 - clock_edge) / period) + 1);
    if (ring_edge_after(sample_edge_at) != reset_edge)
      bench_error("one-cycle core reset sampled outside its ring cycle");
    reset_at = sample_edge_at - period;
    reset_wave.push_back(1'b0);

    ring_idle(2);
    if (reset_spans[first].fall < sample_edge_at - 0.75 * period - 0.002
        || reset_spans[first].fall > sample_edge_at - 0.75 * period + 0.002)
      bench_error($sformatf("one-cycle core reset fell at %0.3f ns, planned for %0.3f ns", reset_spans[first].fall,
                            sample_edge_at - 0.75 * period));
    $display("%s: one-cycle core reset sampled %0.3f ns into ring cycle %0d", run_name, sample_edge_at - edge_before,
             reset_edge);
    ring_reset(1);
    ring_idle(1);
    ring_target(RING_UPDATE, 32'h0015_4000, RING_REFUSED, out_data);
    captures_through_resets(first, 32'h0, 1, 0);
    ring_sync();
    ring_pass(reset_edge + 32 - ring_edge_after($realtime));
    ring_capture(RING_AUTO);
  endtask

  // Burst of short core resets, low for lengths[i] clk cycles with gaps[i] high cycles between,
  // and a CAPTURE aimed at the slice in every ring cycle from the first fall until the slice
  // serves again. With lead 0 or more, rst_n first falls that many ns before a ring edge.
  // Scale, flags and ring_overrun are set before, so that the CAPTURE afterwards shows the
  // resets' clears.
  task automatic core_reset_burst(input int lengths[$], input int gaps[$], input real lead, input int scale);
    int first;
    int next_edge;
    real fall_at;
    real error;
    real best;
    logic [31:0] held;

    // state for the resets to clear
    ring_update(scale, 8'hff, 0, RING_AUTO);
    ring_capture(RING_AUTO);
    ring_pass(1);
    core_fma_flags();
    core_settle();
    ring_pass(12);
    ring_target(RING_CAPTURE, {8'h0, 24'($urandom)}, RING_AUTO, held);

    // first fall on a drive of the core driver
    first = reset_spans.size();
    ring_sync();
    next_edge = ring_edge_after($realtime);
    fall_at = clock_edge + 2.25 * period;
    if (lead >= 0.0) begin
      // the phases of clk and ring_clk repeat every 800 clk cycles, on a 12.5 ps grid
      best = 1.0e9;
      for (int k = 0; k < 800; k++) begin
        error = ring_lead(clock_edge + (2.25 + k) * period) - lead;
        error = error < 0.0 ? -error : error;
        if (error < best - 0.0001) begin
          best = error;
          fall_at = clock_edge + (2.25 + k) * period;
        end
      end
      if (best > 0.007)
        bench_error($sformatf("no drive of rst_n within 7 ps of %0.3f ns before a ring edge", lead));
    end
    else
      fall_at += $urandom_range(8, 0) * period;
    reset_at = fall_at - period / 2.0;
    foreach (lengths[i]) begin
      repeat (lengths[i])
        reset_wave.push_back(1'b0);
      if (i < gaps.size())
        repeat (gaps[i])
          reset_wave.push_back(1'b1);
    end

    ring_pass(ring_edge_after(fall_at) - next_edge);
    captures_through_resets(first, held, 1, 0);
    if (reset_spans[first].fall < fall_at - 0.002 || reset_spans[first].fall > fall_at + 0.002)
      bench_error($sformatf("core reset burst fell at %0.3f ns, planned for %0.3f ns", reset_spans[first].fall,
                            fall_at));
  endtask

  // Runs
  task automatic run_ring();
    watchdog_ns = 20000.0;
    start_up();
    ring_pass(10);
    check_bench_arithmetic();

    // exact CAPTURE 12 ring cycles after an UPDATE
    ring_update(0, 8'hff, 1, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);

    // flags of a known FMA, read by two CAPTUREs in a row
    core_fma_flags();
    core_settle();
    ring_pass(12);
    ring_capture(RING_AUTO);
    ring_capture(RING_AUTO);

    // flags raised after an UPDATE has cleared them stay set, here while the UPDATE's request is
    // still held, about 25 ns after the accepting edge
    ring_update(0, 8'hff, 0, RING_AUTO);
    ring_pass(1);
    core_idle(5);
    core_fma_flags();
    core_settle();
    ring_pass(14);
    ring_capture(RING_AUTO);

    // converts at scale 0, then at scale 5
    core_convert_set();
    ring_pass(12);
    ring_update(5, 8'h02, 0, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);
    core_convert_set();

    // scale change under traffic
    traffic_core = 1;
    ring_pass(4);
    ring_update(3, 8'h00, 0, RING_AUTO);
    ring_pass(14);
    ring_capture(RING_AUTO);
    ring_pass(3);
    traffic_core = 0;
    core_settle();

    // CAPTURE at 11 is refused, at 12 exact
    ring_update(6, 8'hff, 0, RING_AUTO);
    ring_pass(10);
    ring_capture(RING_AUTO);
    ring_capture(RING_AUTO);
    core_convert_set();

    // refused UPDATE, then clearing ring_overrun
    ring_pass(12);
    ring_update(7, 8'h00, 0, RING_AUTO);
    ring_pass(5);
    ring_update(9, 8'hff, 1, RING_AUTO);
    ring_pass(17);
    ring_capture(RING_AUTO);
    core_convert_set();
    ring_update(7, 8'hff, 1, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);
    ring_pass(2);
    finish_run();
  endtask

  task automatic run_ring_reset();
    logic [31:0] out_data;
    logic [1:0] first_op;
    logic [31:0] first_data;
    int captured_scale;
    int scale_before;
    real cut_update;
    watchdog_ns = 60000.0;
    start_up();
    ring_pass(10);
    ring_update(2, 8'hff, 1, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);
    core_fma_flags();
    core_settle();

    // set ring_overrun with a refused CAPTURE, under traffic
    traffic_core = 1;
    traffic_dma = 1;
    ring_pass(12);
    ring_update(2, 8'h00, 0, RING_AUTO);
    ring_pass(4);
    ring_capture(RING_AUTO);
    ring_pass(12);
    ring_capture(RING_AUTO);
    ring_pass(3);

    // ring reset alone, then an UPDATE in the first ring cycle after it
    ring_reset(3);
    ring_update(6, 8'h02, 0, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);
    ring_pass(8);

    // ring reset with an UPDATE in flight, 3 ring cycles after it and in the next ring cycle:
    // applied whole or not at all
    for (int gap = 3; gap >= 0; gap -= 3) begin
      scale_before = scale_new;
      ring_update(gap == 3 ? 1 : 4, 8'h08, 0, RING_AUTO);
      cut_update = sample_time;
      clears[clears.size() - 1].uncertain = 1;
      scale_sure = 1.0e12;
      ring_pass(gap);
      ring_reset(2);
      ring_pass(12);
      ring_target(RING_CAPTURE, {8'h0, 24'($urandom)}, RING_AUTO, out_data);
      captured_scale = int'(out_data[20:16]);
      if (captured_scale == scale_new) begin
        clears[clears.size() - 1].uncertain = 0;
        scale_sure = cut_update + GUARD_NS;
      end
      else begin
        clears[clears.size() - 1].mask = 8'h0;
        scale_old = scale_before;
        scale_new = scale_before;
      end
      check_status(out_data, sample_time, "CAPTURE after the UPDATE was cut by a ring reset");
      ring_pass(12);
      ring_capture(RING_AUTO);
    end
    traffic_core = 0;
    traffic_dma = 0;
    core_settle();
    ring_pass(12);
    ring_capture(RING_AUTO);

    // One to four UPDATEs ahead of a ring reset. The last clears nothing and flags are raised
    // after it, so a reset that applied or lost a word would show in the scale or the flags.
    for (int updates = 1; updates <= 4; updates++) begin
      for (int k = 0; k < updates; k++) begin
        ring_update(10 + 4 * updates + k, k == updates - 1 ? 8'h00 : 8'hff, k == 0, RING_AUTO);
        ring_pass(11);
      end
      core_fma_flags();
      core_settle();
      ring_reset(updates % 2 + 1);
      ring_pass(12);
      ring_capture(RING_AUTO);
      core_convert_set();
    end

    // A ring reset clears the ring side's copy of the status, and the core's status needs two
    // ring edges to cross again, so a CAPTURE in the first ring cycle after the reset reads 0
    core_fma_flags();
    core_settle();
    ring_pass(12);
    ring_capture(RING_AUTO);
    ring_reset(2);
    ring_step(RING_CAPTURE, {8'h0, 24'($urandom)}, first_op, first_data);
    if (first_op !== RING_SHIFT || first_data !== 32'h0)
      fail($sformatf("CAPTURE in the first ring cycle after a ring reset: expected out 1/00000000 actual %0d/%08h",
                     first_op, first_data));
    ring_pass(12);
    ring_capture(RING_AUTO);

    // ring reset while the core is in reset
    for (int after = 0; after <= 3; after++)
      ring_reset_in_core_reset(after);
    for (int position = 0; position < 8; position++)
      short_reset_then_ring_reset(position);
    finish_run();
  endtask

  task automatic run_core_reset();
    int lengths[$];
    int gaps[$];
    watchdog_ns = 30000.0;
    start_up();
    ring_pass(10);
    ring_update(3, 8'hff, 1, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);
    core_fma_flags();
    core_settle();
    ring_pass(12);
    ring_capture(RING_AUTO);

    // one-cycle core reset under traffic, 3 ring cycles after an UPDATE that it must cancel
    traffic_core = 1;
    traffic_dma = 1;
    ring_pass(6);
    ring_update(7, 8'h00, 0, RING_AUTO);
    ring_pass(3);
    core_reset_with_refusals(1, 0);
    ring_capture(RING_AUTO);
    ring_update(4, 8'hff, 1, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);
    ring_pass(6);

    // longer core reset under traffic, with flags set before it
    traffic_core = 0;
    traffic_dma = 0;
    core_fma_flags();
    core_settle();
    traffic_core = 1;
    traffic_dma = 1;
    ring_pass(2);
    core_reset_with_refusals(5, 1);
    ring_capture(RING_AUTO);
    ring_pass(4);

    // One-cycle core reset under traffic. The UPDATE in the ring cycle in which rst_n falls
    // reaches the core after its reset has ended, while the reset indication still blocks it.
    core_reset_with_refusals(1, 1);
    ring_capture(RING_AUTO);
    ring_pass(4);
    traffic_core = 0;
    traffic_dma = 0;
    core_settle();
    ring_update(0, 8'h00, 1, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);

    // Three short resets, the second and third while the ring side still acknowledges the one
    // before, placed twice. First, the clk edges that sample rst_n stand as if rst_n changed on
    // a clk edge 4.130 ns before a ring edge. The bench drives rst_n a quarter period after the
    // clk edge, so it falls 3.839 ns before. Second, rst_n itself falls 4.130 ns before.
    lengths = {3, 1, 3};
    gaps = {12, 11};
    core_reset_burst(lengths, gaps, 4.130 - period / 4.0, 9);
    core_reset_burst(lengths, gaps, 4.130, 9);

    // A one-cycle reset 16 to 46 clk cycles after another, which reaches the core after it has
    // released the first indication and before the acknowledgement has fallen, so it must wait
    for (int gap = 16; gap <= 46; gap += 5) begin
      lengths = {1, 1};
      gaps = {gap};
      core_reset_burst(lengths, gaps, -1.0, $urandom_range(31, 1));
    end

    // random bursts of one- to three-cycle resets 5 to 25 ns apart
    for (int burst = 0; burst < 8; burst++) begin
      lengths = {};
      gaps = {};
      repeat ($urandom_range(4, 2))
        lengths.push_back($urandom_range(3, 1));
      repeat (lengths.size() - 1)
        gaps.push_back($urandom_range(21, 5));
      core_reset_burst(lengths, gaps, -1.0, $urandom_range(31, 1));
    end
    finish_run();
  endtask

  task automatic check_readout();
    int groups;
    int differ;
    groups = (case_responses.size() - readout_first) / readout_size;
    if (groups < 2 || readout_first + groups * readout_size != case_responses.size())
      bench_error($sformatf("%0d DMA responses, not %0d plus whole groups of %0d", case_responses.size(),
                            readout_first, readout_size));
    for (int g = 1; g < groups && !finished; g++) begin
      differ = 0;
      for (int i = 0; i < readout_size; i++) begin
        checks++;
        if (case_responses[readout_first + g * readout_size + i] !== case_responses[readout_first + i]) begin
          differ++;
          fail($sformatf("readout group %0d word %0d expected %016h (group 0) actual %016h", g, i,
                         case_responses[readout_first + i], case_responses[readout_first + g * readout_size + i]));
        end
      end
      if (differ == 0)
        $display("readout group %0d: %0d words equal to group 0", g, readout_size);
    end
  endtask

  task automatic run_case(input string name);
    string stim_path;
    string expect_path;
    int lines;
    string line;
    bit found;
    logic [31:0] out_data;
    logic [1:0] out_op;
    int least;
    int wait_edges;

    case_name = name;
    stim_path = {"tests/cases/", name, ".stim"};
    expect_path = {"tests/cases/", name, ".expect"};

    // size the watchdog from the stimulus length
    stim_file = $fopen(stim_path, "r");
    if (stim_file == 0)
      bench_error({"cannot open ", stim_path});
    lines = 0;
    forever begin
      read_line(stim_file, line, found);
      if (!found)
        break;
      if (line[0] != "#")
        lines++;
    end
    $fclose(stim_file);
    watchdog_ns = 5000.0 + 2.0 * lines * period;

    stim_file = $fopen(stim_path, "r");
    expect_file = $fopen(expect_path, "r");
    if (stim_file == 0 || expect_file == 0)
      bench_error({"cannot open ", stim_path, " or ", expect_path});
    read_header(1);
    read_header(0);

    // configuration before cycle 0
    start_up();
    ring_pass(10);
    ring_update(case_scale, 8'hff, 1, RING_AUTO);
    ring_pass(11);
    ring_capture(RING_AUTO);
    ring_pass(4);

    // A core reset also returns the scale to 0, so only a case at scale 0 gets a reset right
    // before cycle 0. rst_n rises RESET_LATENCY + 1 cycles ahead of it, so that the core leaves
    // its reset with one idle cycle to spare, as the cases expect dma_req_ready at cycle 0. Any
    // other case starts from the start-up reset, with no op issued since.
    wait (directed.size() == 0);
    @(posedge clk);
    case_reset_left = case_scale == 0 ? CASE_RESET_CYCLES + RESET_LATENCY + 1 : 0;
    case_line = 0;
    mode = DRIVE_CASE;

    // Status read in mid-case. The case keeps flags, resets and ring operations away from
    // each CAPTURE, so the answer is exact if it comes within CAPTURE_WINDOW cycles.
    foreach (capture_lines[k]) begin
      wait (case_line >= capture_lines[k] || case_done);
      if (case_done)
        bench_error($sformatf("CAPTURE planned in cycle %0d, after the case", capture_lines[k]));
      ring_sync();
      ring_step(RING_CAPTURE, {8'h0, 24'($urandom)}, out_op, out_data);
      if (case_line > capture_lines[k] + CAPTURE_WINDOW)
        bench_error($sformatf("CAPTURE planned in cycle %0d came in cycle %0d", capture_lines[k], case_line));
      checks++;
      if (out_op !== RING_SHIFT || out_data[7:0] !== capture_flags[k] || out_data[8] !== 1'b0)
        fail($sformatf("cycle %0d field status expected flags %02h and ring_overrun 0, actual word %08h (op %0d)",
                       capture_lines[k], capture_flags[k], out_data, out_op));
      else
        $display("cycle %0d: status flags %02h as expected", capture_lines[k], out_data[7:0]);
    end
    wait (case_done);
    $fclose(stim_file);
    $fclose(expect_file);
    if (case_line != lines)
      bench_error($sformatf("played %0d of %0d stimulus lines", case_line, lines));

    // final flags, at least 12 ring cycles after the case and 16 after its last reset
    ring_sync();
    wait_edges = 13;
    while (ring_edge_after(case_last_low) + 16 > ring_edge_after($realtime) + wait_edges - 1)
      wait_edges++;
    ring_pass(wait_edges);
    if (case_has_flags) begin
      ring_step(RING_CAPTURE, {8'h0, 24'($urandom)}, out_op, out_data);
      if (out_op !== RING_SHIFT || out_data[7:0] !== case_flags)
        fail($sformatf("end of case field status[7:0] expected %02h actual %02h (ring out op %0d)",
                       case_flags, out_data[7:0], out_op));
      if (out_data[8] !== 1'b0 || out_data[20:16] !== 5'(case_had_reset ? 0 : case_scale))
        fail($sformatf("end of case field status expected ring_overrun 0 and scale %0d, actual word %08h",
                       case_had_reset ? 0 : case_scale, out_data));
    end

    // Groups of DMA read responses that must be equal, such as the registers read out after
    // each run of one program
    if (case_has_readout)
      check_readout();

    // rate figure, from the bundles driven in the steady window
    if (case_has_steady && fails == 0) begin
      least = slot_count[0];
      foreach (slot_count[i])
        if (slot_count[i] < least)
          least = slot_count[i];
      $display("steady window %0d..%0d: FMA %0d add %0d convert %0d load %0d store %0d", steady_from,
               steady_to, slot_count[0], slot_count[1], slot_count[2], slot_count[3], slot_count[4]);
      $display("FIGURE slot_rate_permille %0d", (least * 1000) / (steady_to - steady_from));
    end
    finish_run();
  endtask

  initial begin : main
    string test;
    string name;
    ring_rst_n = 1'b0;
    ring_in_op = RING_NOP;
    ring_in_data = 32'h0;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      $display("BENCH FAIL: no +period_ns");
      $finish;
    end
    if (!$value$plusargs("test=%s", test))
      test = "";
    if ($value$plusargs("case=%s", name)) begin
      run_name = {"case ", name};
      run_case(name);
    end
    else if (test == "ring") begin
      run_name = test;
      run_ring();
    end
    else if (test == "ring_reset") begin
      run_name = test;
      run_ring_reset();
    end
    else if (test == "core_reset") begin
      run_name = test;
      run_core_reset();
    end
    else begin
      $display("BENCH FAIL: no known +test or +case");
      $finish;
    end
  end

endmodule
