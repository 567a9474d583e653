// Port registers of one input stream and the search for its frame starts.
module mcfi_stream_port #(
  parameter int WIDTH = 128,
  parameter int FRAME_BIT = 61,
  parameter int NUMBER_LSB = 62
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             close,           // reset request, ready falls at the next edge

  // PORT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // FRAME CONTROL
  input  logic             config_valid,
  input  logic             run,
  input  logic             go,
  input  logic             skip,
  input  logic             frame_done,
  input  logic [3:1]       room,            // the partitions and the frame have room for k more items
  output logic             arrived,
  output logic [1:0]       arrived_number,

  // ITEM AT THE PORT REGISTER
  output logic             item_keep,       // an item of the running frame
  output logic             item_park,       // the frame start that opens the wait
  output logic             missing_start,   // the item where a frame start was due has none
  output logic [WIDTH-1:0] item_data
);

  typedef enum logic [2:0] {
    CLOSED,
    DROP,
    SEEK,
    ARRIVED,
    RUN
  } mode_t;

  mode_t mode;
  mode_t mode_next;
  logic ready_next;
  logic keep_next;
  logic keep;
  logic ready_held;
  logic keep_held;
  logic port_valid;
  logic [WIDTH-1:0] port_data;
  logic expect_start;
  logic taken;
  logic frame_start;
  logic [1:0] need;
  logic allow;

  // PORT REGISTERS
  // Valid and data go straight into flops every cycle. Whether the item was taken follows from
  // the ready that was on the pin in that cycle.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
  end

  assign taken = port_valid && ready_held;
  assign frame_start = port_data[FRAME_BIT];
  assign item_data = port_data;

  assign item_keep = taken && keep_held;
  assign item_park = taken && mode == SEEK && run && frame_start;
  assign missing_start = taken && mode == SEEK && run && !frame_start && expect_start;

  assign arrived = mode == ARRIVED;

  // ROOM
  // The next item needs room beside the one in the port register and the one that the
  // current ready may take, which the distributor has not counted yet. Only the selection
  // sits here, so the room flags cross the distance from the distributor once.
  assign need = {1'b0, item_keep} + {1'b0, keep} + 2'd1;
  assign allow = room[need];

  // MODE
  // Outside a frame the ready is raised at most every other cycle, so each item taken is seen
  // in the port register before the next can be taken. A frame start is therefore never
  // followed by an item that would need a second register.
  always_comb begin
    mode_next = mode;
    ready_next = 1'b0;
    keep_next = 1'b0;
    unique case (mode)
      CLOSED: begin
        if (config_valid) begin
          mode_next = run ? SEEK : DROP;
        end
      end
      DROP: begin
        ready_next = !run;
        if (run) begin
          mode_next = SEEK;
        end
      end
      SEEK: begin
        if (!run) begin
          mode_next = DROP;
        end else if (item_park) begin
          mode_next = ARRIVED;
        end else begin
          ready_next = !in_ready;
        end
      end
      ARRIVED: begin
        if (go) begin
          mode_next = RUN;
        end else if (skip) begin
          mode_next = SEEK;
        end
      end
      RUN: begin
        if (frame_done) begin
          mode_next = SEEK;
        end else begin
          ready_next = allow;
          keep_next = allow;
        end
      end
      default: begin
        mode_next = CLOSED;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= CLOSED;
      in_ready <= 1'b0;
      keep <= 1'b0;
      ready_held <= 1'b0;
      keep_held <= 1'b0;
      expect_start <= 1'b0;
      arrived_number <= 2'd0;
    end else begin
      mode <= mode_next;
      in_ready <= ready_next && !close;
      keep <= keep_next && !close;
      ready_held <= in_ready;
      keep_held <= keep;

      if (mode == RUN && frame_done) begin
        expect_start <= 1'b1;
      end else if (mode_next == DROP || (taken && mode == SEEK)) begin
        expect_start <= 1'b0;
      end

      if (item_park) begin
        arrived_number <= port_data[NUMBER_LSB +: 2];
      end
    end
  end

endmodule
