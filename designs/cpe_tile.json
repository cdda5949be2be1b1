{
  "top": "cpe_tile",
  "files": [
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_rotator.sv",
    "rtl/cpe_metric.sv",
    "rtl/cpe_window.sv",
    "rtl/cpe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "juliet_cpe_tb",
    "files": [
      "rtl/cpe_config_pkg.sv",
      "rtl/cpe_sync.sv",
      "rtl/cpe_valid_pipeline.sv",
      "rtl/cpe_sample_path.sv",
      "rtl/cpe_argmin.sv",
      "rtl/cpe_unwrap.sv",
      "rtl/cpe_derotator.sv",
      "rtl/cpe_regs.sv",
      "rtl/cpe_config.sv",
      "rtl/cpe_phase_readout.sv",
      "rtl/cpe_reset_notice.sv",
      "rtl/juliet_cpe.sv",
      "tb/juliet_cpe_gate_table.sv",
      "tb/juliet_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=half_load",
      "+test=idle",
      "+test=bursts",
      "+test=phase_ramp",
      "+test=extremes",
      "+test=config_apply",
      "+test=tile_mask",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=ahb_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/juliet_cpe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
