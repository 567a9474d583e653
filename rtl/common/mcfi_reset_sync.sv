// Reset synchronizer that asserts at once and releases on the second clock edge.
module mcfi_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // ASSERTION AT ONCE, RELEASE ON THE CLOCK
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // Kit cells, so that synthesis cannot fold the raw reset into the logic that the synchronized
  // reset feeds, where test_mode's case analysis would no longer cut it off in functional mode.
  logic func_select;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(second_stage),
    .A2(func_select),
    .B1(rst_n_in),
    .B2(test_mode),
    .Y(rst_n_out)
  );

endmodule
