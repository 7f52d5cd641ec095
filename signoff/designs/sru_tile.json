{
  "top": "sru_tile",
  "files": ["rtl/sru_pkg.sv", "rtl/sru_clock_gate.sv", "rtl/sru_tile_lane.sv",
            "rtl/sru_tile_modulus.sv", "rtl/sru_tile_reducer.sv", "rtl/sru_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sru_tile/config.mk", "sdc": ["constraints/sru_tile/flow.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
