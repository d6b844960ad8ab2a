{
  "top": "kittery_doa",
  "files": [
    "rtl/kittery_accum.v",
    "rtl/kittery_accum_multiply.v",
    "rtl/kittery_basis.v",
    "rtl/kittery_clock_gate.v",
    "rtl/kittery_cordic.v",
    "rtl/kittery_lane.v",
    "rtl/kittery_parser.v",
    "rtl/kittery_peak.v",
    "rtl/kittery_peak_divider.v",
    "rtl/kittery_peak_search.v",
    "rtl/kittery_queue.v",
    "rtl/kittery_report.v",
    "rtl/kittery_reset_stage.v",
    "rtl/kittery_reset_sync.v",
    "rtl/kittery_scan.v",
    "rtl/kittery_scan_accumulator.v",
    "rtl/kittery_scan_booth.v",
    "rtl/kittery_scan_csa.v",
    "rtl/kittery_scan_product.v",
    "rtl/kittery_solver.v",
    "rtl/kittery_solver_lane.v",
    "rtl/kittery_solver_normalize.v",
    "rtl/kittery_solver_ring.v",
    "rtl/kittery_solver_row.v",
    "rtl/kittery_solver_saturate.v",
    "rtl/kittery_solver_scale.v",
    "rtl/kittery_sram_256x32.v",
    "rtl/kittery_sram_512x32.v",
    "rtl/kittery_sync.v",
    "rtl/kittery_write_slice.v",
    "rtl/kittery_doa.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "trk_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kittery_tb",
    "files": [
      "tb/kittery_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=straddle",
      "+test=stalls +seed=1",
      "+test=steering",
      "+test=framing",
      "+test=numeric",
      "+test=settings",
      "+test=reset +seed=2",
      "+test=backpressure +seed=3",
      "+test=stalls +seed=7 +stall=70",
      "+test=backpressure +seed=11 +stall=90"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kittery.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/kittery_doa/setup.tcl",
    "sdc": [
      "constraints/kittery_doa_func.sdc"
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
