{
  "top": "cheddar_occ",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_sram_256x64.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sync.sv",
    "rtl/occ_reset_sync.sv",
    "rtl/occ_cand_rf.sv",
    "rtl/occ_origin.sv",
    "rtl/occ_addr_gen.sv",
    "rtl/occ_window.sv",
    "rtl/occ_anchor.sv",
    "rtl/occ_sad_lane.sv",
    "rtl/occ_classify.sv",
    "rtl/occ_row_store.sv",
    "rtl/occ_fill.sv",
    "rtl/occ_research.sv",
    "rtl/occ_sched.sv",
    "rtl/occ_ahb_regs.sv",
    "rtl/occ_cfg_cdc.sv",
    "rtl/occ_port_slice.sv",
    "rtl/cheddar_occ.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.89285, "target_ns": 0.89285},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "cheddar_occ_tb",
    "files": ["model/occ_model_pkg.sv", "tb/occ_bench_pkg.sv", "tb/cheddar_occ_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=covered", "+test=uncovered", "+test=clamp",
                 "+test=odd_width", "+test=wide", "+test=ties", "+test=core_reset",
                 "+test=ahb_reset", "+test=registers", "+test=stalls"]
  },
  "spec": "doc/plan.rst",
  "model": "model/occ_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cheddar_occ_func.sdc"]},
  "goal": {"figure": "cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
