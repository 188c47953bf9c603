{
  "top": "gifu_tlb",
  "files": [
    "rtl/gifu_pkg.sv",
    "rtl/gifu_sync.sv",
    "rtl/gifu_reset_sync.sv",
    "rtl/gifu_clock_gate.sv",
    "rtl/gifu_sram_rf64x64.sv",
    "rtl/gifu_sram_sp64x21.sv",
    "rtl/gifu_apb.sv",
    "rtl/gifu_cdc.sv",
    "rtl/gifu_regs.sv",
    "rtl/gifu_find_first.sv",
    "rtl/gifu_ctrl.sv",
    "rtl/gifu_pass.sv",
    "rtl/gifu_lane.sv",
    "rtl/gifu_coalesce.sv",
    "rtl/gifu_utlb.sv",
    "rtl/gifu_pmt.sv",
    "rtl/gifu_replay.sv",
    "rtl/gifu_outq.sv",
    "rtl/gifu_mmu_link.sv",
    "rtl/gifu_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gifu_tlb_tb",
    "files": [
      "tb/gifu_tb_if.sv",
      "tb/gifu_tb_pkg.sv",
      "tb/gifu_tb_agents_pkg.sv",
      "tb/gifu_tb_tests_pkg.sv",
      "tb/gifu_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=pick",
      "+test=pmt",
      "+test=demap",
      "+test=reset",
      "+test=hazards",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ras"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gifu_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/gifu_tlb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Single-Cycle-Access 128-Entry Fully Associative TLB for Multi-Core Multi-Threaded Server-on-a-Chip"
    ]
  }
}
