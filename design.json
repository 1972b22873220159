{
 "top": "mkr",
 "files": [
  "rtl/mkr_pkg.sv",
  "rtl/mkr.sv",
  "rtl/mkr_async_fifo.sv",
  "rtl/mkr_clock_gate.sv",
  "rtl/mkr_ctx_cache.sv",
  "rtl/mkr_egress.sv",
  "rtl/mkr_fetch.sv",
  "rtl/mkr_ingress.sv",
  "rtl/mkr_list_cache.sv",
  "rtl/mkr_lookup_arbiter.sv",
  "rtl/mkr_queue.sv",
  "rtl/mkr_regfile_stack.sv",
  "rtl/mkr_reset_sync.sv",
  "rtl/mkr_round_robin.sv",
  "rtl/mkr_search.sv",
  "rtl/mkr_sram_ctx_data.sv",
  "rtl/mkr_sram_ctx_tag.sv",
  "rtl/mkr_sram_list_data.sv",
  "rtl/mkr_sram_list_tag.sv",
  "rtl/mkr_sync.sv",
  "rtl/mkr_walker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_fab",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mkr_tb",
  "files": [
   "tb/mkr_ref_pkg.sv",
   "tb/mkr_population_pkg.sv",
   "tb/mkr_scoreboard_pkg.sv",
   "tb/mkr_axi_slave.sv",
   "tb/mkr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=throughput",
   "+test=backpressure",
   "+test=busy_walks",
   "+test=walk_step",
   "+test=coherence",
   "+test=status,context_set,line_index,line_reset,offset_wrap,empty_list,return_error,return_overlap,nested_wait",
   "+test=fabric_error",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=fabric_flush",
   "+test=direct_flood"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/mkr_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeram7_64x256",
  "fakeram7_64x28",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/mkr_func.sdc"
  ]
 },
 "goal": {
  "figure": "segments_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
