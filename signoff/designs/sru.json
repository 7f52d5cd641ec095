{
  "top": "sru",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_sync.sv",
    "rtl/sru_reset_sync.sv",
    "rtl/sru_sram_256x64.sv",
    "rtl/sru_sram_64x256.sv",
    "rtl/sru_tile_lane.sv",
    "rtl/sru_tile_modulus.sv",
    "rtl/sru_tile_reducer.sv",
    "rtl/sru_tile.sv",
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
    "rtl/sru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "tb/sru_tb_pkg.sv",
      "tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=sets",
      "+test=apb",
      "+test=reset_stream",
      "+test=reset_apb",
      "+test=reset_apb +apb_period_ns=0.9",
      "+test=out_stall",
      "+test=random_start",
      "+test=drain",
      "+test=config_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "sru_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sru/config.mk",
    "sdc": [
      "constraints/sru/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_us",
    "claimed": 250
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
