{
  "top": "sbl_way",
  "files": [
    "build/eco/src/rtl/sbl_pkg.sv",
    "build/eco/src/rtl/sbl_sram_sp.sv",
    "build/eco/src/rtl/sbl_clock_gate.sv",
    "build/eco/src/rtl/sbl_way_hash.sv",
    "build/eco/src/rtl/sbl_way_check.sv",
    "build/eco/src/rtl/sbl_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbl_way_tb",
    "files": [
      "build/eco/src/tb/sbl_way_tb_pkg.sv",
      "build/eco/src/tb/sbl_way_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=11",
      "+test=lookup +seed=1",
      "+test=lookup +seed=2",
      "+test=hash +seed=3",
      "+test=ecc +seed=4",
      "+test=access +seed=5",
      "+test=lease +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=mixed +seed=9",
      "+test=mixed +seed=10",
      "+test=static +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/sbl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sbl_way_1125.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
