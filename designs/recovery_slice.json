{
  "top": "recovery_slice",
  "files": [
    "rtl/recovery_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_ram.sv",
    "rtl/slice_partials.sv",
    "rtl/slice_delay_line.sv",
    "rtl/slice_interpolator.sv",
    "rtl/slice_gardner.sv",
    "rtl/recovery_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "timing_recovery_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/spine_combine.sv",
      "rtl/spine_detector.sv",
      "rtl/spine_window_queue.sv",
      "rtl/spine_estimator.sv",
      "rtl/spine_loop.sv",
      "rtl/spine_coef_gen.sv",
      "rtl/spine_valid_delay.sv",
      "rtl/axi_regs.sv",
      "rtl/timing_recovery.sv",
      "tb/timing_recovery_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_slice_x0",
    "defines": ["SLICE_PORTS"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=first_word", "+test=slice_ports"]
  },
  "spec": "doc/specification.rst",
  "model": "model/recovery_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/recovery_slice/config.mk", "sdc": ["constraints/recovery_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
