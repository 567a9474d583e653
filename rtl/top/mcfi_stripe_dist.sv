// Source stripe distributor that sends each beat to the partitions whose windows hold it.
module mcfi_stripe_dist
  import mcfi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           close,
  input  logic                           scan_en,

  // SOURCE PORT
  input  logic                           src_valid,
  output logic                           src_ready,
  input  logic [BEAT_W-1:0]              src_data,

  // FRAME CONTROL
  input  logic                           config_valid,
  input  logic                           run,
  input  logic                           go,
  input  logic                           skip,
  input  logic [SECQ_W-1:0]              secq,          // geometry of the frame, valid from go
  input  logic [QROWS_W-1:0]             qrows,
  output logic                           arrived,
  output logic [1:0]                     arrived_number,
  output logic [ERROR_W-1:0]             marker_errors,

  // PARTITIONS
  output logic [SECTIONS-1:0]            win_valid,
  output logic [BEAT_W-1:0]              win_data,
  output logic [SECTIONS-1:0][7:0]       win_col,
  output logic [3:0]                     win_slot,
  output logic [SECTIONS-1:0]            win_last,
  input  logic [SECTIONS-1:0]            win_credit
);

  localparam int CREDIT_W = $clog2(WIN_BUF_DEPTH + 1);

  logic frame_done;
  logic [3:1] room;
  logic item_keep;
  logic item_park;
  logic missing_start;
  logic [BEAT_W-1:0] item_data;

  // PORT
  mcfi_stream_port #(
    .WIDTH(BEAT_W),
    .FRAME_BIT(MARK_FRAME),
    .NUMBER_LSB(MARK_NUM_LSB)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .close(close),
    .in_valid(src_valid),
    .in_ready(src_ready),
    .in_data(src_data),
    .config_valid(config_valid),
    .run(run),
    .go(go),
    .skip(skip),
    .frame_done(frame_done),
    .room(room),
    .arrived(arrived),
    .arrived_number(arrived_number),
    .item_keep(item_keep),
    .item_park(item_park),
    .missing_start(missing_start),
    .item_data(item_data)
  );

  // POSITION OF THE NEXT BEAT
  // The beat at frame quad column X = section * SECQ + column lies in the window of its own
  // section, and of the left neighbour for column < 8 or the right neighbour for
  // column >= SECQ - 8. Both hold for SECQ = 8, so a beat can reach three partitions.
  logic [2:0] section;
  logic [7:0] column;
  logic [7:0] columns_left;              // SECQ - 1 - column
  logic [QROWS_W-1:0] rows_left;         // QROWS - 1 - row
  logic [3:0] slot;
  logic first_pending;                   // the parked frame start is still to be sent
  logic [1:0] frame_number;
  logic dispatch;
  logic row_end;
  logic last_row;                       // registered, so that the room flags start from a flop
  logic [4:1] frame_left;               // at least m beats of the frame still to be sent
  logic [4:1] credit_left;              // every partition holds at least m credits

  assign dispatch = item_keep || first_pending;
  assign row_end = columns_left == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section <= 3'd0;
      column <= 8'd0;
      columns_left <= 8'd0;
      rows_left <= '0;
      slot <= 4'd0;
      first_pending <= 1'b0;
      frame_done <= 1'b1;
      last_row <= 1'b0;
      frame_number <= 2'd0;
    end else if (go) begin
      section <= 3'd0;
      column <= 8'd0;
      columns_left <= secq - 8'd1;
      rows_left <= qrows - 11'd1;
      slot <= 4'd0;
      first_pending <= 1'b1;
      frame_done <= 1'b0;
      last_row <= 1'b0;
      frame_number <= arrived_number;
    end else if (dispatch) begin
      first_pending <= 1'b0;
      if (row_end) begin
        column <= 8'd0;
        columns_left <= secq - 8'd1;
        section <= section + 3'd1;
        if (section == 3'd7) begin
          slot <= (slot == 4'd11) ? 4'd0 : slot + 4'd1;
          rows_left <= rows_left - 11'd1;
          last_row <= rows_left == 11'd1;
          if (last_row) begin
            frame_done <= 1'b1;
          end
        end
      end else begin
        column <= column + 8'd1;
        columns_left <= columns_left - 8'd1;
      end
    end
  end

  // ROOM FOR MORE BEATS
  // room[k] says that k more beats fit beside the parked frame start, if that is still to be
  // sent. SECQ is at least 8, so the last three beats of a frame are all in section 7.
  assign frame_left[1] = !frame_done;
  assign frame_left[2] = frame_left[1] && !(last_row && section == 3'd7 && columns_left == 8'd0);
  assign frame_left[3] = frame_left[2] && !(last_row && section == 3'd7 && columns_left == 8'd1);
  assign frame_left[4] = frame_left[3] && !(last_row && section == 3'd7 && columns_left == 8'd2);

  for (genvar k = 1; k <= 3; k++) begin : g_room
    assign room[k] = first_pending ? frame_left[k+1] && credit_left[k+1] : frame_left[k] && credit_left[k];
  end

  // CREDITS
  logic [SECTIONS-1:0] credit_return;
  logic [SECTIONS-1:0][CREDIT_W-1:0] credit;
  logic [SECTIONS-1:0] send;
  logic [SECTIONS-1:0][7:0] send_column;
  logic [SECTIONS-1:0] send_last;

  mcfi_pipe #(
    .WIDTH(SECTIONS),
    .STAGES(SRC_CREDIT_STAGES),
    .CLEAR(1'b1)
  ) u_credit_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(win_credit),
    .data_out(credit_return)
  );

  always_comb begin
    credit_left = '1;
    for (int p = 0; p < SECTIONS; p++) begin
      for (int m = 1; m <= 4; m++) begin
        if (credit[p] < CREDIT_W'(m)) begin
          credit_left[m] = 1'b0;
        end
      end
    end
  end

  // SELECTION
  logic [7:0] column_own;
  logic [7:0] column_right;
  logic [7:0] column_left;
  logic in_left_overlap;
  logic in_right_overlap;

  assign in_right_overlap = column[7:3] == 5'd0;
  assign in_left_overlap = columns_left[7:3] == 5'd0;
  assign column_own = column + 8'd8;
  assign column_right = secq + 8'd8 + {5'd0, column[2:0]};
  assign column_left = {5'd0, ~columns_left[2:0]};

  for (genvar p = 0; p < SECTIONS; p++) begin : g_partition

    logic own;
    logic as_right;
    logic as_left;

    assign own = section == 3'(p);
    if (p < SECTIONS - 1) begin : g_right
      assign as_right = section == 3'(p + 1) && in_right_overlap;
      assign send_last[p] = section == 3'(p + 1) && column == 8'd7;
    end else begin : g_edge_right
      assign as_right = 1'b0;
      assign send_last[p] = own && row_end;
    end
    if (p > 0) begin : g_left
      assign as_left = section == 3'(p - 1) && in_left_overlap;
    end else begin : g_edge_left
      assign as_left = 1'b0;
    end

    assign send[p] = dispatch && (own || as_right || as_left);
    assign send_column[p] = own ? column_own : (as_right ? column_right : column_left);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_W'(WIN_BUF_DEPTH);
      end else if (send[p] && !credit_return[p]) begin
        credit[p] <= credit[p] - 1'b1;
      end else if (!send[p] && credit_return[p]) begin
        credit[p] <= credit[p] + 1'b1;
      end
    end

  end

  // DECISION REGISTERS
  logic [SECTIONS-1:0] decided_valid;
  logic [SECTIONS-1:0][7:0] decided_column;
  logic [SECTIONS-1:0] decided_last;
  logic [3:0] decided_slot;
  logic [BEAT_W-1:0] decided_data;

  // The data register also holds a parked frame start until its frame is sent.
  mcfi_gated_reg #(
    .WIDTH(BEAT_W)
  ) u_data_reg (
    .clk(clk),
    .scan_en(scan_en),
    .load(item_keep || item_park),
    .data_in(item_data),
    .data_out(decided_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= '0;
    end else begin
      decided_valid <= send;
    end
    decided_column <= send_column;
    decided_last <= send_last;
    decided_slot <= slot;
  end

  // MARKER CHECK
  logic marker_error;
  logic line_expected;

  assign line_expected = section == 3'd0 && column == 8'd0;

  always_comb begin
    marker_error = missing_start;
    if (item_keep) begin
      marker_error = item_data[MARK_LINE] != line_expected
                  || item_data[MARK_FRAME]
                  || item_data[MARK_NUM_LSB +: 2] != frame_number;
    end
    if (item_park) begin
      marker_error = !item_data[MARK_LINE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_errors <= '0;
    end else if (marker_error && marker_errors != '1) begin
      marker_errors <= marker_errors + 1'b1;
    end
  end

  // SPINE STAGES
  mcfi_pipe #(
    .WIDTH(SECTIONS),
    .STAGES(SRC_STAGES - 1),
    .CLEAR(1'b1)
  ) u_valid_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(decided_valid),
    .data_out(win_valid)
  );

  mcfi_pipe #(
    .WIDTH(BEAT_W + 4 + SECTIONS * 9),
    .STAGES(SRC_STAGES - 1),
    .CLEAR(1'b0)
  ) u_beat_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({decided_data, decided_slot, decided_column, decided_last}),
    .data_out({win_data, win_slot, win_col, win_last})
  );

endmodule
