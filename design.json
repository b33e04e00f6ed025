{
  "top": "fsr",
  "files": [
    "rtl/fsr_sync.sv",
    "rtl/fsr_icg.sv",
    "rtl/fsr_sram_256x64.sv",
    "rtl/fsr_sram_256x34.sv",
    "rtl/fsr_sram_64x28.sv",
    "rtl/fsr_clkgen.sv",
    "rtl/fsr_unpack.sv",
    "rtl/fsr_wgear.sv",
    "rtl/fsr_qctl.sv",
    "rtl/fsr_buffer.sv",
    "rtl/fsr_sched.sv",
    "rtl/fsr_refill.sv",
    "rtl/fsr_ahb.sv",
    "rtl/fsr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fsr_tb",
    "files": ["model/fsr_model.sv", "tb/fsr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=switch +seed=3",
      "+test=core_reset +seed=4",
      "+test=ahb_reset +seed=5",
      "+test=ingress_errors +seed=6",
      "+test=ahb_errors +seed=7",
      "+test=reassign +seed=8",
      "+test=bank_pressure +seed=9",
      "+test=commit_order +seed=10",
      "+test=mixrates +seed=11",
      "+test=accumulator +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsr_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_data_blocks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
