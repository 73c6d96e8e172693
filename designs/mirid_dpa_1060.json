{
  "top": "mirid_dpa",
  "files": [
    "rtl/common/mirid_pkg.sv",
    "rtl/common/dpa_clock_gate.sv",
    "rtl/tile/*.sv",
    "rtl/sram/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mirid_dpa_tb",
    "files": ["tb/mirid_dpa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "dpa_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/mirid_dpa/config.mk", "sdc": ["constraints/mirid_dpa/func.sdc"]},
  "goal": {"figure": "bench_result_set_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
