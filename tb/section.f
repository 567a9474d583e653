rtl/mcfi_pkg.sv
rtl/common/mcfi_icg.sv
rtl/common/mcfi_sram_256x64.sv
rtl/common/mcfi_sram_256x32.sv
rtl/section/mcfi_section_bank.sv
rtl/section/mcfi_section_window.sv
rtl/section/mcfi_section_window_writer.sv
rtl/section/mcfi_section_vector_store.sv
rtl/section/mcfi_section_sequencer.sv
rtl/section/mcfi_section_hypothesis.sv
rtl/section/mcfi_section_mac.sv
rtl/section/mcfi_section_lane.sv
rtl/section/mcfi_section_weighting.sv
rtl/section/mcfi_section_blend.sv
rtl/section/mcfi_section_output.sv
rtl/section/mcfi_section.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/mcfi_section_tb.sv
