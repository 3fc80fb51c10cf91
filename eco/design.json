{
  "top": "rdo_top",
  "files": [
    "build/eco/rtl/rdo_reset_sync.v",
    "build/eco/rtl/rdo_sync.v",
    "build/eco/rtl/rdo_clock_gate.v",
    "build/eco/rtl/rdo_sram_2p.v",
    "build/eco/rtl/rdo_sram_1p.v",
    "build/eco/rtl/rdo_col_port.v",
    "build/eco/rtl/rdo_bank*.v",
    "build/eco/rtl/rdo_obuf.v",
    "build/eco/rtl/rdo_tag_store.v",
    "build/eco/rtl/rdo_merge.v",
    "build/eco/rtl/rdo_framer.v",
    "build/eco/rtl/rdo_trigger.v",
    "build/eco/rtl/rdo_drain.v",
    "build/eco/rtl/rdo_apb.v",
    "build/eco/rtl/rdo_regs.v",
    "build/eco/rtl/rdo_bist.v",
    "build/eco/rtl/rdo_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "rdo_tb",
    "files": [
      "build/eco/tb/rdo_model.sv",
      "build/eco/tb/rdo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=roi,disable_all,disable_lag +seed=2",
      "+test=credits,disable_sustained +seed=3",
      "+test=full +seed=4",
      "+test=protocol,disable_traffic +seed=5",
      "+test=backpressure +seed=6",
      "+test=refuse,silent +seed=7",
      "+test=apb,silent_two +seed=8",
      "+test=bist,disable_bist +seed=9",
      "+test=bist +bist_fault_mask=aaaaa +seed=10",
      "+test=bist +bist_fault_mask=55555 +seed=12",
      "+test=reset,disable_reset +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tb/rdo_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
