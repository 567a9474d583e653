// Reset synchronizer that asserts on the first clock edge after its input falls and releases on the second after it rises.
module mcfi_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic decision;

  // ASYNCHRONOUS CLEAR OF THE FIRST STAGE
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // ONE DECISION FOR THE DOMAIN
  // The first stage falls at any time, so it feeds only this flop. Every register of the domain
  // then enters reset on the same edge, the first after the fall, and leaves it on the second
  // edge after the input rises.
  always_ff @(posedge clk) begin
    decision <= first_stage;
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
    .A1(decision),
    .A2(func_select),
    .B1(rst_n_in),
    .B2(test_mode),
    .Y(rst_n_out)
  );

endmodule
