{
  "top": "sbl",
  "files": [
    "build/eco/src/rtl/sbl_pkg.sv",
    "build/eco/src/rtl/sbl_sram_sp.sv",
    "build/eco/src/rtl/sbl_clock_gate.sv",
    "build/eco/src/rtl/sbl_way_hash.sv",
    "build/eco/src/rtl/sbl_way_check.sv",
    "build/eco/src/rtl/sbl_way.sv",
    "build/eco/src/rtl/sbl_sram_2p.sv",
    "build/eco/src/rtl/sbl_sync.sv",
    "build/eco/src/rtl/sbl_reset.sv",
    "build/eco/src/rtl/sbl_ecc_enc.sv",
    "build/eco/src/rtl/sbl_stash.sv",
    "build/eco/src/rtl/sbl_lrn_queue.sv",
    "build/eco/src/rtl/sbl_learn_search.sv",
    "build/eco/src/rtl/sbl_learn.sv",
    "build/eco/src/rtl/sbl_keybuild.sv",
    "build/eco/src/rtl/sbl_vlan.sv",
    "build/eco/src/rtl/sbl_merge.sv",
    "build/eco/src/rtl/sbl_regs.sv",
    "build/eco/src/rtl/sbl_apb.sv",
    "build/eco/src/rtl/sbl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sbl_tb",
    "files": [
      "build/eco/src/tb/sbl_tb_pkg.sv",
      "build/eco/src/tb/sbl_tb_board.sv",
      "build/eco/src/tb/sbl_tb_stim.sv",
      "build/eco/src/tb/sbl_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=learn +seed=1",
      "+test=learn +seed=2",
      "+test=resets",
      "+test=apb",
      "+test=ecc",
      "+test=code",
      "+test=stash",
      "+test=relocation",
      "+test=aging",
      "+test=blocks",
      "+test=static +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/sbl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "sbl_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sbl_1125.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
