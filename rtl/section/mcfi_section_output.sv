// Output buffer of the section stream: a port register in front of a small queue.
module mcfi_section_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [59:0] push_data,
  input  logic        quad_ready,
  output logic        quad_valid,
  output logic [63:0] quad_data,
  output logic        quad_taken
);

  // The port register and the queue together hold OUT_DEPTH quads, as many as the sequencer lets fly.
  localparam int QUEUE_DEPTH = mcfi_pkg::OUT_DEPTH - 1;

  // HANDSHAKE
  logic       port_free;
  logic [1:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       from_queue;
  logic       to_port;
  logic       to_queue;

  assign quad_taken = quad_valid && quad_ready;
  assign port_free = !quad_valid || quad_ready;
  assign from_queue = port_free && queue_count != 2'd0;
  assign to_port = port_free && (queue_count != 2'd0 || push);
  assign to_queue = push && !(port_free && queue_count == 2'd0);

  // QUEUE
  logic [QUEUE_DEPTH-1:0][59:0] queue;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic        queue_clk;
    logic [59:0] stored;

    mcfi_icg u_queue_gate (
      .clk         (clk),
      .enable      (to_queue && queue_tail == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stored <= push_data;
    end

    assign queue[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      quad_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(to_queue) - 2'(from_queue);
      if (from_queue)
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      if (to_queue)
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      if (port_free)
        quad_valid <= queue_count != 2'd0 || push;
    end
  end

  // PORT REGISTER
  logic        port_clk;
  logic [59:0] port_data;

  mcfi_icg u_port_gate (
    .clk         (clk),
    .enable      (to_port),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  logic [59:0] queue_first;

  // The head never passes the last entry, so an out-of-range index needs no value of its own.
  always_comb begin
    queue_first = queue[0];
    for (int index = 1; index < QUEUE_DEPTH; index++)
      if (queue_head == 2'(index))
        queue_first = queue[index];
  end

  always_ff @(posedge port_clk) begin
    port_data <= (queue_count != 2'd0) ? queue_first : push_data;
  end

  assign quad_data = {4'b0000, port_data};

  // CHECKS
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) to_queue |-> queue_count < 2'(QUEUE_DEPTH) || from_queue);

endmodule
