// One lane bank of the register file: 16 registers of 32 bits, each behind its own clock gate

module veu_regfile_bank (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [4:0][15:0]  write_select,
  input  logic [4:0][31:0]  write_data,
  output logic [15:0][31:0] registers
);

  for (genvar r = 0; r < 16; r++) begin : entry
    logic        write;
    logic [31:0] data;
    logic        entry_clk;
    logic [31:0] entry_q;

    // At most one port writes a register in a cycle
    always_comb begin
      write = 1'b0;
      data = 32'd0;
      for (int w = 0; w < 5; w++) begin
        write = write | write_select[w][r];
        data = data | (write_data[w] & {32{write_select[w][r]}});
      end
    end

    veu_clock_gate gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // No reset here. The scoreboard selects no register that has not been written since reset,
    // and the empty select reads 0.
    always_ff @(posedge entry_clk) begin
      entry_q <= data;
    end

    assign registers[r] = entry_q;
  end

endmodule
