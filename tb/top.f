rtl/mcfi_pkg.sv
rtl/common/mcfi_clock_mux.sv
rtl/common/mcfi_icg.sv
rtl/common/mcfi_reset_sync.sv
rtl/common/mcfi_sync.sv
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
rtl/top/mcfi_pipe.sv
rtl/top/mcfi_gated_reg.sv
rtl/top/mcfi_handshake_send.sv
rtl/top/mcfi_handshake_receive.sv
rtl/top/mcfi_config_cross.sv
rtl/top/mcfi_status_cross.sv
rtl/top/mcfi_reset_gen.sv
rtl/top/mcfi_apb_regs.sv
rtl/top/mcfi_pll_ctrl.sv
rtl/top/mcfi_stream_port.sv
rtl/top/mcfi_frame_sync.sv
rtl/top/mcfi_stripe_dist.sv
rtl/top/mcfi_vector_dist.sv
rtl/top/mcfi_line_timing.sv
rtl/top/mcfi_section_collect.sv
rtl/top/mcfi_top.sv
tb/models/disp_pll.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/top/top_stream_driver.sv
tb/top/top_section_monitor.sv
tb/mcfi_top_tb.sv
