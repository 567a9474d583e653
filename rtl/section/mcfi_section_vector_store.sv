// Vector window: write buffer, block-row write rule and the vector read port.
module mcfi_section_vector_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  vector_cycle,     // cycle within the four of one vector
  input  logic [4:0]  rows_started,

  input  logic        vec_valid,
  input  logic [27:0] vec_data,
  input  logic [7:0]  vec_addr,
  input  logic        vec_last,
  output logic        vec_credit,
  output logic        vec_row_done,

  input  logic        read_enable,      // read in the next cycle
  input  logic [7:0]  read_address,
  output logic [27:0] vector            // word read two cycles after the request
);

  localparam int DEPTH = mcfi_pkg::VEC_BUF_DEPTH;

  // WRITE BUFFER
  logic [DEPTH-1:0][36:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   take;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [36:0] stored;

    mcfi_icg u_entry_gate (
      .clk         (clk),
      .enable      (vec_valid && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {vec_last, vec_addr, vec_data};
    end

    assign entry[index] = stored;
  end

  logic        head_last;
  logic [7:0]  head_address;
  logic [27:0] head_data;

  assign {head_last, head_address, head_data} = entry[read_pointer];

  // BLOCK ROW RULE
  // Block row b waits until output row 4*(b-2)+2 has started, because it overwrites block row b-3.
  logic [2:0] block_rows;
  logic signed [4:0] rows_ahead;
  logic       allowed;

  assign rows_ahead = {block_rows, 2'b00} - rows_started;
  assign allowed = rows_ahead <= 5'sd5;

  // Reads use the SRAM on cycles 1, 5, 9 and 13 of the slot, so writes are placed on the others.
  assign take = count != 3'd0 && allowed && vector_cycle != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      block_rows <= 3'd0;
      vec_credit <= 1'b0;
      vec_row_done <= 1'b0;
    end else begin
      if (vec_valid)
        write_pointer <= write_pointer + 2'd1;
      if (take)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(vec_valid) - 3'(take);
      if (take && head_last)
        block_rows <= block_rows + 3'd1;
      vec_credit <= take;
      vec_row_done <= take && head_last;
    end
  end

  // MACRO INPUTS
  logic        enable;
  logic        write;
  logic        reading;
  logic        landing;
  logic [7:0]  address;
  logic [27:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      reading <= 1'b0;
      landing <= 1'b0;
    end else begin
      enable <= read_enable || take;
      write <= take;
      reading <= read_enable;
      landing <= reading;
    end
  end

  always_ff @(posedge clk) begin
    address <= read_enable ? read_address : head_address;
    if (take)
      write_data <= head_data;
  end

  // MACRO
  // Bits 31:28 are written as 0 and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  mcfi_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata ({4'b0000, write_data}),
    .rdata (read_data)
  );

  // VECTOR REGISTER
  logic vector_clk;

  mcfi_icg u_vector_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= read_data[27:0];
  end

  // CHECKS
  a_read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_enable && take));
  a_buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) vec_valid |-> count < 3'(DEPTH) || take);

endmodule
