// Chain of registers that carries a bundle along the spine.
module mcfi_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit CLEAR = 1'b0             // clear to zero in reset (control bits)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (STAGES == 0) begin : g_wire

    assign data_out = data_in;

  end else begin : g_chain

    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
      stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
      if (CLEAR && !rst_n) begin
        for (int i = 0; i < STAGES; i++) begin
          stage[i] <= '0;
        end
      end
    end

    assign data_out = stage[STAGES-1];

  end

endmodule
