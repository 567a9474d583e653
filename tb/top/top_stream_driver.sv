// Stream driver that offers the source beats or the vectors of a case with valid and ready.
`timescale 1ns/1ps
module top_stream_driver #(
  parameter int WIDTH = 128,
  parameter string STREAM = "src",       // case file stem and message tag
  parameter int CAPACITY = 32768,
  parameter int START_BIT = 61,          // frame start marker
  parameter int LINE_BIT = 60,           // line start marker, -1 for none
  parameter int NUMBER_LSB = 62,         // two-bit frame number
  parameter int SALT = 1                 // keeps the random sequences of the drivers apart
) (
  input  logic             clk,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             enable,       // offer items while set; a clear withdraws the item
  input  int               stall_percent,
  input  int               pause_percent, // chance of a pause of 3 to 40 cycles before an item
  input  int               delay_cycles, // idle cycles after enable rises
  input  int               frame_limit,  // frames to send, 0 for no limit
  input  int               hold_frame,   // the start of this frame is not offered, -1 for none
  input  longint           hold_item,    // this item is not offered, -1 for none
  input  int               fault_frame,  // this frame carries marker faults, -1 for none
  input  int               missing_frame, // this frame has no frame start bit, -1 for none
  input  int               seed,
  output int               starts_taken,
  output int               start_frame,  // global frame index of the latest start taken
  output int               frame_offered, // frame of the latest item put on the bus
  output longint           items_taken,
  output int               faults_taken  // items taken with a marker fault
);

  // CASE DATA
  logic [WIDTH-1:0] items [CAPACITY];
  logic [31:0] config_words [26];
  string case_name;
  int frames;
  int first_number;
  int item_count;
  int per_frame;
  int line_length;
  bit loaded;

  initial begin
    loaded = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    $readmemh({"tests/cases/", case_name, "/cfg.hex"}, config_words);
    frames = config_words[5];
    first_number = config_words[6];
    item_count = (STREAM == "src") ? config_words[7] : config_words[8];
    line_length = 8 * config_words[0];
    if (item_count < 1 || item_count > CAPACITY || frames < 1 || item_count % frames != 0) begin
      $display("BENCH FAIL %s: case %s has %0d items in %0d frames (capacity %0d)",
               STREAM, case_name, item_count, frames, CAPACITY);
    end else begin
      per_frame = item_count / frames;
      $readmemh({"tests/cases/", case_name, "/", STREAM, ".hex"}, items, 0, item_count - 1);
      check_markers();
      loaded = 1;
    end
  end

  // Frames carry the case's markers, so a wrong file or layout is caught before the design is blamed.
  task automatic check_markers();
    int bad = 0;
    for (int index = 0; index < item_count; index++) begin
      int position = index % per_frame;
      int number = (first_number + index / per_frame) % 4;
      bit start_expected = (position == 0);
      bit line_expected = (LINE_BIT >= 0) && (position % line_length == 0);
      if (items[index][START_BIT] !== start_expected) bad++;
      if (LINE_BIT >= 0 && items[index][LINE_BIT] !== line_expected) bad++;
      if (items[index][NUMBER_LSB +: 2] !== 2'(number)) bad++;
    end
    if (bad != 0) $display("BENCH FAIL %s: %0d marker faults in case %s", STREAM, bad, case_name);
  endtask

  // RANDOM SOURCE
  int unsigned state;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ITEM SELECTION
  // The case's frames repeat when more are asked for, and every frame gets the next number so that
  // the numbers stay consecutive across the repeat.
  function automatic logic [WIDTH-1:0] item_at(longint position);
    longint frame = position / longint'(per_frame);
    int offset = int'(position % longint'(per_frame));
    logic [WIDTH-1:0] word = items[int'(frame % longint'(frames)) * per_frame + offset];
    word[NUMBER_LSB +: 2] = 2'((longint'(first_number) + frame) % 4);
    return word;
  endfunction

  // MARKER FAULTS
  // Each faulty item has exactly one wrong marker, away from the frame's first and last rows.
  function automatic bit fault_at(int offset);
    int row = (LINE_BIT >= 0) ? offset / line_length : 0;
    int column = (LINE_BIT >= 0) ? offset % line_length : offset;
    if (LINE_BIT >= 0) begin
      return (row == 1 && column == 0) || (row == 2 && column == 3) || (row == 3 && column == 5)
             || (row == 4 && column == 7) || (row == 5 && column == 0);
    end
    return offset == per_frame / 3 + 1 || offset == per_frame / 2 || offset == 2 * per_frame / 3 + 2;
  endfunction

  function automatic logic [WIDTH-1:0] with_fault(logic [WIDTH-1:0] word, int offset);
    int row = (LINE_BIT >= 0) ? offset / line_length : 0;
    if (LINE_BIT >= 0 && (row == 1 || row == 2)) word[LINE_BIT] = ~word[LINE_BIT];
    else if (LINE_BIT >= 0 && row == 4) word[START_BIT] = 1'b1;
    else if (LINE_BIT < 0 && offset == per_frame / 2) word[START_BIT] = 1'b1;
    else word[NUMBER_LSB +: 2] = word[NUMBER_LSB +: 2] + 2'(1 + row % 3);
    return word;
  endfunction

  // OFFER AND TAKE
  // Everything happens at the falling edge, where the ready of the next rising edge is already
  // settled, so the bench never races the design's own clock tree.
  localparam realtime SETTLE = 0.05;
  longint next_index;
  int wait_count;
  bit enabled_before;
  bit delayed;
  bit will_take;
  bit faulty;

  initial begin
    valid = 0;
    data = '0;
    starts_taken = 0;
    start_frame = -1;
    frame_offered = -1;
    items_taken = 0;
    faults_taken = 0;
    next_index = 0;
    wait_count = 0;
    enabled_before = 0;
    delayed = 0;
    will_take = 0;
    faulty = 0;
    state = 32'h9E37_79B9;
  end

  always @(negedge clk) begin
    bit offer;

    if (enable && !enabled_before && !delayed) begin
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (SALT * 32'h2545_F491);
      if (state == 0) state = 1;
      wait_count = delay_cycles;
      delayed = 1;
    end
    enabled_before = enable;

    if (will_take) begin
      if ((next_index - 1) % longint'(per_frame) == 0) begin
        starts_taken = starts_taken + 1;
        start_frame = int'((next_index - 1) / longint'(per_frame));
      end
      items_taken = items_taken + 1;
      if (faulty) faults_taken = faults_taken + 1;
      valid = 0;
    end

    // A withdrawn item is offered again later, which the interface allows.
    if (!enable && valid === 1'b1) begin
      valid = 0;
      next_index--;
    end

    if (valid !== 1'b1) begin
      offer = loaded && enable && (frame_limit == 0 || next_index < longint'(frame_limit) * per_frame)
              && next_index != longint'(hold_frame) * per_frame && next_index != hold_item;
      if (offer && wait_count > 0) begin
        wait_count--;
        offer = 0;
      end else if (offer && pause_percent > 0 && int'(next_random() % 100) < pause_percent) begin
        wait_count = 2 + int'(next_random() % 38);
        offer = 0;
      end
      if (offer && stall_percent > 0 && int'(next_random() % 100) < stall_percent) offer = 0;
      if (offer) begin
        int frame;
        int offset;
        frame = int'(next_index / longint'(per_frame));
        offset = int'(next_index % longint'(per_frame));
        valid = 1;
        data = item_at(next_index);
        faulty = frame == fault_frame && fault_at(offset);
        if (faulty) data = with_fault(data, offset);
        if (frame == missing_frame && offset == 0) data[START_BIT] = 1'b0;
        frame_offered = frame;
        next_index++;
      end
    end

    #(SETTLE);
    will_take = (valid === 1'b1) && (ready === 1'b1);
  end

endmodule
