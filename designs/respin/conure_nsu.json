{
  "top": "conure_nsu",
  "files": [
    "build/respin/src/rtl/nsu_pkg.sv",
    "build/respin/src/rtl/conure_nsu.sv",
    "build/respin/src/rtl/nsu_async_fifo.sv",
    "build/respin/src/rtl/nsu_axi_master.sv",
    "build/respin/src/rtl/nsu_bias_store.sv",
    "build/respin/src/rtl/nsu_clock_gate.sv",
    "build/respin/src/rtl/nsu_cluster.sv",
    "build/respin/src/rtl/nsu_cluster_inputs.sv",
    "build/respin/src/rtl/nsu_color_buffer.sv",
    "build/respin/src/rtl/nsu_distribution.sv",
    "build/respin/src/rtl/nsu_feed.sv",
    "build/respin/src/rtl/nsu_flush.sv",
    "build/respin/src/rtl/nsu_gbuf_fill.sv",
    "build/respin/src/rtl/nsu_mac_lane.sv",
    "build/respin/src/rtl/nsu_parser.sv",
    "build/respin/src/rtl/nsu_quad_collector.sv",
    "build/respin/src/rtl/nsu_requantizer.sv",
    "build/respin/src/rtl/nsu_reset_ctrl.sv",
    "build/respin/src/rtl/nsu_reset_sync.sv",
    "build/respin/src/rtl/nsu_rgba_pack.sv",
    "build/respin/src/rtl/nsu_sequencer.sv",
    "build/respin/src/rtl/nsu_sigmoid_table.sv",
    "build/respin/src/rtl/nsu_stream_slice.sv",
    "build/respin/src/rtl/nsu_sync.sv",
    "build/respin/src/rtl/nsu_tile_queue.sv",
    "build/respin/src/rtl/nsu_view_unit.sv",
    "build/respin/src/rtl/nsu_weight_store.sv",
    "build/respin/src/rtl/sram_256x128.sv"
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
      "build/respin/src/tb/nsu_tb_ref.sv",
      "build/respin/src/tb/conure_nsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/respin/src/tests/cases"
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
  "spec": "build/respin/src/doc/interface.rst",
  "model": "build/respin/src/model/nsu_model.py",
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
