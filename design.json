{
  "top": "rtt_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ray_store_ram.sv",
    "rtl/tag_ram.sv",
    "rtl/node_data_ram.sv",
    "rtl/stack_ram.sv",
    "rtl/apb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/ray_state_file.sv",
    "rtl/scheduler.sv",
    "rtl/ray_intake.sv",
    "rtl/ray_retire.sv",
    "rtl/cache_tag_compare.sv",
    "rtl/cache_line_state.sv",
    "rtl/cache_miss_table.sv",
    "rtl/cache_request_queue.sv",
    "rtl/cache_fill_path.sv",
    "rtl/cache_wake.sv",
    "rtl/node_cache.sv",
    "rtl/traverse_ctrl.sv",
    "rtl/leaf_handoff.sv",
    "rtl/box_base_partial.sv",
    "rtl/box_base_round.sv",
    "rtl/box_compress.sv",
    "rtl/box_key.sv",
    "rtl/box_lzc.sv",
    "rtl/box_offset_align.sv",
    "rtl/box_offset_normalize.sv",
    "rtl/box_order.sv",
    "rtl/box_plane_frame.sv",
    "rtl/box_plane_round.sv",
    "rtl/box_plane_product.sv",
    "rtl/box_plane_sum.sv",
    "rtl/box_round16.sv",
    "rtl/box_scale.sv",
    "rtl/box_slab.sv",
    "rtl/box_sort.sv",
    "rtl/box_lanes.sv",
    "rtl/rtt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtt_tile_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/ICGx2_ASAP7_75t_R.sv",
      "tb/models/ICGx3_ASAP7_75t_R.sv",
      "tb/models/ICGx4_ASAP7_75t_R.sv",
      "tb/models/ICGx5_ASAP7_75t_R.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/apb_master.sv",
      "tb/dispatch_model.sv",
      "tb/l1_model.sv",
      "tb/intersection_model.sv",
      "tb/rtt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak",
      "+test=reset +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=box_edges",
      "+test=stack_restart",
      "+test=cache_collide",
      "+test=apb",
      "+test=leaf_rules",
      "+test=leaf_count",
      "+test=retire_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtt_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rtt_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
