// Self-checking testbench of one partition, driven and checked from a reference model case.
module mcfi_section_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int WIN_MAX = 65536;
  localparam int VEC_MAX = 16384;
  localparam int OUT_MAX = 65536;
  localparam int CONFIG_WORDS = 26;
  localparam int FRAMES_MAX = 64;
  localparam int WIN_DEPTH = 8;          // window write buffer
  localparam int VEC_DEPTH = 4;          // vector write buffer
  localparam int RESET_CYCLES = 32;      // shortest rst_n a driver may give
  localparam int START_GUARD = 1;        // stat_ready falls in the cycle after a start
  localparam int QUEUE_SLACK = 6;        // quads still owed that prove a row is still reading
  // A start may wait for the next slot and for one slot of vector reads before the first fetch,
  // which then has 30 cycles to reach the port.
  localparam int LATENCY_LIMIT = 16 + 16 + 30;
  localparam int READY_WAKE = 16;
  localparam int QUIET_CYCLES = 64;
  localparam int STALL_LIMIT = 4000;
  localparam int FAIL_LIMIT = 8;

  // CONFIGURATION RESET VALUES
  localparam logic [7:0] SECQ_DEFAULT = 8'd240;
  localparam logic [10:0] QROWS_DEFAULT = 11'd1080;
  localparam logic [6:0] PHASE_DEFAULT = 7'd32;
  localparam logic [9:0] THR_MIS_DEFAULT = 10'd64;
  localparam logic [7:0] THR_COST_DEFAULT = 8'd255;

  // RUN SELECTION
  string case_name = "basic";
  string test_name = "plain";
  int partition = 0;
  int seed = 1;
  bit mode_latency = 1'b0;
  bit mode_rate = 1'b0;
  bit mode_reset = 1'b0;
  bit mode_backpressure = 1'b0;

  // CASE DATA
  logic [31:0] config_words [CONFIG_WORDS];
  logic [143:0] win_beats [WIN_MAX];
  logic [39:0] vec_words [VEC_MAX];
  logic [63:0] out_quads [OUT_MAX];
  logic [31:0] settings_words [3 * FRAMES_MAX];  // PHASE, THR_MIS and THR_COST of each frame
  logic [6:0] frame_phase [FRAMES_MAX];
  logic [9:0] frame_thr_mis [FRAMES_MAX];
  logic [7:0] frame_thr_cost [FRAMES_MAX];
  bit settings_change = 1'b0;

  int secq = 8;
  int qrows = 12;
  int block_rows = 3;
  int frames = 0;
  int total_rows = 0;
  int total_block_rows = 0;
  int win_count = 0;
  int vec_count = 0;
  int out_count = 0;

  // CLOCK AND RESET
  real period_ns = 0.842;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_request = 1'b1;
  int cycle = 0;
  int failures = 0;

  // PARTITION PORTS
  logic win_valid = 1'b0;
  logic [127:0] win_data;
  logic [7:0] win_col;
  logic [3:0] win_slot;
  logic win_last;
  logic win_credit;
  logic win_row_done;
  logic vec_valid = 1'b0;
  logic [27:0] vec_data;
  logic [7:0] vec_addr;
  logic vec_last;
  logic vec_credit;
  logic vec_row_done;
  logic ctl_row_start = 1'b0;
  logic [10:0] ctl_row;
  logic [2:0] ctl_index;
  logic [7:0] ctl_secq = SECQ_DEFAULT;
  logic [10:0] ctl_qrows = QROWS_DEFAULT;
  logic [6:0] ctl_phase = PHASE_DEFAULT;
  logic [9:0] ctl_thr_mis = THR_MIS_DEFAULT;
  logic [7:0] ctl_thr_cost = THR_COST_DEFAULT;
  logic stat_ready;
  logic quad_valid;
  logic quad_ready = 1'b1;
  logic [63:0] quad_data;
  logic [3:0] scan_out;

  assign ctl_index = partition[2:0];

  mcfi_section dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_col      (win_col),
    .win_slot     (win_slot),
    .win_last     (win_last),
    .win_credit   (win_credit),
    .win_row_done (win_row_done),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .vec_addr     (vec_addr),
    .vec_last     (vec_last),
    .vec_credit   (vec_credit),
    .vec_row_done (vec_row_done),
    .ctl_row_start(ctl_row_start),
    .ctl_row      (ctl_row),
    .ctl_index    (ctl_index),
    .ctl_secq     (ctl_secq),
    .ctl_qrows    (ctl_qrows),
    .ctl_phase    (ctl_phase),
    .ctl_thr_mis  (ctl_thr_mis),
    .ctl_thr_cost (ctl_thr_cost),
    .stat_ready   (stat_ready),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_data    (quad_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  // HELPERS
  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string text);
    failures = failures + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endtask

  // The caller waits forever after $finish, since the simulator completes the time step first.
  task automatic stop(input string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $finish;
    wait (1'b0);
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, clock period %0.3f ns", period_ns);
    if (period_ns <= 0.0)
      stop("clock period must be positive");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // SOURCE, VECTOR AND ROW START DRIVER
  int win_next = 0;
  int win_credits = WIN_DEPTH;
  int vec_next = 0;
  int vec_credits = VEC_DEPTH;
  int starts_issued = 0;
  int start_guard = 0;
  int ready_hold = 0;
  logic [31:0] random_state = 32'h1;

  // Counters of what the partition has seen, written by the checker below
  int win_sampled;
  int win_credited;
  int win_credit_row;
  int win_rows_sent;
  int win_rows_done;
  int vec_sampled;
  int vec_credited;
  int vec_credit_row;
  int vec_rows_sent;
  int vec_rows_done;
  int starts_seen;
  int last_start_cycle;
  int release_cycle;
  int quads;

  always @(posedge clk) begin
    logic [31:0] draw;
    logic win_send;
    logic vec_send;
    logic start_send;
    int frame;
    int row;
    int need_rows;
    int need_blocks;

    draw = next_random(random_state);
    random_state <= draw;
    rst_n <= !reset_request;

    if (reset_request) begin
      win_next <= 0;
      win_credits <= WIN_DEPTH;
      vec_next <= 0;
      vec_credits <= VEC_DEPTH;
      starts_issued <= 0;
      start_guard <= 0;
      ready_hold <= 0;
      win_valid <= 1'b0;
      {win_last, win_slot, win_col, win_data} <= 'x;
      vec_valid <= 1'b0;
      {vec_last, vec_addr, vec_data} <= 'x;
      ctl_row_start <= 1'b0;
      ctl_row <= 'x;
      ctl_secq <= SECQ_DEFAULT;
      ctl_qrows <= QROWS_DEFAULT;
      ctl_phase <= PHASE_DEFAULT;
      ctl_thr_mis <= THR_MIS_DEFAULT;
      ctl_thr_cost <= THR_COST_DEFAULT;
      quad_ready <= 1'b1;
    end else begin

      // WINDOW BEATS
      win_send = win_next < win_count && win_credits + int'(win_credit === 1'b1) > 0
                 && !(mode_backpressure && draw[1:0] == 2'd0);
      if (win_send) begin
        win_valid <= 1'b1;
        {win_last, win_slot, win_col, win_data} <= win_beats[win_next][140:0];
        win_next <= win_next + 1;
      end else begin
        win_valid <= 1'b0;
        {win_last, win_slot, win_col, win_data} <= 'x;
      end
      win_credits <= win_credits - int'(win_send) + int'(win_credit === 1'b1);

      // VECTORS
      vec_send = vec_next < vec_count && vec_credits + int'(vec_credit === 1'b1) > 0
                 && !(mode_backpressure && draw[3:2] == 2'd0);
      if (vec_send) begin
        vec_valid <= 1'b1;
        {vec_last, vec_addr, vec_data} <= vec_words[vec_next][36:0];
        vec_next <= vec_next + 1;
      end else begin
        vec_valid <= 1'b0;
        {vec_last, vec_addr, vec_data} <= 'x;
      end
      vec_credits <= vec_credits - int'(vec_send) + int'(vec_credit === 1'b1);

      // ROW STARTS
      frame = starts_issued / qrows;
      row = starts_issued % qrows;
      need_rows = frame * qrows + minimum(row + 5, qrows - 1) + 1;
      need_blocks = frame * block_rows + minimum(row / 4 + 1, block_rows - 1) + 1;
      start_send = starts_issued < total_rows && start_guard == 0 && stat_ready === 1'b1
                   && win_rows_done >= need_rows && vec_rows_done >= need_blocks
                   && !(mode_latency && quads != starts_issued * secq)
                   && !(mode_backpressure && draw[5:4] != 2'd0);
      if (start_send) begin
        ctl_row_start <= 1'b1;
        ctl_row <= row[10:0];
        starts_issued <= starts_issued + 1;
        start_guard <= START_GUARD;
        if (row == 0) begin
          ctl_secq <= config_words[0][7:0];
          ctl_qrows <= config_words[1][10:0];
          ctl_phase <= frame_phase[frame];
          ctl_thr_mis <= frame_thr_mis[frame];
          ctl_thr_cost <= frame_thr_cost[frame];
        end
      end else begin
        ctl_row_start <= 1'b0;
        ctl_row <= 'x;
        if (start_guard > 0)
          start_guard <= start_guard - 1;
      end

      // QUAD READY
      if (!mode_backpressure) begin
        quad_ready <= 1'b1;
      end else if (ready_hold > 0) begin
        quad_ready <= 1'b0;
        ready_hold <= ready_hold - 1;
      end else if (draw[13:9] == 5'd0) begin
        quad_ready <= 1'b0;
        ready_hold <= 20 + int'(draw[18:14]);
      end else if (draw[22:15] == 8'd0) begin
        quad_ready <= 1'b0;
        ready_hold <= 200 + int'(draw[31:24]);
      end else begin
        quad_ready <= draw[8:6] > 3'd3;
      end
    end
  end

  // WRITE RULE CHECKS
  logic reset_seen = 1'b0;
  int reset_length = 0;
  int progress_cycle = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      win_sampled <= 0;
      win_credited <= 0;
      win_credit_row <= 0;
      win_rows_sent <= 0;
      win_rows_done <= 0;
      vec_sampled <= 0;
      vec_credited <= 0;
      vec_credit_row <= 0;
      vec_rows_sent <= 0;
      vec_rows_done <= 0;
      starts_seen <= 0;
      last_start_cycle <= cycle;
      release_cycle <= cycle + 1;
      progress_cycle <= cycle;
      reset_seen <= 1'b1;
      reset_length <= reset_length + 1;
    end else begin
      reset_seen <= 1'b0;
      reset_length <= 0;
      if (reset_seen)
        $display("reset released at cycle %0d after %0d cycles, first cycle with beat %0s and vector %0s",
                 cycle, reset_length, win_valid ? "offered" : "held", vec_valid ? "offered" : "held");

      if ($isunknown({stat_ready, win_credit, win_row_done, vec_credit, vec_row_done}))
        fail($sformatf("unknown control output: stat_ready %b win_credit %b win_row_done %b vec_credit %b vec_row_done %b",
                       stat_ready, win_credit, win_row_done, vec_credit, vec_row_done));

      // Beats and vectors taken this edge
      if (win_valid) begin
        win_sampled <= win_sampled + 1;
        if (win_beats[win_sampled][140])
          win_rows_sent <= win_rows_sent + 1;
      end
      if (vec_valid) begin
        vec_sampled <= vec_sampled + 1;
        if (vec_words[vec_sampled][36])
          vec_rows_sent <= vec_rows_sent + 1;
      end

      // Window credits, oldest beat first
      if (win_credit === 1'b1) begin
        progress_cycle <= cycle;
        if (win_credited >= win_sampled) begin
          fail($sformatf("win_credit with no beat outstanding (%0d beats sent, %0d credits)", win_sampled, win_credited));
        end else begin
          if (win_credit_row >= 6 && starts_seen < win_credit_row - 5)
            fail($sformatf("win_credit for a beat of source row %0d before output row %0d started (%0d rows started)",
                           win_credit_row, win_credit_row - 6, starts_seen));
          win_credited <= win_credited + 1;
          if (win_beats[win_credited][140])
            win_credit_row <= win_credit_row + 1;
        end
      end
      if (win_row_done === 1'b1) begin
        progress_cycle <= cycle;
        if (win_rows_done >= win_rows_sent)
          fail($sformatf("win_row_done for source row %0d before its last beat was sent", win_rows_done));
        else if (win_rows_done >= 6 && starts_seen < win_rows_done - 5)
          fail($sformatf("source row %0d written before output row %0d started (%0d rows started)",
                         win_rows_done, win_rows_done - 6, starts_seen));
        win_rows_done <= win_rows_done + 1;
      end

      // Vector credits, oldest vector first
      if (vec_credit === 1'b1) begin
        progress_cycle <= cycle;
        if (vec_credited >= vec_sampled) begin
          fail($sformatf("vec_credit with no vector outstanding (%0d vectors sent, %0d credits)", vec_sampled, vec_credited));
        end else begin
          if (vec_credit_row >= 2 && starts_seen < 4 * (vec_credit_row - 2) + 3)
            fail($sformatf("vec_credit for block row %0d before output row %0d started (%0d rows started)",
                           vec_credit_row, 4 * (vec_credit_row - 2) + 2, starts_seen));
          vec_credited <= vec_credited + 1;
          if (vec_words[vec_credited][36])
            vec_credit_row <= vec_credit_row + 1;
        end
      end
      if (vec_row_done === 1'b1) begin
        progress_cycle <= cycle;
        if (vec_rows_done >= vec_rows_sent)
          fail($sformatf("vec_row_done for block row %0d before its last vector was sent", vec_rows_done));
        else if (vec_rows_done >= 2 && starts_seen < 4 * (vec_rows_done - 2) + 3)
          fail($sformatf("block row %0d written before output row %0d started (%0d rows started)",
                         vec_rows_done, 4 * (vec_rows_done - 2) + 2, starts_seen));
        vec_rows_done <= vec_rows_done + 1;
      end

      // Row starts taken this edge
      if (ctl_row_start) begin
        progress_cycle <= cycle;
        starts_seen <= starts_seen + 1;
        last_start_cycle <= cycle;
      end

      // Idle partition with an empty queue
      if (cycle - release_cycle >= READY_WAKE && starts_seen * secq == quads && !ctl_row_start && stat_ready !== 1'b1)
        fail($sformatf("stat_ready low in an idle partition (%0d rows started, all quads out)", starts_seen));

      // A start waits while the row before it still reads
      if (starts_seen >= 2 && cycle - last_start_cycle >= START_GUARD
          && (starts_seen - 1) * secq - quads >= QUEUE_SLACK && stat_ready === 1'b1)
        fail($sformatf("stat_ready high while row %0d waits, %0d quads of earlier rows still owed",
                       starts_seen - 1, (starts_seen - 1) * secq - quads));
    end
  end

  // QUAD CHECKS
  logic quad_held = 1'b0;
  logic [63:0] held_data;
  int first_quad_cycle = 0;
  int stall_cycles = 0;
  int last_quad_cycle = 0;
  bit latency_pending = 1'b0;
  int latency_from = 0;
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;

  always @(posedge clk) begin
    int row;

    if (rst_n !== 1'b1) begin
      quads <= 0;
      quad_held <= 1'b0;
      latency_pending <= 1'b0;
    end else begin
      if ($isunknown(quad_valid))
        fail("quad_valid unknown");

      // Valid and data held until taken
      if (quad_held && (quad_valid !== 1'b1 || quad_data !== held_data))
        fail($sformatf("quad %0d withdrawn or changed before quad_ready (valid %b, %h then %h)",
                       quads, quad_valid, held_data, quad_data));
      quad_held <= quad_valid === 1'b1 && !quad_ready;
      held_data <= quad_data;
      if (quad_valid === 1'b1 && !quad_ready)
        stall_cycles <= stall_cycles + 1;

      // Latency from a start into an idle partition
      if (ctl_row_start && starts_seen * secq == quads && quad_valid !== 1'b1 && !latency_pending) begin
        latency_pending <= 1'b1;
        latency_from <= cycle;
      end
      if (latency_pending && quad_valid === 1'b1) begin
        latency_pending <= 1'b0;
        latency_count <= latency_count + 1;
        if (latency_count == 0 || cycle - latency_from < latency_min)
          latency_min <= cycle - latency_from;
        if (latency_count == 0 || cycle - latency_from > latency_max)
          latency_max <= cycle - latency_from;
        if (cycle - latency_from > LATENCY_LIMIT)
          fail($sformatf("first quad of row %0d came %0d cycles after its start, limit %0d",
                         quads / secq, cycle - latency_from, LATENCY_LIMIT));
      end

      // Quads in order against the model
      if (quad_valid === 1'b1 && quad_ready) begin
        progress_cycle <= cycle;
        row = quads / secq;
        if (quads >= out_count)
          fail($sformatf("extra quad %h after all %0d expected", quad_data, out_count));
        else if (quads >= starts_seen * secq)
          fail($sformatf("quad %0d (row %0d) before its row start", quads, row));
        else if (quad_data !== out_quads[quads])
          fail($sformatf("quad %0d (frame %0d row %0d column %0d): expected %h, got %h",
                         quads, row / qrows, row % qrows, quads % secq, out_quads[quads], quad_data));
        if (quads == 0)
          first_quad_cycle <= cycle;
        last_quad_cycle <= cycle;
        quads <= quads + 1;
        if ((quads + 1) % (secq * qrows) == 0)
          $display("frame %0d out at cycle %0d", row / qrows, cycle);
      end
    end
  end

  // WATCHDOG
  int cycle_limit = 1000000;

  always @(posedge clk) begin
    if (cycle > cycle_limit)
      stop($sformatf("watchdog: %0d cycles", cycle));
    if (!reset_request && cycle - progress_cycle > STALL_LIMIT)
      stop($sformatf("watchdog: no progress for %0d cycles; beats %0d/%0d sent, %0d credited, %0d rows written; vectors %0d/%0d sent, %0d credited, %0d block rows written; %0d rows started, stat_ready %b; %0d/%0d quads",
                     STALL_LIMIT, win_next, win_count, win_credited, win_rows_done, vec_next, vec_count, vec_credited,
                     vec_rows_done, starts_seen, stat_ready, quads, out_count));
  end

  // CASE LOADING
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle != 0)
      $fclose(handle);
    return handle != 0;
  endfunction

  task automatic need_file(input string path);
    if (!file_present(path))
      stop($sformatf("case file %s not found", path));
  endtask

  task automatic load_case();
    string folder;
    int beat_row;
    int block_row;
    int column;
    logic [143:0] beat;
    logic [39:0] word;

    folder = {"tests/cases/", case_name, "/"};
    need_file({folder, "cfg.hex"});
    need_file($sformatf("%swin_%0d.hex", folder, partition));
    need_file($sformatf("%svec_%0d.hex", folder, partition));
    need_file($sformatf("%sout_%0d.hex", folder, partition));

    for (int i = 0; i < CONFIG_WORDS; i++)
      config_words[i] = '1;
    for (int i = 0; i < WIN_MAX; i++)
      win_beats[i] = '1;
    for (int i = 0; i < VEC_MAX; i++)
      vec_words[i] = '1;
    for (int i = 0; i < OUT_MAX; i++)
      out_quads[i] = '1;

    $readmemh({folder, "cfg.hex"}, config_words);
    $readmemh($sformatf("%swin_%0d.hex", folder, partition), win_beats);
    $readmemh($sformatf("%svec_%0d.hex", folder, partition), vec_words);
    $readmemh($sformatf("%sout_%0d.hex", folder, partition), out_quads);

    // Configuration
    for (int i = 0; i < CONFIG_WORDS; i++)
      if ($isunknown(config_words[i]) || config_words[i] == '1)
        stop($sformatf("cfg.hex has no word %0d", i));
    secq = int'(config_words[0]);
    qrows = int'(config_words[1]);
    frames = int'(config_words[5]);
    out_count = int'(config_words[9]);
    win_count = int'(config_words[10 + partition]);
    vec_count = int'(config_words[18 + partition]);
    if (secq < 8 || secq > 240 || secq % 4 != 0 || qrows < 12 || qrows > 1080 || qrows % 12 != 0
        || config_words[2] > 64 || frames < 1)
      stop($sformatf("case geometry out of range: SECQ %0d QROWS %0d PHASE %0d frames %0d",
                     secq, qrows, config_words[2], frames));
    block_rows = qrows / 4;
    total_rows = frames * qrows;
    total_block_rows = frames * block_rows;
    if (win_count > WIN_MAX || vec_count > VEC_MAX || out_count > OUT_MAX)
      stop($sformatf("case too large for the bench: %0d beats, %0d vectors, %0d quads", win_count, vec_count, out_count));
    if (out_count != secq * qrows * frames)
      stop($sformatf("cfg.hex gives %0d quads per section, geometry gives %0d", out_count, secq * qrows * frames));
    if (frames > FRAMES_MAX)
      stop($sformatf("case has %0d frames, the bench takes %0d", frames, FRAMES_MAX));

    // Settings of each frame, from settings.hex where the case changes them between frames
    settings_change = file_present({folder, "settings.hex"});
    for (int i = 0; i < 3 * FRAMES_MAX; i++)
      settings_words[i] = '1;
    if (settings_change)
      $readmemh({folder, "settings.hex"}, settings_words);
    for (int f = 0; f < frames; f++) begin
      if (!settings_change) begin
        frame_phase[f] = config_words[2][6:0];
        frame_thr_mis[f] = config_words[3][9:0];
        frame_thr_cost[f] = config_words[4][7:0];
      end else if ($isunknown(settings_words[3 * f + 2]) || settings_words[3 * f] > 64
                   || settings_words[3 * f + 1] > 1023 || settings_words[3 * f + 2] > 255) begin
        stop($sformatf("settings.hex has no legal settings for frame %0d", f));
      end else begin
        frame_phase[f] = settings_words[3 * f][6:0];
        frame_thr_mis[f] = settings_words[3 * f + 1][9:0];
        frame_thr_cost[f] = settings_words[3 * f + 2][7:0];
      end
    end
    if (settings_change && settings_words[3 * frames] != '1)
      stop($sformatf("settings.hex holds more than %0d frames", frames));
    if (frame_phase[0] != config_words[2][6:0] || frame_thr_mis[0] != config_words[3][9:0]
        || frame_thr_cost[0] != config_words[4][7:0])
      stop("settings.hex and cfg.hex give frame 0 different settings");

    // Window beats: slot follows the row, columns rise inside the window
    beat_row = 0;
    column = -1;
    for (int i = 0; i < win_count; i++) begin
      beat = win_beats[i];
      if ($isunknown(beat) || beat[143:141] != 3'b0)
        stop($sformatf("win_%0d.hex line %0d missing or malformed", partition, i + 1));
      if (int'(beat[139:136]) != beat_row % 12 || int'(beat[135:128]) > secq + 15 || int'(beat[135:128]) <= column)
        stop($sformatf("win_%0d.hex line %0d: slot %0d column %0d for source row %0d",
                       partition, i + 1, beat[139:136], beat[135:128], beat_row));
      column = int'(beat[135:128]);
      if (beat[140]) begin
        beat_row = beat_row + 1;
        column = -1;
      end
    end
    if (beat_row != total_rows || (win_count < WIN_MAX && win_beats[win_count] != '1))
      stop($sformatf("win_%0d.hex holds %0d rows, expected %0d rows in %0d beats", partition, beat_row, total_rows, win_count));

    // Vectors: slot follows the block row, columns inside the window
    block_row = 0;
    for (int i = 0; i < vec_count; i++) begin
      word = vec_words[i];
      if ($isunknown(word) || word[39:37] != 3'b0)
        stop($sformatf("vec_%0d.hex line %0d missing or malformed", partition, i + 1));
      if (int'(word[35:34]) != block_row % 3 || int'(word[33:28]) > secq / 4 + 3)
        stop($sformatf("vec_%0d.hex line %0d: address %h for block row %0d", partition, i + 1, word[35:28], block_row));
      if (word[36])
        block_row = block_row + 1;
    end
    if (block_row != total_block_rows || (vec_count < VEC_MAX && vec_words[vec_count] != '1))
      stop($sformatf("vec_%0d.hex holds %0d block rows, expected %0d in %0d vectors",
                     partition, block_row, total_block_rows, vec_count));

    // Expected quads
    for (int i = 0; i < out_count; i++)
      if ($isunknown(out_quads[i]) || out_quads[i][63:60] != 4'b0)
        stop($sformatf("out_%0d.hex line %0d missing or malformed", partition, i + 1));
    if (out_count < OUT_MAX && out_quads[out_count] != '1)
      stop($sformatf("out_%0d.hex holds more than %0d quads", partition, out_count));
  endtask

  // RUN
  task automatic pulse_reset(input string where);
    @(negedge clk);
    $display("reset at cycle %0d %s", cycle, where);
    reset_request = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_request = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%d", partition));
    void'($value$plusargs("seed=%d", seed));
    if (partition < 0 || partition > 7)
      stop($sformatf("partition %0d out of range", partition));
    mode_latency = test_name == "latency";
    mode_rate = test_name == "rate";
    mode_reset = test_name == "reset";
    mode_backpressure = test_name == "backpressure";
    if (!(mode_latency || mode_rate || mode_reset || mode_backpressure || test_name == "plain"))
      stop({"unknown test ", test_name});
    random_state = 32'h9e37_79b9 ^ seed;

    load_case();
    cycle_limit = 100 * out_count + 20000;
    $display("case %s partition %0d test %s: SECQ %0d QROWS %0d PHASE %0d, %0d frames, %0d beats, %0d vectors, %0d quads",
             case_name, partition, test_name, secq, qrows, config_words[2], frames, win_count, vec_count, out_count);
    if (settings_change)
      for (int f = 0; f < frames; f++)
        $display("frame %0d: PHASE %0d THR_MIS %0d THR_COST %0d", f, frame_phase[f], frame_thr_mis[f], frame_thr_cost[f]);

    // First reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_request = 1'b0;

    // Resets while vectors are in flight and in the middle of a row, then the whole case again
    if (mode_reset) begin
      do
        @(posedge clk);
      while (!(vec_credit === 1'b1 && vec_credit_row == 2));
      pulse_reset($sformatf("while block row 2 is written, %0d of %0d vectors credited", vec_credited, vec_sampled));
      wait (starts_seen >= 6 && quads >= 5 * secq + secq / 2);
      pulse_reset($sformatf("in row %0d after %0d quads", quads / secq, quads));
    end

    wait (quads >= out_count && starts_issued >= total_rows);
    repeat (QUIET_CYCLES) @(posedge clk);
    @(negedge clk);

    // End of run
    if (win_next != win_count || win_credited != win_count || win_rows_done != total_rows)
      fail($sformatf("window writes: %0d of %0d beats sent, %0d credited, %0d of %0d rows written",
                     win_next, win_count, win_credited, win_rows_done, total_rows));
    if (vec_next != vec_count || vec_credited != vec_count || vec_rows_done != total_block_rows)
      fail($sformatf("vector writes: %0d of %0d vectors sent, %0d credited, %0d of %0d block rows written",
                     vec_next, vec_count, vec_credited, vec_rows_done, total_block_rows));
    if (win_credits != WIN_DEPTH || vec_credits != VEC_DEPTH)
      fail($sformatf("credit counters end at %0d and %0d", win_credits, vec_credits));
    if (starts_seen != total_rows || quads != out_count)
      fail($sformatf("%0d of %0d rows started, %0d of %0d quads out", starts_seen, total_rows, quads, out_count));
    if (latency_count == 0)
      fail("no start into an idle partition was measured");

    $display("%0d quads in %0d cycles from the first, %0d cycles with a quad held, latency %0d to %0d cycles over %0d idle starts",
             quads, last_quad_cycle - first_quad_cycle, stall_cycles, latency_min, latency_max, latency_count);
    $display("FIGURE cycles %0d", last_quad_cycle - release_cycle);
    if (mode_latency)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (mode_rate)
      $display("FIGURE quads_per_cycle %0.4f", real'(out_count - 1) / real'(last_quad_cycle - first_quad_cycle));
    if (!mode_latency && !mode_backpressure) begin
      if (last_quad_cycle - first_quad_cycle > 16 * (out_count - 1))
        fail($sformatf("quad rate below one per 16 cycles: %0d quads took %0d cycles",
                       out_count, last_quad_cycle - first_quad_cycle));
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
