// Load/store port into the four SRAM banks, shared with the DMA queue.
// The R stage decodes the bundle's load and store banks, drops a store that meets the load
// on one bank, and registers every bank's inputs together with a DMA grant for a free bank.
// The banks are accessed at the end of the next cycle, and the cycle after that the read
// words go to the load result through a registered one-hot select and to the DMA response.

module veu_lsu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        r_ld_valid,
  input  logic [9:0]  r_ld_addr,
  input  logic        r_st_valid,
  input  logic [9:0]  r_st_addr,
  input  logic [63:0] st_data,
  output logic [63:0] ld_data,
  output logic        bank_conflict,
  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  input  logic        dma_req_write,
  input  logic [9:0]  dma_req_addr,
  input  logic [63:0] dma_req_wdata,
  output logic        dma_rsp_valid,
  output logic [63:0] dma_rsp_rdata
);

  logic [3:0]  load_bank;
  logic [3:0]  store_bank;
  logic [3:0]  bank_busy;
  logic        conflict;
  logic        grant_write;
  logic [3:0]  grant_bank;
  logic [7:0]  grant_row;
  logic [63:0] access_wdata;
  logic [3:0]  access_enable;
  logic [3:0]  access_write;
  logic [3:0]  access_dma;
  logic [7:0]  access_row [4];
  logic [63:0] write_data [4];
  logic [63:0] read_data  [4];
  logic [3:0]  load_read;
  logic [3:0]  dma_read;
  logic        dma_access;
  logic [63:0] dma_read_word;
  logic        response_clk;

  // R-stage bank decode
  assign load_bank = {3'b000, r_ld_valid} << r_ld_addr[9:8];
  assign store_bank = {3'b000, r_st_valid} << r_st_addr[9:8];

  assign conflict = |(load_bank & store_bank);
  assign bank_busy = load_bank | store_bank;

  always_ff @(posedge clk) begin
    bank_conflict <= rst_n & conflict;
  end

  // DMA queue
  veu_dma_queue dma_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_valid    (dma_req_valid),
    .req_ready    (dma_req_ready),
    .req_write    (dma_req_write),
    .req_addr     (dma_req_addr),
    .req_wdata    (dma_req_wdata),
    .bank_busy    (bank_busy),
    .grant_write  (grant_write),
    .grant_bank   (grant_bank),
    .grant_row    (grant_row),
    .access_wdata (access_wdata)
  );

  // SRAM input registers
  for (genvar b = 0; b < 4; b++) begin : bank
    logic store_here;

    assign store_here = store_bank[b] & ~conflict;

    always_ff @(posedge clk) begin
      access_enable[b] <= rst_n & (load_bank[b] | store_here | grant_bank[b]);
      access_write[b] <= rst_n & (store_here | (grant_bank[b] & grant_write));
      access_dma[b] <= rst_n & grant_bank[b];
      access_row[b] <= ({8{load_bank[b]}} & r_ld_addr[7:0])
                     | ({8{store_here}} & r_st_addr[7:0])
                     | ({8{grant_bank[b]}} & grant_row);
    end

    assign write_data[b] = access_dma[b] ? access_wdata : st_data;

    veu_sram_bank sram (
      .clk          (clk),
      .enable       (access_enable[b]),
      .write_enable (access_write[b]),
      .row          (access_row[b]),
      .write_data   (write_data[b]),
      .read_data    (read_data[b])
    );
  end

  // read selects
  always_ff @(posedge clk) begin
    load_read <= {4{rst_n}} & access_enable & ~access_write & ~access_dma;
    dma_read <= {4{rst_n}} & access_dma & ~access_write;
    dma_access <= rst_n & |access_dma;
  end

  // Select only banks read in the last access, because a bank left idle reads as unknown.
  always_comb begin
    ld_data = '0;
    dma_read_word = '0;
    for (int b = 0; b < 4; b++) begin
      ld_data = ld_data | ({64{load_read[b]}} & read_data[b]);
      dma_read_word = dma_read_word | ({64{dma_read[b]}} & read_data[b]);
    end
  end

  // DMA response
  always_ff @(posedge clk) begin
    dma_rsp_valid <= rst_n & dma_access;
  end

  veu_clock_gate response_gate (
    .clk         (clk),
    .enable      (dma_access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    dma_rsp_rdata <= dma_read_word;
  end

endmodule
