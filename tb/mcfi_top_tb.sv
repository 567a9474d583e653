// Self-checking testbench of the interpolator top, one test and case per run.
`timescale 1ns/1ps
module mcfi_top_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_GEOM = 12'h008;
  localparam logic [11:0] ADDR_PHASE = 12'h00C;
  localparam logic [11:0] ADDR_THRESH = 12'h010;
  localparam logic [11:0] ADDR_PLL_CTRL = 12'h020;
  localparam logic [11:0] ADDR_PLL_STATUS = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h028;
  localparam logic [11:0] ADDR_ERRORS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4649;
  localparam int DIVIDER = 44;
  localparam int OTHER_DIVIDER = 40;

  // PORTS OF THE DESIGN
  logic pclk;
  logic presetn;
  logic refclk;
  logic ref_rst_n;
  logic pix_rst_n;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire src_valid;
  wire src_ready;
  wire [127:0] src_data;
  wire mv_valid;
  wire mv_ready;
  wire [31:0] mv_data;
  wire [7:0] sec_valid;
  wire [7:0] sec_ready;
  wire [511:0] sec_data;
  wire [2:0] pix_clk_out;

  mcfi_top dut (
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .mv_valid    (mv_valid),
    .mv_ready    (mv_ready),
    .mv_data     (mv_data),
    .sec_valid   (sec_valid),
    .sec_ready   (sec_ready),
    .sec_data    (sec_data),
    .pix_clk_out (pix_clk_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .refclk      (refclk),
    .ref_rst_n   (ref_rst_n),
    .pix_rst_n   (pix_rst_n),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // TEST SELECTION
  string test_name;
  string case_name;
  int seed;
  realtime pclk_period;
  logic [31:0] config_words [26];
  int secq;
  int qrows;
  int phase;
  int thr_mis;
  int thr_cost;
  int case_frames;
  logic [31:0] settings_words [48];       // PHASE, THR_MIS and THR_COST of each frame, where the case changes them
  bit settings_change;

  function automatic bit file_present(input string path);
    int handle = $fopen(path, "r");
    if (handle != 0) $fclose(handle);
    return handle != 0;
  endfunction

  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    pclk_period = 5.0;
    if ($value$plusargs("period_ns=%s", text)) pclk_period = text.atoreal();
    $readmemh({"tests/cases/", case_name, "/cfg.hex"}, config_words);
    secq = config_words[0];
    qrows = config_words[1];
    phase = config_words[2];
    thr_mis = config_words[3];
    thr_cost = config_words[4];
    case_frames = config_words[5];
    settings_change = file_present({"tests/cases/", case_name, "/settings.hex"});
    if (settings_change) $readmemh({"tests/cases/", case_name, "/settings.hex"}, settings_words);
  end

  // CLOCKS
  bit test_clock_on;

  initial begin
    pclk = 0;
    #0;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // 37.037 ns does not halve on the 1 ps grid, so the two phases differ by 1 ps.
  initial begin
    refclk = 0;
    forever begin
      #18.518 refclk = 1;
      #18.519 refclk = 0;
    end
  end

  initial begin
    test_clk = 0;
    forever begin
      #5.0;
      if (test_clock_on) test_clk = ~test_clk;
    end
  end

  wire bus_clock = test_mode ? test_clk : pclk;

  // FAILURE REPORT
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %t %s", $realtime, message);
  endtask

  // RANDOM SOURCE
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // STREAMS
  logic stream_enable;
  int source_stall;
  int vector_stall;
  int source_pause;
  int vector_pause;
  int vector_delay;
  int frame_limit;
  int source_hold;
  longint vector_hold_item;
  int source_fault_frame;
  int source_missing_frame;
  int vector_fault_frame;
  int vector_missing_frame;
  int source_faults;
  int vector_faults;
  logic random_ready;
  logic long_holds;
  int skip_frame;
  int source_starts;
  int source_frame;
  int source_offered;
  longint source_items;
  int vector_starts;
  int vector_frame;
  int vector_offered;
  longint vector_items;

  top_stream_driver #(
    .WIDTH(128), .STREAM("src"), .CAPACITY(32768), .START_BIT(61), .LINE_BIT(60), .NUMBER_LSB(62), .SALT(1)
  ) u_source (
    .clk           (pix_clk_out[0]),
    .ready         (src_ready),
    .valid         (src_valid),
    .data          (src_data),
    .enable        (stream_enable),
    .stall_percent (source_stall),
    .pause_percent (source_pause),
    .delay_cycles  (0),
    .frame_limit   (frame_limit),
    .hold_frame    (source_hold),
    .hold_item     (-1),
    .fault_frame   (source_fault_frame),
    .missing_frame (source_missing_frame),
    .seed          (seed),
    .starts_taken  (source_starts),
    .start_frame   (source_frame),
    .frame_offered (source_offered),
    .items_taken   (source_items),
    .faults_taken  (source_faults)
  );

  top_stream_driver #(
    .WIDTH(32), .STREAM("mv"), .CAPACITY(4096), .START_BIT(31), .LINE_BIT(-1), .NUMBER_LSB(28), .SALT(2)
  ) u_vectors (
    .clk           (pix_clk_out[1]),
    .ready         (mv_ready),
    .valid         (mv_valid),
    .data          (mv_data),
    .enable        (stream_enable),
    .stall_percent (vector_stall),
    .pause_percent (vector_pause),
    .delay_cycles  (vector_delay),
    .frame_limit   (frame_limit),
    .hold_frame    (-1),
    .hold_item     (vector_hold_item),
    .fault_frame   (vector_fault_frame),
    .missing_frame (vector_missing_frame),
    .seed          (seed),
    .starts_taken  (vector_starts),
    .start_frame   (vector_frame),
    .frame_offered (vector_offered),
    .items_taken   (vector_items),
    .faults_taken  (vector_faults)
  );

  // SECTION OUTPUTS
  bit known_armed;                        // the reset has had pix_clk edges to act
  bit scan_scrambled;                     // scan shift has left the flops at random
  wire ports_judged = known_armed && !scan_scrambled;
  logic hold;
  int epochs;
  int frames_done;
  int monitor_errors;
  longint quads_taken;
  longint pix_cycles;
  longint measure_first;
  longint measure_last;
  int measure_rows;
  int expected_frame;

  top_section_monitor #(.CAPACITY(8192), .SKIP_ROWS(2)) u_monitor (
    .clk            (pix_clk_out[2]),
    .valid          (sec_valid),
    .data           (sec_data),
    .ready          (sec_ready),
    .random_ready   (random_ready),
    .long_holds     (long_holds),
    .seed           (seed),
    .armed          (ports_judged),
    .hold           (hold),
    .epochs         (epochs),
    .source_starts  (source_starts),
    .source_frame   (source_frame),
    .vector_starts  (vector_starts),
    .vector_frame   (vector_frame),
    .skip_frame     (skip_frame),
    .frames_done    (frames_done),
    .errors         (monitor_errors),
    .quads_taken    (quads_taken),
    .cycles         (pix_cycles),
    .measure_first  (measure_first),
    .measure_last   (measure_last),
    .measure_rows   (measure_rows),
    .expected_frame (expected_frame)
  );

  // PIX CLOCK PERIOD
  // Gaps where the PLL stopped are left out. They last at least the PLL's lock time, several times the
  // period of divider 1.
  realtime pix_last_edge;
  realtime pix_period;
  longint pix_edges;

  initial begin
    pix_last_edge = 0;
    pix_period = 0;
    pix_edges = 0;
  end

  always @(posedge pix_clk_out[2]) begin
    if (pix_edges > 0 && $realtime - pix_last_edge < 100.0) pix_period = $realtime - pix_last_edge;
    pix_last_edge = $realtime;
    pix_edges++;
  end

  // RESET WINDOWS
  // A pin reset must close the stream ports by the fourth pix_clk edge after it falls and keep them
  // closed through the synchronizer and the 32-cycle stretch after it rises. The counters hold rising
  // edges, and each falling-edge check is for the rising edge that follows.
  localparam int CLOSE_EDGES = 4;
  localparam int OPEN_EDGES = 33;
  localparam realtime SETTLE = 0.05;
  int since_fall;
  int since_rise;
  int epoch_countdown;
  bit lock_window;
  int lock_window_edges;
  realtime lock_violation;
  bit hold_sequence;
  longint closed_samples;                 // port samples checked closed in reset

  initial begin
    closed_samples = 0;
    since_fall = 1000;
    since_rise = 1000;
    epoch_countdown = 0;
    epochs = 0;
    lock_window = 0;
    lock_window_edges = 0;
    lock_violation = 0;
    hold_sequence = 0;
    known_armed = 0;
  end

  always @(negedge pix_rst_n) since_fall = 0;
  always @(posedge pix_rst_n) since_rise = 0;

  wire pin_window = (since_fall + 1 >= CLOSE_EDGES) && (pix_rst_n !== 1'b1 || since_rise + 1 <= OPEN_EDGES);
  wire lock_closed = lock_window && lock_window_edges + 1 >= CLOSE_EDGES;

  assign hold = hold_sequence || (pix_rst_n !== 1'b1) || (since_rise + 1 <= OPEN_EDGES) || lock_window;

  // A random start leaves the partitions' assertions judging state that no reset has cleared yet.
  // They are switched on once pix_clk has run long enough for the reset to reach the partitions,
  // which every test holds through the first 32 cycles by the pin or the lock. The simulator
  // ignores the scope and switches every assertion, so the PLL model checks with $error instead.
  initial $assertoff(0, dut);

  always @(posedge pix_clk_out[0]) begin
    if (since_fall < 1000) since_fall++;
    if (since_rise < 1000) since_rise++;
    if (since_fall == CLOSE_EDGES) epochs++;
    if (epoch_countdown > 0) begin
      epoch_countdown--;
      if (epoch_countdown == 0) epochs++;
    end
    if (lock_window && lock_window_edges < 1000) lock_window_edges++;
    if (pix_edges >= 8 && !known_armed && !scan_scrambled) begin
      known_armed = 1;
      $asserton(0, dut);
    end
  end

  // SCAN SHIFT
  // A netlist with its chains stitched shifts every flop while scan_en is 1, so its state is random from
  // the first shift until the resets are applied again, and neither the ports nor the assertions are
  // judged in between.
  initial scan_scrambled = 0;

  always @(posedge scan_en) begin
    scan_scrambled = 1;
    $assertoff(0, dut);
  end

  // Nothing is judged before pix_clk has run long enough for the reset to act.
  always @(negedge pix_clk_out[0]) begin
    #(SETTLE);
    if (ports_judged) begin
      if ($isunknown(src_ready)) fail($sformatf("src_ready %b unknown", src_ready));
      if (pin_window || lock_closed) closed_samples++;
      if (pin_window && src_ready !== 1'b0) fail("src_ready open while the pix side is in reset");
      if (lock_closed && src_ready !== 1'b0 && lock_violation == 0) lock_violation = $realtime;
    end
  end

  always @(negedge pix_clk_out[1]) begin
    #(SETTLE);
    if (ports_judged) begin
      if ($isunknown(mv_ready)) fail($sformatf("mv_ready %b unknown", mv_ready));
      if (pin_window && mv_ready !== 1'b0) fail("mv_ready open while the pix side is in reset");
      if (lock_closed && mv_ready !== 1'b0 && lock_violation == 0) lock_violation = $realtime;
    end
  end

  always @(negedge pix_clk_out[2]) begin
    #(SETTLE);
    if (ports_judged) begin
      if (pin_window && sec_valid !== 8'h00) fail($sformatf("sec_valid %b while the pix side is in reset", sec_valid));
      if (lock_closed && sec_valid !== 8'h00 && lock_violation == 0) lock_violation = $realtime;
    end
  end

  // A lock loss is seen only through PLL_STATUS, so the ports are checked from the first unlocked read.
  task automatic start_lock_window();
    lock_violation = 0;
    lock_window_edges = 0;
    lock_window = 1;
    hold_sequence = 0;
    epoch_countdown = CLOSE_EDGES;
  endtask

  // APB MASTER
  // Phases are driven 1 ns after the rising edge and the slave is sampled 0.1 ns before the next one,
  // so a slave that took the falling edge would be seen. A call in the low phase waits for the next
  // rising edge, and one in the high phase drives in that cycle. The bus goes idle 1 ns after the
  // rising edge that ends an access, unless the next access starts there.
  localparam realtime BUS_DRIVE = 1.0;
  localparam realtime BUS_SAMPLE = 0.1;
  int bus_since_preset;
  bit bus_known_armed;
  bit bus_release;
  realtime bus_rise;
  realtime bus_decided;                   // edge that decided the last access
  int bus_waits;                          // wait states of the last access

  initial begin
    bus_since_preset = 0;
    bus_waits = 0;
    bus_known_armed = 0;
    bus_release = 0;
    bus_rise = 0;
  end

  function automatic realtime bus_period();
    return test_mode ? 10.0 : pclk_period;
  endfunction

  always @(posedge bus_clock) begin
    bus_rise = $realtime;
    if (presetn !== 1'b1) bus_since_preset = 0;
    else if (bus_since_preset < 1000) bus_since_preset++;
  end

  always @(posedge bus_clock) begin
    #(BUS_DRIVE);
    if (bus_release) begin
      apb_psel = 0;
      apb_penable = 0;
      bus_release = 0;
    end
  end

  always @(negedge bus_clock) begin
    #(SETTLE);
    if (presetn === 1'b0) bus_known_armed = 1;
    if (bus_known_armed && bus_since_preset >= 4 && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
    end
  end

  // READ DATA BETWEEN ACCESSES
  // An access is decided in its setup phase, or in its first access cycle after a reset. apb_prdata
  // must hold over every other rising edge, so a read value never changes after it was decided.
  // Shift edges are left out, because a netlist with its chains stitched shifts this register too.
  logic [31:0] prdata_before;
  bit prdata_must_hold;

  initial prdata_must_hold = 0;

  always @(negedge bus_clock) begin
    #(SETTLE);
    if (prdata_must_hold && presetn === 1'b1 && apb_prdata !== prdata_before) begin
      fail($sformatf("apb_prdata changed from %08h to %08h at an edge that decides no access", prdata_before,
                     apb_prdata));
    end
    prdata_before = apb_prdata;
    prdata_must_hold = presetn === 1'b1 && bus_since_preset >= 3 && !scan_scrambled && !$isunknown(apb_prdata)
                       && (apb_psel === 1'b0 || apb_pready === 1'b1);
  end

  // A call at the rising edge itself may run before the edge is recorded, which reads as a full
  // high phase elapsed.
  task automatic bus_drive_point();
    realtime elapsed = $realtime - bus_rise;
    if (bus_clock !== 1'b1) begin
      @(posedge bus_clock);
      elapsed = 0;
    end else if (elapsed >= bus_period() / 2.0) begin
      elapsed = 0;
    end
    if (elapsed < BUS_DRIVE) #(BUS_DRIVE - elapsed);
  endtask

  task automatic bus_sample_point();
    @(negedge bus_clock);
    #(bus_period() / 2.0 - BUS_SAMPLE);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] result, output logic error);
    int waits = 0;
    bus_release = 0;
    bus_drive_point();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge bus_clock);
    bus_decided = $realtime;
    #(BUS_DRIVE);
    apb_penable = 1;
    bus_sample_point();
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      bus_sample_point();
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h got no apb_pready in %0d cycles", address, waits));
    else if (waits > 0 && bus_since_preset > 6) fail($sformatf("APB access to %03h waited %0d cycles", address, waits));
    bus_waits = waits;
    result = apb_prdata;
    error = apb_pslverr;
    if ($test$plusargs("trace")) begin
      $display("%t APB %s %03h %08h -> %08h err %b waits %0d", $realtime, write ? "write" : "read",
               address, value, result, error, waits);
    end
    if ($isunknown(error)) fail($sformatf("apb_pslverr unknown on an access to %03h", address));
    if (!write && $isunknown(result)) fail($sformatf("apb_prdata %h unknown from %03h", result, address));
    @(posedge bus_clock);
    bus_release = 1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit error_expected);
    logic [31:0] unused;
    logic error;
    apb_access(1, address, value, unused, error);
    if (error !== error_expected) begin
      fail($sformatf("write of %08h to %03h gave apb_pslverr %b, expected %b", value, address, error, error_expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(0, address, 0, value, error);
    if (error !== 1'b0) fail($sformatf("read of %03h gave apb_pslverr %b", address, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] actual;
    read_register(address, actual);
    if ((actual & mask) !== (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, actual, value, mask));
    end
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input realtime limit, input string what);
    realtime start = $realtime;
    logic [31:0] actual;
    forever begin
      read_register(address, actual);
      if ((actual & mask) === (value & mask)) return;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: register %03h still %08h after %0.0f ns", what, address, actual, limit));
        return;
      end
      repeat (2) @(posedge bus_clock);
    end
  endtask

  function automatic logic [31:0] pll_word(input bit enable, input int divider);
    return (32'(divider) << 16) | 32'(enable);
  endfunction

  function automatic logic [31:0] geometry_word();
    return (32'(qrows) << 16) | 32'(secq);
  endfunction

  function automatic logic [31:0] threshold_word();
    return (32'(thr_cost) << 16) | 32'(thr_mis);
  endfunction

  // UNUSED ADDRESSES
  localparam int REGISTERS = 9;
  localparam int INDEX_ID = 0;
  localparam int INDEX_CTRL = 1;
  localparam int INDEX_GEOM = 2;
  localparam int INDEX_PHASE = 3;
  localparam int INDEX_THRESH = 4;
  localparam int INDEX_PLL_CTRL = 5;
  localparam int INDEX_PLL_STATUS = 6;
  localparam int INDEX_STATUS = 7;
  localparam int INDEX_ERRORS = 8;
  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
    ADDR_ID, ADDR_CTRL, ADDR_GEOM, ADDR_PHASE, ADDR_THRESH, ADDR_PLL_CTRL, ADDR_PLL_STATUS, ADDR_STATUS, ADDR_ERRORS
  };
  localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
    32'hFFFF_FFFF, 32'h0000_0001, 32'h07FF_00FF, 32'h0000_007F, 32'h00FF_03FF, 32'h07FF_0001, 32'h0000_0007,
    32'h0000_0003, 32'h00FF_FFFF
  };
  logic [31:0] register_value [REGISTERS];  // expected under REGISTER_MASK

  // All-ones but the PLL enable. Decoded to PLL_CTRL, all-ones would start the PLL at divider 2047, whose
  // model clock slows the run many times over. The transfer it starts shows the fault just as well.
  localparam logic [31:0] PROBE_ONES = 32'hFFFF_FFFE;

  task automatic set_expected_values(input logic [31:0] ctrl, input logic [31:0] geometry, input logic [31:0] phi,
                                     input logic [31:0] thresholds, input logic [31:0] pll_control,
                                     input logic [31:0] pll_status, input logic [31:0] status);
    register_value[INDEX_ID] = ID_VALUE;
    register_value[INDEX_CTRL] = ctrl;
    register_value[INDEX_GEOM] = geometry;
    register_value[INDEX_PHASE] = phi;
    register_value[INDEX_THRESH] = thresholds;
    register_value[INDEX_PLL_CTRL] = pll_control;
    register_value[INDEX_PLL_STATUS] = pll_status;
    register_value[INDEX_STATUS] = status;
    register_value[INDEX_ERRORS] = 0;
  endtask

  function automatic bit address_used(input logic [11:0] address);
    foreach (REGISTER_ADDRESS[index]) begin
      if (address[11:2] == REGISTER_ADDRESS[index][11:2]) return 1;
    end
    return 0;
  endfunction

  function automatic logic [11:0] with_byte_bits(input logic [11:0] address);
    return {address[11:2], 2'(next_random())};
  endfunction

  function automatic logic [11:0] random_unused();
    logic [11:0] address;
    do address = 12'(next_random()); while (address_used(address));
    return address;
  endfunction

  // SECQ and phi of 8 to 28 and QROWS of 12 to 1068 are legal and differ from the reset values
  function automatic logic [31:0] legal_probe_word();
    return {5'(next_random()), 11'(12 * random_range(1, 89)), 8'(next_random()), 8'(4 * random_range(2, 7))};
  endfunction

  task automatic expect_known(input int index);
    expect_register(with_byte_bits(REGISTER_ADDRESS[index]), REGISTER_MASK[index], register_value[index]);
  endtask

  task automatic expect_unused(input bit write, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] result;
    logic error;
    apb_access(write, address, value, result, error);
    if (error !== 1'b1) begin
      fail($sformatf("%s of unused address %03h gave apb_pslverr %b", write ? "write" : "read", address, error));
    end
    if (!write && result !== '0) fail($sformatf("read of unused address %03h returned %08h", address, result));
  endtask

  // Data of an unused write
  function automatic logic [31:0] probe_word(input int index);
    case (index)
      INDEX_GEOM, INDEX_PHASE: return legal_probe_word();
      INDEX_PLL_CTRL: return PROBE_ONES;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Each unused word address one bit away from a source register is read right after that register,
  // so a stale read value or error flag shows. A write is followed at once by a read of STATUS or
  // PLL_STATUS, whose pending bit shows any transfer it started. GEOM and PHASE refuse all-ones even
  // where it is decoded, so their neighbours are written a word that both would take.
  task automatic probe_neighbours(input bit [REGISTERS-1:0] sources, input bit with_writes);
    bit [1023:0] seen;
    logic [11:0] address;
    seen = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      for (int position = 2; position < 12; position++) begin
        address = REGISTER_ADDRESS[index] ^ (12'd1 << position);
        if (!sources[index] || address_used(address) || seen[address[11:2]]) continue;
        seen[address[11:2]] = 1;
        expect_known(index);
        expect_unused(0, with_byte_bits(address), 0);
        if (with_writes) begin
          expect_unused(1, with_byte_bits(address), probe_word(index));
          expect_known(index == INDEX_PLL_CTRL || index == INDEX_PLL_STATUS ? INDEX_PLL_STATUS : INDEX_STATUS);
        end
      end
    end
  endtask

  // Edges of the decoded range and the top of the window
  task automatic probe_edges();
    logic [11:0] edges [12];
    edges = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800,
              12'hFFC};
    foreach (edges[index]) begin
      expect_unused(0, with_byte_bits(edges[index]), 0);
      expect_unused(1, with_byte_bits(edges[index]), index % 2 ? 32'hFFFF_FFFF : next_random());
    end
    expect_unused(0, 12'hFFF, 0);
    expect_unused(1, 12'hFFF, 32'hFFFF_FFFF);
  endtask

  // CONFIGURATION
  // CTRL goes last, so a pix side that copies the registers between these writes stays stopped.
  task automatic program_case();
    write_register(ADDR_GEOM, geometry_word(), 0);
    write_register(ADDR_PHASE, 32'(phase), 0);
    write_register(ADDR_THRESH, threshold_word(), 0);
    write_register(ADDR_CTRL, 1, 0);
    expect_register(ADDR_GEOM, 32'h07FF_00FF, geometry_word());
    expect_register(ADDR_PHASE, 32'h0000_007F, 32'(phase));
    expect_register(ADDR_THRESH, 32'h00FF_03FF, threshold_word());
    expect_register(ADDR_CTRL, 32'h0000_0001, 1);
  endtask

  task automatic check_register_space();
    logic [31:0] value;
    expect_register(ADDR_CTRL, 32'h0000_0001, 0);
    expect_register(ADDR_GEOM, 32'h07FF_00FF, (32'd1080 << 16) | 32'd240);
    expect_register(ADDR_PHASE, 32'h0000_007F, 32);
    expect_register(ADDR_THRESH, 32'h00FF_03FF, (32'd255 << 16) | 32'd64);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    expect_register(ADDR_PLL_STATUS, 32'h0000_0003, 0);
    expect_register(ADDR_STATUS, 32'h0000_0001, 0);
    expect_register(ADDR_ERRORS, 32'h00FF_FFFF, 0);

    write_register(ADDR_GEOM, (32'd24 << 16) | 32'd10, 1);
    write_register(ADDR_GEOM, (32'd24 << 16) | 32'd4, 1);
    write_register(ADDR_GEOM, (32'd24 << 16) | 32'd244, 1);
    write_register(ADDR_GEOM, (32'd18 << 16) | 32'd16, 1);
    write_register(ADDR_GEOM, (32'd0 << 16) | 32'd16, 1);
    write_register(ADDR_GEOM, (32'd1092 << 16) | 32'd16, 1);
    expect_register(ADDR_GEOM, 32'h07FF_00FF, (32'd1080 << 16) | 32'd240);
    write_register(ADDR_PHASE, 65, 1);
    write_register(ADDR_PHASE, 127, 1);
    expect_register(ADDR_PHASE, 32'h0000_007F, 32);

    // Unused addresses with the pix side and the PLL stopped, so that a configuration transfer started
    // by mistake stays pending in STATUS[1]
    set_expected_values(0, (32'd1080 << 16) | 32'd240, 32, (32'd255 << 16) | 32'd64, pll_word(0, DIVIDER), 0, 0);
    expect_register(ADDR_STATUS, 32'h0000_0003, 0);
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 0);
    probe_neighbours('1, 1);
    probe_edges();

    // Read-only registers between unused accesses
    foreach (REGISTER_ADDRESS[index]) begin
      if (index == INDEX_ID || index >= INDEX_PLL_STATUS) begin
        expect_unused(1, random_unused(), next_random());
        write_register(with_byte_bits(REGISTER_ADDRESS[index]), 32'hFFFF_FFFF, 0);
        expect_unused(0, random_unused(), 0);
      end
    end
    foreach (REGISTER_ADDRESS[index]) expect_known(index);

    // Legal write right before and after an unused one
    value = next_random();
    expect_unused(1, random_unused(), 32'hFFFF_FFFF);
    write_register(ADDR_THRESH, value, 0);
    expect_unused(1, random_unused(), ~value);
    expect_register(ADDR_THRESH, 32'h00FF_03FF, value);
  endtask

  // PLL
  realtime lock_limit;

  initial lock_limit = 5000.0;

  task automatic expect_pll_period(input int divider);
    realtime want = 37.037 / divider;
    @(posedge pix_clk_out[2]);
    @(posedge pix_clk_out[2]);
    if (pix_period < want * 0.99 || pix_period > want * 1.01) begin
      fail($sformatf("pix_clk period %0.4f ns, divider %0d gives %0.4f ns", pix_period, divider, want));
    end
  endtask

  task automatic wait_locked(input int divider);
    realtime start = $realtime;
    realtime last_unlocked = $realtime;
    logic [31:0] status;
    forever begin
      read_register(ADDR_PLL_STATUS, status);
      if (status[0] === 1'b1) break;
      last_unlocked = $realtime;
      if ($realtime - start > lock_limit) begin
        fail($sformatf("no PLL lock after %0.0f ns (PLL_STATUS %08h)", lock_limit, status));
        break;
      end
      repeat (2) @(posedge bus_clock);
    end
    if (lock_window && lock_violation != 0 && lock_violation <= last_unlocked) begin
      fail($sformatf("a stream port was open at %0.3f ns while the PLL was unlocked", lock_violation));
    end
    lock_window = 0;
    wait_register(ADDR_PLL_STATUS, 32'h4, 32'h0, 20000.0, "PLL_CTRL transfer done");
    wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running with its configuration");
    expect_pll_period(divider);
  endtask

  // After presetn the divider is judged unknown, and an enable write refused, until PLL_STATUS has shown
  // the PLL stopped with no transfer pending.
  task automatic wait_pll_idle(input string what);
    wait_register(ADDR_PLL_STATUS, 32'h6, 32'h0, 20000.0, what);
  endtask

  task automatic pll_enable(input int divider);
    wait_pll_idle("PLL stopped with no transfer pending before bring-up");
    write_register(ADDR_PLL_CTRL, pll_word(1, divider), 0);
    wait_locked(divider);
  endtask

  task automatic wait_unlocked(input string what);
    wait_register(ADDR_PLL_STATUS, 32'h1, 32'h0, 20000.0, what);
    start_lock_window();
  endtask

  task automatic pll_disable(input int divider);
    hold_sequence = 1;
    write_register(ADDR_PLL_CTRL, pll_word(0, divider), 0);
    wait_unlocked("lock after the PLL was disabled");
    wait_register(ADDR_PLL_STATUS, 32'h6, 32'h0, 20000.0, "refclk side disabled and no transfer pending");
  endtask

  // Registers written again after presetn while the pix side is in reset reach it as several
  // copies, the first of them with run 0, and the output restarts at whatever frame start follows
  // the last copy. The streams are withdrawn until STATUS shows the last copy taken, and the
  // restart is counted from there.
  task automatic reprogram_in_reset(input int divider = DIVIDER);
    stream_enable = 0;
    program_case();
    pll_enable(divider);
    epochs++;
    stream_enable = 1;
  endtask

  // STREAM CONTROL
  function automatic realtime frame_limit_ns(input int count);
    realtime cycle = (pix_period > 1.0) ? 3.0 * pix_period : 3.0;
    return (count + 2) * secq * qrows * 16 * cycle + 20000.0;
  endfunction

  task automatic start_streams();
    stream_enable = 1;
  endtask

  task automatic wait_frames(input int count, input string what);
    int target = frames_done + count;
    realtime start = $realtime;
    realtime limit = frame_limit_ns(count);
    while (frames_done < target && $realtime - start < limit) #100;
    if (frames_done < target) begin
      fail($sformatf("%s: %0d of %0d frames in %0.0f ns (source %0d beats, vectors %0d, quads %0d)",
                     what, frames_done - target + count, count, limit, source_items, vector_items, quads_taken));
    end
    hold_sequence = 0;
  endtask

  // The drivers stop at the end of their frame and the output drains, so that registers can be
  // written with no frame start in between.
  task automatic pause_streams();
    realtime start = $realtime;
    int last = (source_offered > vector_offered) ? source_offered : vector_offered;
    frame_limit = last + 1;
    while (expected_frame != frame_limit && $realtime - start < frame_limit_ns(2)) #100;
    if (expected_frame != frame_limit) fail($sformatf("output did not drain to frame %0d", frame_limit));
  endtask

  task automatic resume_streams();
    frame_limit = 0;
  endtask

  task automatic wait_mid_frame(input int low_percent, input int high_percent);
    wait (expected_frame >= 0);
    repeat (secq * qrows * 16 * random_range(low_percent, high_percent) / 100) @(posedge pix_clk_out[2]);
  endtask

  // RESET PULSES
  // Each pin changes early in a high phase of its own clock, so that the falling-edge samples
  // already see its effect, and covers exactly its minimum count of rising edges.
  function automatic realtime early_high(input realtime period);
    return period * random_range(10, 40) / 100.0;
  endfunction

  task automatic pulse_pix(input int edges);
    @(posedge pix_clk_out[0]);
    #(early_high(pix_period));
    pix_rst_n = 0;
    repeat (edges) @(posedge pix_clk_out[0]);
    #(early_high(pix_period));
    pix_rst_n = 1;
  endtask

  realtime preset_rise;

  task automatic pulse_preset(input int edges = 2);
    @(posedge pclk);
    #(early_high(pclk_period));
    presetn = 0;
    repeat (edges) @(posedge pclk);
    #(early_high(pclk_period));
    presetn = 1;
    preset_rise = $realtime;
  endtask

  task automatic pulse_ref();
    hold_sequence = 1;
    @(posedge refclk);
    #(early_high(37.037));
    ref_rst_n = 0;
    repeat (2) @(posedge refclk);
    #(early_high(37.037));
    ref_rst_n = 1;
  endtask

  // All three fall together and each rises after its own minimum. The refclk side stops the PLL at
  // once, so the pix pin is held for a time instead where its clock stops before the fourth edge.
  task automatic pulse_all();
    hold_sequence = 1;
    @(posedge pix_clk_out[0]);
    #(early_high(pix_period));
    presetn = 0;
    ref_rst_n = 0;
    pix_rst_n = 0;
    fork
      begin
        repeat (2) @(posedge pclk);
        #(early_high(pclk_period));
        presetn = 1;
      end
      begin
        repeat (2) @(posedge refclk);
        #(early_high(37.037));
        ref_rst_n = 1;
      end
      begin
        longint target = pix_edges + 4;
        realtime start = $realtime;
        while (pix_edges < target && $realtime - start < 20.0) #0.1;
        pix_rst_n = 1;
      end
    join
  endtask

  // POWER ON
  task automatic power_on(input bit keep_pix_reset);
    presetn = 0;
    ref_rst_n = 0;
    pix_rst_n = 0;
    repeat (4) @(posedge refclk);
    #3.1;
    ref_rst_n = 1;
    presetn = 1;
    if (!keep_pix_reset) pix_rst_n = 1;
    repeat (4) @(posedge pclk);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
  endtask

  task automatic start_case();
    power_on(0);
    program_case();
    pll_enable(DIVIDER);
    start_streams();
  endtask

  // RATE
  realtime measure_start_time;
  realtime measure_end_time;
  longint measure_first_seen;

  initial begin
    measure_start_time = 0;
    measure_end_time = 0;
    measure_first_seen = -1;
  end

  always @(posedge pix_clk_out[2]) begin
    if (measure_first >= 0 && measure_first != measure_first_seen) begin
      measure_first_seen = measure_first;
      measure_start_time = $realtime;
    end
    if (measure_last > measure_first) measure_end_time = $realtime;
  end

  // Rate over whole rows
  task automatic report_rate(input bit print_figure);
    longint cycles = measure_last - measure_first;
    longint pixels = longint'(measure_rows) * secq * 8 * 4;
    real rate;
    if (measure_rows < 4 || cycles <= 0) begin
      fail($sformatf("rate not measured: %0d rows over %0d cycles", measure_rows, cycles));
      return;
    end
    rate = real'(pixels) / real'(cycles);
    $display("RATE %0d pixels over %0d pix_clk cycles in %0d rows", pixels, cycles, measure_rows);
    if (print_figure) begin
      $display("FIGURE pixels_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
      $display("FIGURE steady_start_ns %0.1f", measure_start_time);
      $display("FIGURE steady_end_ns %0.1f", measure_end_time);
    end
    if (pixels < 2 * cycles) fail($sformatf("%0.4f pixels per cycle, below 2", rate));
  endtask

  // TEST: WORKLOAD AND MOTION
  task automatic test_rate(input bit print_figure);
    frame_limit = case_frames;
    power_on(1);
    program_case();
    wait_pll_idle("PLL stopped with no transfer pending before bring-up");
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
    wait_register(ADDR_PLL_STATUS, 32'h1, 32'h1, lock_limit, "PLL lock");
    repeat (4) @(posedge pix_clk_out[0]);
    #0.2;
    pix_rst_n = 1;
    wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running");
    start_streams();
    wait_frames(case_frames, "frames of the case");
    report_rate(print_figure);
    expect_register(ADDR_ERRORS, 32'h00FF_FFFF, 0);
  endtask

  // TEST: STALLS
  // The second pass adds long panel holds, which fill the collection and then the partitions' output
  // buffers, and leave one section waiting while the others take.
  task automatic test_stalls();
    frame_limit = 2 * case_frames;
    source_stall = 30;
    vector_stall = 40;
    random_ready = 1;
    start_case();
    wait_frames(case_frames, "frames with random readies");
    long_holds = 1;
    wait_frames(case_frames, "frames with long panel holds");
    expect_register(ADDR_ERRORS, 32'h00FF_FFFF, 0);
  endtask

  // TEST: PLL
  task automatic test_pll();
    frame_limit = 0;
    power_on(0);
    check_register_space();

    // Writes before the PLL runs
    program_case();
    write_register(ADDR_PHASE, 64, 0);
    write_register(ADDR_PHASE, 32'(phase), 0);
    write_register(ADDR_THRESH, threshold_word(), 0);
    expect_register(ADDR_PHASE, 32'h0000_007F, 32'(phase));
    expect_register(ADDR_STATUS, 32'h0000_0001, 0);
    expect_register(ADDR_PLL_STATUS, 32'h0000_0001, 0);

    pll_enable(DIVIDER);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(1, DIVIDER));
    start_streams();
    wait_frames(1, "first frame");

    // Relock on another divider, then back
    pll_disable(DIVIDER);
    write_register(ADDR_PLL_CTRL, pll_word(0, OTHER_DIVIDER), 0);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, OTHER_DIVIDER));
    pll_enable(OTHER_DIVIDER);
    wait_frames(1, "frame after relock on the other divider");
    pll_disable(OTHER_DIVIDER);
    write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
    pll_enable(DIVIDER);
    wait_frames(1, "frame after relock");

    // pix_rst_n alone mid-frame
    wait_mid_frame(30, 70);
    pulse_pix(4);
    wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running after pix_rst_n");
    wait_frames(1, "frame after pix_rst_n");
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h3);

    // Neighbours of the registers that read 0 after reset, now that they hold other values
    set_expected_values(1, geometry_word(), 32'(phase), threshold_word(), pll_word(1, DIVIDER), 32'h3, 32'h1);
    probe_neighbours(REGISTERS'(1 << INDEX_CTRL | 1 << INDEX_PLL_STATUS | 1 << INDEX_STATUS), 0);
  endtask

  // TEST: PLL CONTROL
  // Odd gaps keep enable in the refused write, even gaps clear it, which is taken without the divider.
  task automatic divider_after_enable(input int gap);
    bit keep_enable = (gap % 2) == 1;
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
    repeat (gap - 1) @(posedge bus_clock);
    write_register(ADDR_PLL_CTRL, pll_word(keep_enable, OTHER_DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(keep_enable, DIVIDER));
    if (keep_enable) write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
    wait_register(ADDR_PLL_STATUS, 32'h6, 32'h0, 20000.0, "refclk side disabled again");
  endtask

  task automatic test_pll_control();
    frame_limit = 0;
    power_on(0);
    program_case();

    // Combined enable and divider
    wait_pll_idle("PLL stopped with no transfer pending before bring-up");
    write_register(ADDR_PLL_CTRL, pll_word(1, OTHER_DIVIDER), 0);
    wait_locked(OTHER_DIVIDER);
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(1, OTHER_DIVIDER));
    pll_disable(OTHER_DIVIDER);

    // Divider writes after enable
    for (int gap = 1; gap <= 20; gap++) divider_after_enable(gap);
    write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));

    // Disable while enable pending
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
    write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
    wait_register(ADDR_PLL_STATUS, 32'h6, 32'h0, 20000.0, "refclk side disabled after a quick disable");
    pll_enable(DIVIDER);
    start_streams();
    wait_frames(1, "first frame");

    // presetn alone, divider write. The running PLL's divider is unknown after presetn, so an enable
    // write is refused also with the divider that the PLL holds.
    wait_mid_frame(20, 80);
    pulse_preset();
    write_register(ADDR_PLL_CTRL, pll_word(1, OTHER_DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    expect_register(ADDR_PLL_STATUS, 32'h0000_0003, 32'h3);
    write_register(ADDR_PLL_CTRL, pll_word(1, OTHER_DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    wait_frames(1, "frame after presetn alone");
    expect_pll_period(DIVIDER);
    pause_streams();
    program_case();
    resume_streams();
    wait_frames(1, "frame after the registers were written again");

    // presetn alone, disable with divider
    wait_mid_frame(20, 80);
    pulse_preset();
    hold_sequence = 1;
    write_register(ADDR_PLL_CTRL, pll_word(0, OTHER_DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
    wait_unlocked("lock after a disable with another divider");
    wait_register(ADDR_PLL_STATUS, 32'h6, 32'h0, 20000.0, "refclk side disabled");
    reprogram_in_reset();
    wait_frames(1, "frame after a disable with another divider");

    // ref_rst_n alone, divider writes
    wait_mid_frame(20, 80);
    pulse_ref();
    write_register(ADDR_PLL_CTRL, pll_word(1, OTHER_DIVIDER), 1);
    wait_unlocked("lock after ref_rst_n");
    write_register(ADDR_PLL_CTRL, pll_word(0, OTHER_DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    wait_register(ADDR_PLL_STATUS, 32'h6, 32'h0, 20000.0, "refclk side disabled after ref_rst_n");
    pll_enable(DIVIDER);
    wait_frames(1, "frame after ref_rst_n alone");
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(1, DIVIDER));
  endtask

  task automatic report_errors();
    logic [31:0] counts;
    read_register(ADDR_ERRORS, counts);
    $display("%t step: ERRORS %0d source, %0d vector, %0d resynchronizations", $realtime,
             counts[7:0], counts[15:8], counts[23:16]);
  endtask

  // TEST: RESETS IN TRAFFIC
  localparam int RESET_PIX = 0;
  localparam int RESET_PRESET = 1;
  localparam int RESET_REF = 2;
  localparam int RESET_ALL = 3;
  localparam int RESET_RELOCK = 4;
  localparam int RESET_PIX_SHORT = 5;

  task automatic disturb(input int kind);
    $display("%t step: reset kind %0d, output frame %0d, source frame %0d, vector frame %0d", $realtime, kind,
             expected_frame, source_offered, vector_offered);
    case (kind)
      RESET_PIX: pulse_pix(4);
      RESET_PRESET: pulse_preset();
      RESET_REF: pulse_ref();
      RESET_ALL: pulse_all();
      RESET_RELOCK: begin
        hold_sequence = 1;
        write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
        write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
      end
      RESET_PIX_SHORT: pulse_pix(1);
      default: ;
    endcase
  endtask

  // The access starts while the pclk logic is still held, so it waits and then gets the error. A write
  // decoded by mistake would send the reset configuration to the pix side, or leave a PLL_CTRL
  // transfer pending that refuses the PLL_CTRL write behind it.
  task automatic first_access_unused(input bit write);
    expect_unused(write, random_unused(), PROBE_ONES);
    if (bus_waits == 0) fail("first access after presetn had no wait state");
  endtask

  // First access after each release
  task automatic recover(input int kind, input int round);
    case (kind)
      RESET_PIX, RESET_PIX_SHORT: begin
        write_register(ADDR_PHASE, 32'(phase), 0);
        wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running after pix_rst_n");
      end
      RESET_PRESET: begin
        // Rounds 2 and 3 of every four open with an unused address. The PLL runs on through presetn, so
        // its divider counts as unknown and every enable write is refused.
        if (round % 4 >= 2) first_access_unused(round % 2 == 0);
        if (round % 2 == 0) begin
          write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 1);
          expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
        end else begin
          expect_register(ADDR_GEOM, 32'h07FF_00FF, (32'd1080 << 16) | 32'd240);
        end
        expect_register(ADDR_CTRL, 32'h0000_0001, 0);
        expect_register(ADDR_PLL_STATUS, 32'h0000_0003, 32'h3);
        wait_frames(1, "frame after presetn alone");
        pause_streams();
        program_case();
        write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 1);
        resume_streams();
      end
      RESET_REF: begin
        // After presetn the divider counts as unknown until PLL_STATUS has shown the PLL stopped
        wait_register(ADDR_PLL_STATUS, 32'h2, 32'h0, 1000.0, "refclk side stopped by ref_rst_n");
        write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
        wait_unlocked("lock after ref_rst_n");
        wait_locked(DIVIDER);
      end
      RESET_ALL: begin
        write_register(ADDR_GEOM, geometry_word(), 0);
        wait_unlocked("lock after all resets");
        reprogram_in_reset();
      end
      RESET_RELOCK: begin
        wait_unlocked("lock after a quick disable");
        wait_locked(DIVIDER);
      end
      default: ;
    endcase
  endtask

  task automatic test_resets();
    frame_limit = 0;
    source_stall = 20;
    vector_stall = 20;
    random_ready = 1;
    start_case();
    wait_frames(1, "first frame");
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 6; kind++) begin
        wait_mid_frame(5, 95);
        disturb(kind);
        recover(kind, round + 2);
        wait_frames(1, $sformatf("frame after reset kind %0d", kind));
        report_errors();
      end
    end
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h3);
  endtask

  // TEST: RESETS DURING TRANSFERS
  // A PHASE write starts a transfer to pix_clk, and an enable of the stopped PLL one to refclk. The
  // reset lands in each pclk cycle of the first and each refclk cycle of the second.
  task automatic test_transfers();
    int kinds [4] = '{RESET_PIX, RESET_PRESET, RESET_ALL, RESET_REF};
    frame_limit = 0;
    start_case();
    wait_frames(1, "first frame");
    foreach (kinds[index]) begin
      int kind = kinds[index];
      bit to_refclk = (kind == RESET_REF || kind == RESET_ALL);
      for (int offset = 0; offset < (to_refclk ? 6 : 8); offset++) begin
        if (to_refclk) begin
          pll_disable(DIVIDER);
          write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
          repeat (offset) @(posedge refclk);
        end else begin
          write_register(ADDR_PHASE, 32'(phase), 0);
          repeat (offset) @(posedge pclk);
        end
        disturb(kind);
        recover(kind, offset);
        wait_frames(1, $sformatf("frame after reset kind %0d at offset %0d", kind, offset));
      end
    end
  endtask

  // TEST: LATE ESTIMATOR AND FRAME NUMBERS AFTER A RESET
  task automatic test_late();
    realtime start;
    logic [31:0] counts;
    frame_limit = 0;
    vector_delay = 6000;
    start_case();
    wait_frames(2, "frames with late vectors");

    // The source holds back its next frame start until the estimator has sent its own, then pix_rst_n.
    // The vectors then reach a frame start one ahead of the source, which counts one resynchronization.
    source_hold = source_offered + 1;
    start = $realtime;
    while (vector_starts == 0 || vector_frame < source_hold) begin
      if ($realtime - start > frame_limit_ns(2)) break;
      @(posedge pix_clk_out[1]);
    end
    if (vector_frame < source_hold) fail("the estimator never got a frame start ahead of the source");
    repeat (random_range(2, 60)) @(posedge pix_clk_out[1]);
    pulse_pix(4);
    source_hold = -1;
    wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running after pix_rst_n");
    wait_frames(2, "frames after a reset with the estimator ahead");
    expect_register(ADDR_ERRORS, 32'h00FF_FFFF, 32'h0001_0000);

    // Marker faults in a running frame
    source_fault_frame = next_fresh_frame();
    vector_fault_frame = source_fault_frame;
    wait_output_past(source_fault_frame, "frame with marker faults");
    if (source_faults != 5 || vector_faults != 3) begin
      fail($sformatf("%0d source and %0d vector marker faults taken, 5 and 3 expected", source_faults, vector_faults));
    end
    expect_errors(source_faults, vector_faults, 1);

    // Missing frame start on the source, then on the vectors
    source_missing_frame = next_fresh_frame();
    skip_frame = source_missing_frame;
    wait_output_past(source_missing_frame, "frames around a source frame without its start");
    expect_errors(source_faults + 1, vector_faults, 2);
    vector_missing_frame = next_fresh_frame();
    skip_frame = vector_missing_frame;
    wait_output_past(vector_missing_frame, "frames around a vector frame without its start");
    expect_errors(source_faults + 1, vector_faults + 1, 3);

    vector_frame_end_burst();
    expect_errors(source_faults + 1, vector_faults + 1, 3);
    counts = (32'd3 << 16) | (32'(vector_faults + 1) << 8) | 32'(source_faults + 1);
    errors_after_presets(8, counts);
    register_value[INDEX_ERRORS] = counts;
    probe_neighbours(REGISTERS'(1 << INDEX_ERRORS), 0);
  endtask

  // VECTOR FRAME END AT FULL RATE
  // The last two vectors of a frame are held back until the output waits for them, so that every
  // partition has its vector credits back. They then go at one per cycle, with the next frame start
  // right behind them, which the vector port must not take as part of the ending frame.
  task automatic vector_frame_end_burst();
    int frame = next_fresh_frame();
    longint per_frame = longint'(secq) * longint'(qrows) / 2;
    realtime start = $realtime;
    vector_hold_item = longint'(frame + 1) * per_frame - 2;
    while ((vector_items < vector_hold_item || expected_frame != frame) && $realtime - start < frame_limit_ns(3)) begin
      @(posedge pix_clk_out[1]);
    end
    if (vector_items < vector_hold_item || expected_frame != frame) begin
      fail($sformatf("frame %0d: output at frame %0d with %0d of %0d vectors taken before the held pair",
                     frame, expected_frame, vector_items, vector_hold_item));
    end
    repeat (6 * 16 * secq) @(posedge pix_clk_out[1]);
    vector_hold_item = -1;
    wait_output_past(frame + 1, "frames after a vector frame that ends at full rate");
  endtask

  // ERRORS AFTER PRESETN ALONE
  // The first read after the release sees the reset value, and the copy is refreshed from the pix
  // side by the read that follows it, three pclk cycles after the release.
  task automatic errors_after_presets(input int count, input logic [31:0] counts);
    for (int pulse = 0; pulse < count; pulse++) begin
      repeat (random_range(1, 13)) @(posedge pclk);
      pulse_preset();
      expect_register(ADDR_ERRORS, 32'h00FF_FFFF, 0);
      expect_register(ADDR_ERRORS, 32'h00FF_FFFF, counts);
    end
    expect_register(ADDR_PLL_STATUS, 32'h0000_0003, 32'h3);
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h1);
  endtask

  // MARKER FAULT HELPERS
  function automatic int next_fresh_frame();
    return ((source_offered > vector_offered) ? source_offered : vector_offered) + 1;
  endfunction

  task automatic wait_output_past(input int frame, input string what);
    realtime start = $realtime;
    while (expected_frame <= frame && $realtime - start < frame_limit_ns(3)) #100;
    if (expected_frame <= frame) fail($sformatf("%s: output still at frame %0d", what, expected_frame));
    wait_frames(1, what);
  endtask

  task automatic expect_errors(input int source_count, input int vector_count, input int resync_count);
    report_errors();
    expect_register(ADDR_ERRORS, 32'h00FF_FFFF, (32'(resync_count) << 16) | (32'(vector_count) << 8) | 32'(source_count));
  endtask

  // TEST: TEST MODE
  task automatic scan_burst();
    scan_en = 1;
    repeat (24) begin
      @(negedge test_clk);
      scan_in = {next_random(), 4'(next_random())};
    end
    @(negedge test_clk);
    scan_en = 0;
    scan_in = '0;
  endtask

  task automatic test_test_mode();
    realtime start;
    logic [31:0] status;
    frame_limit = 0;
    test_clock_on = 1;
    test_mode = 1;
    repeat (4) @(posedge test_clk);
    #1.0;
    ref_rst_n = 1;
    presetn = 1;
    pix_rst_n = 1;
    scan_burst();
    repeat (4) @(posedge test_clk);
    scan_burst();

    // Shifting leaves the flops at random, so every reset is applied again
    #1.0;
    presetn = 0;
    ref_rst_n = 0;
    pix_rst_n = 0;
    scan_scrambled = 0;
    known_armed = 0;
    pix_edges = 0;
    repeat (4) @(posedge test_clk);
    #1.0;
    presetn = 1;
    ref_rst_n = 1;
    pix_rst_n = 1;
    repeat (2) @(posedge test_clk);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    wait_pll_idle("PLL stopped with no transfer pending in test mode");
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(1, DIVIDER));

    // PLL held off
    start = $realtime;
    while ($realtime - start < 3000.0) begin
      read_register(ADDR_PLL_STATUS, status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("PLL_STATUS %08h shows lock in test mode", status));
        break;
      end
      repeat (20) @(posedge test_clk);
    end

    // Back to functional mode
    @(negedge test_clk);
    test_mode = 0;
    repeat (2) @(posedge pclk);
    expect_register(ADDR_PLL_STATUS, 32'h0000_0001, 0);
    test_clock_on = 0;
    program_case();
    wait_locked(DIVIDER);
    start_streams();
    wait_frames(1, "frame after test mode");
  endtask

  // TEST: PLL CONTROL AFTER PRESETN ALONE
  // presetn leaves PLL_CTRL at enable 0 and divider 44 while the refclk side may run the PLL on another
  // divider. Every enable write is refused until PLL_STATUS has shown the PLL stopped with no transfer
  // pending, also right after power-up.
  task automatic test_pll_presetn();
    logic [31:0] control;
    frame_limit = 0;
    power_on(0);
    write_register(ADDR_PLL_CTRL, pll_word(1, OTHER_DIVIDER), 1);
    read_register(ADDR_PLL_CTRL, control);
    if ((control & 32'h07FF_0001) !== pll_word(0, DIVIDER)) begin
      fail($sformatf("PLL_CTRL reads %08h after an enable write in the hold after power-up", control));
      if (control[0]) write_register(ADDR_PLL_CTRL, pll_word(0, OTHER_DIVIDER), 0);
    end
    program_case();
    pll_enable(OTHER_DIVIDER);
    start_streams();
    wait_frames(1, "first frame on divider 40");

    // Enable writes four cycles after the release and after the hold
    wait_mid_frame(20, 80);
    pulse_preset(random_range(2, 4));
    repeat (4) @(posedge pclk);
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    expect_register(ADDR_PLL_STATUS, 32'h0000_0003, 32'h3);
    expect_pll_period(OTHER_DIVIDER);
    wait_register(ADDR_PLL_STATUS, 32'h4, 32'h0, 2000.0, "PLL_CTRL handshake idle after presetn");
    write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 1);
    write_register(ADDR_PLL_CTRL, pll_word(1, OTHER_DIVIDER), 1);
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h3);
    expect_pll_period(OTHER_DIVIDER);
    wait_frames(1, "frame after the refused enable writes");

    // A disable frees the divider
    hold_sequence = 1;
    write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
    wait_unlocked("lock after the disable");
    wait_pll_idle("bits 1 and 2 after the disable");
    reprogram_in_reset(DIVIDER);
    wait_frames(1, "frame on divider 44");
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(1, DIVIDER));

    // presetn alone with the PLL stopped
    pll_disable(DIVIDER);
    pulse_preset(random_range(2, 4));
    reprogram_in_reset(OTHER_DIVIDER);
    wait_frames(1, "frame on divider 40 after presetn with the PLL stopped");
    expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(1, OTHER_DIVIDER));
  endtask

  // TEST: CONFIGURATION AFTER A PIX RESET
  // The case changes PHASE at every frame, and each write lands while the pix side is in reset, so the
  // first frame after the reopen shows which copy the pix side started it with.
  function automatic logic [31:0] frame_phase(input int frame);
    return settings_change ? settings_words[3 * (frame % case_frames)] : 32'(phase);
  endfunction

  task automatic drain_output(input int frame, input string what);
    realtime start = $realtime;
    frame_limit = frame;
    while (expected_frame != frame && $realtime - start < frame_limit_ns(2)) #100;
    if (expected_frame != frame) fail($sformatf("%s: output at frame %0d, not drained to frame %0d", what,
                                                expected_frame, frame));
    hold_sequence = 0;
  endtask

  // A read decided 20 ns or more into the pix reset must show it. STATUS[1] stays 1 until the copy that
  // reopens the ports has arrived, which STATUS[0] then shows.
  task automatic read_restart_status(input realtime fall, output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if (bus_decided - fall < 20.0) return;
    if (pix_rst_n === 1'b0 && status[0] !== 1'b0) fail($sformatf("STATUS %08h while pix_rst_n is low", status));
    if (status[0] === 1'b0 && status[1] !== 1'b1) begin
      fail($sformatf("STATUS %08h %0.1f ns into a pix reset: no transfer pending, pix side not running",
                     status, bus_decided - fall));
    end
  endtask

  task automatic test_config_reset();
    realtime low_time = random_range(40, 200);
    realtime write_time = random_range(25, int'(low_time) - 10);
    realtime fall;
    logic [31:0] status;
    if (!settings_change || frame_phase(1) == frame_phase(0) || frame_phase(2) == frame_phase(1)) begin
      fail($sformatf("case %s does not change PHASE between its first three frames", case_name));
    end
    frame_limit = 1;
    start_case();
    drain_output(1, "frame 0");

    // Pin reset with a PHASE write inside it
    $display("%t step: pix_rst_n low for %0.0f ns, PHASE %0d written %0.0f ns in", $realtime, low_time,
             frame_phase(1), write_time);
    @(posedge pix_clk_out[0]);
    #(early_high(pix_period));
    pix_rst_n = 0;
    fall = $realtime;
    fork
      begin
        #(low_time);
        pix_rst_n = 1;
      end
    join_none
    do read_restart_status(fall, status); while ($realtime - fall < write_time);
    write_register(ADDR_PHASE, frame_phase(1), 0);
    frame_limit = 2;
    do read_restart_status(fall, status); while (status[0] !== 1'b1 && $realtime - fall < 20000.0);
    if (status[0] !== 1'b1) fail("pix side not running 20 us after pix_rst_n");
    drain_output(2, "frame after the pin reset");

    // Lock lost, with GEOM and PHASE each written twice while pix_clk is stopped. Only the second
    // values may reach the first frame after the relock. The streams offer the frame once the ports
    // have closed, since a transfer on the first edges after the clock returns may be dropped.
    pll_disable(DIVIDER);
    write_register(ADDR_GEOM, (32'(2 * qrows) << 16) | 32'(secq + 4), 0);
    write_register(ADDR_PHASE, 64 - frame_phase(2), 0);
    write_register(ADDR_GEOM, geometry_word(), 0);
    write_register(ADDR_PHASE, frame_phase(2), 0);
    fork
      begin
        repeat (CLOSE_EDGES) @(posedge pix_clk_out[0]);
        frame_limit = 3;
      end
    join_none
    pll_enable(DIVIDER);
    drain_output(3, "frame after the relock");
    expect_register(ADDR_ERRORS, 32'h00FF_FFFF, 0);
  endtask

  // TEST: HANDSHAKES AFTER PRESETN ALONE
  // A transfer is started, presetn cuts it 0 to 17 pclk cycles later, and the next write follows 0 to 13
  // cycles after the pclk logic has left reset, at a random phase against refclk. The receiver may still
  // take the old request, so the sender must not start the next transfer before the old acknowledge has
  // come and gone. Every fourth point reads the pending bits instead of writing.
  localparam int PLL_TRIALS = 120;
  localparam int CONFIG_TRIALS = 40;
  localparam int HOLD_EDGES = 28;         // reads decided up to this pclk edge after presetn rises see the hold
  localparam int DROP_EDGES = 200;        // pix_clk edges of vectors taken and dropped with run 0
  localparam int SLOW_DIVIDER = 1;        // 27 MHz, where an old request waits longest in the pix synchronizer
  int accepted_in_hold;
  int hold_misses;
  int pending_returns;
  int lost_writes;
  int lost_configurations;

  function automatic int edges_after_preset(input realtime moment);
    return int'($ceil((moment - preset_rise) / pclk_period - 0.001));
  endfunction

  task automatic random_phase();
    #(random_range(0, 37036) / 1000.0);
  endtask

  task automatic cut_transfer(input int into);
    repeat (into) @(posedge pclk);
    pulse_preset(2);
    repeat (2) @(posedge pclk);
  endtask

  // The pending bits must read 1 through the hold, and PLL_STATUS[2] must not rise again once it
  // has fallen, since nothing is written meanwhile.
  task automatic watch_hold();
    logic [31:0] value;
    bit fallen = 0;
    for (int read = 0; read < 36; read++) begin
      bit pll_read = read % 2 == 0;
      read_register(pll_read ? ADDR_PLL_STATUS : ADDR_STATUS, value);
      if (edges_after_preset(bus_decided) <= HOLD_EDGES && value[pll_read ? 2 : 1] !== 1'b1) begin
        hold_misses++;
        if (hold_misses == 1) begin
          fail($sformatf("%s %08h at pclk edge %0d after presetn rose, inside the hold",
                         pll_read ? "PLL_STATUS" : "STATUS", value, edges_after_preset(bus_decided)));
        end
      end
      if (pll_read && fallen && value[2] === 1'b1) begin
        pending_returns++;
        if (pending_returns == 1) begin
          fail($sformatf("PLL_STATUS[2] fell after presetn and reads 1 again at pclk edge %0d, with no write",
                         edges_after_preset(bus_decided)));
        end
      end
      if (pll_read && value[2] === 1'b0) fallen = 1;
    end
  endtask

  // The refclk side's enable once no transfer is pending, after lock where it is 1
  task automatic settle_pll(output bit enabled);
    logic [31:0] status;
    wait_register(ADDR_PLL_STATUS, 32'h4, 32'h0, 3000.0, "PLL_CTRL handshake idle");
    read_register(ADDR_PLL_STATUS, status);
    enabled = status[1];
    if (enabled) wait_register(ADDR_PLL_STATUS, 32'h1, 32'h1, lock_limit, "lock of the enabled PLL");
  endtask

  task automatic pll_trial(input int trial);
    int into = random_range(0, 17);
    int after = random_range(0, 13);
    bit was_enabled;
    bit now_enabled;
    logic [31:0] status;
    logic [31:0] unused;
    logic error;
    longint edges;
    realtime start;
    string clock_note;

    settle_pll(was_enabled);
    random_phase();
    write_register(ADDR_PLL_CTRL, pll_word(!was_enabled, DIVIDER), 0);
    cut_transfer(into);
    if (trial % 4 == 3) begin
      watch_hold();
      settle_pll(now_enabled);
      return;
    end

    repeat (after) @(posedge pclk);
    apb_access(1, ADDR_PLL_CTRL, pll_word(was_enabled, DIVIDER), unused, error);
    if (was_enabled && error !== 1'b1) begin
      accepted_in_hold++;
      if (accepted_in_hold == 1) begin
        fail($sformatf("enable write at pclk edge %0d after presetn rose gave apb_pslverr %b, expected 1",
                       edges_after_preset(bus_decided), error));
      end
    end
    if (!was_enabled && error !== 1'b0) fail($sformatf("disable write after presetn gave apb_pslverr %b", error));
    if (error !== 1'b0) begin
      expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(0, DIVIDER));
      return;
    end

    // The accepted write must reach the refclk side, and an enable must lock
    wait_register(ADDR_PLL_STATUS, 32'h4, 32'h0, 3000.0, "PLL_CTRL handshake idle");
    start = $realtime;
    do read_register(ADDR_PLL_STATUS, status);
    while (status[1:0] !== {2{was_enabled}} && $realtime - start < 1500.0);
    edges = pix_edges;
    #100;
    clock_note = (!was_enabled && pix_edges != edges) ? " with pix_clk running" : "";
    if (status[1:0] !== {2{was_enabled}} || clock_note != "") begin
      lost_writes++;
      fail({$sformatf("trial %0d: PLL_CTRL enable %0d written %0d pclk cycles after the pclk logic left a reset ",
                      trial, was_enabled, after),
            $sformatf("that cut a transfer %0d cycles old got apb_pslverr 0, and PLL_STATUS reads %08h 1.5 us later%s",
                      into, status, clock_note)});
      if (!was_enabled) begin
        write_register(ADDR_PLL_CTRL, pll_word(0, DIVIDER), 0);
        wait_pll_idle("PLL stopped after a lost disable");
      end
    end
  endtask

  // CTRL is written 0 after presetn alone while no frame is in progress. Once it has arrived, the
  // streams are taken and dropped at one item a cycle, which no frame allows the vectors.
  task automatic config_trial(input int trial);
    int into = random_range(0, 17);
    int after = random_range(0, 13);
    longint vectors_before;

    random_phase();
    write_register(ADDR_PHASE, 32'(phase), 0);
    cut_transfer(into);
    repeat (after) @(posedge pclk);
    write_register(ADDR_CTRL, 0, 0);
    wait_register(ADDR_STATUS, 32'h2, 32'h0, 5000.0, "configuration transfer after presetn");
    vectors_before = vector_items;
    stream_enable = 1;
    repeat (DROP_EDGES) @(posedge pix_clk_out[1]);
    stream_enable = 0;
    if (vector_items - vectors_before < DROP_EDGES / 2) begin
      lost_configurations++;
      fail({$sformatf("trial %0d: CTRL run 0 written %0d pclk cycles after the pclk logic left a reset that cut a ",
                      trial, after),
            $sformatf("transfer %0d cycles old never reached the pix side: %0d vectors taken in %0d cycles", into,
                      vector_items - vectors_before, DROP_EDGES)});
    end
    program_case();
    wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running with the case again");
  endtask

  task automatic test_handshake_presetn();
    bit enabled;
    frame_limit = 0;
    accepted_in_hold = 0;
    hold_misses = 0;
    pending_returns = 0;
    lost_writes = 0;
    lost_configurations = 0;
    hold_sequence = 1;
    power_on(0);
    pll_enable(DIVIDER);
    for (int trial = 0; trial < PLL_TRIALS; trial++) pll_trial(trial);
    $display("%t step: PLL_CTRL sweep done, %0d writes lost", $realtime, lost_writes);

    // Configuration writes with a slow pix_clk and no frame in progress
    settle_pll(enabled);
    if (enabled) pll_disable(DIVIDER);
    program_case();
    pll_enable(SLOW_DIVIDER);
    for (int trial = 0; trial < CONFIG_TRIALS && lost_configurations == 0; trial++) config_trial(trial);
    $display("%t step: configuration sweep on divider %0d done, %0d writes lost", $realtime, SLOW_DIVIDER,
             lost_configurations);

    if (accepted_in_hold > 1) fail($sformatf("%0d enable writes in the hold after presetn were accepted", accepted_in_hold));
    if (hold_misses > 1) fail($sformatf("%0d reads in the hold after presetn showed no transfer pending", hold_misses));
    if (pending_returns > 1) fail($sformatf("PLL_STATUS[2] rose again without a write %0d times", pending_returns));
  endtask

  // RUN END
  task automatic finish_run();
    $display("RESULT test %s case %s: %0d frames, %0d quads a section, %0d pix cycles, %0.1f ns",
             test_name, case_name, frames_done, quads_taken / 8, pix_cycles, $realtime);
    $display("RESULT %0d port samples checked closed in reset", closed_samples);
    $display("FIGURE cycles %0d", pix_cycles);
    if (monitor_errors + errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d bench and %0d monitor errors", errors, monitor_errors);
    $finish;
  endtask

  // TEST LIST
  // A run may name several tests, separated by commas. Each starts from its own power-up, after the
  // test inputs and stream settings of the one before are cleared.
  string test_list [$];

  task automatic split_tests(input string text);
    int first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        test_list.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endtask

  task automatic clear_test();
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    test_clock_on = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    stream_enable = 0;
    source_stall = 0;
    vector_stall = 0;
    source_pause = 0;
    vector_pause = 0;
    vector_delay = 0;
    frame_limit = 0;
    source_hold = -1;
    vector_hold_item = -1;
    source_fault_frame = -1;
    source_missing_frame = -1;
    vector_fault_frame = -1;
    vector_missing_frame = -1;
    random_ready = 0;
    long_holds = 0;
    skip_frame = -1;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_rate(1);
      "motion": test_rate(0);
      "stalls": test_stalls();
      "pll": test_pll();
      "pll_control": test_pll_control();
      "resets": test_resets();
      "transfers": test_transfers();
      "late": test_late();
      "test_mode": test_test_mode();
      "pll_presetn": test_pll_presetn();
      "config_reset": test_config_reset();
      "handshake_presetn": test_handshake_presetn();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    presetn = 0;
    ref_rst_n = 0;
    pix_rst_n = 0;
    clear_test();
    errors = 0;
    #0;
    random_state = 32'h6A09_E667 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    #1;
    split_tests(test_name);
    foreach (test_list[index]) begin
      if (index > 0) begin
        $display("%t step: test %s ends, test %s follows", $realtime, test_list[index - 1], test_list[index]);
        clear_test();
        repeat (16) @(posedge pclk);
      end
      run_test(test_list[index]);
    end
    finish_run();
  end

  // WATCHDOG
  // About three times each test's simulated time, summed over the run's tests
  initial begin
    string name;
    int limit_us;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    #2;
    limit_us = 0;
    foreach (test_list[index]) limit_us += test_limit_us(test_list[index]);
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", name, limit_us));
    finish_run();
  end

  function automatic int test_limit_us(input string name);
    case (name)
      "workload": return 100;
      "motion", "stalls": return 30;
      "pll", "late", "test_mode": return 50;
      "pll_control": return 80;
      "resets": return 150;
      "transfers": return 300;
      "pll_presetn": return 60;
      "config_reset": return 40;
      "handshake_presetn": return 1000;
      default: return 50;
    endcase
  endfunction

endmodule
