{
  "top": "amo",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/amo_sync.sv",
    "rtl/amo_reset_sync.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_sram.sv",
    "rtl/amo_secded_enc.sv",
    "rtl/amo_secded_dec.sv",
    "rtl/amo_lane.sv",
    "rtl/amo_column.sv",
    "rtl/amo_column_north.sv",
    "rtl/amo_intake.sv",
    "rtl/amo_tag.sv",
    "rtl/amo_evict.sv",
    "rtl/amo_race.sv",
    "rtl/amo_apb_core.sv",
    "rtl/amo_apb.sv",
    "rtl/amo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "amo_tb",
    "files": ["tb/amo_fault_pkg.sv", "tb/amo_ref_pkg.sv", "tb/amo_tb_pkg.sv", "tb/amo_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reads +seed=2",
      "+test=idle +seed=3",
      "+test=probes +seed=4",
      "+test=operators +seed=5",
      "+test=ecc +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=directed +seed=9",
      "+test=upsets +seed=10",
      "+test=counterexamples +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/amo_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/amo_func.sdc"]},
  "goal": {"figure": "bench_update_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
