// Panel side of the eight section outputs, checked against the expected quads of the case.
`timescale 1ns/1ps
module top_section_monitor #(
  parameter int CAPACITY = 8192,         // quads per section
  parameter int SKIP_ROWS = 2            // rows of the first frame left out of the rate
) (
  input  logic         clk,
  input  logic [7:0]   valid,
  input  logic [511:0] data,
  output logic [7:0]   ready,
  input  logic         random_ready,
  input  logic         long_holds,       // sections also hold ready low for hundreds of cycles
  input  int           seed,
  input  logic         armed,            // the reset has acted and outputs are judged
  input  logic         hold,             // a reset may withdraw valid
  input  int           epochs,           // reset epochs announced by the bench
  input  int           source_starts,
  input  int           source_frame,
  input  int           vector_starts,
  input  int           vector_frame,
  input  int           skip_frame,       // a frame that neither stream starts, -1 for none
  output int           frames_done,
  output int           errors,
  output longint       quads_taken,
  output longint       cycles,
  output longint       measure_first,    // cycle of the first measured row boundary
  output longint       measure_last,
  output int           measure_rows,
  output int           expected_frame    // global frame being output, -1 while resynchronizing
);

  // CASE DATA
  logic [63:0] expected [8][CAPACITY];
  logic [63:0] loading [CAPACITY];
  logic [31:0] config_words [26];
  string case_name;
  int secq;
  int qrows;
  int frames;
  int per_frame;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    $readmemh({"tests/cases/", case_name, "/cfg.hex"}, config_words);
    secq = config_words[0];
    qrows = config_words[1];
    frames = config_words[5];
    per_frame = secq * qrows;
    if (config_words[9] != per_frame * frames || config_words[9] > CAPACITY || per_frame < 1) begin
      $display("BENCH FAIL monitor: case %s gives %0d quads a section, %0d x %0d x %0d expected (capacity %0d)",
               case_name, config_words[9], secq, qrows, frames, CAPACITY);
      per_frame = 0;
    end else begin
      for (int section = 0; section < 8; section++) begin
        $readmemh({"tests/cases/", case_name, "/out_", $sformatf("%0d", section), ".hex"},
                  loading, 0, config_words[9] - 1);
        for (int index = 0; index < config_words[9]; index++) expected[section][index] = loading[index];
      end
    end
  end

  // RANDOM READIES
  int unsigned state;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // A hold starts about every 1500 cycles in each section and lasts 100 to 600 cycles, so holds
  // of different sections overlap and one section often waits while the others take.
  int hold_left [8];

  function automatic logic [7:0] draw_ready();
    logic [7:0] result;
    for (int section = 0; section < 8; section++) begin
      int percent = 35 + 8 * section;    // every section gets its own rate
      result[section] = !random_ready || int'(next_random() % 100) < percent;
      if (long_holds) begin
        if (hold_left[section] == 0 && next_random() % 1500 == 0) hold_left[section] = 100 + int'(next_random() % 501);
        if (hold_left[section] > 0) begin
          hold_left[section]--;
          result[section] = 0;
        end
      end
    end
    return result;
  endfunction

  // FAILURE REPORT
  // A few lines per frame, so that a later frame's faults still show after an early one's.
  int reported;
  int reported_in_frame;

  task automatic fail(input string message);
    errors++;
    if (reported < 400 && reported_in_frame < 8) begin
      $display("BENCH FAIL %t monitor: %s", $realtime, message);
      reported++;
      reported_in_frame++;
    end
  endtask

  // CHECK STATE
  int epochs_seen;
  int source_seen;
  int vector_seen;
  int source_first;                      // first frame start taken after the epoch
  int vector_first;
  bit resync;
  bit set_open;                          // a quad set is presented and not all of it taken
  logic [7:0] pending;
  logic [63:0] presented [8];
  int position [8];
  int rows_done;
  int frames_in_epoch;
  bit measuring;

  initial begin
    ready = 8'h00;
    errors = 0;
    reported = 0;
    reported_in_frame = 0;
    frames_done = 0;
    quads_taken = 0;
    cycles = 0;
    measure_first = -1;
    measure_last = -1;
    measure_rows = 0;
    expected_frame = -1;
    epochs_seen = 0;
    source_seen = 0;
    vector_seen = 0;
    source_first = -1;
    vector_first = -1;
    resync = 1;
    set_open = 0;
    pending = 8'h00;
    rows_done = 0;
    frames_in_epoch = 0;
    measuring = 0;
    state = 32'hB529_7A4D;
    for (int section = 0; section < 8; section++) begin
      position[section] = 0;
      hold_left[section] = 0;
    end
  end

  initial begin
    #0;
    state = 32'hB529_7A4D ^ (seed * 32'h0001_0003);
    if (state == 0) state = 1;
  end

  // ROW AND FRAME PROGRESS
  task automatic advance_rows();
    int lowest = position[0];
    for (int section = 1; section < 8; section++) if (position[section] < lowest) lowest = position[section];
    while (lowest >= (rows_done + 1) * secq) begin
      rows_done++;
      if (measuring) begin
        measure_last = cycles;
        measure_rows++;
      end else if (frames_in_epoch == 0 && rows_done == SKIP_ROWS) begin
        measuring = 1;
        measure_first = cycles;
        measure_last = cycles;
        measure_rows = 0;
      end
    end
    if (rows_done == qrows) begin
      rows_done = 0;
      reported_in_frame = 0;
      frames_done++;
      frames_in_epoch++;
      expected_frame++;
      if (expected_frame == skip_frame) expected_frame++;
      for (int section = 0; section < 8; section++) position[section] = 0;
    end
  endtask

  // QUAD CHECK
  task automatic take(input int section, input logic [63:0] word);
    int index;
    logic [63:0] want;
    quads_taken++;
    if (resync) begin
      fail($sformatf("section %0d gave a quad before both streams restarted at a frame start", section));
      return;
    end
    if (position[section] >= per_frame) begin
      fail($sformatf("section %0d ran ahead of the others past the end of frame %0d", section, expected_frame));
      return;
    end
    index = (expected_frame % frames) * per_frame + position[section];
    want = expected[section][index];
    if (word !== want) begin
      fail($sformatf("section %0d frame %0d quad row %0d column %0d: got %016h, expected %016h",
                     section, expected_frame, position[section] / secq,
                     section * secq + position[section] % secq, word, want));
    end
    position[section]++;
  endtask

  // Readies change and outputs are sampled at the falling edge, so every handshake seen here
  // completes at the next rising edge.
  localparam realtime SETTLE = 0.05;

  always @(negedge clk) begin
    logic [7:0] valid_now;
    cycles = cycles + 1;

    // Reset epoch
    if (epochs != epochs_seen) begin
      epochs_seen = epochs;
      resync = 1;
      reported_in_frame = 0;
      source_first = -1;
      vector_first = -1;
      set_open = 0;
      pending = 8'h00;
      measuring = 0;
      expected_frame = -1;
    end

    // Frame starts of the streams
    if (source_starts != source_seen) begin
      source_seen = source_starts;
      if (resync && source_first < 0) source_first = source_frame;
    end
    if (vector_starts != vector_seen) begin
      vector_seen = vector_starts;
      if (resync && vector_first < 0) vector_first = vector_frame;
    end
    if (resync && source_first >= 0 && vector_first >= 0) begin
      resync = 0;
      expected_frame = (source_first > vector_first) ? source_first : vector_first;
      $display("%t monitor: streams restart at source frame %0d and vector frame %0d, output frame %0d next",
               $realtime, source_first, vector_first, expected_frame);
      rows_done = 0;
      frames_in_epoch = 0;
      for (int section = 0; section < 8; section++) position[section] = 0;
    end

    ready = (random_ready || long_holds) ? draw_ready() : 8'hFF;
    #(SETTLE);
    valid_now = valid;

    // Alignment and handshakes
    if (!armed) begin
      set_open = 0;
    end else if ($isunknown(valid_now)) begin
      fail($sformatf("sec_valid %b unknown", valid_now));
    end else if (per_frame > 0) begin
      if (!set_open) begin
        if (valid_now == 8'hFF) begin
          set_open = 1;
          pending = 8'hFF;
          for (int section = 0; section < 8; section++) presented[section] = data[64 * section +: 64];
        end else if (valid_now != 8'h00 && !hold) begin
          fail($sformatf("sections presented apart: sec_valid %b", valid_now));
        end
      end else begin
        for (int section = 0; section < 8; section++) begin
          if (pending[section] && !valid_now[section]) begin
            if (!hold) fail($sformatf("section %0d withdrew sec_valid before it was taken", section));
            set_open = 0;
          end else if (pending[section] && data[64 * section +: 64] !== presented[section]) begin
            fail($sformatf("section %0d changed sec_data while waiting for ready", section));
          end else if (!pending[section] && valid_now[section]) begin
            fail($sformatf("section %0d presented a new quad before all eight were taken", section));
          end
        end
        if (!set_open) pending = 8'h00;
      end

      if (set_open) begin
        for (int section = 0; section < 8; section++) begin
          if (pending[section] && ready[section]) begin
            take(section, data[64 * section +: 64]);
            pending[section] = 0;
          end
        end
        if (pending == 8'h00) begin
          set_open = 0;
          if (!resync) advance_rows();
        end
      end
    end
  end

endmodule
