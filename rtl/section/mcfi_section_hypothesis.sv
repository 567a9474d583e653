// Hypothesis generator: OBMC vectors, phase scaling, clamp, tile addresses and weights.
module mcfi_section_hypothesis #(
  parameter int LANES = mcfi_pkg::LANES
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [3:0]                 slot_cycle,
  input  logic                       busy_next,        // a quad owns the next slot
  input  logic                       busy_now,         // a quad owns the current slot

  // Quad from the sequencer, held from cycle -8 to cycle 7 of its slot
  input  logic [7:0]                 quad_column,      // quad column within the section
  input  logic [7:0]                 quad_secq,
  input  logic [3:0]                 quad_slot,        // quad row mod 12
  input  logic                       quad_top,         // own block in the first block row
  input  logic                       quad_bottom,      // own block in the last block row
  input  logic [2:0]                 quad_up,          // rows readable above, at most 5
  input  logic [2:0]                 quad_down,        // rows readable below, at most 5
  input  logic                       quad_left_edge,   // partition 0
  input  logic                       quad_right_edge,  // partition 7
  input  logic [LANES-1:0][7:0]      quad_factor,      // kL, two's complement
  input  logic [6:0]                 quad_phase,
  input  logic                       quad_near,        // next frame is the nearer side
  input  logic [9:0]                 quad_thr_mis,
  input  logic [7:0]                 quad_thr_cost,

  output logic                       vector_read,
  output logic [7:0]                 vector_address,
  input  logic [27:0]                vector,

  output logic                       bank_read,
  output logic [LANES-1:0][3:0][7:0] bank_word,
  output logic [LANES-1:0][3:0][1:0] bank_macro,

  output logic [LANES-1:0]           tile_column,
  output logic [LANES-1:0]           tile_row,
  output logic [LANES-1:0][2:0]      fraction_x,
  output logic [LANES-1:0][2:0]      fraction_y,

  output logic [7:0]                 luma_weight,
  output logic [7:0]                 mismatch_weight,
  output logic [5:0]                 chroma_weight,    // W/16
  output logic [6:0]                 blend_phase,
  output logic                       blend_near,
  output logic [9:0]                 blend_thr_mis,
  output logic                       blend_cost_occluded
);

  // VECTOR ADDRESSES
  // Vector k of a quad is requested on cycle 4k-8 of its slot and sits in the vector register from 4k-5.
  logic [1:0] vector_index;
  logic [5:0] own_column;
  logic [5:0] side_column;
  logic [1:0] own_slot;
  logic [1:0] side_slot;
  logic       column_outside;
  logic       row_outside;
  logic       take_side_column;
  logic       take_side_row;

  assign vector_index = slot_cycle[3:2] - 2'd2;
  assign own_column = quad_column[7:2] + 6'd2;
  assign side_column = quad_column[1] ? own_column + 6'd1 : own_column - 6'd1;
  assign own_slot = quad_slot[3:2];

  always_comb begin
    if (quad_slot[1])
      side_slot = (own_slot == 2'd2) ? 2'd0 : own_slot + 2'd1;
    else
      side_slot = (own_slot == 2'd0) ? 2'd2 : own_slot - 2'd1;
  end

  assign column_outside = quad_column[1] ? quad_right_edge && quad_column[7:2] == quad_secq[7:2] - 6'd1
                                         : quad_left_edge && quad_column[7:2] == 6'd0;
  assign row_outside = quad_slot[1] ? quad_bottom : quad_top;

  // A neighbour outside the frame is read from V0's address, which replaces the whole word.
  assign take_side_column = vector_index[0] && !column_outside && !(vector_index[1] && row_outside);
  assign take_side_row = vector_index[1] && !row_outside && !(vector_index[0] && column_outside);

  assign vector_read = slot_cycle[1:0] == 2'd0 && (slot_cycle[3] ? busy_next : busy_now);
  assign vector_address = {take_side_row ? side_slot : own_slot, take_side_column ? side_column : own_column};

  logic signed [9:0] motion_x;
  logic signed [9:0] motion_y;
  logic [7:0]        cost;

  assign motion_x = vector[mcfi_pkg::MVX_LSB +: 10];
  assign motion_y = vector[mcfi_pkg::MVY_LSB +: 10];
  assign cost = vector[mcfi_pkg::COST_LSB +: 8];

  // OWN BLOCK COST
  // V0 is in the vector register on cycle -5.
  logic cost_occluded;

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd11)
      cost_occluded <= cost > quad_thr_cost;
  end

  // REACH LIMITS
  // Frame and window limits of one quad in quarter pixels, loaded on cycle -4 and used up to cycle 10.
  logic               limit_clk;
  logic signed [11:0] limit_left;
  logic signed [11:0] limit_right;
  logic signed [6:0]  limit_up;
  logic signed [6:0]  limit_down;
  logic [7:0]         center_column;
  logic [3:0]         center_slot;
  logic [7:0]         quads_right;

  assign quads_right = quad_secq - quad_column - 8'd1 + (quad_right_edge ? 8'd0 : 8'd8);

  mcfi_icg u_limit_gate (
    .clk         (clk),
    .enable      (slot_cycle == 4'd12),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_left <= 12'd0 - {1'b0, quad_column, 3'b000} - (quad_left_edge ? 12'd0 : 12'd64);
    limit_right <= {1'b0, quads_right, 3'b000} - 12'd1;
    limit_up <= 7'd0 - {1'b0, quad_up, 3'b000};
    limit_down <= {1'b0, quad_down, 3'b000} - 7'd1;
    center_column <= quad_column + 8'd8;
    center_slot <= quad_slot;
  end

  // SCALING GATE
  // The products are taken only on cycle 4k-5, when vector k and its quad's factor are both
  // valid. quad_factor changes to the next quad's on cycle 8, while V3 is still in the vector
  // register, so a product made later would scale V3 with the next quad's phase.
  logic scale_clk;

  mcfi_icg u_scale_gate (
    .clk         (clk),
    .enable      (slot_cycle[1:0] == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // PER LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Scaling, kL*v split at bit 4 of kL over two stages
    logic signed [4:0]  factor_low;
    logic signed [3:0]  factor_high;
    logic signed [14:0] x_low;
    logic signed [13:0] x_high;
    logic signed [14:0] y_low;
    logic signed [13:0] y_high;

    assign factor_low = {1'b0, quad_factor[lane][3:0]};
    assign factor_high = quad_factor[lane][7:4];

    always_ff @(posedge scale_clk) begin
      x_low <= motion_x * factor_low;
      x_high <= motion_x * factor_high;
      y_low <= motion_y * factor_low;
      y_high <= motion_y * factor_high;
    end

    logic signed [17:0] x_total;
    logic signed [17:0] y_total;
    logic signed [10:0] scaled_x;
    logic signed [10:0] scaled_y;

    assign x_total = ({{4{x_high[13]}}, x_high} <<< 4) + {{3{x_low[14]}}, x_low} + 18'sd32;
    assign y_total = ({{4{y_high[13]}}, y_high} <<< 4) + {{3{y_low[14]}}, y_low} + 18'sd32;

    always_ff @(posedge clk) begin
      scaled_x <= 11'(x_total >>> 6);
      scaled_y <= 11'(y_total >>> 6);
    end

    // Clamp to frame and window
    logic signed [11:0] wide_x;
    logic signed [10:0] wide_up;
    logic signed [10:0] wide_down;
    logic signed [10:0] clamped_x;
    logic signed [6:0]  clamped_y;

    assign wide_x = {scaled_x[10], scaled_x};
    assign wide_up = {{4{limit_up[6]}}, limit_up};
    assign wide_down = {{4{limit_down[6]}}, limit_down};

    always_ff @(posedge clk) begin
      if (wide_x < limit_left)
        clamped_x <= limit_left[10:0];
      else if (wide_x > limit_right)
        clamped_x <= limit_right[10:0];
      else
        clamped_x <= scaled_x;

      if (scaled_y < wide_up)
        clamped_y <= limit_up;
      else if (scaled_y > wide_down)
        clamped_y <= limit_down;
      else
        clamped_y <= scaled_y[6:0];
    end

    // Tile origin in the window
    logic [7:0] column_sum;
    logic [5:0] slot_sum;
    logic [5:0] slot_after;
    logic [7:0] origin_column;
    logic [3:0] origin_slot;
    logic [3:0] origin_slot_after;
    logic [2:0] origin_fraction_x;
    logic [2:0] origin_fraction_y;

    assign column_sum = center_column + 8'(clamped_x >>> 3);
    assign slot_sum = {2'b00, center_slot} + {{2{clamped_y[6]}}, clamped_y[6:3]};
    assign slot_after = slot_sum + 6'd1;

    always_ff @(posedge clk) begin
      origin_column <= column_sum;
      origin_slot <= wrap_slot(slot_sum);
      origin_slot_after <= wrap_slot(slot_after);
      origin_fraction_x <= clamped_x[2:0];
      origin_fraction_y <= clamped_y[2:0];
    end

    // Bank addresses, registered in the banks on cycle 4k-1
    logic [1:0][3:0] row_slot;
    logic [1:0][6:0] column_word;

    assign row_slot[0] = origin_slot[0] ? origin_slot_after : origin_slot;
    assign row_slot[1] = origin_slot[0] ? origin_slot : origin_slot_after;
    assign column_word[0] = origin_column[7:1] + 7'(origin_column[0]);
    assign column_word[1] = origin_column[7:1];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_word[lane][bank] = {row_slot[bank / 2][1], column_word[bank % 2]};
      assign bank_macro[lane][bank] = row_slot[bank / 2][3:2];
    end

    assign tile_column[lane] = origin_column[0];
    assign tile_row[lane] = origin_slot[0];
    assign fraction_x[lane] = origin_fraction_x;
    assign fraction_y[lane] = origin_fraction_y;
  end

  assign bank_read = slot_cycle[1:0] == 2'd3 && (slot_cycle[3:2] == 2'd3 ? busy_next : busy_now);

  // WEIGHT POSITION
  // Loaded on cycle 3 and used from cycle 4 to 19 of the quad's slot.
  logic [1:0] weight_column;
  logic [1:0] weight_row;
  logic [6:0] weight_phase;
  logic       weight_near;
  logic [9:0] weight_thr_mis;
  logic       weight_cost_occluded;

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd3) begin
      weight_column <= quad_column[1:0];
      weight_row <= quad_slot[1:0];
      weight_phase <= quad_phase;
      weight_near <= quad_near;
      weight_thr_mis <= quad_thr_mis;
      weight_cost_occluded <= cost_occluded;
    end
  end

  // LUMA WEIGHTS
  // The weight of vector k and pixel n is made on cycle 4 + 4k + n, one cycle before its product.
  logic [1:0] weight_vector;
  logic [2:0] position_u;
  logic [2:0] position_v;
  logic [3:0] own_horizontal;
  logic [3:0] own_vertical;
  logic [3:0] horizontal;
  logic [3:0] vertical;

  assign weight_vector = slot_cycle[3:2] - 2'd1;
  assign position_u = {weight_column, slot_cycle[0]};
  assign position_v = {weight_row, slot_cycle[1]};
  assign own_horizontal = own_weight(position_u);
  assign own_vertical = own_weight(position_v);
  assign horizontal = weight_vector[0] ? 4'(5'd16 - 5'(own_horizontal)) : own_horizontal;
  assign vertical = weight_vector[1] ? 4'(5'd16 - 5'(own_vertical)) : own_vertical;

  always_ff @(posedge clk) begin
    luma_weight <= horizontal * vertical;
    mismatch_weight <= luma_weight;
  end

  // CHROMA WEIGHTS
  // Over the quad's two columns the own-block weights sum to 20 or 28 and the neighbour's to 12 or 4, all
  // multiples of 4, so W is 16 times a product of two of 7, 5, 3 and 1 and is carried divided by 16.
  logic [2:0] column_total;
  logic [2:0] row_total;
  logic [2:0] chroma_horizontal;
  logic [2:0] chroma_vertical;

  assign column_total = (weight_column[1] ^ weight_column[0]) ? 3'd7 : 3'd5;
  assign row_total = (weight_row[1] ^ weight_row[0]) ? 3'd7 : 3'd5;
  assign chroma_horizontal = weight_vector[0] ? 3'd0 - column_total : column_total;
  assign chroma_vertical = weight_vector[1] ? 3'd0 - row_total : row_total;

  always_ff @(posedge clk) begin
    chroma_weight <= chroma_horizontal * chroma_vertical;
  end

  // BLEND PARAMETERS
  // Loaded on cycle 18 and used from cycle 19 to 26.
  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd2) begin
      blend_phase <= weight_phase;
      blend_near <= weight_near;
      blend_thr_mis <= weight_thr_mis;
      blend_cost_occluded <= weight_cost_occluded;
    end
  end

  // FUNCTIONS
  function automatic logic [3:0] wrap_slot(input logic [5:0] sum);
    if (sum[5])
      return 4'(sum + 6'd12);
    else if (sum >= 6'd12)
      return 4'(sum - 6'd12);
    else
      return sum[3:0];
  endfunction

  // 16 - |2u - 7| for u = 0 to 7
  function automatic logic [3:0] own_weight(input logic [2:0] position);
    logic [1:0] distance;
    distance = position[2] ? ~position[1:0] : position[1:0];
    return 4'd9 + {1'b0, distance, 1'b0};
  endfunction

endmodule
