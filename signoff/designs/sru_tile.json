{
  "top": "sru_tile",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_tile_lane.sv",
    "rtl/sru_tile_modulus.sv",
    "rtl/sru_tile_reducer.sv",
    "rtl/sru_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/sru_sync.sv",
      "rtl/sru_reset_sync.sv",
      "rtl/sru_sram_256x64.sv",
      "rtl/sru_sram_64x256.sv",
      "rtl/sru_apb_slave.sv",
      "rtl/sru_apb_bridge.sv",
      "rtl/sru_regs.sv",
      "rtl/sru_control.sv",
      "rtl/sru_output_fifo.sv",
      "rtl/sru_output_ring.sv",
      "rtl/sru_output_buffer.sv",
      "rtl/sru_input_buffer.sv",
      "rtl/sru_sequencer.sv",
      "rtl/sru_const_table.sv",
      "rtl/sru_root.sv",
      "rtl/sru_fraction_lane.sv",
      "rtl/sru.sv",
      "tb/sru_tb_pkg.sv",
      "tb/sru_tb.sv"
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
    "config": "flow/sru_tile/config.mk",
    "sdc": [
      "constraints/sru_tile/flow.sdc"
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
