// Frame alignment of the source and vector streams by their frame numbers.
module mcfi_frame_sync
  import mcfi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  config_t            pix_config,      // latest copy from the APB registers
  input  logic               src_arrived,
  input  logic [1:0]         src_number,
  input  logic               vec_arrived,
  input  logic [1:0]         vec_number,

  output logic               go,
  output logic               src_skip,
  output logic               vec_skip,
  output frame_config_t      frame_config,    // taken when both streams start a frame
  output logic [ERROR_W-1:0] resyncs
);

  logic busy;
  logic go_next;
  logic src_skip_next;
  logic vec_skip_next;
  logic mismatch;
  logic [1:0] difference;

  // A verdict is acted on at the next edge, and the arrival flags fall one cycle after that,
  // so no verdict follows another directly.
  assign busy = go || src_skip || vec_skip;
  assign difference = vec_number - src_number;

  // VERDICT
  always_comb begin
    go_next = 1'b0;
    src_skip_next = 1'b0;
    vec_skip_next = 1'b0;
    mismatch = 1'b0;
    if (!busy) begin
      if (!pix_config.run) begin
        src_skip_next = src_arrived;
        vec_skip_next = vec_arrived;
      end else if (src_arrived && vec_arrived) begin
        unique case (difference)
          2'd0: begin
            go_next = 1'b1;
          end
          2'd1, 2'd2: begin
            src_skip_next = 1'b1;
            mismatch = 1'b1;
          end
          default: begin
            vec_skip_next = 1'b1;
            mismatch = 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go <= 1'b0;
      src_skip <= 1'b0;
      vec_skip <= 1'b0;
      resyncs <= '0;
    end else begin
      go <= go_next;
      src_skip <= src_skip_next;
      vec_skip <= vec_skip_next;
      if (mismatch && resyncs != '1) begin
        resyncs <= resyncs + 1'b1;
      end
    end
  end

  // FRAME CONFIGURATION
  mcfi_gated_reg #(
    .WIDTH($bits(frame_config_t))
  ) u_frame_config (
    .clk(clk),
    .scan_en(scan_en),
    .load(go_next),
    .data_in(pix_config.frame),
    .data_out(frame_config)
  );

endmodule
