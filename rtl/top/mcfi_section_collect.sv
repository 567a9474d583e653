// Section collection that brings the eight quad streams to the west edge and presents them together.
module mcfi_section_collect
  import mcfi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           close,
  input  logic                           scan_en,

  // PARTITIONS
  input  logic [SECTIONS-1:0]            quad_valid,
  output logic [SECTIONS-1:0]            quad_ready,
  input  logic [SECTIONS-1:0][QUAD_W-1:0] quad_data,

  // SECTION PORTS
  output logic [SECTIONS-1:0]            sec_valid,
  input  logic [SECTIONS-1:0]            sec_ready,
  output logic [SECTIONS*QUAD_W-1:0]     sec_data
);

  // Each section holds two quads at the edge, one in the port register and one spare. A ready
  // is granted only against a free place, so a quad never arrives without room. The ready
  // that the partition saw is rebuilt here by a local copy of its delay.
  localparam int PLACES = 2;
  localparam int TRAIL = QUAD_READY_STAGES - 1 + SEC_STAGES;

  logic [SECTIONS-1:0] loaded;           // port register holds the next set, not yet presented
  logic present;

  // A new set is presented once every section has taken its quad and refilled its port register.
  assign present = &loaded && sec_valid == '0;

  for (genvar k = 0; k < SECTIONS; k++) begin : g_section

    logic arrive_valid;
    logic [SAMPLES_W-1:0] arrive_data;
    logic ready_grant;
    logic [TRAIL-1:0] trail;
    logic transfer;
    logic spare_full;
    logic [SAMPLES_W-1:0] spare_data;
    logic port_busy;
    logic move;
    logic [1:0] occupied;
    logic [1:0] reserved;

    // RETURN PATH
    mcfi_pipe #(
      .WIDTH(1),
      .STAGES(SEC_STAGES),
      .CLEAR(1'b1)
    ) u_valid_pipe (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(quad_valid[k]),
      .data_out(arrive_valid)
    );

    // Markers are zero on the output, so only the samples travel.
    mcfi_pipe #(
      .WIDTH(SAMPLES_W),
      .STAGES(SEC_STAGES),
      .CLEAR(1'b0)
    ) u_data_pipe (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(quad_data[k][SAMPLES_W-1:0]),
      .data_out(arrive_data)
    );

    assign transfer = arrive_valid && trail[TRAIL-1];

    // READY
    // Places are counted conservatively: a quad taken by the panel frees its place one cycle
    // late, so sec_ready only reaches the valid flop.
    assign port_busy = loaded[k] || sec_valid[k];
    assign occupied = {1'b0, spare_full} + {1'b0, port_busy} + {1'b0, transfer};

    always_comb begin
      reserved = occupied + {1'b0, ready_grant};
      for (int i = 0; i < TRAIL - 1; i++) begin
        reserved = reserved + {1'b0, trail[i]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_grant <= 1'b0;
        trail <= '0;
      end else begin
        ready_grant <= reserved < 2'(PLACES);
        trail[0] <= ready_grant;
        for (int i = 1; i < TRAIL; i++) begin
          trail[i] <= trail[i-1];
        end
      end
    end

    mcfi_pipe #(
      .WIDTH(1),
      .STAGES(QUAD_READY_STAGES - 1),
      .CLEAR(1'b1)
    ) u_ready_pipe (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(ready_grant),
      .data_out(quad_ready[k])
    );

    // SPARE AND PORT REGISTERS
    assign move = spare_full && !port_busy;

    mcfi_gated_reg #(
      .WIDTH(SAMPLES_W)
    ) u_spare_reg (
      .clk(clk),
      .scan_en(scan_en),
      .load(transfer),
      .data_in(arrive_data),
      .data_out(spare_data)
    );

    mcfi_gated_reg #(
      .WIDTH(SAMPLES_W)
    ) u_port_reg (
      .clk(clk),
      .scan_en(scan_en),
      .load(move),
      .data_in(spare_data),
      .data_out(sec_data[k*QUAD_W +: SAMPLES_W])
    );

    assign sec_data[k*QUAD_W+SAMPLES_W +: QUAD_W-SAMPLES_W] = '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_full <= 1'b0;
        loaded[k] <= 1'b0;
        sec_valid[k] <= 1'b0;
      end else begin
        spare_full <= transfer || (spare_full && !move);
        loaded[k] <= (loaded[k] && !present) || move;

        // The only gate between sec_ready and a flop.
        sec_valid[k] <= (present || (sec_valid[k] && !sec_ready[k])) && !close;
      end
    end

  end

endmodule
