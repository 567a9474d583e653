// Row sequencer: one-deep row start queue, quad slots and the count of rows started.
module mcfi_section_sequencer #(
  parameter int LANES = mcfi_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ctl_row_start,
  input  logic [10:0]           ctl_row,
  input  logic [2:0]            ctl_index,
  input  logic [7:0]            ctl_secq,
  input  logic [10:0]           ctl_qrows,
  input  logic [6:0]            ctl_phase,
  input  logic [9:0]            ctl_thr_mis,
  input  logic [7:0]            ctl_thr_cost,
  output logic                  stat_ready,

  input  logic                  quad_taken,       // a quad left at the port

  output logic [3:0]            slot_cycle,
  output logic                  busy_next,        // a quad owns the slot that starts at the next cycle 0
  output logic                  busy_now,         // a quad owns the current slot
  output logic                  busy_last,        // a quad owned the slot before
  output logic [4:0]            rows_started,     // output rows started since reset, modulo 32

  output logic [7:0]            quad_column,
  output logic [7:0]            quad_secq,
  output logic [3:0]            quad_slot,
  output logic                  quad_top,
  output logic                  quad_bottom,
  output logic [2:0]            quad_up,
  output logic [2:0]            quad_down,
  output logic                  quad_left_edge,
  output logic                  quad_right_edge,
  output logic [LANES-1:0][7:0] quad_factor,
  output logic [6:0]            quad_phase,
  output logic                  quad_near,
  output logic [9:0]            quad_thr_mis,
  output logic [7:0]            quad_thr_cost
);

  localparam int OUT_DEPTH = mcfi_pkg::OUT_DEPTH;

  // Cycle 0 of a slot is the quad's first bank read. Its launch is decided on cycle 7 of the slot before.
  localparam logic [3:0] LAUNCH_CYCLE = 4'd7;

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_cycle <= 4'd0;
    else
      slot_cycle <= slot_cycle + 4'd1;
  end

  // ROW START QUEUE
  logic        queued;
  logic        queue_clk;
  logic [10:0] queue_row;
  logic [2:0]  queue_index;
  logic [7:0]  queue_secq;
  logic [10:0] queue_qrows;
  logic [6:0]  queue_phase;
  logic [9:0]  queue_thr_mis;
  logic [7:0]  queue_thr_cost;

  mcfi_icg u_queue_gate (
    .clk         (clk),
    .enable      (ctl_row_start),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_row <= ctl_row;
    queue_index <= ctl_index;
    queue_secq <= ctl_secq;
    queue_qrows <= ctl_qrows;
    queue_phase <= ctl_phase;
    queue_thr_mis <= ctl_thr_mis;
    queue_thr_cost <= ctl_thr_cost;
  end

  // ROW GEOMETRY
  logic [10:0]           rows_below;
  logic [3:0]            row_slot;
  logic                  row_top;
  logic                  row_bottom;
  logic [2:0]            row_up;
  logic [2:0]            row_down;
  logic [LANES-1:0][7:0] row_factor;
  logic                  row_near;

  assign rows_below = queue_qrows - queue_row - 11'd1;
  assign row_slot = {modulo_three(queue_row[10:2]), queue_row[1:0]};
  assign row_top = queue_row < 11'd4;
  assign row_bottom = rows_below < 11'd4;
  assign row_up = (queue_row < 11'd5) ? queue_row[2:0] : 3'd5;
  assign row_down = (rows_below < 11'd5) ? rows_below[2:0] : 3'd5;
  assign row_factor[0] = 8'd0 - {1'b0, queue_phase};
  assign row_factor[1] = 8'd64 - {1'b0, queue_phase};
  assign row_near = queue_phase > 7'd32;

  // ACTIVE ROW
  logic                  row_active;
  logic                  row_take;
  logic                  launch;
  logic                  launch_last;
  logic [2:0]            in_flight;
  logic                  active_clk;
  logic [7:0]            active_column;
  logic [7:0]            active_secq;
  logic [3:0]            active_slot;
  logic                  active_top;
  logic                  active_bottom;
  logic [2:0]            active_up;
  logic [2:0]            active_down;
  logic                  active_left_edge;
  logic                  active_right_edge;
  logic [LANES-1:0][7:0] active_factor;
  logic [6:0]            active_phase;
  logic                  active_near;
  logic [9:0]            active_thr_mis;
  logic [7:0]            active_thr_cost;

  // A slot is launched only when the output buffer has room for every quad in flight, so the fixed
  // schedule never has to stop.
  assign launch = slot_cycle == LAUNCH_CYCLE && row_active && in_flight < 3'(OUT_DEPTH);
  assign launch_last = launch && active_column == active_secq - 8'd1;
  assign row_take = queued && (!row_active || launch_last);

  mcfi_icg u_active_gate (
    .clk         (clk),
    .enable      (row_take),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_secq <= queue_secq;
    active_slot <= row_slot;
    active_top <= row_top;
    active_bottom <= row_bottom;
    active_up <= row_up;
    active_down <= row_down;
    active_left_edge <= queue_index == 3'd0;
    active_right_edge <= queue_index == 3'd7;
    active_factor <= row_factor;
    active_phase <= queue_phase;
    active_near <= row_near;
    active_thr_mis <= queue_thr_mis;
    active_thr_cost <= queue_thr_cost;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
      stat_ready <= 1'b1;
      row_active <= 1'b0;
      active_column <= 8'd0;
      in_flight <= 3'd0;
    end else begin
      queued <= ctl_row_start || (queued && !row_take);
      stat_ready <= !(ctl_row_start || (queued && !row_take));

      if (row_take)
        row_active <= 1'b1;
      else if (launch_last)
        row_active <= 1'b0;

      if (row_take)
        active_column <= 8'd0;
      else if (launch)
        active_column <= active_column + 8'd1;

      in_flight <= in_flight + 3'(launch) - 3'(quad_taken);
    end
  end

  // QUAD INFORMATION
  logic quad_clk;

  mcfi_icg u_quad_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_column <= active_column;
    quad_secq <= active_secq;
    quad_slot <= active_slot;
    quad_top <= active_top;
    quad_bottom <= active_bottom;
    quad_up <= active_up;
    quad_down <= active_down;
    quad_left_edge <= active_left_edge;
    quad_right_edge <= active_right_edge;
    quad_factor <= active_factor;
    quad_phase <= active_phase;
    quad_near <= active_near;
    quad_thr_mis <= active_thr_mis;
    quad_thr_cost <= active_thr_cost;
  end

  // SLOT OWNERS
  logic first_next;
  logic first_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_next <= 1'b0;
      busy_now <= 1'b0;
      busy_last <= 1'b0;
      first_next <= 1'b0;
      first_now <= 1'b0;
    end else begin
      if (slot_cycle == LAUNCH_CYCLE) begin
        busy_next <= launch;
        first_next <= launch && active_column == 8'd0;
      end
      if (slot_cycle == 4'd15) begin
        busy_now <= busy_next;
        busy_last <= busy_now;
        first_now <= first_next;
      end
    end
  end

  // ROWS STARTED
  // A row counts as started on the first bank read of its first quad, after every read of the rows before it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rows_started <= 5'd0;
    else if (slot_cycle == 4'd0 && busy_now && first_now)
      rows_started <= rows_started + 5'd1;
  end

  // CHECKS
  a_start_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ctl_row_start |-> stat_ready);
  a_in_flight_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_flight <= 3'(OUT_DEPTH));

  // FUNCTIONS
  // A value mod 3 is the sum of its base-4 digits mod 3.
  function automatic logic [1:0] modulo_three(input logic [8:0] value);
    logic [3:0] digits;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
    return 2'(digits % 4'd3);
  endfunction

endmodule
