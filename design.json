{
  "top": "blerx_chip",
  "files": [
    "rtl/blerx_pkg.sv",
    "rtl/blerx_sync.sv",
    "rtl/blerx_reset_sync.sv",
    "rtl/blerx_reset_stage.sv",
    "rtl/blerx_clock_gate.sv",
    "rtl/blerx_clock_mux.sv",
    "rtl/blerx_bist_stage.sv",
    "rtl/blerx_sram_collar.sv",
    "rtl/blerx_sram_64x64.sv",
    "rtl/blerx_sram_256x64.sv",
    "rtl/adc_fifo_write.sv",
    "rtl/adc_frame_control.sv",
    "rtl/adc_capture.sv",
    "rtl/pfb_coefficients.sv",
    "rtl/pfb_twiddle.sv",
    "rtl/pfb_radix4.sv",
    "rtl/pfb_radix3.sv",
    "rtl/pfb_multiply_accumulate.sv",
    "rtl/pfb_filter.sv",
    "rtl/pfb_transform.sv",
    "rtl/lane_cordic.sv",
    "rtl/lane_access_match.sv",
    "rtl/demod_lane.sv",
    "rtl/buffer_event_fifo.sv",
    "rtl/buffer_free_list.sv",
    "rtl/buffer_page_queue.sv",
    "rtl/packet_buffer.sv",
    "rtl/output_port.sv",
    "rtl/ring_serial.sv",
    "rtl/ring_request.sv",
    "rtl/ring_ctrl.sv",
    "rtl/register_file.sv",
    "rtl/mbist.sv",
    "rtl/stamp_timer.sv",
    "rtl/blerx_core.sv",
    "rtl/blerx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "adc_clk",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blerx_tb",
    "files": [
      "tb/blerx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single+errors",
      "+test=ring+bist",
      "+test=reset_core+reset_adc+reset_ring+reset_all",
      "+test=ppm_fast+ppm_slow",
      "+test=hold",
      "+test=latency",
      "+test=advertising",
      "+test=cut_bist+cut_off",
      "+test=noise",
      "+test=clean",
      "+test=offset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_packets",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
