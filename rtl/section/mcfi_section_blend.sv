// Occlusion-aware side selection and blend, and assembly of the output quad.
module mcfi_section_blend #(
  parameter int LANES = mcfi_pkg::LANES
) (
  input  logic                  clk,
  input  logic [3:0]            slot_cycle,
  input  logic                  busy_last,        // a quad owned the slot before
  input  logic [LANES-1:0][9:0] luma_sum,
  input  logic [LANES-1:0][9:0] chroma_sum,
  input  logic [9:0]            mismatch_sum,
  input  logic [6:0]            blend_phase,
  input  logic                  blend_near,
  input  logic [9:0]            blend_thr_mis,
  input  logic                  blend_cost_occluded,
  output logic                  push,
  output logic [59:0]           push_data
);

  // SCHEDULE
  // One item a cycle enters the blend: Cb on cycle 19, Cr on 20, then luma pixels 0 to 3 on 21 to 24.
  // Chroma goes first because its sums are overwritten by the next quad from cycle 23.
  logic chroma_item;

  always_ff @(posedge clk) begin
    chroma_item <= slot_cycle == 4'd2 || slot_cycle == 4'd3;
  end

  // SIDES
  logic [9:0]         value_prev;
  logic [9:0]         value_next;
  logic [9:0]         base;
  logic signed [10:0] difference;
  logic [9:0]         near;

  assign value_prev = chroma_item ? chroma_sum[0] : luma_sum[0];
  assign value_next = chroma_item ? chroma_sum[1] : luma_sum[1];

  always_ff @(posedge clk) begin
    base <= value_prev;
    difference <= {1'b0, value_next} - {1'b0, value_prev};
    near <= blend_near ? value_next : value_prev;
  end

  // OCCLUSION AND PHASE PRODUCT
  // phi*(P1-P0) is split at bit 4 of phi over this stage and the next.
  logic signed [4:0]  phase_low;
  logic signed [3:0]  phase_high;
  logic [9:0]         base_held;
  logic [9:0]         near_held;
  logic signed [14:0] product_low;
  logic signed [13:0] product_high;
  logic               occluded;

  assign phase_low = {1'b0, blend_phase[3:0]};
  assign phase_high = {1'b0, blend_phase[6:4]};

  always_ff @(posedge clk) begin
    base_held <= base;
    near_held <= near;
    product_low <= difference * phase_low;
    product_high <= difference * phase_high;
    occluded <= mismatch_sum > blend_thr_mis || blend_cost_occluded;
  end

  // BLEND
  // (64 - phi)*P0 + phi*P1 is computed as 64*P0 + phi*(P1 - P0).
  logic [17:0] total;
  logic [9:0]  blended;
  logic [9:0]  chosen;

  // The sum is never negative, so unsigned arithmetic on the sign-extended terms gives it exactly.
  assign total = {2'b00, base_held, 6'b000000} + {{3{product_low[14]}}, product_low}
               + {product_high, 4'b0000} + 18'd32;
  assign blended = 10'(total >> 6);
  assign chosen = occluded ? near_held : blended;

  // QUAD ASSEMBLY
  // Chroma is held both ways until the last pixel has decided whether the quad is occluded.
  logic [9:0]      cb_blended;
  logic [9:0]      cb_near;
  logic [9:0]      cr_blended;
  logic [9:0]      cr_near;
  logic [3:0][9:0] pixel;
  logic [3:0]      pixel_occluded;

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd5) begin
      cb_blended <= blended;
      cb_near <= near_held;
    end
    if (slot_cycle == 4'd6) begin
      cr_blended <= blended;
      cr_near <= near_held;
    end
    for (int index = 0; index < 4; index++) begin
      if (slot_cycle == 4'(7 + index)) begin
        pixel[index] <= chosen;
        pixel_occluded[index] <= occluded;
      end
    end
  end

  // PUSH
  logic quad_occluded;

  assign quad_occluded = |pixel_occluded;
  assign push = busy_last && slot_cycle == 4'd11;
  assign push_data = {quad_occluded ? cr_near : cr_blended, quad_occluded ? cb_near : cb_blended, pixel};

endmodule
