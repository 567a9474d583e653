// Window bank of three single-port macros with its input registers and macro select.
module mcfi_section_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,    // read in the next cycle
  input  logic [7:0]  read_word,
  input  logic [1:0]  read_macro,
  input  logic        write_enable,   // write in the next cycle
  input  logic [7:0]  write_word,
  input  logic [1:0]  write_macro,
  input  logic [59:0] write_data,     // registered by the writer for the write cycle
  output logic [59:0] read_data,      // word read in the previous cycle
  output logic        read_made
);

  // MACRO INPUTS
  logic [7:0] address;
  logic [2:0] enable;
  logic       write;
  logic [2:0] selected;

  always_ff @(posedge clk) begin
    address <= read_enable ? read_word : write_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      write <= 1'b0;
      selected <= '0;
    end else begin
      for (int macro = 0; macro < 3; macro++)
        enable[macro] <= (read_enable && read_macro == 2'(macro)) || (write_enable && write_macro == 2'(macro));
      write <= write_enable;
      selected <= write ? 3'b000 : enable;
    end
  end

  assign read_made = |enable && !write;

  // MACROS
  // Bits 63:60 would hold the source markers, which the partition never reads, so they are written as 0.
  logic [2:0][63:0] macro_data;

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    mcfi_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (enable[macro]),
      .we    (write),
      .addr  (address),
      .wdata ({4'b0000, write_data}),
      .rdata (macro_data[macro])
    );
  end

  // MACRO SELECT
  always_comb begin
    read_data = '0;
    for (int macro = 0; macro < 3; macro++)
      read_data = read_data | (macro_data[macro][59:0] & {60{selected[macro]}});
  end

  // CHECKS
  a_read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_enable && write_enable));

endmodule
