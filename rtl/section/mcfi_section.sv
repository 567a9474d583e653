// Partition of the interpolator that builds one vertical section of the output frame.
module mcfi_section
  import mcfi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         win_valid,
  input  logic [127:0] win_data,
  input  logic [7:0]   win_col,
  input  logic [3:0]   win_slot,
  input  logic         win_last,
  output logic         win_credit,
  output logic         win_row_done,

  input  logic         vec_valid,
  input  logic [27:0]  vec_data,
  input  logic [7:0]   vec_addr,
  input  logic         vec_last,
  output logic         vec_credit,
  output logic         vec_row_done,

  input  logic         ctl_row_start,
  input  logic [10:0]  ctl_row,
  input  logic [2:0]   ctl_index,
  input  logic [7:0]   ctl_secq,
  input  logic [10:0]  ctl_qrows,
  input  logic [6:0]   ctl_phase,
  input  logic [9:0]   ctl_thr_mis,
  input  logic [7:0]   ctl_thr_cost,
  output logic         stat_ready,

  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [63:0]  quad_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // BUILD CHECK
  if (LANES != 2) begin : g_lanes_unsupported
    $fatal(1, "mcfi_section is built with LANES = 2 only");
  end

  // SCAN
  // The chains are stitched by the flow after placement, and test_mode reaches no logic of the partition.
  assign scan_out = 4'b0000;

  // ROW SEQUENCER
  logic                  quad_taken;
  logic [3:0]            slot_cycle;
  logic                  busy_next;
  logic                  busy_now;
  logic                  busy_last;
  logic [4:0]            rows_started;
  logic [7:0]            quad_column;
  logic [7:0]            quad_secq;
  logic [3:0]            quad_slot;
  logic                  quad_top;
  logic                  quad_bottom;
  logic [2:0]            quad_up;
  logic [2:0]            quad_down;
  logic                  quad_left_edge;
  logic                  quad_right_edge;
  logic [LANES-1:0][7:0] quad_factor;
  logic [6:0]            quad_phase;
  logic                  quad_near;
  logic [9:0]            quad_thr_mis;
  logic [7:0]            quad_thr_cost;

  mcfi_section_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctl_row_start   (ctl_row_start),
    .ctl_row         (ctl_row),
    .ctl_index       (ctl_index),
    .ctl_secq        (ctl_secq),
    .ctl_qrows       (ctl_qrows),
    .ctl_phase       (ctl_phase),
    .ctl_thr_mis     (ctl_thr_mis),
    .ctl_thr_cost    (ctl_thr_cost),
    .stat_ready      (stat_ready),
    .quad_taken      (quad_taken),
    .slot_cycle      (slot_cycle),
    .busy_next       (busy_next),
    .busy_now        (busy_now),
    .busy_last       (busy_last),
    .rows_started    (rows_started),
    .quad_column     (quad_column),
    .quad_secq       (quad_secq),
    .quad_slot       (quad_slot),
    .quad_top        (quad_top),
    .quad_bottom     (quad_bottom),
    .quad_up         (quad_up),
    .quad_down       (quad_down),
    .quad_left_edge  (quad_left_edge),
    .quad_right_edge (quad_right_edge),
    .quad_factor     (quad_factor),
    .quad_phase      (quad_phase),
    .quad_near       (quad_near),
    .quad_thr_mis    (quad_thr_mis),
    .quad_thr_cost   (quad_thr_cost)
  );

  // VECTOR WINDOW
  logic        vector_read;
  logic [7:0]  vector_address;
  logic [27:0] vector;

  mcfi_section_vector_store u_vector_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .vector_cycle (slot_cycle[1:0]),
    .rows_started (rows_started),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .vec_addr     (vec_addr),
    .vec_last     (vec_last),
    .vec_credit   (vec_credit),
    .vec_row_done (vec_row_done),
    .read_enable  (vector_read),
    .read_address (vector_address),
    .vector       (vector)
  );

  // HYPOTHESIS GENERATOR
  logic                       bank_read;
  logic [LANES-1:0][3:0][7:0] bank_word;
  logic [LANES-1:0][3:0][1:0] bank_macro;
  logic [LANES-1:0]           tile_column;
  logic [LANES-1:0]           tile_row;
  logic [LANES-1:0][2:0]      fraction_x;
  logic [LANES-1:0][2:0]      fraction_y;
  logic [7:0]                 luma_weight;
  logic [7:0]                 mismatch_weight;
  logic [5:0]                 chroma_weight;
  logic [6:0]                 blend_phase;
  logic                       blend_near;
  logic [9:0]                 blend_thr_mis;
  logic                       blend_cost_occluded;

  mcfi_section_hypothesis u_hypothesis (
    .clk                 (clk),
    .scan_en             (scan_en),
    .slot_cycle          (slot_cycle),
    .busy_next           (busy_next),
    .busy_now            (busy_now),
    .quad_column         (quad_column),
    .quad_secq           (quad_secq),
    .quad_slot           (quad_slot),
    .quad_top            (quad_top),
    .quad_bottom         (quad_bottom),
    .quad_up             (quad_up),
    .quad_down           (quad_down),
    .quad_left_edge      (quad_left_edge),
    .quad_right_edge     (quad_right_edge),
    .quad_factor         (quad_factor),
    .quad_phase          (quad_phase),
    .quad_near           (quad_near),
    .quad_thr_mis        (quad_thr_mis),
    .quad_thr_cost       (quad_thr_cost),
    .vector_read         (vector_read),
    .vector_address      (vector_address),
    .vector              (vector),
    .bank_read           (bank_read),
    .bank_word           (bank_word),
    .bank_macro          (bank_macro),
    .tile_column         (tile_column),
    .tile_row            (tile_row),
    .fraction_x          (fraction_x),
    .fraction_y          (fraction_y),
    .luma_weight         (luma_weight),
    .mismatch_weight     (mismatch_weight),
    .chroma_weight       (chroma_weight),
    .blend_phase         (blend_phase),
    .blend_near          (blend_near),
    .blend_thr_mis       (blend_thr_mis),
    .blend_cost_occluded (blend_cost_occluded)
  );

  // WINDOW WRITER
  logic                   write_enable;
  logic [1:0]             write_bank;
  logic [7:0]             write_word;
  logic [1:0]             write_macro;
  logic [LANES-1:0][59:0] write_data;

  mcfi_section_window_writer u_window_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .vector_cycle (slot_cycle[1:0]),
    .rows_started (rows_started),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_col      (win_col),
    .win_slot     (win_slot),
    .win_last     (win_last),
    .win_credit   (win_credit),
    .win_row_done (win_row_done),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_macro  (write_macro),
    .write_data   (write_data)
  );

  // WINDOW BANKS
  logic [LANES-1:0][3:0][59:0] bank_data;
  logic                        read_made;

  mcfi_section_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (bank_read),
    .read_word    (bank_word),
    .read_macro   (bank_macro),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_macro  (write_macro),
    .write_data   (write_data),
    .read_data    (bank_data),
    .read_made    (read_made)
  );

  // FETCH LANES
  logic [LANES-1:0][9:0] luma;
  logic [LANES-1:0][9:0] chroma;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mcfi_section_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .vector_cycle (slot_cycle[1:0]),
      .busy_now    (busy_now),
      .bank_data   (bank_data[lane]),
      .tile_column (tile_column[lane]),
      .tile_row    (tile_row[lane]),
      .fraction_x  (fraction_x[lane]),
      .fraction_y  (fraction_y[lane]),
      .luma        (luma[lane]),
      .chroma      (chroma[lane])
    );
  end

  // WEIGHTING AND ACCUMULATION
  logic [LANES-1:0][9:0] luma_sum;
  logic [LANES-1:0][9:0] chroma_sum;
  logic [9:0]            mismatch_sum;

  mcfi_section_weighting u_weighting (
    .clk             (clk),
    .slot_cycle      (slot_cycle),
    .luma            (luma),
    .chroma          (chroma),
    .luma_weight     (luma_weight),
    .mismatch_weight (mismatch_weight),
    .chroma_weight   (chroma_weight),
    .luma_sum        (luma_sum),
    .chroma_sum      (chroma_sum),
    .mismatch_sum    (mismatch_sum)
  );

  // SIDE SELECTION AND BLEND
  logic        push;
  logic [59:0] push_data;

  mcfi_section_blend u_blend (
    .clk                 (clk),
    .slot_cycle          (slot_cycle),
    .busy_last           (busy_last),
    .luma_sum            (luma_sum),
    .chroma_sum          (chroma_sum),
    .mismatch_sum        (mismatch_sum),
    .blend_phase         (blend_phase),
    .blend_near          (blend_near),
    .blend_thr_mis       (blend_thr_mis),
    .blend_cost_occluded (blend_cost_occluded),
    .push                (push),
    .push_data           (push_data)
  );

  // OUTPUT
  mcfi_section_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .quad_ready (quad_ready),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_taken (quad_taken)
  );

  // QUAD LATENCY
  // With the port free, a quad is at quad_data exactly QUAD_LATENCY cycles after its first bank read, and an
  // older quad still waiting there also keeps quad_valid high. The check uses a fixed delay because the
  // simulator of the sign-off flow takes no delay ranges.
  logic first_read;

  assign first_read = read_made && slot_cycle == 4'd0;

  /* verilator lint_off TICKCOUNT */
  a_quad_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(first_read, QUAD_LATENCY) |-> quad_valid);
  /* verilator lint_on TICKCOUNT */

endmodule
