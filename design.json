{
  "top": "timing_recovery",
  "files": [
    "rtl/recovery_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/delay_ram.sv",
    "rtl/slice_partials.sv",
    "rtl/slice_delay_line.sv",
    "rtl/slice_interpolator.sv",
    "rtl/slice_gardner.sv",
    "rtl/recovery_slice.sv",
    "rtl/spine_combine.sv",
    "rtl/spine_detector.sv",
    "rtl/spine_window_queue.sv",
    "rtl/spine_estimator.sv",
    "rtl/spine_loop.sv",
    "rtl/spine_coef_gen.sv",
    "rtl/spine_valid_delay.sv",
    "rtl/handshake_hold.sv",
    "rtl/axi_regs.sv",
    "rtl/timing_recovery.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "timing_recovery_tb",
    "files": ["tb/timing_recovery_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +measure=throughput",
      "+test=acquire_edges +measure=phase_latency",
      "+test=back_to_back",
      "+test=late_detect",
      "+test=loud_noise",
      "+test=loop_step +measure=loop_latency",
      "+test=core_reset +case=workload",
      "+test=axi_reset +case=workload",
      "+test=axi_reset_handshake",
      "+test=registers +case=workload",
      "+test=first_word"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/recovery_model.py",
  "macros": ["fakeregfile_128x64", "recovery_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/timing_recovery/config.mk", "sdc": ["constraints/timing_recovery.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
