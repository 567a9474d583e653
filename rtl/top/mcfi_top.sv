// Top level of the interpolator around its eight partitions.
module mcfi_top
  import mcfi_pkg::*;
(
  // SOURCE STREAM
  input  logic                        src_valid,
  output logic                        src_ready,
  input  logic [BEAT_W-1:0]           src_data,

  // VECTOR STREAM
  input  logic                        mv_valid,
  output logic                        mv_ready,
  input  logic [MV_W-1:0]             mv_data,

  // SECTION STREAMS
  output logic [SECTIONS-1:0]         sec_valid,
  input  logic [SECTIONS-1:0]         sec_ready,
  output logic [SECTIONS*QUAD_W-1:0]  sec_data,
  output logic [2:0]                  pix_clk_out,   // fetch engine, estimator, panel

  // APB
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // PLL AND PIXEL RESET
  input  logic                        refclk,
  input  logic                        ref_rst_n,
  input  logic                        pix_rst_n,

  // TEST
  input  logic                        test_clk,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [35:0]                 scan_in,
  output logic [35:0]                 scan_out
);

  // Reset copies of the pix_clk domain: the eight partitions first, then the top's own units.
  localparam int UNIT_STRIPE = SECTIONS;
  localparam int UNIT_VECTOR = SECTIONS + 1;
  localparam int UNIT_FRAME = SECTIONS + 2;
  localparam int UNIT_TIMING = SECTIONS + 3;
  localparam int UNIT_COLLECT = SECTIONS + 4;
  localparam int UNIT_CROSS = SECTIONS + 5;
  localparam int UNITS = SECTIONS + 6;

  // CLOCKS
  logic pll_clk;
  logic pll_lock;
  logic pll_enable;
  logic [PLL_DIV_W-1:0] pll_div;
  logic pix_clk;
  logic pclk_root;
  logic refclk_root;

  disp_pll u_pll (
    .refclk(refclk),
    .enable(pll_enable),
    .div(pll_div),
    .lock(pll_lock),
    .clk_out(pll_clk)
  );

  mcfi_clock_mux u_pix_clock_mux (
    .clk_func(pll_clk),
    .clk_test(test_clk),
    .test_mode(test_mode),
    .clk_out(pix_clk)
  );

  mcfi_clock_mux u_pclk_mux (
    .clk_func(pclk),
    .clk_test(test_clk),
    .test_mode(test_mode),
    .clk_out(pclk_root)
  );

  mcfi_clock_mux u_refclk_mux (
    .clk_func(refclk),
    .clk_test(test_clk),
    .test_mode(test_mode),
    .clk_out(refclk_root)
  );

  assign pix_clk_out = {3{pix_clk}};

  // RESETS
  logic pclk_rst_n;
  logic refclk_rst_n;
  logic close;
  logic [UNITS-1:0] unit_rst_n;

  mcfi_reset_sync u_pclk_reset_sync (
    .clk(pclk_root),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(pclk_rst_n)
  );

  mcfi_reset_sync u_refclk_reset_sync (
    .clk(refclk_root),
    .rst_n_in(ref_rst_n),
    .test_mode(test_mode),
    .rst_n_out(refclk_rst_n)
  );

  mcfi_reset_gen #(
    .UNITS(UNITS)
  ) u_reset_gen (
    .clk(pix_clk),
    .test_mode(test_mode),
    .pix_rst_n(pix_rst_n),
    .pll_lock(pll_lock),
    .close(close),
    .unit_rst_n(unit_rst_n)
  );

  // APB REGISTERS
  config_t master_config;
  logic config_start;
  logic config_pending;
  logic pix_running_seen;
  logic [3*ERROR_W-1:0] errors_seen;
  logic pll_enable_reg;
  logic [PLL_DIV_W-1:0] pll_div_reg;
  logic pll_start;
  logic pll_pending;
  logic pll_ref_enabled;
  logic pll_lock_seen;

  mcfi_apb_regs u_apb_regs (
    .clk(pclk_root),
    .rst_n(pclk_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .master_config(master_config),
    .config_start(config_start),
    .config_pending(config_pending),
    .pix_running(pix_running_seen),
    .errors(errors_seen),
    .pll_enable(pll_enable_reg),
    .pll_div(pll_div_reg),
    .pll_start(pll_start),
    .pll_pending(pll_pending),
    .pll_ref_enabled(pll_ref_enabled),
    .pll_lock(pll_lock_seen)
  );

  // PLL CONTROL
  mcfi_pll_ctrl u_pll_ctrl (
    .scan_en(scan_en),
    .test_mode(test_mode),
    .pclk(pclk_root),
    .pclk_rst_n(pclk_rst_n),
    .enable_in(pll_enable_reg),
    .div_in(pll_div_reg),
    .start(pll_start),
    .pending(pll_pending),
    .ref_enabled(pll_ref_enabled),
    .lock_seen(pll_lock_seen),
    .refclk(refclk_root),
    .refclk_rst_n(refclk_rst_n),
    .pll_lock(pll_lock),
    .pll_enable(pll_enable),
    .pll_div(pll_div)
  );

  // CROSSINGS
  config_t pix_config;
  logic config_valid;
  logic [3*ERROR_W-1:0] pix_errors;

  mcfi_config_cross u_config_cross (
    .scan_en(scan_en),
    .pclk(pclk_root),
    .pclk_rst_n(pclk_rst_n),
    .master_config(master_config),
    .start(config_start),
    .lock_seen(pll_lock_seen),
    .pending(config_pending),
    .pix_clk(pix_clk),
    .pix_rst_n(unit_rst_n[UNIT_CROSS]),
    .pix_config(pix_config),
    .config_valid(config_valid)
  );

  mcfi_status_cross u_status_cross (
    .scan_en(scan_en),
    .pix_clk(pix_clk),
    .pix_rst_n(unit_rst_n[UNIT_CROSS]),
    .pix_errors(pix_errors),
    .pix_running(config_valid),
    .pclk(pclk_root),
    .pclk_rst_n(pclk_rst_n),
    .lock_seen(pll_lock_seen),
    .errors(errors_seen),
    .running(pix_running_seen)
  );

  // FRAME ALIGNMENT
  frame_config_t frame_config;
  logic go;
  logic src_skip;
  logic vec_skip;
  logic src_arrived;
  logic vec_arrived;
  logic [1:0] src_number;
  logic [1:0] vec_number;
  logic [ERROR_W-1:0] src_errors;
  logic [ERROR_W-1:0] vec_errors;
  logic [ERROR_W-1:0] resyncs;

  mcfi_frame_sync u_frame_sync (
    .clk(pix_clk),
    .rst_n(unit_rst_n[UNIT_FRAME]),
    .scan_en(scan_en),
    .pix_config(pix_config),
    .src_arrived(src_arrived),
    .src_number(src_number),
    .vec_arrived(vec_arrived),
    .vec_number(vec_number),
    .go(go),
    .src_skip(src_skip),
    .vec_skip(vec_skip),
    .frame_config(frame_config),
    .resyncs(resyncs)
  );

  assign pix_errors = {resyncs, vec_errors, src_errors};

  // DISTRIBUTION
  logic [SECTIONS-1:0] win_valid;
  logic [BEAT_W-1:0] win_data;
  logic [SECTIONS-1:0][7:0] win_col;
  logic [3:0] win_slot;
  logic [SECTIONS-1:0] win_last;
  logic [SECTIONS-1:0] win_credit;
  logic [SECTIONS-1:0] win_row_done;
  logic [SECTIONS-1:0] vec_valid;
  logic [VEC_W-1:0] vec_data;
  logic [SECTIONS-1:0][7:0] vec_addr;
  logic [SECTIONS-1:0] vec_last;
  logic [SECTIONS-1:0] vec_credit;
  logic [SECTIONS-1:0] vec_row_done;

  mcfi_stripe_dist u_stripe_dist (
    .clk(pix_clk),
    .rst_n(unit_rst_n[UNIT_STRIPE]),
    .close(close),
    .scan_en(scan_en),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .config_valid(config_valid),
    .run(pix_config.run),
    .go(go),
    .skip(src_skip),
    .secq(frame_config.secq),
    .qrows(frame_config.qrows),
    .arrived(src_arrived),
    .arrived_number(src_number),
    .marker_errors(src_errors),
    .win_valid(win_valid),
    .win_data(win_data),
    .win_col(win_col),
    .win_slot(win_slot),
    .win_last(win_last),
    .win_credit(win_credit)
  );

  mcfi_vector_dist u_vector_dist (
    .clk(pix_clk),
    .rst_n(unit_rst_n[UNIT_VECTOR]),
    .close(close),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .config_valid(config_valid),
    .run(pix_config.run),
    .go(go),
    .skip(vec_skip),
    .blocks(frame_config.secq[7:2]),
    .block_rows(frame_config.qrows[10:2]),
    .arrived(vec_arrived),
    .arrived_number(vec_number),
    .marker_errors(vec_errors),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_addr(vec_addr),
    .vec_last(vec_last),
    .vec_credit(vec_credit)
  );

  // ROW TIMING
  logic [SECTIONS-1:0] stat_ready;
  logic ctl_row_start;
  logic [QROWS_W-1:0] ctl_row;
  logic [SECQ_W-1:0] ctl_secq;
  logic [QROWS_W-1:0] ctl_qrows;
  logic [PHASE_W-1:0] ctl_phase;
  logic [THR_MIS_W-1:0] ctl_thr_mis;
  logic [THR_COST_W-1:0] ctl_thr_cost;

  mcfi_line_timing u_line_timing (
    .clk(pix_clk),
    .rst_n(unit_rst_n[UNIT_TIMING]),
    .scan_en(scan_en),
    .frame_config(frame_config),
    .win_row_done(win_row_done),
    .vec_row_done(vec_row_done),
    .stat_ready(stat_ready),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost)
  );

  // SECTION COLLECTION
  logic [SECTIONS-1:0] quad_valid;
  logic [SECTIONS-1:0] quad_ready;
  logic [SECTIONS-1:0][QUAD_W-1:0] quad_data;

  mcfi_section_collect u_section_collect (
    .clk(pix_clk),
    .rst_n(unit_rst_n[UNIT_COLLECT]),
    .close(close),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .sec_valid(sec_valid),
    .sec_ready(sec_ready),
    .sec_data(sec_data)
  );

  // PARTITIONS
  mcfi_section u_section_0 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[0]),
    .win_valid(win_valid[0]),
    .win_data(win_data),
    .win_col(win_col[0]),
    .win_slot(win_slot),
    .win_last(win_last[0]),
    .win_credit(win_credit[0]),
    .win_row_done(win_row_done[0]),
    .vec_valid(vec_valid[0]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[0]),
    .vec_last(vec_last[0]),
    .vec_credit(vec_credit[0]),
    .vec_row_done(vec_row_done[0]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd0),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[0]),
    .quad_valid(quad_valid[0]),
    .quad_ready(quad_ready[0]),
    .quad_data(quad_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mcfi_section u_section_1 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[1]),
    .win_valid(win_valid[1]),
    .win_data(win_data),
    .win_col(win_col[1]),
    .win_slot(win_slot),
    .win_last(win_last[1]),
    .win_credit(win_credit[1]),
    .win_row_done(win_row_done[1]),
    .vec_valid(vec_valid[1]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[1]),
    .vec_last(vec_last[1]),
    .vec_credit(vec_credit[1]),
    .vec_row_done(vec_row_done[1]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd1),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[1]),
    .quad_valid(quad_valid[1]),
    .quad_ready(quad_ready[1]),
    .quad_data(quad_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mcfi_section u_section_2 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[2]),
    .win_valid(win_valid[2]),
    .win_data(win_data),
    .win_col(win_col[2]),
    .win_slot(win_slot),
    .win_last(win_last[2]),
    .win_credit(win_credit[2]),
    .win_row_done(win_row_done[2]),
    .vec_valid(vec_valid[2]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[2]),
    .vec_last(vec_last[2]),
    .vec_credit(vec_credit[2]),
    .vec_row_done(vec_row_done[2]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd2),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[2]),
    .quad_valid(quad_valid[2]),
    .quad_ready(quad_ready[2]),
    .quad_data(quad_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mcfi_section u_section_3 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[3]),
    .win_valid(win_valid[3]),
    .win_data(win_data),
    .win_col(win_col[3]),
    .win_slot(win_slot),
    .win_last(win_last[3]),
    .win_credit(win_credit[3]),
    .win_row_done(win_row_done[3]),
    .vec_valid(vec_valid[3]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[3]),
    .vec_last(vec_last[3]),
    .vec_credit(vec_credit[3]),
    .vec_row_done(vec_row_done[3]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd3),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[3]),
    .quad_valid(quad_valid[3]),
    .quad_ready(quad_ready[3]),
    .quad_data(quad_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  mcfi_section u_section_4 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[4]),
    .win_valid(win_valid[4]),
    .win_data(win_data),
    .win_col(win_col[4]),
    .win_slot(win_slot),
    .win_last(win_last[4]),
    .win_credit(win_credit[4]),
    .win_row_done(win_row_done[4]),
    .vec_valid(vec_valid[4]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[4]),
    .vec_last(vec_last[4]),
    .vec_credit(vec_credit[4]),
    .vec_row_done(vec_row_done[4]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd4),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[4]),
    .quad_valid(quad_valid[4]),
    .quad_ready(quad_ready[4]),
    .quad_data(quad_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  mcfi_section u_section_5 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[5]),
    .win_valid(win_valid[5]),
    .win_data(win_data),
    .win_col(win_col[5]),
    .win_slot(win_slot),
    .win_last(win_last[5]),
    .win_credit(win_credit[5]),
    .win_row_done(win_row_done[5]),
    .vec_valid(vec_valid[5]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[5]),
    .vec_last(vec_last[5]),
    .vec_credit(vec_credit[5]),
    .vec_row_done(vec_row_done[5]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd5),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[5]),
    .quad_valid(quad_valid[5]),
    .quad_ready(quad_ready[5]),
    .quad_data(quad_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  mcfi_section u_section_6 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[6]),
    .win_valid(win_valid[6]),
    .win_data(win_data),
    .win_col(win_col[6]),
    .win_slot(win_slot),
    .win_last(win_last[6]),
    .win_credit(win_credit[6]),
    .win_row_done(win_row_done[6]),
    .vec_valid(vec_valid[6]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[6]),
    .vec_last(vec_last[6]),
    .vec_credit(vec_credit[6]),
    .vec_row_done(vec_row_done[6]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd6),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[6]),
    .quad_valid(quad_valid[6]),
    .quad_ready(quad_ready[6]),
    .quad_data(quad_data[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  mcfi_section u_section_7 (
    .clk(pix_clk),
    .rst_n(unit_rst_n[7]),
    .win_valid(win_valid[7]),
    .win_data(win_data),
    .win_col(win_col[7]),
    .win_slot(win_slot),
    .win_last(win_last[7]),
    .win_credit(win_credit[7]),
    .win_row_done(win_row_done[7]),
    .vec_valid(vec_valid[7]),
    .vec_data(vec_data),
    .vec_addr(vec_addr[7]),
    .vec_last(vec_last[7]),
    .vec_credit(vec_credit[7]),
    .vec_row_done(vec_row_done[7]),
    .ctl_row_start(ctl_row_start),
    .ctl_row(ctl_row),
    .ctl_index(3'd7),
    .ctl_secq(ctl_secq),
    .ctl_qrows(ctl_qrows),
    .ctl_phase(ctl_phase),
    .ctl_thr_mis(ctl_thr_mis),
    .ctl_thr_cost(ctl_thr_cost),
    .stat_ready(stat_ready[7]),
    .quad_valid(quad_valid[7]),
    .quad_ready(quad_ready[7]),
    .quad_data(quad_data[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their pins are tied off here.
  assign scan_out[35:32] = 4'd0;

endmodule
