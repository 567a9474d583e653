// Sending side of a four-phase request and acknowledge crossing with held data.
module mcfi_handshake_send #(
  parameter int WIDTH = 8,
  parameter int SETTLE = mcfi_pkg::HANDSHAKE_SETTLE
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,          // pulse that sends the current data
  input  logic             want,           // level, set while the receiver wants a copy
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack,            // from the receiving domain
  input  logic             peer_clocked,   // the receiving domain has its clock, synchronized
  output logic             request,
  output logic [WIDTH-1:0] held_data,
  output logic             pending         // queued, wanted, in flight or settling
);

  localparam int SETTLE_W = $clog2(SETTLE + 1);

  logic ack_seen;
  logic ack_valid;
  logic queued;
  logic idle;
  logic launch;
  logic [SETTLE_W-1:0] settle;
  logic settling;

  mcfi_sync u_ack_sync (
    .clk(clk),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  // A receiver without a clock holds a stale acknowledge and is reset when its clock returns,
  // so its acknowledge is ignored meanwhile. A new transfer waits until the acknowledge of the
  // last one has fallen, also after a reset of this side alone.
  assign ack_valid = ack_seen && peer_clocked;
  assign idle = !request && !ack_valid && !settling;
  assign launch = idle && (queued || start || want);
  assign pending = settling || queued || want || request || ack_valid;

  // SETTLE AFTER RESET
  // Reset drops the request at once, but the receiver may still hold it in its synchronizer and
  // acknowledge it a few of its cycles later. No transfer starts until that acknowledge would have
  // been seen, or a new request could be taken as served by the old acknowledge.
  assign settling = settle != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= SETTLE_W'(SETTLE);
    end else if (settling) begin
      settle <= settle - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
      request <= 1'b0;
    end else begin
      queued <= (queued || start) && !launch;
      if (launch) begin
        request <= 1'b1;
      end else if (request && ack_valid) begin
        request <= 1'b0;
      end
    end
  end

  // HELD DATA
  mcfi_gated_reg #(
    .WIDTH(WIDTH)
  ) u_held_reg (
    .clk(clk),
    .scan_en(scan_en),
    .load(launch),
    .data_in(data_in),
    .data_out(held_data)
  );

endmodule
