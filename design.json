{
  "top": "ice",
  "files": [
    "rtl/ice_pkg.sv",
    "rtl/ice.sv",
    "rtl/ice_apb.sv",
    "rtl/ice_equalizer.sv",
    "rtl/ice_fetch.sv",
    "rtl/ice_front.sv",
    "rtl/ice_icg.sv",
    "rtl/ice_lane.sv",
    "rtl/ice_mapper.sv",
    "rtl/ice_mapper_fifo.sv",
    "rtl/ice_mapper_metric.sv",
    "rtl/ice_mapper_point.sv",
    "rtl/ice_mem_channel.sv",
    "rtl/ice_memories.sv",
    "rtl/ice_out.sv",
    "rtl/ice_residual.sv",
    "rtl/ice_rst_sync.sv",
    "rtl/ice_seq.sv",
    "rtl/ice_smoother.sv",
    "rtl/ice_sram_128x64.sv",
    "rtl/ice_sram_256x128.sv",
    "rtl/ice_sync.sv",
    "rtl/ice_tone_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ice_tb",
    "files": [
      "tb/ice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=mods",
      "+test=straddle",
      "+test=pilots",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=cfg_hold",
      "+test=apb",
      "+test=limits",
      "+test=decode",
      "+test=handshakes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ice_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
