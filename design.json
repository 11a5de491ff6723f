{
  "top": "tanglang_l1t",
  "files": [
    "rtl/l1t_pkg.sv",
    "rtl/l1t_clock_gate.sv",
    "rtl/l1t_sync.sv",
    "rtl/l1t_reset_sync.sv",
    "rtl/l1t_sram_tag.sv",
    "rtl/l1t_sram_data.sv",
    "rtl/l1t_sram_waiter.sv",
    "rtl/l1t_test_clock.sv",
    "rtl/l1t_apb_regs.sv",
    "rtl/l1t_cdc.sv",
    "rtl/l1t_counters.sv",
    "rtl/l1t_fill_in.sv",
    "rtl/l1t_miss_queue.sv",
    "rtl/l1t_sector_state.sv",
    "rtl/l1t_tag_array.sv",
    "rtl/l1t_mshr.sv",
    "rtl/l1t_data_array.sv",
    "rtl/l1t_waiter_store.sv",
    "rtl/l1t_drain.sv",
    "rtl/l1t_response.sv",
    "rtl/l1t_lookup.sv",
    "rtl/tanglang_l1t.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1t_tb",
    "files": [
      "tb/l1t_ref_model.sv",
      "tb/l1t_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shift_workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random",
      "+test=narrow",
      "+test=directed",
      "+test=stalls",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1t_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rpc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
