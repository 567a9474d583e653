// Register that loads rarely, clocked through its own clock gate.
module mcfi_gated_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  mcfi_icg u_icg (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
