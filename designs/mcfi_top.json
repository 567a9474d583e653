{
  "top": "mcfi_top",
  "files": [
    "rtl/mcfi_pkg.sv",
    "rtl/common/mcfi_clock_mux.sv",
    "rtl/common/mcfi_icg.sv",
    "rtl/common/mcfi_reset_sync.sv",
    "rtl/common/mcfi_sync.sv",
    "rtl/common/mcfi_sram_256x64.sv",
    "rtl/common/mcfi_sram_256x32.sv",
    "rtl/section/mcfi_section_bank.sv",
    "rtl/section/mcfi_section_window.sv",
    "rtl/section/mcfi_section_window_writer.sv",
    "rtl/section/mcfi_section_vector_store.sv",
    "rtl/section/mcfi_section_sequencer.sv",
    "rtl/section/mcfi_section_hypothesis.sv",
    "rtl/section/mcfi_section_mac.sv",
    "rtl/section/mcfi_section_lane.sv",
    "rtl/section/mcfi_section_weighting.sv",
    "rtl/section/mcfi_section_blend.sv",
    "rtl/section/mcfi_section_output.sv",
    "rtl/section/mcfi_section.sv",
    "rtl/top/mcfi_pipe.sv",
    "rtl/top/mcfi_gated_reg.sv",
    "rtl/top/mcfi_handshake_send.sv",
    "rtl/top/mcfi_handshake_receive.sv",
    "rtl/top/mcfi_config_cross.sv",
    "rtl/top/mcfi_status_cross.sv",
    "rtl/top/mcfi_reset_gen.sv",
    "rtl/top/mcfi_apb_regs.sv",
    "rtl/top/mcfi_pll_ctrl.sv",
    "rtl/top/mcfi_stream_port.sv",
    "rtl/top/mcfi_frame_sync.sv",
    "rtl/top/mcfi_stripe_dist.sv",
    "rtl/top/mcfi_vector_dist.sv",
    "rtl/top/mcfi_line_timing.sv",
    "rtl/top/mcfi_section_collect.sv",
    "rtl/top/mcfi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "refclk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcfi_top_tb",
    "files": [
      "tb/models/disp_pll.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/top/top_stream_driver.sv",
      "tb/top/top_section_monitor.sv",
      "tb/mcfi_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=motion +case=vmotion10",
      "+test=motion +case=vmotion16",
      "+test=stalls +case=edges +seed=1",
      "+test=stalls +case=occlusion +seed=2",
      "+test=stalls +case=occlusion_late +seed=3",
      "+test=pll +case=phase0 +seed=4",
      "+test=pll_control +case=phase64 +seed=5",
      "+test=resets,pll_presetn +case=basic +seed=6",
      "+test=transfers,handshake_presetn,test_mode +case=basic +seed=7",
      "+test=late +case=costs +seed=8",
      "+test=config_reset +case=phase_change +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcfi_model.py",
  "macros": [
    "mcfi_section",
    "disp_pll",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/mcfi_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
