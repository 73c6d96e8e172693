{
  "top": "dpa_tile",
  "files": [
    "rtl/common/mirid_pkg.sv",
    "rtl/common/dpa_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.893, "target_ns": 0.893}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mirid_dpa_tb",
    "files": ["rtl/sram/*.sv", "rtl/top/*.sv", "tb/mirid_dpa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile_e0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=config",
      "+test=specials",
      "+test=distinct",
      "+test=bins",
      "+test=reset",
      "+test=scan",
      "+test=rate",
      "+test=interleave",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mirid_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dpa_tile/config.mk", "sdc": ["constraints/dpa_tile/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
