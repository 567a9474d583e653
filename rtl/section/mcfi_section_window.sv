// Previous-frame and next-frame windows, four banks of three macros per frame.
module mcfi_section_window #(
  parameter int LANES = mcfi_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        read_enable,
  input  logic [LANES-1:0][3:0][7:0]  read_word,
  input  logic [LANES-1:0][3:0][1:0]  read_macro,
  input  logic                        write_enable,
  input  logic [1:0]                  write_bank,
  input  logic [7:0]                  write_word,
  input  logic [1:0]                  write_macro,
  input  logic [LANES-1:0][59:0]      write_data,
  output logic [LANES-1:0][3:0][59:0] read_data,
  output logic                        read_made       // every bank of both frames is read in this cycle
);

  logic [LANES-1:0][3:0] reads;

  // Lane L reads the window of frame L, and a beat writes the same word in both windows.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_frame
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      mcfi_section_bank u_bank (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_enable  (read_enable),
        .read_word    (read_word[lane][bank]),
        .read_macro   (read_macro[lane][bank]),
        .write_enable (write_enable && write_bank == 2'(bank)),
        .write_word   (write_word),
        .write_macro  (write_macro),
        .write_data   (write_data[lane]),
        .read_data    (read_data[lane][bank]),
        .read_made    (reads[lane][bank])
      );
    end
  end

  assign read_made = &reads;

endmodule
