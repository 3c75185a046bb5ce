--- a/model/nrt_model_pkg.sv
+++ b/model/nrt_model_pkg.sv
@@ -23,7 +23,7 @@
   localparam bit [15:0] ADDR_IF_COMMAND = 16'h001A;
   localparam bit [15:0] ADDR_IF_ROW0 = 16'h001C;
 
-  localparam bit [31:0] ID_VALUE = 32'h4E52_5402;
+  localparam bit [31:0] ID_VALUE = 32'h4E52_5403;
   localparam bit [31:0] PARAMS_VALUE = {8'(SHARDS), 8'(LATENCY), 16'(ENTRIES_PER_SHARD)};
 
   // defined bits of the writable registers
@@ -42,10 +42,26 @@
 
   // interface error capture fields
   localparam int CAPTURE_VALID = 31;
+  localparam int CAPTURE_OVERRUN = 30;
   localparam bit [31:0] CAPTURE_FIELDS_MASK = 32'h0003_03FF;
 
-  function automatic bit [31:0] capture_value(bit valid, int pipe, int egress);
-    return {valid, 13'd0, 2'(pipe), 6'd0, 10'(egress)};
+  function automatic bit [31:0] capture_value(bit valid, int pipe, int egress, bit overrun = 1'b0);
+    return {valid, overrun, 12'd0, 2'(pipe), 6'd0, 10'(egress)};
+  endfunction
+
+  // IF_CAPTURE after one clk_core edge, with a write of 1 to valid performed and a failure loaded at that edge
+  // where clear and failure say so
+  function automatic bit [31:0] capture_edge(bit [31:0] value, bit clear, bit failure, int pipe, int egress);
+    if (failure && (clear || !value[CAPTURE_VALID])) begin
+      return capture_value(1'b1, pipe, egress);
+    end
+    if (clear) begin
+      return value & CAPTURE_FIELDS_MASK;
+    end
+    if (failure) begin
+      value[CAPTURE_OVERRUN] = 1'b1;
+    end
+    return value;
   endfunction
 
   // counter numbers
@@ -173,11 +189,13 @@
     bit index_error;
     bit overrun;
 
-    // IF_CAPTURE: valid known or not, and its pipe and interface fields where the history fixes them
+    // IF_CAPTURE: valid and overrun known or not, and its pipe and interface fields where the history fixes them
     knowledge_t capture_valid;
+    knowledge_t capture_overrun;
     bit [31:0] capture_fields;
     bit capture_fields_known;
     bit capture_clear_open;
+    int capture_window_failures;
 
     // counters as the range that the observed history allows
     longint count_low[COUNTERS];
@@ -216,9 +234,11 @@
       index_error = 1'b0;
       overrun = 1'b0;
       capture_valid = KNOWN_LOW;
+      capture_overrun = KNOWN_LOW;
       capture_fields = '0;
       capture_fields_known = 1'b1;
       capture_clear_open = 1'b0;
+      capture_window_failures = 0;
       for (int i = 0; i < COUNTERS; i++) begin
         count_low[i] = 0;
         count_high[i] = 0;
@@ -286,7 +306,9 @@
         ADDR_IF_CAPTURE: begin
           if (data[CAPTURE_VALID]) begin
             capture_valid = KNOWN_LOW;
+            capture_overrun = KNOWN_LOW;
             capture_clear_open = 1'b1;
+            capture_window_failures = 0;
           end
         end
         ADDR_NB_STAGE_LO: nb_stage_lo = data;
@@ -403,6 +425,8 @@
           value = capture_fields;
           value[CAPTURE_VALID] = (capture_valid == KNOWN_HIGH);
           known[CAPTURE_VALID] = (capture_valid != EITHER);
+          value[CAPTURE_OVERRUN] = (capture_overrun == KNOWN_HIGH);
+          known[CAPTURE_OVERRUN] = (capture_overrun != EITHER);
           if (!capture_fields_known) begin
             known &= ~CAPTURE_FIELDS_MASK;
           end
@@ -420,15 +444,23 @@
     endfunction
 
     // A lookup failed its interface parity, or may have where certain is 0. Only the first failure after a clear
-    // is kept. While a write of 1 to valid is in flight, the failure may fall before or after it.
+    // is kept, and a later one sets overrun. While a write of 1 to valid is in flight, the failure may fall before
+    // or after it. A single failure there leaves overrun 0 either way, a second one may set it.
     function void interface_failure(int pipe, int egress, bit certain);
       bit fields_known;
       fields_known = certain && egress >= 0;
       if (capture_clear_open) begin
         capture_valid = EITHER;
         capture_fields_known = 1'b0;
+        capture_window_failures++;
+        if (capture_window_failures > 1) begin
+          capture_overrun = EITHER;
+        end
         return;
       end
+      if (capture_valid != KNOWN_LOW && capture_overrun != KNOWN_HIGH) begin
+        capture_overrun = (certain && capture_valid == KNOWN_HIGH) ? KNOWN_HIGH : EITHER;
+      end
       case (capture_valid)
         KNOWN_LOW: begin
           capture_valid = certain ? KNOWN_HIGH : EITHER;
@@ -450,14 +482,17 @@
     function void capture_clear_closed(bit aborted);
       if (capture_clear_open && aborted) begin
         capture_valid = EITHER;
+        capture_overrun = EITHER;
         capture_fields_known = 1'b0;
       end
       capture_clear_open = 1'b0;
+      capture_window_failures = 0;
     endfunction
 
     // The bench placed the register exactly.
     function void set_capture(bit [31:0] value);
       capture_valid = value[CAPTURE_VALID] ? KNOWN_HIGH : KNOWN_LOW;
+      capture_overrun = value[CAPTURE_OVERRUN] ? KNOWN_HIGH : KNOWN_LOW;
       capture_fields = value & CAPTURE_FIELDS_MASK;
       capture_fields_known = 1'b1;
       capture_clear_open = 1'b0;
--- a/tb/nrt_tb.sv
+++ b/tb/nrt_tb.sv
@@ -784,6 +784,9 @@
       $display("cycle %0d access %s %h data %h read %h, raised in cycle %0d", core_cycle, write ? "write" : "read",
                address, data, rdata, raise_cycle);
     end
+    if (!write && address == ADDR_IF_CAPTURE && rdata[CAPTURE_OVERRUN] && !rdata[CAPTURE_VALID]) begin
+      fail($sformatf("IF_CAPTURE read %h, overrun without valid", rdata));
+    end
 
     if (!check) begin
       return;
@@ -2175,6 +2178,7 @@
   longint planned_edge;
   longint planned_raise;
   longint perform_offset;
+  bit [31:0] planned_rdata;
 
   task automatic plan_phase();
     int high_ps;
@@ -2215,6 +2219,7 @@
     end
     wait (mgmt_edges == planned_edge);
     access(write, address, data, 1'b1, 1'b1, rdata, acked, raise_cycle, ack_cycle);
+    planned_rdata = rdata;
     if (planned_raise >= 0 && raise_cycle != planned_raise) begin
       fail($sformatf("timed access raised in cycle %0d, planned for %0d", raise_cycle, planned_raise));
     end
@@ -2301,7 +2306,8 @@
       directed_by_cycle.delete(request_cycle);
     end
     if (counter_clear) begin
-      expected = valid_before ? previous : capture_value(1'b1, pipe, failing_egress[new_k]);
+      expected = valid_before ? (previous | (32'h1 << CAPTURE_OVERRUN)) :
+                                capture_value(1'b1, pipe, failing_egress[new_k]);
     end else if (offset < 0) begin
       expected = valid_before ? {1'b0, previous[30:0]} : capture_value(1'b0, pipe, failing_egress[new_k]);
     end else begin
@@ -2354,7 +2360,7 @@
     core_cycles(24);
     traffic_mode = TRAFFIC_POOL;
     core_cycles(LATENCY + 4);
-    expect_capture(32'h8002_0155, "after later failures");
+    expect_capture(32'hC002_0155, "after later failures");
     quiesce();
     check_counters();
     start_traffic(100, 0);
@@ -2362,12 +2368,12 @@
     // reads, a write of 0 to valid and writes to the neighboring addresses clear nothing
     access(1'b0, ADDR_IF_CAPTURE, 32'h8000_0000, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
     reg_write(ADDR_IF_CAPTURE, 32'h7FFF_FFFF);
-    expect_capture(32'h8002_0155, "after a read and a write of 0 to valid");
+    expect_capture(32'hC002_0155, "after a read and a write of 0 to valid");
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     for (int bit_number = 0; bit_number < 16; bit_number++) begin
       reg_write(ADDR_IF_CAPTURE ^ (16'h1 << bit_number), 32'hFFFF_FFFF);
     end
-    expect_capture(32'h8002_0155, "after writes of 1 to other addresses");
+    expect_capture(32'hC002_0155, "after writes of 1 to other addresses");
     reg_check(ADDR_STATUS);
     for (int bit_number = 0; bit_number < 16; bit_number++) begin
       reg_check(ADDR_IF_CAPTURE ^ (16'h1 << bit_number));
@@ -2453,6 +2459,271 @@
     check_counters();
   endtask
 
+  // ---------------------------------------------------------------------------------------------------------
+  // interface error capture overrun
+
+  typedef enum int {TIMED_CLEAR, TIMED_CLEAR_BOTH, TIMED_BIT30, TIMED_COUNTER_CLEAR, TIMED_READ} timed_kind_t;
+
+  // IF_CAPTURE before a timed access: cleared, one failure captured, or a second one lost as well. Their
+  // entries are others than those of the timed failures, so that the fields tell them apart. IF_ERRORS is
+  // read once the failures have responded.
+  task automatic set_up_capture(int failures, int timed_k[$], output bit [31:0] value, output bit [31:0] counted);
+    int first_k;
+    int second_k;
+    int start;
+    first_k = -1;
+    second_k = -1;
+    start = random_below(8);
+    for (int j = 0; j < 8; j++) begin
+      if (((start + j) % 8) inside {timed_k}) begin
+        continue;
+      end
+      if (first_k < 0) begin
+        first_k = (start + j) % 8;
+      end else if (second_k < 0) begin
+        second_k = (start + j) % 8;
+      end
+    end
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    if (failures > 0) begin
+      fail_on_pipe(random_below(PIPES), first_k);
+    end
+    if (failures > 1) begin
+      fail_on_pipe(random_below(PIPES), second_k);
+    end
+    quiesce();
+    reg_read(ADDR_IF_ERRORS, counted);
+    reg_read(ADDR_IF_CAPTURE, value);
+    if (value[CAPTURE_VALID] != (failures > 0) || value[CAPTURE_OVERRUN] != (failures > 1)) begin
+      fail($sformatf("IF_CAPTURE %h after %0d failures, before a timed access", value, failures));
+    end
+    start_traffic(100, 0);
+  endtask
+
+  // Failures of entries k[i] loaded offsets[i] cycles from the performed cycle of one access, with IF_CAPTURE
+  // set up by failures_before. The expected value follows the register edge by edge. A read returns the value
+  // before the edge of its own cycle. IF_ERRORS counts every failure, and after a counter clear only those
+  // after it.
+  task automatic timed_overrun(timed_kind_t kind, int failures_before, int offsets[$], int k[$]);
+    bit [31:0] state;
+    bit [31:0] read_expected;
+    bit [31:0] counted;
+    bit [31:0] counted_before;
+    longint raise_cycle;
+    longint request_cycles[$];
+    int pipes[$];
+    int counted_expected;
+    int low;
+    int high;
+    string placed;
+    string situation;
+    set_up_capture(failures_before, k, state, counted_before);
+    low = -1;
+    high = 1;
+    placed = "";
+    foreach (offsets[i]) begin
+      request_cycles.push_back(planned_raise + perform_offset + offsets[i] - (LATENCY - 1));
+      if (request_cycles[i] <= core_cycle + 1) begin
+        fail("the set-up of a timed access ran past its failing lookup");
+      end
+      pipes.push_back(pipe_of_cycle(request_cycles[i]));
+      directed_by_cycle[request_cycles[i]] = failing_index[k[i]];
+      low = (offsets[i] < low) ? offsets[i] : low;
+      high = (offsets[i] > high) ? offsets[i] : high;
+      placed = {placed, $sformatf(" %0d", offsets[i])};
+    end
+
+    case (kind)
+      TIMED_CLEAR: planned_access(1'b1, ADDR_IF_CAPTURE, 32'h8000_0000, raise_cycle);
+      TIMED_CLEAR_BOTH: planned_access(1'b1, ADDR_IF_CAPTURE, 32'hC000_0000, raise_cycle);
+      TIMED_BIT30: planned_access(1'b1, ADDR_IF_CAPTURE, 32'h4000_0000, raise_cycle);
+      TIMED_COUNTER_CLEAR: planned_access(1'b1, ADDR_CONTROL, 32'h100, raise_cycle);
+      default: planned_access(1'b0, ADDR_IF_CAPTURE, 32'd0, raise_cycle);
+    endcase
+    core_cycles(LATENCY + high + 4);
+    foreach (request_cycles[i]) begin
+      if (directed_by_cycle.exists(request_cycles[i])) begin
+        fail($sformatf("failing lookup of cycle %0d not presented", request_cycles[i]));
+        directed_by_cycle.delete(request_cycles[i]);
+      end
+    end
+
+    // the register edge by edge
+    read_expected = state;
+    counted_expected = (kind == TIMED_COUNTER_CLEAR) ? 0 : int'(counted_before) + offsets.size();
+    for (int offset = low; offset <= high; offset++) begin
+      bit failure;
+      int pipe;
+      int egress;
+      failure = 1'b0;
+      pipe = 0;
+      egress = 0;
+      foreach (offsets[i]) begin
+        if (offsets[i] == offset) begin
+          failure = 1'b1;
+          pipe = pipes[i];
+          egress = failing_egress[k[i]];
+          counted_expected += (kind == TIMED_COUNTER_CLEAR && offset > 0);
+        end
+      end
+      if (offset == 0) begin
+        read_expected = state;
+      end
+      state = capture_edge(state, offset == 0 && (kind == TIMED_CLEAR || kind == TIMED_CLEAR_BOTH), failure, pipe,
+                           egress);
+    end
+
+    situation = $sformatf("after %0s with failures at%0s cycles from it, %0d before", kind.name(), placed,
+                          failures_before);
+    if (kind == TIMED_READ && planned_rdata !== read_expected) begin
+      fail($sformatf("IF_CAPTURE read %h in its cycle with failures at%0s cycles from it, %0d before, expected %h",
+                     planned_rdata, placed, failures_before, read_expected));
+    end
+    expect_capture(state, situation);
+    quiesce();
+    reg_read(ADDR_IF_ERRORS, counted);
+    if (counted != counted_expected) begin
+      fail($sformatf("IF_ERRORS %0d %s, expected %0d", counted, situation, counted_expected));
+    end
+    start_traffic(100, 0);
+  endtask
+
+  // Rules: IF_CAPTURE.overrun set by a failure that finds valid 1, whether counted or not, and by no other;
+  // cleared with valid by a write of 1 to bit 31 and by the core reset; kept by a write of bit 30 alone,
+  // clear_counters and the management reset; failures one cycle before, in and after a clearing write, a read,
+  // a counter clear and a write of bit 30; never read 1 with valid 0; ID 0x4E52_5403
+  task automatic test_if_overrun();
+    bit [31:0] rdata;
+    bit [31:0] kept;
+    bit acked;
+    longint raise_cycle;
+    longint ack_cycle;
+    longint offset;
+    start_up();
+    reg_read(ADDR_ID, rdata);
+    if (rdata != 32'h4E52_5403) begin
+      fail($sformatf("ID %h, expected 4e525403", rdata));
+    end
+    build_capture_tables(8);
+    expect_capture(32'd0, "with no failure yet");
+    start_traffic(100, 0);
+
+    // the first failure sets valid, the second overrun, later ones change neither
+    fail_on_pipe(1, 6);
+    expect_capture(capture_value(1'b1, 1, failing_egress[6]), "after the first failure");
+    fail_on_pipe(3, 0);
+    expect_capture(capture_value(1'b1, 1, failing_egress[6], 1'b1), "after a second failure");
+    fail_on_pipe(0, 5);
+    fail_on_pipe(2, 4);
+    traffic_mode = TRAFFIC_FIXED;
+    fixed_index = failing_index[7];
+    core_cycles(24);
+    traffic_mode = TRAFFIC_POOL;
+    core_cycles(LATENCY + 4);
+    expect_capture(capture_value(1'b1, 1, failing_egress[6], 1'b1), "after later failures");
+    quiesce();
+    check_counters();
+    start_traffic(100, 0);
+
+    // a write of 1 to bit 31 clears both, then the example of the specification
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    expect_capture(capture_value(1'b0, 1, failing_egress[6]), "after a write of 0x8000_0000");
+    fail_on_pipe(2, 3);
+    fail_on_pipe(1, 0);
+    expect_capture(32'hC002_0155, "after failures of pipe 2 on 0x155 and of pipe 1");
+
+    // bit 30 alone, writes of 0 to bit 31, a read with bits set and clear_counters leave both
+    reg_write(ADDR_IF_CAPTURE, 32'h4000_0000);
+    expect_capture(32'hC002_0155, "after a write of 0x4000_0000");
+    reg_write(ADDR_IF_CAPTURE, 32'h7FFF_FFFF);
+    reg_write(ADDR_IF_CAPTURE, 32'h0000_0000);
+    access(1'b0, ADDR_IF_CAPTURE, 32'hC000_0000, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
+    expect_capture(32'hC002_0155, "after writes of 0x7FFF_FFFF and 0 and a read");
+    reg_write(ADDR_CONTROL, 32'h100);
+    expect_capture(32'hC002_0155, "after clear_counters");
+    check_counters();
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    expect_capture(32'h0002_0155, "after a write of 0x8000_0000");
+    reg_write(ADDR_IF_CAPTURE, 32'h4000_0000);
+    expect_capture(32'h0002_0155, "after a write of 0x4000_0000 with valid 0");
+
+    // a write of bits 31 and 30 clears both, and so does 0xFFFF_FFFF
+    fail_on_pipe(0, 2);
+    fail_on_pipe(3, 1);
+    expect_capture(capture_value(1'b1, 0, failing_egress[2], 1'b1), "after two failures");
+    reg_write(ADDR_IF_CAPTURE, 32'hC000_0000);
+    expect_capture(capture_value(1'b0, 0, failing_egress[2]), "after a write of 0xC000_0000");
+    fail_on_pipe(2, 5);
+    reg_write(ADDR_IF_CAPTURE, 32'hFFFF_FFFF);
+    expect_capture(capture_value(1'b0, 2, failing_egress[5]), "after a write of 0xFFFF_FFFF with overrun 0");
+    quiesce();
+    check_counters();
+    start_traffic(100, 0);
+
+    // timed accesses, placed as for test=if_capture
+    core_cycles(random_below(64));
+    plan_phase();
+    measure_perform_offset(perform_offset);
+    measure_perform_offset(offset);
+    if (offset != perform_offset) begin
+      fail($sformatf("accesses raised at the same clock phase performed %0d and %0d cycles after the raise",
+                     perform_offset, offset));
+    end
+    timed_overrun(TIMED_CLEAR, 2, '{0}, '{0});
+    timed_overrun(TIMED_CLEAR, 1, '{0}, '{1});
+    timed_overrun(TIMED_CLEAR, 1, '{-1}, '{2});
+    timed_overrun(TIMED_CLEAR, 2, '{-1}, '{3});
+    timed_overrun(TIMED_CLEAR, 0, '{-1}, '{4});
+    timed_overrun(TIMED_CLEAR, 2, '{1}, '{5});
+    timed_overrun(TIMED_CLEAR, 1, '{0, 1}, '{6, 7});
+    timed_overrun(TIMED_CLEAR, 2, '{-1, 0}, '{0, 3});
+    timed_overrun(TIMED_CLEAR, 0, '{-1, 1}, '{1, 4});
+    timed_overrun(TIMED_CLEAR_BOTH, 2, '{0}, '{2});
+    timed_overrun(TIMED_CLEAR_BOTH, 1, '{-1}, '{5});
+    timed_overrun(TIMED_BIT30, 1, '{0}, '{6});
+    timed_overrun(TIMED_BIT30, 2, '{-1, 1}, '{7, 0});
+    timed_overrun(TIMED_COUNTER_CLEAR, 1, '{0}, '{3});
+    timed_overrun(TIMED_COUNTER_CLEAR, 0, '{0, 1}, '{4, 5});
+    timed_overrun(TIMED_COUNTER_CLEAR, 2, '{-1, 0, 1}, '{6, 1, 2});
+    timed_overrun(TIMED_READ, 1, '{0}, '{7});
+    timed_overrun(TIMED_READ, 1, '{-1}, '{0});
+    timed_overrun(TIMED_READ, 0, '{0}, '{1});
+    timed_overrun(TIMED_READ, 0, '{-1, 0}, '{2, 3});
+
+    // the management reset alone in mid-traffic with failures leaves both, read in the first cycle after
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    fail_on_pipe(2, 4);
+    fail_on_pipe(0, 6);
+    kept = capture_value(1'b1, 2, failing_egress[4], 1'b1);
+    index_pool.push_back(failing_index[7]);
+    rogue_percent = 10;
+    core_cycles(20);
+    mgmt_reset();
+    expect_capture(kept, "in the first cycle after a management reset");
+    index_pool.pop_back();
+    core_cycles(LATENCY + 4);
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    fail_on_pipe(1, 1);
+    expect_capture(capture_value(1'b1, 1, failing_egress[1]), "after a management reset and a clear");
+
+    // the core reset alone in mid-traffic with failures clears both, read in the first cycle after
+    fail_on_pipe(3, 2);
+    index_pool.push_back(failing_index[7]);
+    core_cycles(20);
+    core_reset(32);
+    expect_capture(32'd0, "in the first cycle after a core reset");
+    quiesce();
+    wait_clear_done();
+    build_capture_tables(3);
+    start_traffic(100, 0);
+    fail_on_pipe(0, 1);
+    fail_on_pipe(2, 2);
+    expect_capture(capture_value(1'b1, 0, failing_egress[1], 1'b1), "after two failures following a core reset");
+    rogue_percent = 0;
+    quiesce();
+    check_counters();
+  endtask
+
   // Rules of a build with fewer entries per shard than the index space: lookups beyond the table miss at the fixed
   // latency and count no error, and commands beyond it are refused with a sticky index error and reach no shard
   task automatic test_beyond_table();
@@ -2609,6 +2880,7 @@
       "random": test_random();
       "wait_saturation": test_wait_saturation();
       "if_capture": test_if_capture();
+      "if_overrun": test_if_overrun();
       "beyond_table": test_beyond_table();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
