# No unit flag of an op issued before a core reset reaches the status after it, run from the repository root

# Kit cells: the SRAM as a black box, the clock gate as its latch
read_verilog -lib <<EOT
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule
EOT
read_verilog <<EOT
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOT

read_slang rtl/veu_slice.sv formal/reset_flag_check.sv -y rtl --libext .sv --top veu_slice --blackboxed-module veu_ring
hierarchy -top veu_slice
proc
flatten
chformal -lower
memory
opt -fast
formalff -declockgate
splitcells

# The raw flags of the three units are cut and left free, which keeps the arithmetic out of the
# model. A free flag can only make the proof fail.
expose -input w:lane*.fma_flags_raw w:lane*.add_flags_raw w:lane*.cvt.flags
opt_clean

prove:
select -set cone t:$assert %ci*
sat -tempinduct -prove-asserts -maxsteps 12 -verify -show-inputs @cone
