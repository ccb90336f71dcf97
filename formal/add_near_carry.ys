# Near-path round-up of veu_add_lane never carries out, run from the repository root

# Kit clock gate as a black box
read_verilog -lib <<EOT
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
EOT
read_slang rtl/veu_add_lane.sv rtl/veu_clock_gate.sv --top veu_add_lane
hierarchy -top veu_add_lane
proc
flatten
opt_clean

# E1 to E2 register cut open
select -set load w:e2_small %ci1 t:$dff %i
select -assert-count 1 @load
expose -evert-dff -sep _ @load

# Only this cone is imported because the clock gate cell has no SAT model. A signal left out
# would be a free variable, which can only make the proof fail.
select -module veu_add_lane w:near_rounded w:e2_small_d %u %ci*

prove:
sat -prove near_rounded[24] 0 -set e2_small_q e2_small_d -verify -show-inputs
