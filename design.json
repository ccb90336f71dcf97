{
 "top": "veu_slice",
 "files": [
  "rtl/veu_add_lane.sv",
  "rtl/veu_clock_gate.sv",
  "rtl/veu_config_status.sv",
  "rtl/veu_cvt_lane.sv",
  "rtl/veu_dma_queue.sv",
  "rtl/veu_drain_store.sv",
  "rtl/veu_fma_adder.sv",
  "rtl/veu_fma_align.sv",
  "rtl/veu_fma_booth.sv",
  "rtl/veu_fma_csa.sv",
  "rtl/veu_fma_lane.sv",
  "rtl/veu_fma_lzc.sv",
  "rtl/veu_fma_normalize.sv",
  "rtl/veu_fma_product_tree.sv",
  "rtl/veu_fma_round.sv",
  "rtl/veu_fma_special.sv",
  "rtl/veu_fma_sum.sv",
  "rtl/veu_interrupt.sv",
  "rtl/veu_issue.sv",
  "rtl/veu_lsu.sv",
  "rtl/veu_operand_lane.sv",
  "rtl/veu_regfile_bank.sv",
  "rtl/veu_result_lane.sv",
  "rtl/veu_ring.sv",
  "rtl/veu_ring_node.sv",
  "rtl/veu_scoreboard.sv",
  "rtl/veu_slice.sv",
  "rtl/veu_sram_bank.sv",
  "rtl/veu_sync.sv",
  "rtl/veu_tag_pipe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.1625,
   "target_ns": 1.1625
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "veu_slice_tb",
  "files": [
   "tb/veu_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+case=workload",
   "+case=units",
   "+case=exact",
   "+case=saturate",
   "+case=bypass",
   "+case=interrupt",
   "+case=collide",
   "+case=dma",
   "+case=reset",
   "+test=ring",
   "+test=ring_reset",
   "+test=core_reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/veu_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/veu_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slot_rate_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}