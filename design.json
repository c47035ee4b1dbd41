{
  "top": "pmm",
  "files": [
    "rtl/pmm_clock_gate.sv",
    "rtl/pmm_rank_exchange.sv",
    "rtl/pmm_rank_maximum.sv",
    "rtl/pmm_rank_register.sv",
    "rtl/pmm_regs.sv",
    "rtl/pmm_reset_sync.sv",
    "rtl/pmm_retire_port.sv",
    "rtl/pmm_rf_32x46.sv",
    "rtl/pmm_sram_256x128.sv",
    "rtl/pmm_sram_256x64.sv",
    "rtl/pmm_sram_64x28.sv",
    "rtl/pmm_sync.sv",
    "rtl/pmm_tiler_port.sv",
    "rtl/pmm_update_xbar.sv",
    "rtl/pmm_dispatcher.sv",
    "rtl/pmm_free_stack.sv",
    "rtl/pmm_rank.sv",
    "rtl/pmm_record_bank.sv",
    "rtl/pmm_reg_bridge.sv",
    "rtl/pmm_tracker_merge.sv",
    "rtl/pmm_tracker.sv",
    "rtl/pmm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmm_tb",
    "files": [
      "tb/pmm_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=errors,end_pops",
      "+test=partial",
      "+test=scenes +seed=1",
      "+test=scenes +seed=2",
      "+test=credits",
      "+test=banks",
      "+test=picks",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=3",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pmm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
