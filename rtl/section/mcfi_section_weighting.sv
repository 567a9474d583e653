// Weighting and accumulation of both lanes, with the per-hypothesis mismatch.
module mcfi_section_weighting #(
  parameter int LANES = mcfi_pkg::LANES
) (
  input  logic                  clk,
  input  logic [3:0]            slot_cycle,
  input  logic [LANES-1:0][9:0] luma,              // prediction of vector k, pixel n on cycle 5 + 4k + n
  input  logic [LANES-1:0][9:0] chroma,            // Cb of vector k on cycle 5 + 4k, Cr on 6 + 4k
  input  logic [7:0]            luma_weight,
  input  logic [7:0]            mismatch_weight,
  input  logic [5:0]            chroma_weight,     // W/16
  output logic [LANES-1:0][9:0] luma_sum,          // pixel n on cycle 21 + n
  output logic [LANES-1:0][9:0] chroma_sum,        // Cb on cycle 19, Cr on 20
  output logic [9:0]            mismatch_sum       // pixel n on cycle 22 + n
);

  // SCHEDULE
  // A sum starts with vector 0, whose products are added on cycles 6 to 9 (luma), 6 and 7 (chroma)
  // and 7 to 10 (mismatch, one cycle later for the difference). The flags are decoded a cycle ahead,
  // so that the accumulators see them straight from a register.
  logic luma_first;
  logic chroma_step;
  logic chroma_first;
  logic mismatch_first;

  always_ff @(posedge clk) begin
    luma_first <= slot_cycle >= 4'd5 && slot_cycle <= 4'd8;
    chroma_step <= slot_cycle[1:0] == 2'd1 || slot_cycle[1:0] == 2'd2;
    chroma_first <= slot_cycle == 4'd5 || slot_cycle == 4'd6;
    mismatch_first <= slot_cycle >= 4'd6 && slot_cycle <= 4'd9;
  end

  // LANE SUMS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mcfi_section_mac #(
      .VALUE_W  (10),
      .WEIGHT_W (8),
      .LOW_W    (4),
      .SUM_W    (18),
      .DEPTH    (4),
      .TAP      (2),
      .ROUND    (18'd128)
    ) u_luma (
      .clk    (clk),
      .value  (luma[lane]),
      .weight (luma_weight),
      .step   (1'b1),
      .first  (luma_first),
      .result (luma_sum[lane])
    );

    // With W/16 as weight, (sum + 512) >> 10 becomes (sum + 32) >> 6 exactly.
    mcfi_section_mac #(
      .VALUE_W  (10),
      .WEIGHT_W (6),
      .LOW_W    (3),
      .SUM_W    (16),
      .DEPTH    (2),
      .TAP      (0),
      .ROUND    (16'd32)
    ) u_chroma (
      .clk    (clk),
      .value  (chroma[lane]),
      .weight (chroma_weight),
      .step   (chroma_step),
      .first  (chroma_first),
      .result (chroma_sum[lane])
    );
  end

  // MISMATCH
  logic [9:0] difference;

  always_ff @(posedge clk) begin
    difference <= (luma[1] > luma[0]) ? luma[1] - luma[0] : luma[0] - luma[1];
  end

  mcfi_section_mac #(
    .VALUE_W  (10),
    .WEIGHT_W (8),
    .LOW_W    (4),
    .SUM_W    (18),
    .DEPTH    (4),
    .TAP      (2),
    .ROUND    (18'd128)
  ) u_mismatch (
    .clk    (clk),
    .value  (difference),
    .weight (mismatch_weight),
    .step   (1'b1),
    .first  (mismatch_first),
    .result (mismatch_sum)
  );

endmodule
