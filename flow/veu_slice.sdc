# veu_slice constraints, in ps and fF

# Mode and corner come from sign-off (SIGNOFF_MODE, SIGNOFF_ROLE) or from our
# own flow. The flow runs mode "flow", in which scan_en is left free so that
# shift paths get hold repair, and loads the slow and fast corners together.
proc veu_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set mode [veu_setting SIGNOFF_MODE flow]
set role [veu_setting SIGNOFF_ROLE both]
if {$mode ni {func shift flow}} { error "veu_slice.sdc: unknown mode $mode" }
if {$role ni {slow typical fast both}} { error "veu_slice.sdc: unknown corner role $role" }

source /opt/signoff/sdc.tcl

# clk
set core_period [expr {$mode eq "shift" ? 10000.0 : 1162.5}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode select
# Functional mode: scan muxes select D, and clock gates follow their enables.
# In shift mode scan_en is left free, so that its own paths are timed too.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan ports by chain clock
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 8} {incr i} {
  lappend core_scan_in [get_ports "scan_in\[$i\]"]
  lappend core_scan_out [get_ports "scan_out\[$i\]"]
}
set ring_scan_in [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]
set scan_enable [get_ports scan_en]

set top_inputs [get_ports {bnd_* int_* rst_n}]
set bottom_inputs [get_ports {dma_req_valid dma_req_write dma_req_addr* dma_req_wdata* prm_in_*}]
set bottom_outputs [get_ports {dma_req_ready dma_rsp_* prm_out_*}]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports {ring_out_*}]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Top edge: bundle, interrupt, reset and scan
if {$mode eq "shift"} {
  set top_budget 4000
  set scan_budget 4000
} else {
  set top_budget 640
  set scan_budget 640
}
set_input_delay {*}$core -max $top_budget $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 [concat $core_scan_in $scan_enable]

# scan_en has 6 ns after its 4 ns input delay in shift. The flow's own mode
# runs the core cycle, so there the same 6 ns is written as a negative input
# delay.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max [expr {$core_period - (10000 - 4000)}] $scan_enable
} else {
  set_input_delay {*}$core -max $scan_budget $scan_enable
}
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $scan_budget $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max $scan_budget $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# Bottom edge: DMA and permute exchange
set bottom_budget [expr {$mode eq "shift" ? 4000 : 520}]
set_input_delay {*}$core -max $bottom_budget $bottom_inputs
set_input_delay {*}$core -min 0 $bottom_inputs
set_output_delay {*}$core -max $bottom_budget $bottom_outputs
set_output_delay {*}$core -min 0 $bottom_outputs

# Long edges: ring, and the ring reset from the top edge
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Crossings between clk and ring_clk
# Every signal between the two clocks passes a two-flop synchronizer or is
# held stable by a four-phase handshake, so we keep only a bound of one core
# period on its wire and logic, counted without clock latency.
set_max_delay 1162.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1162.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_rst_n also enters a clk-domain synchronizer. Its 5 ns outside delay
# counts in the arrival, so the bound on that crossing is the outside delay
# plus one core period.
set_max_delay [expr {5000 + 1162.5}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# In shift, scan_en, given against clk, also enables the ring chain, which
# the bound above would hold to one core period. The shift period bounds it
# there instead, and that crossing has no hold check, like the others.
if {$mode eq "shift"} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Bypass group: result chain and permute P1 registers to operand registers
set bypass_sources {}
set operand_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp {(^|[/.])(chain_|prm_p1_)} $name]} { lappend bypass_sources $register }
  if {[regexp {(^|[/.])operand_} $name]} { lappend operand_registers $register }
}
if {![llength $bypass_sources] || ![llength $operand_registers]} {
  error "veu_slice.sdc: bypass group found [llength $bypass_sources] chain or P1 registers and [llength $operand_registers] operand registers"
}
# A path group only, with no exception, so the loop is timed like any other
group_path -name bypass -from $bypass_sources -to $operand_registers

# Derates
# 5% on every cell and net for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view (0.7 V, 25 C). We scale it by the kit's
# own flop ratios, SS/TT late at the slow corner and FF/TT early at the fast
# corner, and by at least 10% the other way. With both corners in one
# session the flow takes the wider of each pair.
set sram [get_lib_cells */fakeram_256x64]
switch $role {
  slow    { set sram_late 1.45; set sram_early 0.90 }
  fast    { set sram_late 1.10; set sram_early 0.70 }
  typical { set sram_late 1.10; set sram_early 0.90 }
  both    { set sram_late 1.45; set sram_early 0.70 }
}
set_timing_derate -late $sram_late -cell_delay $sram
set_timing_derate -early $sram_early -cell_delay $sram
