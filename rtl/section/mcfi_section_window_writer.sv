// Window writer: eight-beat write buffer, source row write rule and bank write requests.
module mcfi_section_window_writer #(
  parameter int LANES = mcfi_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             vector_cycle,    // cycle within the four of one vector
  input  logic [4:0]             rows_started,

  input  logic                   win_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           win_data,        // markers in 63:60 and 127:124 are not kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]             win_col,
  input  logic [3:0]             win_slot,
  input  logic                   win_last,
  output logic                   win_credit,
  output logic                   win_row_done,

  output logic                   write_enable,    // write in the next cycle
  output logic [1:0]             write_bank,
  output logic [7:0]             write_word,
  output logic [1:0]             write_macro,
  output logic [LANES-1:0][59:0] write_data       // held in the write cycle
);

  localparam int DEPTH = mcfi_pkg::WIN_BUF_DEPTH;

  // WRITE BUFFER
  // Only the six sample fields of each quad are kept, because the markers are never read back.
  logic [DEPTH-1:0][132:0] entry;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              count;
  logic                    take;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [132:0] stored;

    mcfi_icg u_entry_gate (
      .clk         (clk),
      .enable      (win_valid && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {win_last, win_slot, win_col, win_data[123:64], win_data[59:0]};
    end

    assign entry[index] = stored;
  end

  logic             head_last;
  logic [3:0]       head_slot;
  logic [7:0]       head_column;
  logic [1:0][59:0] head_data;

  assign {head_last, head_slot, head_column, head_data} = entry[read_pointer];

  // SOURCE ROW RULE
  // Row w goes to the slot of row w-12, which output rows up to w-7 read, so it waits for row w-6 to start.
  logic [4:0] rows_written;
  logic signed [4:0] rows_ahead;
  logic       allowed;

  assign rows_ahead = rows_written - rows_started;
  assign allowed = rows_ahead <= 5'sd5;

  // Lanes read the banks on cycles 0, 4, 8 and 12, so a write is never placed there.
  assign take = count != 4'd0 && allowed && vector_cycle != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      rows_written <= 5'd0;
      win_credit <= 1'b0;
      win_row_done <= 1'b0;
    end else begin
      if (win_valid)
        write_pointer <= write_pointer + 3'd1;
      if (take)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(win_valid) - 4'(take);
      if (take && head_last)
        rows_written <= rows_written + 5'd1;
      win_credit <= take;
      win_row_done <= take && head_last;
    end
  end

  // BANK REQUEST
  assign write_enable = take;
  assign write_bank = {head_slot[0], head_column[0]};
  assign write_word = {head_slot[1], head_column[7:1]};
  assign write_macro = head_slot[3:2];

  // WRITE DATA
  logic data_clk;

  mcfi_icg u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= head_data;
  end

  // CHECKS
  a_buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) win_valid |-> count < 4'(DEPTH) || take);

endmodule
