{
  "top": "vdec_chip",
  "files": [
    "rtl/vdec_pkg.sv",
    "rtl/sync2.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/resampler.sv",
    "rtl/video_timing.sv",
    "rtl/sync_slicer.sv",
    "rtl/line_lock.sv",
    "rtl/equalizer.sv",
    "rtl/chroma_demod.sv",
    "rtl/comb_filter.sv",
    "rtl/output_formatter.sv",
    "rtl/video_out.sv",
    "rtl/mbist_lane.sv",
    "rtl/mbist.sv",
    "rtl/vdec_core.sv",
    "rtl/vdec_chip.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=workload",
      "+test=virus",
      "+test=lock +fmt=0",
      "+test=lock +fmt=1",
      "+test=lock +fmt=2",
      "+test=lock +fmt=3",
      "+test=resets",
      "+test=bist",
      "+test=adc_loss",
      "+test=adc_return",
      "+test=exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vdec_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
