// Simulation model of the kit's fakeram_256x64 single-port memory.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // An unknown address or write enable on an enabled cycle corrupts the whole array, and a cycle without
  // enable leaves the output unknown, so a read that relies on either shows up as X.
  always_ff @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= 'x;
    end else if ($isunknown({we_in, addr_in})) begin
      for (int word = 0; word < 256; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end else begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
