// Status crossing from the pix_clk side to the APB registers on pclk.
module mcfi_status_cross
  import mcfi_pkg::*;
(
  input  logic                 scan_en,

  // PIX_CLK SIDE
  input  logic                 pix_clk,
  input  logic                 pix_rst_n,
  input  logic [3*ERROR_W-1:0] pix_errors,
  input  logic                 pix_running,

  // PCLK SIDE
  input  logic                 pclk,
  input  logic                 pclk_rst_n,
  input  logic                 lock_seen,     // PLL lock, synchronized to pclk
  output logic [3*ERROR_W-1:0] errors,
  output logic                 running
);

  logic request;
  logic ack;
  logic capture;
  logic [3*ERROR_W-1:0] held_errors;
  logic [3*ERROR_W-1:0] received_errors;

  // ERROR COUNTERS
  // The pix side sends a new copy as soon as the last handshake has ended.
  mcfi_handshake_send #(
    .WIDTH(3 * ERROR_W)
  ) u_send (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .start(1'b0),
    .want(1'b1),
    .data_in(pix_errors),
    .ack(ack),
    .peer_clocked(1'b1),
    .request(request),
    .held_data(held_errors),
    .pending()
  );

  mcfi_handshake_receive #(
    .WIDTH(3 * ERROR_W)
  ) u_receive (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .scan_en(scan_en),
    .request(request),
    .held_data(held_errors),
    .peer_clocked(lock_seen),
    .ack(ack),
    .capture(capture),
    .data_out(received_errors)
  );

  // The copy reads 0 after a pclk reset until the next handshake refreshes it.
  logic errors_valid;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      errors_valid <= 1'b0;
    end else if (capture) begin
      errors_valid <= 1'b1;
    end
  end

  assign errors = errors_valid ? received_errors : '0;

  // RUNNING
  // The pix side freezes when the PLL stops, so its running flag is only believed while lock
  // has been seen for one cycle longer than the flag takes to cross.
  logic running_seen;
  logic lock_held;

  mcfi_sync u_running_sync (
    .clk(pclk),
    .async_in(pix_running),
    .sync_out(running_seen)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      lock_held <= 1'b0;
    end else begin
      lock_held <= lock_seen;
    end
  end

  assign running = running_seen && lock_seen && lock_held;

endmodule
