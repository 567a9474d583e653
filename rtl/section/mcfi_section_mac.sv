// Multiply-accumulate over the four vectors, with the sums kept in a rotating register.
module mcfi_section_mac #(
  parameter int         VALUE_W  = 10,
  parameter int         WEIGHT_W = 8,
  parameter int         LOW_W    = 4,     // weight bits of the first partial product
  parameter int         SUM_W    = 18,
  parameter int         DEPTH    = 4,     // sums in rotation
  parameter int         TAP      = 2,     // rotation stage that drives the result
  parameter logic [SUM_W-1:0] ROUND = 18'd128
) (
  input  logic               clk,
  input  logic [VALUE_W-1:0] value,
  input  logic [WEIGHT_W-1:0] weight,
  input  logic               step,        // accumulate and rotate
  input  logic               first,       // the step starts a new sum
  output logic [VALUE_W-1:0] result       // rounded sum at the tap
);

  localparam int HIGH_W = WEIGHT_W - LOW_W;

  // PARTIAL PRODUCTS
  // The product is split at bit LOW_W of the weight, so that no stage holds a full multiplier.
  logic [VALUE_W+LOW_W-1:0]  product_low;
  logic [VALUE_W+HIGH_W-1:0] product_high;

  always_ff @(posedge clk) begin
    product_low <= value * weight[LOW_W-1:0];
    product_high <= value * weight[WEIGHT_W-1:LOW_W];
  end

  // ACCUMULATE
  // The sum that comes out of the last stage is the one the next product belongs to, so the sums
  // stay in order without a pointer.
  logic [DEPTH-1:0][SUM_W-1:0] sums;
  logic [SUM_W-1:0]            base;
  logic [SUM_W-1:0]            total;

  assign base = first ? ROUND : sums[DEPTH-1];
  assign total = base + SUM_W'(product_low) + (SUM_W'(product_high) << LOW_W);

  always_ff @(posedge clk) begin
    if (step) begin
      sums[0] <= total;
      for (int stage = 1; stage < DEPTH; stage++)
        sums[stage] <= sums[stage-1];
    end
  end

  // The rounding constant is in the sum, so the result is its top bits.
  assign result = sums[TAP][SUM_W-1 -: VALUE_W];

endmodule
