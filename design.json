{
  "top": "dmem",
  "files": [
    "rtl/dmem_pkg.sv",
    "rtl/dmem_clock_gate.sv",
    "rtl/dmem_secded_encode.sv",
    "rtl/dmem_secded_decode.sv",
    "rtl/dmem_sram_data.sv",
    "rtl/dmem_sram_check.sv",
    "rtl/dmem_bank_queue.sv",
    "rtl/dmem_bist_compare.sv",
    "rtl/dmem_bank.sv",
    "rtl/dmem_sync.sv",
    "rtl/dmem_reset_sync.sv",
    "rtl/dmem_reset_edge.sv",
    "rtl/dmem_port_gate.sv",
    "rtl/dmem_replay_queue.sv",
    "rtl/dmem_scoreboard.sv",
    "rtl/dmem_queue_book.sv",
    "rtl/dmem_arbiter_bank.sv",
    "rtl/dmem_arbiter.sv",
    "rtl/dmem_return_merge.sv",
    "rtl/dmem_return.sv",
    "rtl/dmem_bist.sv",
    "rtl/dmem_ahb.sv",
    "rtl/dmem_regs.sv",
    "rtl/dmem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmem_tb",
    "files": [
      "tb/dmem_tb_ahb.sv",
      "tb/dmem_tb_check.sv",
      "tb/dmem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=partial",
      "+test=dma",
      "+test=ecc",
      "+test=bist",
      "+test=bist_fault +sram_fault=0,4,77,13,1",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmem_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "dmem_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmem_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
