{
 "top": "witham_ite",
 "files": [
  "build/witham_ite_b0/src/rtl/witham_clock_gate.v",
  "build/witham_ite_b0/src/rtl/witham_engine.v",
  "build/witham_ite_b0/src/rtl/witham_front_end.v",
  "build/witham_ite_b0/src/rtl/witham_gf64_partial.v",
  "build/witham_ite_b0/src/rtl/witham_gf64_reduce.v",
  "build/witham_ite_b0/src/rtl/witham_ite.v",
  "build/witham_ite_b0/src/rtl/witham_mac_lane.v",
  "build/witham_ite_b0/src/rtl/witham_mem_port.v",
  "build/witham_ite_b0/src/rtl/witham_node_cache.v",
  "build/witham_ite_b0/src/rtl/witham_node_cache_decode.v",
  "build/witham_ite_b0/src/rtl/witham_node_cache_set.v",
  "build/witham_ite_b0/src/rtl/witham_pad_link.v",
  "build/witham_ite_b0/src/rtl/witham_regfile_32x46.v",
  "build/witham_ite_b0/src/rtl/witham_regfile_64x64.v",
  "build/witham_ite_b0/src/rtl/witham_reset_sync.v",
  "build/witham_ite_b0/src/rtl/witham_root_store.v",
  "build/witham_ite_b0/src/rtl/witham_root_store_decode.v",
  "build/witham_ite_b0/src/rtl/witham_sram_128x64.v",
  "build/witham_ite_b0/src/rtl/witham_sram_64x256.v",
  "build/witham_ite_b0/src/rtl/witham_sram_64x28.v",
  "build/witham_ite_b0/src/rtl/witham_sync.v",
  "build/witham_ite_b0/src/rtl/witham_walker.v",
  "build/witham_ite_b0/src/rtl/witham_walker_decode.v",
  "build/witham_ite_b0/src/rtl/witham_walker_node.v",
  "build/witham_ite_b0/src/rtl/witham_walker_queue.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "mem_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "mem_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "witham_ite_tb",
  "files": [
   "build/witham_ite_b0/src/tb/witham_tb_pkg.sv",
   "build/witham_ite_b0/src/tb/witham_tb_reference.sv",
   "build/witham_ite_b0/src/tb/witham_tb_aes.sv",
   "build/witham_ite_b0/src/tb/witham_tb_memory.sv",
   "build/witham_ite_b0/src/tb/witham_ite_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=basic +seed=1 +leaf_order",
   "+test=order +seed=2 +leaf_order",
   "+test=reparent +seed=3 +leaf_order",
   "+test=evict +seed=4 +leaf_order",
   "+test=integrity +seed=5 +leaf_order",
   "+test=reset_core +seed=6 +leaf_order",
   "+test=reset_mem +seed=7 +leaf_order",
   "+test=reset_sweep +seed=8 +leaf_order",
   "+test=random +seed=9 +leaf_order",
   "+test=workload +seed=10 +mac_lanes=1 +leaf_order",
   "+test=cases +seed=11 +leaf_order",
   "+test=config_order +seed=12 +leaf_order"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/witham_ite_b0/src/tb/witham_tb_reference.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_64x28",
  "fakeram7_128x64",
  "fakeregfile_32x46",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/witham_ite.func.sdc"
  ]
 },
 "goal": {
  "figure": "lane_node_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
