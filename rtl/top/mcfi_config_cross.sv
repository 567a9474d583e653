// Configuration crossing from the APB registers on pclk to the pix_clk side.
module mcfi_config_cross
  import mcfi_pkg::*;
(
  input  logic    scan_en,

  // PCLK SIDE
  input  logic    pclk,
  input  logic    pclk_rst_n,
  input  config_t master_config,
  input  logic    start,
  input  logic    lock_seen,        // PLL lock, synchronized to pclk
  output logic    pending,

  // PIX_CLK SIDE
  input  logic    pix_clk,
  input  logic    pix_rst_n,
  output config_t pix_config,
  output logic    config_valid      // a copy has arrived since the last pix reset
);

  logic request;
  logic ack;
  logic capture;
  logic want;
  logic want_seen;
  config_t held_config;

  // PCLK SIDE
  mcfi_sync u_want_sync (
    .clk(pclk),
    .async_in(want),
    .sync_out(want_seen)
  );

  mcfi_handshake_send #(
    .WIDTH($bits(config_t))
  ) u_send (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .scan_en(scan_en),
    .start(start),
    .want(want_seen && lock_seen),
    .data_in(master_config),
    .ack(ack),
    .peer_clocked(lock_seen),
    .request(request),
    .held_data(held_config),
    .pending(pending)
  );

  // PIX_CLK SIDE
  mcfi_handshake_receive #(
    .WIDTH($bits(config_t))
  ) u_receive (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .request(request),
    .held_data(held_config),
    .peer_clocked(1'b1),
    .ack(ack),
    .capture(capture),
    .data_out(pix_config)
  );

  // FULL COPY AFTER RESET
  // The pix side asks for a full copy after every release of its reset. A transfer that was
  // under way during the reset, or held while pix_clk was stopped, may carry words older than
  // the last write, so it is taken but does not count. The first request seen after the line
  // was idle out of reset started after the release, and holds every write made before it.
  logic line_idle_seen;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      want <= 1'b1;
      config_valid <= 1'b0;
      line_idle_seen <= 1'b0;
    end else begin
      if (!capture && !ack) begin
        line_idle_seen <= 1'b1;
      end
      if (capture && line_idle_seen) begin
        want <= 1'b0;
        config_valid <= 1'b1;
      end
    end
  end

endmodule
