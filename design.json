{
  "top": "vrd",
  "files": [
    "rtl/vrd_sync.sv",
    "rtl/vrd_clock_gate.sv",
    "rtl/vrd_clock_mux.sv",
    "rtl/vrd_sram_128x64.sv",
    "rtl/vrd_sram_256x256.sv",
    "rtl/vrd_sram_256x64.sv",
    "rtl/vrd_bitmap_in.sv",
    "rtl/vrd_tile_reader.sv",
    "rtl/vrd_bank_group.sv",
    "rtl/vrd_tile_scorer.sv",
    "rtl/vrd_scorer.sv",
    "rtl/vrd_coincidence.sv",
    "rtl/vrd_video_map.sv",
    "rtl/vrd_grower.sv",
    "rtl/vrd_verifier.sv",
    "rtl/vrd_desc_out.sv",
    "rtl/vrd_frame_ctrl.sv",
    "rtl/vrd_revision.sv",
    "rtl/vrd_ring_node.sv",
    "rtl/vrd_cdc.sv",
    "rtl/vrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrd_tb",
    "files": [
      "model/vrd_model_pkg.sv",
      "tb/vrd_tb_pkg.sv",
      "tb/vrd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small +seed=1",
      "+test=small +seed=2",
      "+test=reset",
      "+test=midreset",
      "+test=count",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=sizewrite",
      "+test=table",
      "+test=stripes",
      "+test=cadence"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrd_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptor_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Topological Trigger System for Imaging Atmospheric-Cherenkov Telescopes"
    ]
  }
}
