// In-order DMA request queue of four slots addressed by one-hot head and tail pointers.
// The head is granted when its bank is free in the following access cycle, and it then
// leaves the queue. We keep the late rst_n input on the ready flop only and reset the
// pointers from a copy delayed by one cycle, so a request accepted in the first reset
// cycle enters the queue and is dropped at the next edge without being granted.

module veu_dma_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [63:0] req_wdata,
  input  logic [3:0]  bank_busy,
  output logic        grant_write,
  output logic [3:0]  grant_bank,
  output logic [7:0]  grant_row,
  output logic [63:0] access_wdata
);

  logic        queue_rst_n;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  occupied;
  logic [3:0]  occupied_next;
  logic        accept;
  logic        grant;
  logic        head_valid;
  logic [9:0]  head_addr;
  logic [3:0]  head_bank;
  logic [3:0]  previous_head;
  logic        entry_write [4];
  logic [9:0]  entry_addr  [4];
  logic [63:0] entry_wdata [4];

  // delayed reset
  always_ff @(posedge clk) begin
    queue_rst_n <= rst_n;
  end

  assign accept = req_valid & req_ready;

  // slots
  for (genvar s = 0; s < 4; s++) begin : slot
    logic        slot_clk;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [63:0] wdata_q;

    veu_clock_gate gate (
      .clk         (clk),
      .enable      (accept & tail[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
    end

    assign entry_write[s] = write_q;
    assign entry_addr[s] = addr_q;
    assign entry_wdata[s] = wdata_q;
  end

  // head entry
  always_comb begin
    head_valid = 1'b0;
    grant_write = 1'b0;
    head_addr = '0;
    for (int s = 0; s < 4; s++) begin
      head_valid = head_valid | (head[s] & occupied[s]);
      grant_write = grant_write | (head[s] & entry_write[s]);
      head_addr = head_addr | ({10{head[s]}} & entry_addr[s]);
    end
  end

  assign head_bank = 4'b0001 << head_addr[9:8];
  assign grant_row = head_addr[7:0];

  // grant
  // A grant in a cycle with rst_n low has no effect, because every flop it loads outside
  // the queue is cleared by rst_n and the queue itself is cleared at the next edge.
  assign grant = head_valid & queue_rst_n & ~|(head_bank & bank_busy);
  assign grant_bank = head_bank & {4{grant}};

  // occupancy and pointers
  always_comb begin
    if (!queue_rst_n) begin
      occupied_next = '0;
    end else begin
      occupied_next = (occupied | (tail & {4{accept}})) & ~(head & {4{grant}});
    end
  end

  always_ff @(posedge clk) begin
    occupied <= occupied_next;
    if (!queue_rst_n) begin
      head <= 4'b0001;
      tail <= 4'b0001;
    end else begin
      if (grant) begin
        head <= {head[2:0], head[3]};
      end
      if (accept) begin
        tail <= {tail[2:0], tail[3]};
      end
    end
  end

  // ready
  always_ff @(posedge clk) begin
    req_ready <= rst_n & ~&occupied_next;
  end

  // access write data
  // The slot granted in the previous cycle sits just behind the head, and it cannot be
  // rewritten before the end of the access cycle, so its data goes to the SRAM unstaged.
  assign previous_head = {head[0], head[3:1]};

  always_comb begin
    access_wdata = '0;
    for (int s = 0; s < 4; s++) begin
      access_wdata = access_wdata | ({64{previous_head[s]}} & entry_wdata[s]);
    end
  end

endmodule
