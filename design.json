{
  "top": "bfd_chip",
  "files": [
    "rtl/bfd_pkg.sv",
    "rtl/bfd_sync.sv",
    "rtl/bfd_reset_sync.sv",
    "rtl/bfd_clock_gate.sv",
    "rtl/bfd_clock_mux.sv",
    "rtl/bfd_sram_1p512x64.sv",
    "rtl/bfd_sram_2p512x16.sv",
    "rtl/bfd_sram_2p512x32.sv",
    "rtl/bfd_clock_reset.sv",
    "rtl/bfd_det_if.sv",
    "rtl/bfd_line_buffer.sv",
    "rtl/bfd_contrast.sv",
    "rtl/bfd_filter_bank.sv",
    "rtl/bfd_label_runs.sv",
    "rtl/bfd_label_reader.sv",
    "rtl/bfd_label_resolver.sv",
    "rtl/bfd_label_translate.sv",
    "rtl/bfd_label_merge.sv",
    "rtl/bfd_label_records.sv",
    "rtl/bfd_label_writer.sv",
    "rtl/bfd_labeler.sv",
    "rtl/bfd_score_engine.sv",
    "rtl/bfd_scorer.sv",
    "rtl/bfd_overlay.sv",
    "rtl/bfd_spi_register.sv",
    "rtl/bfd_spi_counter.sv",
    "rtl/bfd_spi_frame.sv",
    "rtl/bfd_spi_regs.sv",
    "rtl/bfd_mbist.sv",
    "rtl/bfd_core.sv",
    "rtl/bfd_pmon.sv",
    "rtl/bfd_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "det_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bfd_tb",
    "files": [
      "model/bfd_model.sv",
      "tb/bfd_tb_images.sv",
      "tb/bfd_tb_pins.sv",
      "tb/bfd_tb_env.sv",
      "tb/bfd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=staircase",
      "+test=lines",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=exhaust",
      "+test=overflow",
      "+test=spi+mbist",
      "+test=random +seed=39",
      "+test=random +seed=47",
      "+test=wrap",
      "+test=backlog+overlay_reset+burst_latency+burst_framing+burst_row_ends"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfd_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "bfd_pmon"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "sdc/bfd_chip_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
