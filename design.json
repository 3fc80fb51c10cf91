{
  "top": "rdo_top",
  "files": [
    "rtl/rdo_reset_sync.v",
    "rtl/rdo_sync.v",
    "rtl/rdo_clock_gate.v",
    "rtl/rdo_sram_2p.v",
    "rtl/rdo_sram_1p.v",
    "rtl/rdo_col_port.v",
    "rtl/rdo_bank*.v",
    "rtl/rdo_obuf.v",
    "rtl/rdo_tag_store.v",
    "rtl/rdo_merge.v",
    "rtl/rdo_framer.v",
    "rtl/rdo_trigger.v",
    "rtl/rdo_drain.v",
    "rtl/rdo_apb.v",
    "rtl/rdo_regs.v",
    "rtl/rdo_bist.v",
    "rtl/rdo_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low"}],
  "bench": {
    "top": "rdo_tb",
    "files": ["tb/rdo_model.sv", "tb/rdo_tb.sv"],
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
  "model": "tb/rdo_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rdo_func.sdc"]},
  "goal": {"figure": "bench_sustained_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
