{
  "top": "sru_tile",
  "files": [
    "build/grade/src/rtl/sru_pkg.sv",
    "build/grade/src/rtl/sru_clock_gate.sv",
    "build/grade/src/rtl/sru_tile_lane.sv",
    "build/grade/src/rtl/sru_tile_modulus.sv",
    "build/grade/src/rtl/sru_tile_reducer.sv",
    "build/grade/src/rtl/sru_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sru_tb",
    "files": [
      "build/grade/src/rtl/sru_sync.sv",
      "build/grade/src/rtl/sru_reset_sync.sv",
      "build/grade/src/rtl/sru_sram_256x64.sv",
      "build/grade/src/rtl/sru_sram_64x256.sv",
      "build/grade/src/rtl/sru_apb_slave.sv",
      "build/grade/src/rtl/sru_apb_bridge.sv",
      "build/grade/src/rtl/sru_regs.sv",
      "build/grade/src/rtl/sru_control.sv",
      "build/grade/src/rtl/sru_output_fifo.sv",
      "build/grade/src/rtl/sru_output_ring.sv",
      "build/grade/src/rtl/sru_output_buffer.sv",
      "build/grade/src/rtl/sru_input_buffer.sv",
      "build/grade/src/rtl/sru_sequencer.sv",
      "build/grade/src/rtl/sru_const_table.sv",
      "build/grade/src/rtl/sru_root.sv",
      "build/grade/src/rtl/sru_fraction_lane.sv",
      "build/grade/src/rtl/sru.sv",
      "build/grade/src/tb/sru_tb_pkg.sv",
      "build/grade/src/tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=sets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sru_tile_1100/config.mk",
    "sdc": [
      "constraints/sru_tile_1100/flow.sdc"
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
