// Bilinear fetch lane: one tile per (quad, vector), luma per pixel and chroma per vector.
module mcfi_section_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       vector_cycle,  // cycle within the four of one vector
  input  logic             busy_now,      // a quad owns the current slot
  input  logic [3:0][59:0] bank_data,     // quad words of banks 0 to 3, macro already selected
  input  logic             tile_column,   // column parity of the tile origin
  input  logic             tile_row,      // slot parity of the tile origin
  input  logic [2:0]       fraction_x,    // sx[2:0]
  input  logic [2:0]       fraction_y,    // sy[2:0]
  output logic [9:0]       luma,
  output logic [9:0]       chroma
);

  localparam int CB_LSB = mcfi_pkg::CB_LSB;
  localparam int CR_LSB = mcfi_pkg::CR_LSB;

  // TILE LOAD
  // A bank read is made on cycles 0, 4, 8 and 12, and its data is registered one cycle later.
  logic load;
  logic tile_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load <= 1'b0;
    else
      load <= busy_now && vector_cycle == 2'd0;
  end

  mcfi_icg u_tile_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // TILE
  // The register takes the SRAM output straight after the macro select, with nothing else in the cycle.
  logic [3:0][59:0] tile;
  logic             origin_column;
  logic             origin_row;
  logic [2:0]       tile_fraction_x;
  logic [2:0]       tile_fraction_y;

  always_ff @(posedge tile_clk) begin
    tile <= bank_data;
    origin_column <= tile_column;
    origin_row <= tile_row;
    tile_fraction_x <= fraction_x;
    tile_fraction_y <= fraction_y;
  end

  // Pixel grid indexed {row bank parity, column bank parity, row in quad, column in quad}
  logic [15:0][9:0] grid;

  for (genvar bank = 0; bank < 4; bank++) begin : g_grid_bank
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_grid_pixel
      assign grid[4*bank + pixel] = tile[bank][10*pixel +: 10];
    end
  end

  // LUMA TAPS
  // Pixel n of the quad is taken on cycle 2 + n after the bank read.
  logic [1:0] pixel;
  logic [1:0] column_left;
  logic [1:0] column_right;
  logic [1:0] row_upper;
  logic [1:0] row_lower;

  assign pixel = vector_cycle ^ 2'b10;
  assign column_left = {origin_column, tile_fraction_x[2]} + {1'b0, pixel[0]};
  assign column_right = column_left + 2'd1;
  assign row_upper = {origin_row, tile_fraction_y[2]} + {1'b0, pixel[1]};
  assign row_lower = row_upper + 2'd1;

  logic [9:0] tap_a;
  logic [9:0] tap_b;
  logic [9:0] tap_c;
  logic [9:0] tap_d;
  logic [1:0] taps_fraction_x;
  logic [1:0] taps_fraction_y;

  always_ff @(posedge clk) begin
    tap_a <= grid[{row_upper[1], column_left[1], row_upper[0], column_left[0]}];
    tap_b <= grid[{row_upper[1], column_right[1], row_upper[0], column_right[0]}];
    tap_c <= grid[{row_lower[1], column_left[1], row_lower[0], column_left[0]}];
    tap_d <= grid[{row_lower[1], column_right[1], row_lower[0], column_right[0]}];
    taps_fraction_x <= tile_fraction_x[1:0];
    taps_fraction_y <= tile_fraction_y[1:0];
  end

  // LUMA HORIZONTAL
  // A*(4-f) + B*f is written as A plus f's bits choosing A or B, which needs no multiplier.
  logic [11:0] upper;
  logic [11:0] lower;
  logic [1:0]  upper_fraction_y;

  always_ff @(posedge clk) begin
    upper <= 12'(tap_a) + 12'(taps_fraction_x[0] ? tap_b : tap_a) + (12'(taps_fraction_x[1] ? tap_b : tap_a) << 1);
    lower <= 12'(tap_c) + 12'(taps_fraction_x[0] ? tap_d : tap_c) + (12'(taps_fraction_x[1] ? tap_d : tap_c) << 1);
    upper_fraction_y <= taps_fraction_y;
  end

  // LUMA VERTICAL
  logic [13:0] luma_sum;

  assign luma_sum = 14'(upper) + 14'(upper_fraction_y[0] ? lower : upper)
                  + (14'(upper_fraction_y[1] ? lower : upper) << 1) + 14'd8;

  always_ff @(posedge clk) begin
    luma <= 10'(luma_sum >> 4);
  end

  // CHROMA TAPS
  // Cb is taken on cycle 2 after the bank read and Cr on cycle 3. The fraction bits choose between the
  // two samples of a row already here, so that the next stage is a plain sum.
  logic [3:0][9:0] sample;
  logic [9:0]      sample_a;
  logic [9:0]      sample_b;
  logic [9:0]      sample_c;
  logic [9:0]      sample_d;
  logic [3:0][9:0] upper_terms;
  logic [3:0][9:0] lower_terms;
  logic [2:0]      terms_fraction_y;

  for (genvar bank = 0; bank < 4; bank++) begin : g_sample
    assign sample[bank] = vector_cycle[0] ? tile[bank][CR_LSB +: 10] : tile[bank][CB_LSB +: 10];
  end

  assign sample_a = sample[{origin_row, origin_column}];
  assign sample_b = sample[{origin_row, !origin_column}];
  assign sample_c = sample[{!origin_row, origin_column}];
  assign sample_d = sample[{!origin_row, !origin_column}];

  always_ff @(posedge clk) begin
    upper_terms[0] <= sample_a;
    lower_terms[0] <= sample_c;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      upper_terms[bit_index + 1] <= tile_fraction_x[bit_index] ? sample_b : sample_a;
      lower_terms[bit_index + 1] <= tile_fraction_x[bit_index] ? sample_d : sample_c;
    end
    terms_fraction_y <= tile_fraction_y;
  end

  // CHROMA HORIZONTAL
  logic [12:0] chroma_upper;
  logic [12:0] chroma_lower;
  logic [2:0]  chroma_fraction_y;

  always_ff @(posedge clk) begin
    chroma_upper <= 13'(upper_terms[0]) + 13'(upper_terms[1]) + (13'(upper_terms[2]) << 1) + (13'(upper_terms[3]) << 2);
    chroma_lower <= 13'(lower_terms[0]) + 13'(lower_terms[1]) + (13'(lower_terms[2]) << 1) + (13'(lower_terms[3]) << 2);
    chroma_fraction_y <= terms_fraction_y;
  end

  // CHROMA VERTICAL
  logic [15:0] chroma_sum;

  assign chroma_sum = 16'(chroma_upper) + 16'(chroma_fraction_y[0] ? chroma_lower : chroma_upper)
                    + (16'(chroma_fraction_y[1] ? chroma_lower : chroma_upper) << 1)
                    + (16'(chroma_fraction_y[2] ? chroma_lower : chroma_upper) << 2) + 16'd32;

  always_ff @(posedge clk) begin
    chroma <= 10'(chroma_sum >> 6);
  end

endmodule
