{
  "top": "tile_cache",
  "files": [
    "rtl/tile_cache.v",
    "rtl/ahb_bridge.v",
    "rtl/ahb_slave.v",
    "rtl/allocator.v",
    "rtl/bank_xbar.v",
    "rtl/bridge_target.v",
    "rtl/clock_gate.v",
    "rtl/compressor.v",
    "rtl/data_pipeline.v",
    "rtl/descriptor_queue.v",
    "rtl/expansion_network.v",
    "rtl/halo_engine.v",
    "rtl/halo_output.v",
    "rtl/hazard_tracker.v",
    "rtl/header_store.v",
    "rtl/line_staging.v",
    "rtl/lookup_arbiter.v",
    "rtl/mask_lane.v",
    "rtl/packer.v",
    "rtl/regs.v",
    "rtl/release_path.v",
    "rtl/reset_sync.v",
    "rtl/row_sequencer.v",
    "rtl/slot_select.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/staging_queue.v",
    "rtl/sync_2ff.v",
    "rtl/tile_slot_index.v",
    "rtl/tile_slot_table.v",
    "rtl/window_axis.v",
    "rtl/window_decoder.v",
    "rtl/window_slot.v",
    "rtl/wr_ingress.v",
    "rtl/write_path.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tile_cache_tb",
    "files": [
      "model/tile_cache_model.sv",
      "tb/tile_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +verilator+rand+reset+2",
      "+test=ahb",
      "+test=edges",
      "+test=writing",
      "+test=exhaustion",
      "+test=releases",
      "+test=random +seed=1",
      "+test=layers",
      "+test=ordering",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tile_cache_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
