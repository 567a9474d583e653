// Reset control of the pix_clk domain, from the pin and the PLL lock to every unit and partition.
module mcfi_reset_gen
  import mcfi_pkg::*;
#(
  parameter int UNITS = 14
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             pix_rst_n,
  input  logic             pll_lock,
  output logic             close,          // stream ports must not take or offer a transfer
  output logic [UNITS-1:0] unit_rst_n
);

  localparam int COUNT_W = $clog2(RST_STRETCH + 1);

  // REQUEST
  // Lock enters like a reset pin, because the PLL stops pix_clk while it is unlocked: the
  // synchronizer's first stage clears without a clock, and the request follows at the first
  // edge. Both synchronizer outputs are registers, so every port and unit below sees the request
  // on the same edge. In test mode the lock term is masked and the pin alone resets.
  logic pin_released;
  logic lock_released;
  logic request;

  mcfi_reset_sync u_pin_sync (
    .clk(clk),
    .rst_n_in(pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pin_released)
  );

  mcfi_reset_sync u_lock_sync (
    .clk(clk),
    .rst_n_in(pll_lock || test_mode),
    .test_mode(test_mode),
    .rst_n_out(lock_released)
  );

  assign request = !(pin_released && lock_released);

  // STRETCH
  logic [COUNT_W-1:0] count;
  logic held;

  always_ff @(posedge clk) begin
    if (request) begin
      count <= COUNT_W'(RST_STRETCH);
      held <= 1'b1;
    end else begin
      if (count != '0) begin
        count <= count - 1'b1;
      end
      held <= count != '0;
    end
  end

  // PIPELINES
  // One copy per unit in every stage, so each copy drives a short local net. A shadow chain
  // beside this logic keeps the ports closed until the last stage has released.
  logic [UNITS-1:0] stage [RST_STAGES];
  logic [RST_STAGES-2:0] shadow;
  logic port_hold;

  always_ff @(posedge clk) begin
    stage[0] <= {UNITS{!held}};
    for (int i = 1; i < RST_STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
    shadow[0] <= held;
    for (int i = 1; i < RST_STAGES - 1; i++) begin
      shadow[i] <= shadow[i-1];
    end
    port_hold <= request || held || |shadow;
  end

  assign unit_rst_n = stage[RST_STAGES-1];
  assign close = request || port_hold;

endmodule
