// PLL control that carries enable and divider from the APB registers to the refclk side.
module mcfi_pll_ctrl
  import mcfi_pkg::*;
(
  input  logic                 scan_en,
  input  logic                 test_mode,

  // PCLK SIDE
  input  logic                 pclk,
  input  logic                 pclk_rst_n,
  input  logic                 enable_in,
  input  logic [PLL_DIV_W-1:0] div_in,
  input  logic                 start,
  output logic                 pending,
  output logic                 ref_enabled,   // the refclk side's enable, synchronized
  output logic                 lock_seen,     // PLL lock, synchronized

  // REFCLK SIDE
  input  logic                 refclk,
  input  logic                 refclk_rst_n,
  input  logic                 pll_lock,
  output logic                 pll_enable,
  output logic [PLL_DIV_W-1:0] pll_div
);

  logic request;
  logic ack;
  logic [PLL_DIV_W:0] held;
  logic enable;

  // PCLK SIDE
  mcfi_handshake_send #(
    .WIDTH(PLL_DIV_W + 1)
  ) u_send (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .scan_en(scan_en),
    .start(start),
    .want(1'b0),
    .data_in({enable_in, div_in}),
    .ack(ack),
    .peer_clocked(1'b1),
    .request(request),
    .held_data(held),
    .pending(pending)
  );

  mcfi_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(pclk),
    .async_in({enable, pll_lock}),
    .sync_out({ref_enabled, lock_seen})
  );

  // REFCLK SIDE
  // With its enable at 0 this side loads the divider and raises enable one cycle later, so
  // the PLL never sees both change on one edge. With its enable at 1 it only takes a 0.
  logic request_seen;
  logic capture;
  logic arm;

  mcfi_sync u_request_sync (
    .clk(refclk),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign capture = request_seen && !ack;

  always_ff @(posedge refclk) begin
    if (!refclk_rst_n) begin
      ack <= 1'b0;
      enable <= 1'b0;
      arm <= 1'b0;
      pll_div <= PLL_DIV_RESET;
    end else begin
      ack <= request_seen;
      arm <= 1'b0;
      if (arm) begin
        enable <= 1'b1;
      end
      if (capture && !enable) begin
        pll_div <= held[PLL_DIV_W-1:0];
        arm <= held[PLL_DIV_W];
      end
      if (capture && enable && !held[PLL_DIV_W]) begin
        enable <= 1'b0;
      end
    end
  end

  assign pll_enable = enable && !test_mode;

endmodule
