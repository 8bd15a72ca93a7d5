{
  "top": "lugworm",
  "files": [
    "rtl/lugworm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator.sv",
    "rtl/jtag_tap.sv",
    "rtl/line_ring.sv",
    "rtl/lugworm.sv",
    "rtl/mbist_controller.sv",
    "rtl/memory_bank.sv",
    "rtl/pivot_reciprocal.sv",
    "rtl/pixel_input.sv",
    "rtl/reference_input.sv",
    "rtl/register_file.sv",
    "rtl/resampler.sv",
    "rtl/reset_sync.sv",
    "rtl/solver.sv",
    "rtl/solver_history.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_window.sv",
    "rtl/sram_512x32.sv",
    "rtl/subpixel_fit.sv",
    "rtl/sync_cell.sv",
    "rtl/test_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "bus_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lugworm_tb",
    "files": [
      "tb/lugworm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=workload +seed=1",
      "+test=stalls +case=workload +seed=2",
      "+test=frames +case=frames",
      "+test=limits +case=limits",
      "+test=pivots +case=pivots",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=bist",
      "+test=bist_traffic",
      "+test=tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lugworm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lugworm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
