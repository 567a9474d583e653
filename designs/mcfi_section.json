{
  "top": "mcfi_section",
  "files": [
    "rtl/mcfi_pkg.sv",
    "rtl/common/mcfi_icg.sv",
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
    "rtl/section/mcfi_section.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcfi_section_tb",
    "files": [
      "tb/mcfi_section_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=phase_change +part=0",
      "+case=basic +part=3 +test=latency",
      "+case=basic +part=7 +test=reset",
      "+case=edges +part=0",
      "+case=edges +part=7 +test=backpressure +seed=7",
      "+case=occlusion +part=2",
      "+case=occlusion_late +part=5",
      "+case=phase0 +part=1",
      "+case=phase64 +part=6",
      "+case=vmotion10 +part=4 +test=rate",
      "+case=vmotion16 +part=3 +test=rate",
      "+case=workload +part=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcfi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/section.mk",
    "sdc": [
      "constraints/mcfi_section.func.sdc"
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
