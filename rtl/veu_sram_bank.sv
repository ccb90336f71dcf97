// One 256 x 64 bank of the slice memory

module veu_sram_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 memory (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
