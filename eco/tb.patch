--- a/tb/mcfi_top_tb.sv
+++ b/tb/mcfi_top_tb.sv
@@ -408,9 +408,11 @@
   bit bus_known_armed;
   bit bus_release;
   realtime bus_rise;
+  int bus_waits;                          // wait states of the last access
 
   initial begin
     bus_since_preset = 0;
+    bus_waits = 0;
     bus_known_armed = 0;
     bus_release = 0;
     bus_rise = 0;
@@ -501,6 +503,7 @@
     end
     if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h got no apb_pready in %0d cycles", address, waits));
     else if (waits > 0 && bus_since_preset > 6) fail($sformatf("APB access to %03h waited %0d cycles", address, waits));
+    bus_waits = waits;
     result = apb_prdata;
     error = apb_pslverr;
     if ($test$plusargs("trace")) begin
@@ -563,6 +566,125 @@
     return (32'(thr_cost) << 16) | 32'(thr_mis);
   endfunction
 
+  // UNUSED ADDRESSES
+  localparam int REGISTERS = 9;
+  localparam int INDEX_ID = 0;
+  localparam int INDEX_CTRL = 1;
+  localparam int INDEX_GEOM = 2;
+  localparam int INDEX_PHASE = 3;
+  localparam int INDEX_THRESH = 4;
+  localparam int INDEX_PLL_CTRL = 5;
+  localparam int INDEX_PLL_STATUS = 6;
+  localparam int INDEX_STATUS = 7;
+  localparam int INDEX_ERRORS = 8;
+  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
+    ADDR_ID, ADDR_CTRL, ADDR_GEOM, ADDR_PHASE, ADDR_THRESH, ADDR_PLL_CTRL, ADDR_PLL_STATUS, ADDR_STATUS, ADDR_ERRORS
+  };
+  localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
+    32'hFFFF_FFFF, 32'h0000_0001, 32'h07FF_00FF, 32'h0000_007F, 32'h00FF_03FF, 32'h07FF_0001, 32'h0000_0007,
+    32'h0000_0003, 32'h00FF_FFFF
+  };
+  logic [31:0] register_value [REGISTERS];  // expected under REGISTER_MASK
+
+  // All-ones but the PLL enable. Decoded to PLL_CTRL, all-ones would start the PLL at divider 2047, whose
+  // model clock slows the run many times over. The transfer it starts shows the fault just as well.
+  localparam logic [31:0] PROBE_ONES = 32'hFFFF_FFFE;
+
+  task automatic set_expected_values(input logic [31:0] ctrl, input logic [31:0] geometry, input logic [31:0] phi,
+                                     input logic [31:0] thresholds, input logic [31:0] pll_control,
+                                     input logic [31:0] pll_status, input logic [31:0] status);
+    register_value[INDEX_ID] = ID_VALUE;
+    register_value[INDEX_CTRL] = ctrl;
+    register_value[INDEX_GEOM] = geometry;
+    register_value[INDEX_PHASE] = phi;
+    register_value[INDEX_THRESH] = thresholds;
+    register_value[INDEX_PLL_CTRL] = pll_control;
+    register_value[INDEX_PLL_STATUS] = pll_status;
+    register_value[INDEX_STATUS] = status;
+    register_value[INDEX_ERRORS] = 0;
+  endtask
+
+  function automatic bit address_used(input logic [11:0] address);
+    foreach (REGISTER_ADDRESS[index]) begin
+      if (address[11:2] == REGISTER_ADDRESS[index][11:2]) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic logic [11:0] with_byte_bits(input logic [11:0] address);
+    return {address[11:2], 2'(next_random())};
+  endfunction
+
+  function automatic logic [11:0] random_unused();
+    logic [11:0] address;
+    do address = 12'(next_random()); while (address_used(address));
+    return address;
+  endfunction
+
+  // SECQ and phi of 8 to 28 and QROWS of 12 to 1068 are legal and differ from the reset values
+  function automatic logic [31:0] legal_probe_word();
+    return {5'(next_random()), 11'(12 * random_range(1, 89)), 8'(next_random()), 8'(4 * random_range(2, 7))};
+  endfunction
+
+  task automatic expect_known(input int index);
+    expect_register(with_byte_bits(REGISTER_ADDRESS[index]), REGISTER_MASK[index], register_value[index]);
+  endtask
+
+  task automatic expect_unused(input bit write, input logic [11:0] address, input logic [31:0] value);
+    logic [31:0] result;
+    logic error;
+    apb_access(write, address, value, result, error);
+    if (error !== 1'b1) begin
+      fail($sformatf("%s of unused address %03h gave apb_pslverr %b", write ? "write" : "read", address, error));
+    end
+    if (!write && result !== '0) fail($sformatf("read of unused address %03h returned %08h", address, result));
+  endtask
+
+  // Data of an unused write
+  function automatic logic [31:0] probe_word(input int index);
+    case (index)
+      INDEX_GEOM, INDEX_PHASE: return legal_probe_word();
+      INDEX_PLL_CTRL: return PROBE_ONES;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  // Each unused word address one bit away from a source register is read right after that register,
+  // so a stale read value or error flag shows. A write is followed at once by a read of STATUS or
+  // PLL_STATUS, whose pending bit shows any transfer it started. GEOM and PHASE refuse all-ones even
+  // where it is decoded, so their neighbours are written a word that both would take.
+  task automatic probe_neighbours(input bit [REGISTERS-1:0] sources, input bit with_writes);
+    bit [1023:0] seen;
+    logic [11:0] address;
+    seen = '0;
+    for (int index = 0; index < REGISTERS; index++) begin
+      for (int position = 2; position < 12; position++) begin
+        address = REGISTER_ADDRESS[index] ^ (12'd1 << position);
+        if (!sources[index] || address_used(address) || seen[address[11:2]]) continue;
+        seen[address[11:2]] = 1;
+        expect_known(index);
+        expect_unused(0, with_byte_bits(address), 0);
+        if (with_writes) begin
+          expect_unused(1, with_byte_bits(address), probe_word(index));
+          expect_known(index == INDEX_PLL_CTRL || index == INDEX_PLL_STATUS ? INDEX_PLL_STATUS : INDEX_STATUS);
+        end
+      end
+    end
+  endtask
+
+  // Edges of the decoded range and the top of the window
+  task automatic probe_edges();
+    logic [11:0] edges [12];
+    edges = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800,
+              12'hFFC};
+    foreach (edges[index]) begin
+      expect_unused(0, with_byte_bits(edges[index]), 0);
+      expect_unused(1, with_byte_bits(edges[index]), index % 2 ? 32'hFFFF_FFFF : next_random());
+    end
+    expect_unused(0, 12'hFFF, 0);
+    expect_unused(1, 12'hFFF, 32'hFFFF_FFFF);
+  endtask
+
   // CONFIGURATION
   // CTRL goes last, so a pix side that copies the registers between these writes stays stopped.
   task automatic program_case();
@@ -577,6 +699,7 @@
   endtask
 
   task automatic check_register_space();
+    logic [31:0] value;
     expect_register(ADDR_CTRL, 32'h0000_0001, 0);
     expect_register(ADDR_GEOM, 32'h07FF_00FF, (32'd1080 << 16) | 32'd240);
     expect_register(ADDR_PHASE, 32'h0000_007F, 32);
@@ -597,11 +720,30 @@
     write_register(ADDR_PHASE, 127, 1);
     expect_register(ADDR_PHASE, 32'h0000_007F, 32);
 
-    expect_register(12'h014, 32'hFFFF_FFFF, 0);
-    expect_register(12'h02C, 32'hFFFF_FFFF, 0);
-    expect_register(12'hFFC, 32'hFFFF_FFFF, 0);
-    write_register(12'h018, 32'hFFFF_FFFF, 0);
-    expect_register(12'h018, 32'hFFFF_FFFF, 0);
+    // Unused addresses with the pix side and the PLL stopped, so that a configuration transfer started
+    // by mistake stays pending in STATUS[1]
+    set_expected_values(0, (32'd1080 << 16) | 32'd240, 32, (32'd255 << 16) | 32'd64, pll_word(0, DIVIDER), 0, 0);
+    expect_register(ADDR_STATUS, 32'h0000_0003, 0);
+    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 0);
+    probe_neighbours('1, 1);
+    probe_edges();
+
+    // Read-only registers between unused accesses
+    foreach (REGISTER_ADDRESS[index]) begin
+      if (index == INDEX_ID || index >= INDEX_PLL_STATUS) begin
+        expect_unused(1, random_unused(), next_random());
+        write_register(with_byte_bits(REGISTER_ADDRESS[index]), 32'hFFFF_FFFF, 0);
+        expect_unused(0, random_unused(), 0);
+      end
+    end
+    foreach (REGISTER_ADDRESS[index]) expect_known(index);
+
+    // Legal write right before and after an unused one
+    value = next_random();
+    expect_unused(1, random_unused(), 32'hFFFF_FFFF);
+    write_register(ADDR_THRESH, value, 0);
+    expect_unused(1, random_unused(), ~value);
+    expect_register(ADDR_THRESH, 32'h00FF_03FF, value);
   endtask
 
   // PLL
@@ -902,6 +1044,10 @@
     wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running after pix_rst_n");
     wait_frames(1, "frame after pix_rst_n");
     expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h3);
+
+    // Neighbours of the registers that read 0 after reset, now that they hold other values
+    set_expected_values(1, geometry_word(), 32'(phase), threshold_word(), pll_word(1, DIVIDER), 32'h3, 32'h1);
+    probe_neighbours(REGISTERS'(1 << INDEX_CTRL | 1 << INDEX_PLL_STATUS | 1 << INDEX_STATUS), 0);
   endtask
 
   // TEST: PLL CONTROL
@@ -1015,6 +1161,14 @@
     endcase
   endtask
 
+  // The access starts while the pclk logic is still held, so it waits and then gets the error. A write
+  // decoded by mistake would send the reset configuration to the pix side, or leave a PLL_CTRL
+  // transfer pending that refuses the PLL_CTRL write behind it.
+  task automatic first_access_unused(input bit write);
+    expect_unused(write, random_unused(), PROBE_ONES);
+    if (bus_waits == 0) fail("first access after presetn had no wait state");
+  endtask
+
   // First access after each release
   task automatic recover(input int kind, input int round);
     case (kind)
@@ -1023,6 +1177,8 @@
         wait_register(ADDR_STATUS, 32'h3, 32'h1, 20000.0, "pix side running after pix_rst_n");
       end
       RESET_PRESET: begin
+        // Rounds 2 and 3 of every four open with an unused address
+        if (round % 4 >= 2) first_access_unused(round % 2 == 0);
         if (round % 2 == 0) begin
           write_register(ADDR_PLL_CTRL, pll_word(1, DIVIDER), 0);
           expect_register(ADDR_PLL_CTRL, 32'h07FF_0001, pll_word(1, DIVIDER));
@@ -1066,7 +1222,7 @@
       for (int kind = 0; kind < 6; kind++) begin
         wait_mid_frame(5, 95);
         disturb(kind);
-        recover(kind, round);
+        recover(kind, round + 2);
         wait_frames(1, $sformatf("frame after reset kind %0d", kind));
         report_errors();
       end
@@ -1104,6 +1260,7 @@
   // TEST: LATE ESTIMATOR AND FRAME NUMBERS AFTER A RESET
   task automatic test_late();
     realtime start;
+    logic [31:0] counts;
     frame_limit = 0;
     vector_delay = 6000;
     start_case();
@@ -1146,7 +1303,10 @@
 
     vector_frame_end_burst();
     expect_errors(source_faults + 1, vector_faults + 1, 3);
-    errors_after_presets(8, (32'd3 << 16) | (32'(vector_faults + 1) << 8) | 32'(source_faults + 1));
+    counts = (32'd3 << 16) | (32'(vector_faults + 1) << 8) | 32'(source_faults + 1);
+    errors_after_presets(8, counts);
+    register_value[INDEX_ERRORS] = counts;
+    probe_neighbours(REGISTERS'(1 << INDEX_ERRORS), 0);
   endtask
 
   // VECTOR FRAME END AT FULL RATE
