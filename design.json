{
  "top": "conure_nsu",
  "files": [
    "rtl/nsu_pkg.sv",
    "rtl/conure_nsu.sv",
    "rtl/nsu_async_fifo.sv",
    "rtl/nsu_axi_master.sv",
    "rtl/nsu_bias_store.sv",
    "rtl/nsu_clock_gate.sv",
    "rtl/nsu_cluster.sv",
    "rtl/nsu_cluster_inputs.sv",
    "rtl/nsu_color_buffer.sv",
    "rtl/nsu_distribution.sv",
    "rtl/nsu_feed.sv",
    "rtl/nsu_flush.sv",
    "rtl/nsu_gbuf_fill.sv",
    "rtl/nsu_mac_lane.sv",
    "rtl/nsu_parser.sv",
    "rtl/nsu_quad_collector.sv",
    "rtl/nsu_requantizer.sv",
    "rtl/nsu_reset_ctrl.sv",
    "rtl/nsu_reset_sync.sv",
    "rtl/nsu_rgba_pack.sv",
    "rtl/nsu_sequencer.sv",
    "rtl/nsu_sigmoid_table.sv",
    "rtl/nsu_stream_slice.sv",
    "rtl/nsu_sync.sv",
    "rtl/nsu_tile_queue.sv",
    "rtl/nsu_view_unit.sv",
    "rtl/nsu_weight_store.sv",
    "rtl/sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conure_nsu_tb",
    "files": [
      "tb/nsu_tb_ref.sv",
      "tb/conure_nsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=packets",
      "+test=stalls",
      "+test=axi",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=model",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/nsu_model.py",
  "macros": [
    "fakeram_256x128",
    "nsu_cluster",
    "nsu_feed"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "flow": {
    "config": "flow/conure_nsu/config.mk",
    "sdc": [
      "flow/sdc/conure_nsu.sdc"
    ]
  },
  "goal": {
    "figure": "quad_cycles_per_16_lanes",
    "claimed": null
  }
}
