// Row timing that starts each output quad row in all eight partitions in the same cycle.
module mcfi_line_timing
  import mcfi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  frame_config_t                frame_config,   // configuration of the newest input frame

  // PARTITION STATUS
  input  logic [SECTIONS-1:0]          win_row_done,
  input  logic [SECTIONS-1:0]          vec_row_done,
  input  logic [SECTIONS-1:0]          stat_ready,

  // ROW CONTROL
  output logic                         ctl_row_start,
  output logic [QROWS_W-1:0]           ctl_row,
  output logic [SECQ_W-1:0]            ctl_secq,
  output logic [QROWS_W-1:0]           ctl_qrows,
  output logic [PHASE_W-1:0]           ctl_phase,
  output logic [THR_MIS_W-1:0]         ctl_thr_mis,
  output logic [THR_COST_W-1:0]        ctl_thr_cost
);

  localparam int AHEAD_W = 4;
  localparam int GAP_W = $clog2(ROW_START_GAP + 1);

  // STATUS FROM THE PARTITIONS
  logic [SECTIONS-1:0] win_done;
  logic [SECTIONS-1:0] vec_done;
  logic [SECTIONS-1:0] ready;

  mcfi_pipe #(
    .WIDTH(3 * SECTIONS),
    .STAGES(STAT_STAGES),
    .CLEAR(1'b1)
  ) u_status_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({win_row_done, vec_row_done, stat_ready}),
    .data_out({win_done, vec_done, ready})
  );

  // ROW STATE
  // The ahead counts are the rows a partition has reported beyond the next output row, source
  // rows against the row itself and block rows against its block row. Neither goes below zero,
  // since a row starts only with a count of at least one.
  logic new_frame;                       // the next row is row 0 of a frame
  logic [QROWS_W-1:0] row;
  logic [QROWS_W-1:0] rows_left;         // rows of the frame from the next row on
  logic [GAP_W-1:0] gap;
  logic [SECTIONS-1:0][AHEAD_W-1:0] src_ahead;
  logic [SECTIONS-1:0][AHEAD_W-1:0] vec_ahead;
  logic [AHEAD_W-1:0] src_need;
  logic [AHEAD_W-1:0] vec_need;
  logic [SECTIONS-1:0] src_ok;
  logic [SECTIONS-1:0] vec_ok;
  logic start;
  logic ready_to_start;                  // registered start condition, one cycle old
  logic block_end;

  // Row q needs source rows up to min(q + 5, last row) and block rows up to
  // min(q / 4 + 1, last block row). The first row of a frame always needs six and two.
  always_comb begin
    if (new_frame || rows_left >= 11'd6) begin
      src_need = 4'd6;
    end else begin
      src_need = rows_left[AHEAD_W-1:0];
    end
    if (new_frame || rows_left > 11'd4) begin
      vec_need = 4'd2;
    end else begin
      vec_need = 4'd1;
    end
  end

  for (genvar p = 0; p < SECTIONS; p++) begin : g_partition
    assign src_ok[p] = src_ahead[p] >= src_need;
    assign vec_ok[p] = vec_ahead[p] >= vec_need;
  end

  // The condition is registered to keep the ahead counters off the long compare. It is one cycle
  // old when used, and the gap keeps it from acting on a state from before the last start.
  assign start = ready_to_start && gap == '0;
  assign block_end = !new_frame && row[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_frame <= 1'b1;
      row <= '0;
      rows_left <= '0;
      gap <= '0;
      src_ahead <= '0;
      vec_ahead <= '0;
      ready_to_start <= 1'b0;
    end else begin
      ready_to_start <= &src_ok && &vec_ok && &ready;
      for (int p = 0; p < SECTIONS; p++) begin
        src_ahead[p] <= src_ahead[p] + AHEAD_W'(win_done[p]) - AHEAD_W'(start);
        vec_ahead[p] <= vec_ahead[p] + AHEAD_W'(vec_done[p]) - AHEAD_W'(start && block_end);
      end
      if (start) begin
        gap <= GAP_W'(ROW_START_GAP - 1);
        if (new_frame) begin
          new_frame <= 1'b0;
          row <= 11'd1;
          rows_left <= frame_config.qrows - 11'd1;
        end else begin
          row <= row + 11'd1;
          rows_left <= rows_left - 11'd1;
          new_frame <= rows_left == 11'd1;
        end
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  // ROW CONTROL REGISTERS
  // The frame part changes only at row 0 and is the configuration of the frame being output.
  logic start_sent;
  logic [QROWS_W-1:0] row_sent;
  frame_config_t frame_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_sent <= 1'b0;
    end else begin
      start_sent <= start;
    end
  end

  mcfi_gated_reg #(
    .WIDTH(QROWS_W)
  ) u_row_reg (
    .clk(clk),
    .scan_en(scan_en),
    .load(start),
    .data_in(new_frame ? 11'd0 : row),
    .data_out(row_sent)
  );

  mcfi_gated_reg #(
    .WIDTH($bits(frame_config_t))
  ) u_frame_reg (
    .clk(clk),
    .scan_en(scan_en),
    .load(start && new_frame),
    .data_in(frame_config),
    .data_out(frame_sent)
  );

  // SPINE STAGES
  mcfi_pipe #(
    .WIDTH(1),
    .STAGES(CTL_STAGES - 1),
    .CLEAR(1'b1)
  ) u_start_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(start_sent),
    .data_out(ctl_row_start)
  );

  mcfi_pipe #(
    .WIDTH(QROWS_W + $bits(frame_config_t)),
    .STAGES(CTL_STAGES - 1),
    .CLEAR(1'b0)
  ) u_control_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({row_sent, frame_sent}),
    .data_out({ctl_row, ctl_secq, ctl_qrows, ctl_phase, ctl_thr_mis, ctl_thr_cost})
  );

endmodule
