// Partition stimulus for the unknown-output check.

  localparam int PERIOD = 842;
  localparam int RUN_CYCLES = 2000;
  localparam int PART = 3;
  localparam int SECQ = 8;
  localparam int QROWS = 12;
  localparam int BLOCK_ROWS = QROWS / 4;
  localparam int BEATS = SECQ + 16;       // frame columns PART*SECQ-8 to PART*SECQ+SECQ+7, all inside the frame
  localparam int VECTORS = SECQ / 4 + 4;  // block columns PART*SECQ/4-2 to PART*SECQ/4+SECQ/4+1

  int window_credits;
  int vector_credits;
  int rows_done;
  int blocks_done;
  int rows_started;
  int quads_taken;

  // CLOCK
  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // CREDITS AND REPORTS
  always @(posedge clk) if (check_pix) begin
    if (win_credit === 1'b1) window_credits++;
    if (vec_credit === 1'b1) vector_credits++;
    if (win_row_done === 1'b1) rows_done++;
    if (vec_row_done === 1'b1) blocks_done++;
    if (quad_valid === 1'b1 && quad_ready === 1'b1) quads_taken++;
  end

  // WINDOW BEATS
  task automatic send_rows();
    for (int row = 0; ; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        @(negedge clk);
        while (window_credits == 0) begin
          win_valid = 1'b0;
          @(negedge clk);
        end
        win_valid = 1'b1;
        win_data = {$urandom, $urandom, $urandom, $urandom};
        win_col = beat;
        win_slot = row % 12;
        win_last = beat == BEATS - 1;
        window_credits--;
      end
      @(negedge clk);
      win_valid = 1'b0;
      win_last = 1'b0;
    end
  endtask

  // VECTORS
  task automatic send_blocks();
    for (int block = 0; ; block++) begin
      for (int column = 0; column < VECTORS; column++) begin
        @(negedge clk);
        while (vector_credits == 0) begin
          vec_valid = 1'b0;
          @(negedge clk);
        end
        vec_valid = 1'b1;
        vec_data = $urandom;
        vec_addr = (block % 3) * 64 + column;
        vec_last = column == VECTORS - 1;
        vector_credits--;
      end
      @(negedge clk);
      vec_valid = 1'b0;
      vec_last = 1'b0;
    end
  endtask

  // ROW STARTS
  // Row q of a frame waits for source rows up to q+5 and block rows up to q/4+1 of that frame.
  task automatic start_rows();
    for (int row = 0; ; row++) begin
      int frame = row / QROWS;
      int local_row = row % QROWS;
      int rows_needed = frame * QROWS + ((local_row + 5 < QROWS - 1) ? local_row + 5 : QROWS - 1) + 1;
      int blocks_needed = frame * BLOCK_ROWS + ((local_row / 4 + 1 < BLOCK_ROWS - 1) ? local_row / 4 + 1 : BLOCK_ROWS - 1) + 1;
      @(negedge clk);
      while (rows_done < rows_needed || blocks_done < blocks_needed || stat_ready !== 1'b1) @(negedge clk);
      ctl_row_start = 1'b1;
      ctl_row = local_row;
      rows_started++;
      @(negedge clk);
      ctl_row_start = 1'b0;
    end
  endtask

  // RESET AND RUN
  initial begin
    rst_n = 1'b0;
    win_valid = 1'b0;
    win_data = '0;
    win_col = '0;
    win_slot = '0;
    win_last = 1'b0;
    vec_valid = 1'b0;
    vec_data = '0;
    vec_addr = '0;
    vec_last = 1'b0;
    ctl_row_start = 1'b0;
    ctl_row = '0;
    ctl_index = PART;
    ctl_secq = SECQ;
    ctl_qrows = QROWS;
    ctl_phase = 7'd32;
    ctl_thr_mis = 10'd64;
    ctl_thr_cost = 8'd255;
    quad_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    window_credits = 8;
    vector_credits = 4;
    rows_done = 0;
    blocks_done = 0;
    rows_started = 0;
    quads_taken = 0;
    check_pix = 1'b1;
    fork
      send_rows();
      send_blocks();
      start_rows();
      forever begin
        @(negedge clk);
        quad_ready = $urandom_range(3) != 0;
      end
    join_none
    repeat (RUN_CYCLES) @(posedge clk);
    $display("unknown outputs: traffic: %0d window rows and %0d block rows written, %0d rows started, %0d quads taken",
             rows_done, blocks_done, rows_started, quads_taken);
    finish_check();
  end
