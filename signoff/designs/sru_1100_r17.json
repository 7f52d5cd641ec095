{
  "top": "sru",
  "files": [
    "build/eco17/src/rtl/sru_pkg.sv",
    "build/eco17/src/rtl/sru_clock_gate.sv",
    "build/eco17/src/rtl/sru_sync.sv",
    "build/eco17/src/rtl/sru_reset_sync.sv",
    "build/eco17/src/rtl/sru_sram_256x64.sv",
    "build/eco17/src/rtl/sru_sram_64x256.sv",
    "build/eco17/src/rtl/sru_tile_lane.sv",
    "build/eco17/src/rtl/sru_tile_modulus.sv",
    "build/eco17/src/rtl/sru_tile_reducer.sv",
    "build/eco17/src/rtl/sru_tile.sv",
    "build/eco17/src/rtl/sru_apb_slave.sv",
    "build/eco17/src/rtl/sru_apb_bridge.sv",
    "build/eco17/src/rtl/sru_regs.sv",
    "build/eco17/src/rtl/sru_stream_counters.sv",
    "build/eco17/src/rtl/sru_control.sv",
    "build/eco17/src/rtl/sru_output_fifo.sv",
    "build/eco17/src/rtl/sru_output_ring.sv",
    "build/eco17/src/rtl/sru_output_buffer.sv",
    "build/eco17/src/rtl/sru_input_buffer.sv",
    "build/eco17/src/rtl/sru_sequencer.sv",
    "build/eco17/src/rtl/sru_const_table.sv",
    "build/eco17/src/rtl/sru_root.sv",
    "build/eco17/src/rtl/sru_fraction_lane.sv",
    "build/eco17/src/rtl/sru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco17/src/tb/sru_tb_pkg.sv",
      "build/eco17/src/tb/sru_tb.sv"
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
    "config": "flow/sru_1100/config.mk",
    "sdc": [
      "constraints/sru_1100/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_us",
    "claimed": 275
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
