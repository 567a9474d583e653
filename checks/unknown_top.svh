// Top stimulus for the unknown-output check.

  localparam int PCLK_PERIOD = 5000;
  localparam int REFCLK_HIGH = 18518;
  localparam int REFCLK_LOW = 18519;
  localparam int RUN_CYCLES = 3000;
  localparam int SECQ = 8;
  localparam int QROWS = 12;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] GEOM = 12'h008;
  localparam logic [11:0] PLL_CTRL = 12'h020;
  localparam logic [11:0] PLL_STATUS = 12'h024;
  localparam logic [11:0] STATUS = 12'h028;
  localparam logic [11:0] ERRORS = 12'h030;
  localparam logic [31:0] PLL_ON = 32'h002C_0001;  // divider 44, enable

  wire pix_clk_seen = pix_clk_out[2];
  longint locked_at;
  longint running_at;
  int beats_taken;
  int vectors_taken;
  int quads_taken;
  logic [31:0] errors_read;

  // CLOCKS
  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    refclk = 1'b0;
    forever begin
      #(REFCLK_HIGH) refclk = 1'b1;
      #(REFCLK_LOW) refclk = 1'b0;
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] result, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    for (waits = 0; apb_pready !== 1'b1 && waits < 16; waits++) @(posedge pclk);
    if (apb_pready !== 1'b1) stop_check($sformatf("no apb_pready on an access to %03h", address));
    result = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] result;
    logic error;
    apb_access(1'b1, address, value, result, error);
    if (error !== 1'b0) stop_check($sformatf("write of %08h to %03h refused", value, address));
  endtask

  // Polls a register until the masked bits are set.
  task automatic apb_wait(input logic [11:0] address, input logic [31:0] mask, input int tries);
    logic [31:0] result;
    logic error;
    for (int attempt = 0; attempt < tries; attempt++) begin
      apb_access(1'b0, address, 32'h0, result, error);
      if ((result & mask) === mask) return;
      repeat (8) @(negedge pclk);
    end
    stop_check($sformatf("register %03h never showed %08h (last %08h)", address, mask, result));
  endtask

  // Polls a register until the masked bits are clear.
  task automatic apb_wait_clear(input logic [11:0] address, input logic [31:0] mask, input int tries);
    logic [31:0] result;
    logic error;
    for (int attempt = 0; attempt < tries; attempt++) begin
      apb_access(1'b0, address, 32'h0, result, error);
      if ((result & mask) === 32'h0) return;
      repeat (8) @(negedge pclk);
    end
    stop_check($sformatf("register %03h never cleared %08h (last %08h)", address, mask, result));
  endtask

  // SOURCE FRAMES
  // Beats carry random samples, with the line, frame and frame number markers in place.
  task automatic send_source();
    for (int frame = 0; ; frame++) begin
      for (int row = 0; row < QROWS; row++) begin
        for (int column = 0; column < 8 * SECQ; column++) begin
          @(negedge pix_clk_seen);
          src_valid = 1'b1;
          src_data = {$urandom, $urandom, $urandom, $urandom};
          src_data[63:60] = {2'(frame), row == 0 && column == 0, column == 0};
          do @(posedge pix_clk_seen); while (src_ready !== 1'b1);
          beats_taken++;
        end
      end
    end
  endtask

  // VECTOR FRAMES
  task automatic send_vectors();
    for (int frame = 0; ; frame++) begin
      for (int block = 0; block < 2 * SECQ * QROWS / 4; block++) begin
        @(negedge pix_clk_seen);
        mv_valid = 1'b1;
        mv_data = $urandom;
        mv_data[31:28] = {block == 0, 1'b0, 2'(frame)};
        do @(posedge pix_clk_seen); while (mv_ready !== 1'b1);
        vectors_taken++;
      end
    end
  endtask

  // RESETS, BRING-UP AND RUN
  initial begin
    logic [31:0] result;
    logic error;
    presetn = 1'b1;
    ref_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    src_valid = 1'b0;
    src_data = '0;
    mv_valid = 1'b0;
    mv_data = '0;
    sec_ready = '0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // The resets fall after time 0, so that no process misses their edge. presetn is taken at the first
    // pclk edge after it falls, so the APB outputs are watched from the falling edge after that.
    #1000;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    @(negedge pclk);
    check_apb = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge refclk);
    ref_rst_n = 1'b1;
    repeat (2) @(posedge refclk);

    // The handshakes settle for 32 pclk cycles after presetn, and PLL_CTRL takes enable 1 only after.
    apb_wait_clear(PLL_STATUS, 32'h4, 20);
    apb_write(PLL_CTRL, PLL_ON);
    apb_wait(PLL_STATUS, 32'h1, 200);
    locked_at = $time;

    // The pix side is in reset until lock, so its ports are watched from a few edges after it.
    repeat (8) @(posedge pix_clk_seen);
    check_pix = 1'b1;
    repeat (8) @(negedge pix_clk_seen);
    pix_rst_n = 1'b1;
    apb_wait(STATUS, 32'h1, 200);
    running_at = $time;
    apb_write(GEOM, {5'd0, 11'(QROWS), 8'd0, 8'(SECQ)});
    apb_write(CTRL, 32'h1);

    beats_taken = 0;
    vectors_taken = 0;
    quads_taken = 0;
    fork
      send_source();
      send_vectors();
      forever begin
        @(negedge pix_clk_seen);
        sec_ready = $urandom;
      end
      forever begin
        @(posedge pix_clk_seen);
        if (check_pix) quads_taken += $countones(sec_valid & sec_ready);
      end
      forever begin
        apb_access(1'b0, ERRORS, 32'h0, errors_read, error);
        apb_access(1'b0, STATUS, 32'h0, result, error);
      end
    join_none
    repeat (RUN_CYCLES) @(posedge pix_clk_seen);
    $display("unknown outputs: traffic: PLL locked by %0d ns, pix side running by %0d ns, %0d beats, %0d vectors and %0d quads taken, ERRORS %08h",
             locked_at / 1000, running_at / 1000, beats_taken, vectors_taken, quads_taken, errors_read);
    finish_check();
  end
