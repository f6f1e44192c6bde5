{
 "top": "tapiolite",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/compositor.sv",
  "rtl/coord_interp.sv",
  "rtl/decomp_classify.sv",
  "rtl/decomp_fifo.sv",
  "rtl/decomp_histogram.sv",
  "rtl/decomp_ingest.sv",
  "rtl/decomp_layer_queue.sv",
  "rtl/decomp_readback.sv",
  "rtl/decomp_top.sv",
  "rtl/decomp_two_means.sv",
  "rtl/fill_writer.sv",
  "rtl/lerp_product.sv",
  "rtl/mesh_loader.sv",
  "rtl/output_queue.sv",
  "rtl/reg_file.sv",
  "rtl/reg_frontend.sv",
  "rtl/reset_sync.sv",
  "rtl/sampler_lane.sv",
  "rtl/sync_2ff.sv",
  "rtl/tapiolite.sv",
  "rtl/tile_buffer_ram.sv",
  "rtl/warp_lanes.sv",
  "rtl/warp_sequencer.sv",
  "rtl/warp_top.sv",
  "rtl/window_address.sv",
  "rtl/window_bank_ram.sv",
  "rtl/window_store.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tapiolite_tb",
  "files": [
   "model/tapiolite_model_pkg.sv",
   "tb/tapiolite_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=decomp",
   "+test=idle",
   "+test=stress +seed=1",
   "+test=stress +seed=2",
   "+test=window",
   "+test=extremes",
   "+test=registers",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=handoff"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/tapiolite_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tile_cycles",
  "claimed": 384
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}