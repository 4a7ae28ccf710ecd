{
  "top": "sre_top",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_rx_align.sv",
    "rtl/lane/lane_descramble.sv",
    "rtl/lane/lane_elastic.sv",
    "rtl/lane/lane_deskew.sv",
    "rtl/lane/lane_chain.sv",
    "rtl/lane/lane_signature.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/sre_lane.sv",
    "rtl/top/sram_dict.sv",
    "rtl/top/sram_force.sv",
    "rtl/top/sram_map.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_align.sv",
    "rtl/top/top_decode.sv",
    "rtl/top/top_config.sv",
    "rtl/top/top_sequencer.sv",
    "rtl/top/top_force.sv",
    "rtl/top/top_merge.sv",
    "rtl/top/top_status.sv",
    "rtl/top/sre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_3",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_4",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_5",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_6",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_7",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/models/DFFASRHQNx1_ASAP7_75t_R.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram7_128x64.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/sre_tb_pkg.sv",
      "tb/sre_link.sv",
      "tb/sre_host.sv",
      "tb/sre_scoreboard.sv",
      "tb/sre_array.sv",
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=literal",
      "+test=config",
      "+test=skew",
      "+test=resets",
      "+test=errors",
      "+test=readback_reset",
      "+test=readback_reject",
      "+test=drift",
      "+test=model_case",
      "+test=realign",
      "+test=reset_phase"
    ],
    "data": [
      "tests/cases/model_case.blocks.hex",
      "tests/cases/model_case.array.hex",
      "tests/cases/model_case.events.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sre_model.py",
  "macros": [
    "sre_lane",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sre_top/top.mk",
    "sdc": [
      "constraints/sre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
