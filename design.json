{
  "top": "wcp",
  "files": [
    "rtl/wcp_apb_slave.sv",
    "rtl/wcp_bridge_core.sv",
    "rtl/wcp_capture.sv",
    "rtl/wcp_capture_fifo.sv",
    "rtl/wcp_clock_gate.sv",
    "rtl/wcp_clock_mux.sv",
    "rtl/wcp_complex_multiply.sv",
    "rtl/wcp_control.sv",
    "rtl/wcp_correction.sv",
    "rtl/wcp_correction_fir.sv",
    "rtl/wcp_correction_window.sv",
    "rtl/wcp_fft_butterfly.sv",
    "rtl/wcp_fft_forward.sv",
    "rtl/wcp_fft_frame.sv",
    "rtl/wcp_fft_inverse.sv",
    "rtl/wcp_fft_rotate.sv",
    "rtl/wcp_fft_stage.sv",
    "rtl/wcp_fft_twiddle.sv",
    "rtl/wcp_kernel_multiply.sv",
    "rtl/wcp_reset_sync.sv",
    "rtl/wcp_sram_128x64.sv",
    "rtl/wcp_sram_256x128.sv",
    "rtl/wcp_sram_64x64.sv",
    "rtl/wcp_stitch.sv",
    "rtl/wcp_stitch_axis_slice.sv",
    "rtl/wcp_stitch_crossfade.sv",
    "rtl/wcp_stitch_output_buffer.sv",
    "rtl/wcp_stitch_packer.sv",
    "rtl/wcp_stitch_scale.sv",
    "rtl/wcp_stitch_selector.sv",
    "rtl/wcp_stitch_sequencer.sv",
    "rtl/wcp_sync.sv",
    "rtl/wcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cap_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcp_tb",
    "files": [
      "tb/wcp_axis_checker.sv",
      "tb/wcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=step65 +apb_period_ns=0.25",
      "+test=extreme +cap_period_ns=0.8 +burst=32 +pause=12",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=control",
      "+test=reset_core",
      "+test=reset_cap",
      "+test=reset_sweep",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wcp_func.sdc"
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
