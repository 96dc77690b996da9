{
  "top": "fpe",
  "files": [
    "rtl/fpe_tables_pkg.sv",
    "rtl/fpe_schedule_pkg.sv",
    "rtl/fpe_sync.sv",
    "rtl/fpe_reset_sync.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_sram_512x32.sv",
    "rtl/fpe_sram_256x32.sv",
    "rtl/fpe_booth_multiplier.sv",
    "rtl/fpe_float_convert.sv",
    "rtl/fpe_float_multiply.sv",
    "rtl/fpe_float_subtract.sv",
    "rtl/fpe_float_reciprocal.sv",
    "rtl/fpe_vectoring.sv",
    "rtl/fpe_rotation.sv",
    "rtl/fpe_backsub.sv",
    "rtl/fpe_regressor.sv",
    "rtl/fpe_capture.sv",
    "rtl/fpe_regs.sv",
    "rtl/fpe_sequencer.sv",
    "rtl/fpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "clk_axi", "period_ns": 16.948, "target_ns": 16.948},
    {"port": "clk_cap", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false},
    {"port": "rst_cap_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fpe_tb",
    "files": ["tb/fpe_tb_pkg.sv", "tb/fpe_tb_sender.sv", "tb/fpe_tb_sink.sv", "tb/fpe_tb_monitor.sv", "tb/fpe_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=arm_in_solve",
      "+test=config",
      "+test=cap_reset",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=port_reset",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=flags",
      "+test=range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpe_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/fpe_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
