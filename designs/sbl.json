{
  "top": "sbl",
  "files": [
    "rtl/sbl_pkg.sv",
    "rtl/sbl_sram_sp.sv",
    "rtl/sbl_clock_gate.sv",
    "rtl/sbl_way_hash.sv",
    "rtl/sbl_way_check.sv",
    "rtl/sbl_way.sv",
    "rtl/sbl_sram_2p.sv",
    "rtl/sbl_sync.sv",
    "rtl/sbl_reset.sv",
    "rtl/sbl_ecc_enc.sv",
    "rtl/sbl_stash.sv",
    "rtl/sbl_lrn_queue.sv",
    "rtl/sbl_learn_search.sv",
    "rtl/sbl_learn.sv",
    "rtl/sbl_keybuild.sv",
    "rtl/sbl_vlan.sv",
    "rtl/sbl_merge.sv",
    "rtl/sbl_regs.sv",
    "rtl/sbl_apb.sv",
    "rtl/sbl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/sbl_tb_pkg.sv",
      "tb/sbl_tb_board.sv",
      "tb/sbl_tb_stim.sv",
      "tb/sbl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=blocks"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sbl_model.py",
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
