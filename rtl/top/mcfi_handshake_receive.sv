// Receiving side of a four-phase request and acknowledge crossing with held data.
module mcfi_handshake_receive #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,        // from the sending domain
  input  logic [WIDTH-1:0] held_data,      // stable while request is 1
  input  logic             peer_clocked,   // the sending domain has its clock, synchronized
  output logic             ack,
  output logic             capture,        // pulse, data_out takes held_data at this edge
  output logic [WIDTH-1:0] data_out
);

  logic request_seen;
  logic request_valid;

  mcfi_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  // A sender without a clock holds a stale request and is reset when its clock returns.
  assign request_valid = request_seen && peer_clocked;
  assign capture = request_valid && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_valid;
    end
  end

  mcfi_gated_reg #(
    .WIDTH(WIDTH)
  ) u_data_reg (
    .clk(clk),
    .scan_en(scan_en),
    .load(capture),
    .data_in(held_data),
    .data_out(data_out)
  );

endmodule
