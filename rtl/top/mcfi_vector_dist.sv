// Vector distributor that sends each block vector to the partitions whose vector windows hold it.
module mcfi_vector_dist
  import mcfi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           close,

  // VECTOR PORT
  input  logic                           mv_valid,
  output logic                           mv_ready,
  input  logic [MV_W-1:0]                mv_data,

  // FRAME CONTROL
  input  logic                           config_valid,
  input  logic                           run,
  input  logic                           go,
  input  logic                           skip,
  input  logic [5:0]                     blocks,        // SECQ / 4, of the frame that go starts
  input  logic [8:0]                     block_rows,    // QROWS / 4
  output logic                           arrived,
  output logic [1:0]                     arrived_number,
  output logic [ERROR_W-1:0]             marker_errors,

  // PARTITIONS
  output logic [SECTIONS-1:0]            vec_valid,
  output logic [VEC_W-1:0]               vec_data,
  output logic [SECTIONS-1:0][7:0]       vec_addr,
  output logic [SECTIONS-1:0]            vec_last,
  input  logic [SECTIONS-1:0]            vec_credit
);

  localparam int CREDIT_W = $clog2(VEC_BUF_DEPTH + 1);

  logic frame_done;
  logic [3:1] room;
  logic item_keep;
  logic item_park;
  logic missing_start;
  logic [MV_W-1:0] item_data;

  // PORT
  mcfi_stream_port #(
    .WIDTH(MV_W),
    .FRAME_BIT(MV_FRAME),
    .NUMBER_LSB(MV_NUM_LSB)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .close(close),
    .in_valid(mv_valid),
    .in_ready(mv_ready),
    .in_data(mv_data),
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

  // FRAME GEOMETRY
  // This unit sits at the east end of the spine, far from the frame registers, so it keeps
  // its own copy of the section width in blocks.
  logic [5:0] section_blocks;

  always_ff @(posedge clk) begin
    if (go) begin
      section_blocks <= blocks;
    end
  end

  // POSITION OF THE NEXT VECTOR
  // Block column B = section * SECQ / 4 + column goes to its own section, to the left
  // neighbour for column < 2 and to the right neighbour for column >= SECQ / 4 - 2.
  logic [2:0] section;
  logic [5:0] column;
  logic [5:0] columns_left;              // SECQ / 4 - 1 - column
  logic [8:0] rows_left;                 // block rows - 1 - block row
  logic [1:0] vslot;
  logic first_pending;                   // the parked frame start is still to be sent
  logic [1:0] frame_number;
  logic dispatch;
  logic row_end;
  logic last_row;                       // registered, so that the room flags start from a flop
  logic [4:1] frame_left;               // at least m vectors of the frame still to be sent
  logic [4:1] credit_left;              // every partition holds at least m credits

  assign dispatch = item_keep || first_pending;
  assign row_end = columns_left == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section <= 3'd0;
      column <= 6'd0;
      columns_left <= 6'd0;
      rows_left <= 9'd0;
      vslot <= 2'd0;
      first_pending <= 1'b0;
      frame_done <= 1'b1;
      last_row <= 1'b0;
      frame_number <= 2'd0;
    end else if (go) begin
      section <= 3'd0;
      column <= 6'd0;
      columns_left <= blocks - 6'd1;
      rows_left <= block_rows - 9'd1;
      vslot <= 2'd0;
      first_pending <= 1'b1;
      frame_done <= 1'b0;
      last_row <= 1'b0;
      frame_number <= arrived_number;
    end else if (dispatch) begin
      first_pending <= 1'b0;
      if (row_end) begin
        column <= 6'd0;
        columns_left <= section_blocks - 6'd1;
        section <= section + 3'd1;
        if (section == 3'd7) begin
          vslot <= (vslot == 2'd2) ? 2'd0 : vslot + 2'd1;
          rows_left <= rows_left - 9'd1;
          last_row <= rows_left == 9'd1;
          if (last_row) begin
            frame_done <= 1'b1;
          end
        end
      end else begin
        column <= column + 6'd1;
        columns_left <= columns_left - 6'd1;
      end
    end
  end

  // ROOM FOR MORE VECTORS
  // room[k] says that k more vectors fit beside the parked frame start, if that is still to be
  // sent. A section holds at least two blocks, so the last two vectors are in section 7. The
  // test for four is cautious in the last two sections, where it is never needed.
  assign frame_left[1] = !frame_done;
  assign frame_left[2] = frame_left[1] && !(last_row && section == 3'd7 && columns_left == 6'd0);
  assign frame_left[3] = frame_left[2] && !(last_row && section == 3'd7 && columns_left == 6'd1);
  assign frame_left[4] = frame_left[3] && !(last_row && section[2:1] == 2'b11);

  for (genvar k = 1; k <= 3; k++) begin : g_room
    assign room[k] = first_pending ? frame_left[k+1] && credit_left[k+1] : frame_left[k] && credit_left[k];
  end

  // CREDITS
  logic [SECTIONS-1:0] credit_return;
  logic [SECTIONS-1:0][CREDIT_W-1:0] credit;
  logic [SECTIONS-1:0] send;
  logic [SECTIONS-1:0][5:0] send_column;
  logic [SECTIONS-1:0] send_last;

  mcfi_pipe #(
    .WIDTH(SECTIONS),
    .STAGES(VEC_CREDIT_STAGES),
    .CLEAR(1'b1)
  ) u_credit_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(vec_credit),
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
  // Window block column j = B - p * SECQ / 4 + 2, from 0 to SECQ / 4 + 3.
  logic [5:0] j_own;
  logic [5:0] j_right;
  logic [5:0] j_left;
  logic in_left_overlap;
  logic in_right_overlap;

  assign in_right_overlap = column[5:1] == 5'd0;
  assign in_left_overlap = columns_left[5:1] == 5'd0;
  assign j_own = column + 6'd2;
  assign j_right = section_blocks + 6'd2 + {5'd0, column[0]};
  assign j_left = {5'd0, ~columns_left[0]};

  for (genvar p = 0; p < SECTIONS; p++) begin : g_partition

    logic own;
    logic as_right;
    logic as_left;

    assign own = section == 3'(p);
    if (p < SECTIONS - 1) begin : g_right
      assign as_right = section == 3'(p + 1) && in_right_overlap;
      assign send_last[p] = section == 3'(p + 1) && column == 6'd1;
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
    assign send_column[p] = own ? j_own : (as_right ? j_right : j_left);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_W'(VEC_BUF_DEPTH);
      end else if (send[p] && !credit_return[p]) begin
        credit[p] <= credit[p] - 1'b1;
      end else if (!send[p] && credit_return[p]) begin
        credit[p] <= credit[p] + 1'b1;
      end
    end

  end

  // DECISION REGISTERS
  logic [SECTIONS-1:0] decided_valid;
  logic [SECTIONS-1:0][7:0] decided_addr;
  logic [SECTIONS-1:0] decided_last;
  logic [VEC_W-1:0] decided_data;

  // The data register also holds a parked frame start until its frame is sent.
  always_ff @(posedge clk) begin
    if (item_keep || item_park) begin
      decided_data <= item_data[VEC_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= '0;
    end else begin
      decided_valid <= send;
    end
    for (int p = 0; p < SECTIONS; p++) begin
      decided_addr[p] <= {vslot, send_column[p]};
    end
    decided_last <= send_last;
  end

  // MARKER CHECK
  logic marker_error;

  always_comb begin
    marker_error = missing_start;
    if (item_keep) begin
      marker_error = item_data[MV_FRAME] || item_data[MV_NUM_LSB +: 2] != frame_number;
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
    .STAGES(VEC_STAGES - 1),
    .CLEAR(1'b1)
  ) u_valid_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(decided_valid),
    .data_out(vec_valid)
  );

  mcfi_pipe #(
    .WIDTH(VEC_W + SECTIONS * 9),
    .STAGES(VEC_STAGES - 1),
    .CLEAR(1'b0)
  ) u_vector_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({decided_data, decided_addr, decided_last}),
    .data_out({vec_data, vec_addr, vec_last})
  );

endmodule
