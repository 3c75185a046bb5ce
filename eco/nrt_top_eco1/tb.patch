--- a/model/nrt_model_pkg.sv
+++ b/model/nrt_model_pkg.sv
@@ -13,6 +13,7 @@
   localparam bit [15:0] ADDR_NB_ERRORS = 16'h0006;
   localparam bit [15:0] ADDR_IF_ERRORS = 16'h0007;
   localparam bit [15:0] ADDR_DROPS = 16'h0008;
+  localparam bit [15:0] ADDR_IF_CAPTURE = 16'h0009;
   localparam bit [15:0] ADDR_NB_STAGE_LO = 16'h0010;
   localparam bit [15:0] ADDR_NB_STAGE_HI = 16'h0011;
   localparam bit [15:0] ADDR_NB_COMMAND = 16'h0012;
@@ -22,7 +23,7 @@
   localparam bit [15:0] ADDR_IF_COMMAND = 16'h001A;
   localparam bit [15:0] ADDR_IF_ROW0 = 16'h001C;
 
-  localparam bit [31:0] ID_VALUE = 32'h4E52_5401;
+  localparam bit [31:0] ID_VALUE = 32'h4E52_5402;
   localparam bit [31:0] PARAMS_VALUE = {8'(SHARDS), 8'(LATENCY), 16'(ENTRIES_PER_SHARD)};
 
   // defined bits of the writable registers
@@ -39,6 +40,14 @@
   localparam int STATUS_INDEX_ERROR = 3;
   localparam int STATUS_OVERRUN = 4;
 
+  // interface error capture fields
+  localparam int CAPTURE_VALID = 31;
+  localparam bit [31:0] CAPTURE_FIELDS_MASK = 32'h0003_03FF;
+
+  function automatic bit [31:0] capture_value(bit valid, int pipe, int egress);
+    return {valid, 13'd0, 2'(pipe), 6'd0, 10'(egress)};
+  endfunction
+
   // counter numbers
   localparam int COUNT_LOOKUPS = 0;
   localparam int COUNT_MISSES = 1;
@@ -164,6 +173,12 @@
     bit index_error;
     bit overrun;
 
+    // IF_CAPTURE: valid known or not, and its pipe and interface fields where the history fixes them
+    knowledge_t capture_valid;
+    bit [31:0] capture_fields;
+    bit capture_fields_known;
+    bit capture_clear_open;
+
     // counters as the range that the observed history allows
     longint count_low[COUNTERS];
     longint count_high[COUNTERS];
@@ -200,6 +215,10 @@
       core_reset_seen = 1'b1;
       index_error = 1'b0;
       overrun = 1'b0;
+      capture_valid = KNOWN_LOW;
+      capture_fields = '0;
+      capture_fields_known = 1'b1;
+      capture_clear_open = 1'b0;
       for (int i = 0; i < COUNTERS; i++) begin
         count_low[i] = 0;
         count_high[i] = 0;
@@ -264,6 +283,12 @@
             overrun = 1'b0;
           end
         end
+        ADDR_IF_CAPTURE: begin
+          if (data[CAPTURE_VALID]) begin
+            capture_valid = KNOWN_LOW;
+            capture_clear_open = 1'b1;
+          end
+        end
         ADDR_NB_STAGE_LO: nb_stage_lo = data;
         ADDR_NB_STAGE_HI: nb_stage_hi = data & NB_STAGE_HI_MASK;
         ADDR_IF_STAGE_LO: if_stage_lo = data;
@@ -374,6 +399,14 @@
           // the bench checks counters against their range
           known = '0;
         end
+        ADDR_IF_CAPTURE: begin
+          value = capture_fields;
+          value[CAPTURE_VALID] = (capture_valid == KNOWN_HIGH);
+          known[CAPTURE_VALID] = (capture_valid != EITHER);
+          if (!capture_fields_known) begin
+            known &= ~CAPTURE_FIELDS_MASK;
+          end
+        end
         ADDR_NB_STAGE_LO: value = nb_stage_lo;
         ADDR_NB_STAGE_HI: value = nb_stage_hi;
         ADDR_NB_COMMAND: value = nb_command;
@@ -386,6 +419,50 @@
       endcase
     endfunction
 
+    // A lookup failed its interface parity, or may have where certain is 0. Only the first failure after a clear
+    // is kept. While a write of 1 to valid is in flight, the failure may fall before or after it.
+    function void interface_failure(int pipe, int egress, bit certain);
+      bit fields_known;
+      fields_known = certain && egress >= 0;
+      if (capture_clear_open) begin
+        capture_valid = EITHER;
+        capture_fields_known = 1'b0;
+        return;
+      end
+      case (capture_valid)
+        KNOWN_LOW: begin
+          capture_valid = certain ? KNOWN_HIGH : EITHER;
+          capture_fields = capture_value(1'b0, pipe, fields_known ? egress : 0);
+          capture_fields_known = fields_known;
+        end
+        EITHER: begin
+          if (certain) begin
+            capture_valid = KNOWN_HIGH;
+          end
+          capture_fields_known = 1'b0;
+        end
+        default: ;
+      endcase
+    endfunction
+
+    // The write of 1 to valid has been acknowledged, or was cut off by a management reset and may still be
+    // performed or not.
+    function void capture_clear_closed(bit aborted);
+      if (capture_clear_open && aborted) begin
+        capture_valid = EITHER;
+        capture_fields_known = 1'b0;
+      end
+      capture_clear_open = 1'b0;
+    endfunction
+
+    // The bench placed the register exactly.
+    function void set_capture(bit [31:0] value);
+      capture_valid = value[CAPTURE_VALID] ? KNOWN_HIGH : KNOWN_LOW;
+      capture_fields = value & CAPTURE_FIELDS_MASK;
+      capture_fields_known = 1'b1;
+      capture_clear_open = 1'b0;
+    endfunction
+
     function bit is_counter(bit [15:0] address);
       return address >= ADDR_LOOKUPS && address <= ADDR_DROPS;
     endfunction
--- a/tb/nrt_tb.sv
+++ b/tb/nrt_tb.sv
@@ -118,8 +118,18 @@
   int sweep_count = 0;
   int gap_index = -1;
 
+  // Requests that a run places itself, by request cycle or at the next slot of a pipe. They take the slot
+  // before any traffic.
+  int directed_by_cycle [longint];
+  int directed_by_pipe [4][$];
+  bit log_requests = 1'b0;
+  longint logged_cycle[$];
+  int logged_index[$];
+
   // core process state
   bit [3:0] slot_registered = '0;
+  longint slot_owner_cycle = 0;
+  int slot_owner = 0;
   request_record pending [4][$];
   bit [127:0] last_header [4] = '{default: '0};
   bit last_miss [4] = '{default: 1'b0};
@@ -487,6 +497,7 @@
     end
     if (if_error_high != 0) begin
       model.count(COUNT_IF_ERRORS, if_error_low != 0 && !counter_clear_open);
+      model.interface_failure(pipe, egress, if_error_low != 0);
     end
   endfunction
 
@@ -513,6 +524,30 @@
     end
   endfunction
 
+  function automatic void accept_request(int pipe, int index);
+    request_record record;
+    record = new();
+    record.cycle = core_cycle;
+    record.index = index;
+    record.optional = 1'b0;
+    record.fixed = 1'b0;
+    pending[pipe].push_back(record);
+    req_valid[pipe] = 1'b1;
+    req_index[pipe] = 13'(record.index);
+    model.count(COUNT_LOOKUPS, !counter_clear_open);
+    accepted_total++;
+    last_activity_cycle = core_cycle;
+    if (log_requests) begin
+      logged_cycle.push_back(core_cycle);
+      logged_index.push_back(index);
+    end
+  endfunction
+
+  // the pipe that owns the slot of a coming cycle, while the strobes run
+  function automatic int pipe_of_cycle(longint cycle);
+    return int'((longint'(slot_owner) + cycle - slot_owner_cycle) % PIPES);
+  endfunction
+
   // pipe requests: in the slot as the traffic settings say, and rogue requests outside it
   function automatic void drive_pipes();
     for (int p = 0; p < PIPES; p++) begin
@@ -522,19 +557,15 @@
         continue;
       end
       if (slot_registered[p]) begin
-        if (traffic_on && random_below(100) < traffic_rate) begin
-          request_record record;
-          record = new();
-          record.cycle = core_cycle;
-          record.index = choose_index(p);
-          record.optional = 1'b0;
-          record.fixed = 1'b0;
-          pending[p].push_back(record);
-          req_valid[p] = 1'b1;
-          req_index[p] = 13'(record.index);
-          model.count(COUNT_LOOKUPS, !counter_clear_open);
-          accepted_total++;
-          last_activity_cycle = core_cycle;
+        slot_owner_cycle = core_cycle;
+        slot_owner = p;
+        if (directed_by_cycle.exists(core_cycle)) begin
+          accept_request(p, directed_by_cycle[core_cycle]);
+          directed_by_cycle.delete(core_cycle);
+        end else if (directed_by_pipe[p].size() > 0) begin
+          accept_request(p, directed_by_pipe[p].pop_front());
+        end else if (traffic_on && random_below(100) < traffic_rate) begin
+          accept_request(p, choose_index(p));
         end
       end else if (rogue_percent > 0 && random_below(100) < rogue_percent) begin
         req_valid[p] = 1'b1;
@@ -705,6 +736,7 @@
       if (!rst_mgmt_n) begin
         mgmt_req = 1'b0;
         counter_clear_open = 1'b0;
+        model.capture_clear_closed(1'b1);
         return;
       end
       if (mgmt_ack === 1'b1) begin
@@ -715,11 +747,13 @@
         fail($sformatf("no acknowledge for address %h", address));
         mgmt_req = 1'b0;
         counter_clear_open = 1'b0;
+        model.capture_clear_closed(1'b1);
         return;
       end
     end
     acked = 1'b1;
     counter_clear_open = 1'b0;
+    model.capture_clear_closed(1'b0);
     rdata = mgmt_rdata;
     ack_cycle = core_cycle;
     mgmt_req = 1'b0;
@@ -1173,7 +1207,7 @@
     end
     begin
       bit [15:0] unlisted [9];
-      unlisted = '{16'h0009, 16'h000F, 16'h0013, 16'h001B, 16'h001E, 16'h0020, 16'h0100, 16'h8003, 16'hFFFF};
+      unlisted = '{16'h000A, 16'h000F, 16'h0013, 16'h001B, 16'h001E, 16'h0020, 16'h0100, 16'h8003, 16'hFFFF};
       foreach (unlisted[i]) begin
         reg_write(unlisted[i], $urandom);
         reg_check(unlisted[i]);
@@ -1442,6 +1476,7 @@
     core_cycles(500);
     quiesce();
     check_counters();
+    reg_check(ADDR_IF_CAPTURE);
   endtask
 
   // ---------------------------------------------------------------------------------------------------------
@@ -1971,6 +2006,7 @@
     reg_write(ADDR_CONTROL, 32'd0);
     quiesce();
     check_counters();
+    reg_check(ADDR_IF_CAPTURE);
   endtask
 
   // Rules: the wait field counts a command held off for longer than 65,535 cycles up to 0xFFFF and holds there,
@@ -2050,6 +2086,373 @@
     check_counters();
   endtask
 
+  // ---------------------------------------------------------------------------------------------------------
+  // interface error capture
+
+  // Eight neighbor entries whose interface rows fail parity. Their egress numbers give every field bit both
+  // values, and pipe 2 on 0x155 is the example of the interface specification.
+  int failing_index [8];
+  int failing_egress [8] = '{10'h3FF, 10'h2AA, 10'h000, 10'h155, 10'h0F0, 10'h30C, 10'h0C3, 10'h1E1};
+  int nb_parity_index;
+  int invalid_index;
+
+  // an interface row stored with its parity inverted, and a valid neighbor entry that names it
+  task automatic plant_failure(int index, int egress);
+    reg_write(ADDR_CONTROL, 32'h1);
+    write_interface(egress, {16'($urandom), $urandom}, 12'($urandom), 2'($urandom));
+    reg_write(ADDR_CONTROL, 32'h0);
+    write_neighbor(index, random_entry(egress));
+  endtask
+
+  // failing entries, lookups that fail before the interface read, and a pool of good entries for traffic
+  task automatic build_capture_tables(int failing);
+    int good_egress [4] = '{10'h011, 10'h0A6, 10'h1CB, 10'h33C};
+    int index;
+    bit copy;
+    index_pool.delete();
+    for (int k = 0; k < 8; k++) begin
+      failing_index[k] = ((k % SHARDS) << SHARD_INDEX_BITS) | ((200 + k) << MEMORY_SELECT_BITS) |
+                         (k % MEMORIES_PER_SHARD);
+    end
+    for (int k = 0; k < failing; k++) begin
+      plant_failure(failing_index[k], failing_egress[k]);
+    end
+    for (int i = 0; i < IF_MEMORIES; i++) begin
+      write_interface(good_egress[i], {16'($urandom), $urandom}, 12'($urandom), 2'(i));
+    end
+    nb_parity_index = (1 << SHARD_INDEX_BITS) | (220 << MEMORY_SELECT_BITS) | (6 % MEMORIES_PER_SHARD);
+    invalid_index = (3 << SHARD_INDEX_BITS) | (221 << MEMORY_SELECT_BITS) | (7 % MEMORIES_PER_SHARD);
+    for (int i = 0; i < 2 * SHARDS; i++) begin
+      do begin
+        index = pool_index(i);
+      end while (index inside {index_pool} || index inside {failing_index} || index == nb_parity_index ||
+                 index == invalid_index);
+      write_neighbor(index, random_entry(good_egress[i % IF_MEMORIES]));
+      index_pool.push_back(index);
+    end
+    if (failing < 8) begin
+      return;
+    end
+
+    // bad parity in the active copy of an entry that names a failing interface row, and an invalid entry
+    // that names one: neither reads the interface table
+    write_neighbor(nb_parity_index, random_entry(failing_egress[0]));
+    reg_write(ADDR_CONTROL, 32'h1);
+    stage_neighbor(random_entry(failing_egress[1]));
+    copy = shadow_copy(nb_parity_index);
+    neighbor_command(nb_parity_index, OP_WRITE_SHADOW, 1'b0);
+    reg_write(ADDR_CONTROL, 32'h0);
+    neighbor_command(nb_parity_index, OP_COMMIT, copy);
+    write_neighbor(invalid_index, make_entry({16'($urandom), $urandom}, 10'(failing_egress[3]), 1'b0, 1'b0, 1'b0));
+  endtask
+
+  task automatic fail_on_pipe(int pipe, int k);
+    directed_by_pipe[pipe].push_back(failing_index[k]);
+    core_cycles(LATENCY + 6);
+  endtask
+
+  // Read IF_CAPTURE and compare it with what the run worked out. The read is also checked against the model
+  // where the model knows the value, and the model takes the value over.
+  task automatic expect_capture(bit [31:0] expected, string situation);
+    bit [31:0] rdata;
+    bit acked;
+    longint raise_cycle;
+    longint ack_cycle;
+    access(1'b0, ADDR_IF_CAPTURE, 32'd0, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
+    if (rdata !== expected) begin
+      fail($sformatf("IF_CAPTURE %h %s, expected %h", rdata, situation, expected));
+    end
+    model.set_capture(rdata);
+  endtask
+
+  // Timed accesses. The bench raises an access at a clk_mgmt edge and the core performs it some cycles later,
+  // in a cycle that depends on the phase between the clocks. The ports place that cycle: a counter clear
+  // under a stream of failing lookups leaves IF_ERRORS at the number of failures loaded after it. An access
+  // raised at the same phase is performed the same number of cycles after its raise, so each timed access is
+  // raised a whole number of common clock periods after the measured one (943 clk_mgmt cycles at 0.943 ns).
+  longint phase_edges;
+  longint phase_cycles;
+  longint planned_edge;
+  longint planned_raise;
+  longint perform_offset;
+
+  task automatic plan_phase();
+    int high_ps;
+    int core_ps;
+    int a;
+    int b;
+    int remainder;
+    high_ps = int'($floor(period_ns * 500.0));
+    core_ps = high_ps + int'((period_ns * 1000.0) - real'(high_ps));
+    a = core_ps;
+    b = 5000;
+    while (b != 0) begin
+      remainder = a % b;
+      a = b;
+      b = remainder;
+    end
+    phase_edges = core_ps / a;
+    phase_cycles = 5000 / a;
+    if (phase_edges < 300) begin
+      phase_cycles *= (300 + phase_edges - 1) / phase_edges;
+      phase_edges *= (300 + phase_edges - 1) / phase_edges;
+    end
+    if (phase_edges > 20000) begin
+      fail($sformatf("a clk_core period of %0d ps shares no short common period with clk_mgmt", core_ps));
+    end
+    planned_edge = mgmt_edges + 40;
+    planned_raise = -1;
+  endtask
+
+  task automatic planned_access(bit write, bit [15:0] address, bit [31:0] data, output longint raise_cycle);
+    bit [31:0] rdata;
+    bit acked;
+    longint ack_cycle;
+    while (mgmt_edges >= planned_edge) begin
+      fail("the set-up of a timed access ran past its clk_mgmt edge");
+      planned_edge += phase_edges;
+      planned_raise += phase_cycles;
+    end
+    wait (mgmt_edges == planned_edge);
+    access(write, address, data, 1'b1, 1'b1, rdata, acked, raise_cycle, ack_cycle);
+    if (planned_raise >= 0 && raise_cycle != planned_raise) begin
+      fail($sformatf("timed access raised in cycle %0d, planned for %0d", raise_cycle, planned_raise));
+    end
+    planned_edge += phase_edges;
+    planned_raise = raise_cycle + phase_cycles;
+  endtask
+
+  // a counter clear in a stream of failing lookups, one in every cycle
+  task automatic measure_perform_offset(output longint offset);
+    bit [31:0] counted;
+    longint raise_cycle;
+    longint first;
+    longint last;
+    wait (mgmt_edges == planned_edge - 4);
+    logged_cycle.delete();
+    logged_index.delete();
+    log_requests = 1'b1;
+    traffic_mode = TRAFFIC_FIXED;
+    fixed_index = failing_index[7];
+    traffic_rate = 100;
+    traffic_on = 1'b1;
+    planned_access(1'b1, ADDR_CONTROL, 32'h100, raise_cycle);
+    traffic_mode = TRAFFIC_POOL;
+    core_cycles(2);
+    log_requests = 1'b0;
+    quiesce();
+    reg_read(ADDR_IF_ERRORS, counted);
+    first = -1;
+    last = -1;
+    foreach (logged_cycle[i]) begin
+      if (logged_index[i] != failing_index[7]) begin
+        continue;
+      end
+      if (first < 0) begin
+        first = logged_cycle[i];
+      end else if (logged_cycle[i] != last + 1) begin
+        fail($sformatf("failing lookup stream broken between cycles %0d and %0d", last, logged_cycle[i]));
+      end
+      last = logged_cycle[i];
+    end
+    if (first < 0 || counted == 0 || counted >= last - first + 1) begin
+      fail($sformatf("counter clear raised in cycle %0d outside the failing lookups of cycles %0d to %0d (%0d)",
+                     raise_cycle, first, last, counted));
+      offset = 0;
+      return;
+    end
+    offset = last + LATENCY - 1 - longint'(counted) - raise_cycle;
+    $display("access raised in cycle %0d performed in cycle %0d", raise_cycle, raise_cycle + offset);
+  endtask
+
+  // One failing lookup (entry new_k) loaded in the cycle given by offset against the performed cycle of a
+  // write of 1 to IF_CAPTURE.valid, or of a counter clear. Before it, the register holds a capture of entry
+  // old_k, or was cleared.
+  task automatic timed_capture(bit counter_clear, bit valid_before, int offset, int old_k, int new_k);
+    bit [31:0] previous;
+    bit [31:0] expected;
+    bit [31:0] counted;
+    longint raise_cycle;
+    longint request_cycle;
+    int pipe;
+    string situation;
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    if (valid_before) begin
+      fail_on_pipe(random_below(PIPES), old_k);
+    end
+    reg_read(ADDR_IF_CAPTURE, previous);
+    if (previous[31] != valid_before) begin
+      fail($sformatf("IF_CAPTURE %h before a timed access", previous));
+    end
+    request_cycle = planned_raise + perform_offset + offset - (LATENCY - 1);
+    if (request_cycle <= core_cycle + 1) begin
+      fail("the set-up of a timed access ran past its failing lookup");
+    end
+    pipe = pipe_of_cycle(request_cycle);
+    directed_by_cycle[request_cycle] = failing_index[new_k];
+    if (counter_clear) begin
+      planned_access(1'b1, ADDR_CONTROL, 32'h100, raise_cycle);
+    end else begin
+      planned_access(1'b1, ADDR_IF_CAPTURE, 32'h8000_0000, raise_cycle);
+    end
+    core_cycles(LATENCY + 4);
+    if (directed_by_cycle.exists(request_cycle)) begin
+      fail($sformatf("failing lookup of cycle %0d not presented", request_cycle));
+      directed_by_cycle.delete(request_cycle);
+    end
+    if (counter_clear) begin
+      expected = valid_before ? previous : capture_value(1'b1, pipe, failing_egress[new_k]);
+    end else if (offset < 0) begin
+      expected = valid_before ? {1'b0, previous[30:0]} : capture_value(1'b0, pipe, failing_egress[new_k]);
+    end else begin
+      expected = capture_value(1'b1, pipe, failing_egress[new_k]);
+    end
+    situation = $sformatf("after a failure on pipe %0d loaded %0d cycles from the performed %0s, valid %0d before",
+                          pipe, offset, counter_clear ? "counter clear" : "write of 1 to valid", valid_before);
+    expect_capture(expected, situation);
+    if (counter_clear) begin
+      quiesce();
+      reg_read(ADDR_IF_ERRORS, counted);
+      if (counted != 0) begin
+        fail($sformatf("IF_ERRORS %0d after a failure in the cycle of the counter clear, expected 0", counted));
+      end
+      start_traffic(100, 0);
+    end
+  endtask
+
+  // Rules: IF_CAPTURE loads on the first lookup that fails its interface parity after a clear, with the pipe
+  // and interface, and on no other failure; write-1-to-clear, against a failure one cycle before, in and
+  // after the write; counter clear; cleared by the core reset alone, kept by the management reset alone
+  task automatic test_if_capture();
+    int order [4] = '{0, 1, 3, 2};
+    bit [31:0] rdata;
+    bit acked;
+    longint raise_cycle;
+    longint ack_cycle;
+    longint offset;
+    start_up();
+    build_capture_tables(8);
+    expect_capture(32'd0, "with no failure yet");
+    start_traffic(100, 0);
+
+    // one failure on each pipe, each after a clear, in traffic of good lookups
+    foreach (order[i]) begin
+      reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+      expect_capture(i == 0 ? 32'd0 : capture_value(1'b0, order[i - 1], failing_egress[i - 1]),
+                     "after a write of 1 to valid");
+      fail_on_pipe(order[i], i);
+      expect_capture(capture_value(1'b1, order[i], failing_egress[i]),
+                     $sformatf("after a failure on pipe %0d", order[i]));
+    end
+
+    // later failures leave it, and are still counted
+    fail_on_pipe(0, 4);
+    fail_on_pipe(1, 5);
+    fail_on_pipe(3, 6);
+    traffic_mode = TRAFFIC_FIXED;
+    fixed_index = failing_index[7];
+    core_cycles(24);
+    traffic_mode = TRAFFIC_POOL;
+    core_cycles(LATENCY + 4);
+    expect_capture(32'h8002_0155, "after later failures");
+    quiesce();
+    check_counters();
+    start_traffic(100, 0);
+
+    // reads, a write of 0 to valid and writes to the neighboring addresses clear nothing
+    access(1'b0, ADDR_IF_CAPTURE, 32'h8000_0000, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
+    reg_write(ADDR_IF_CAPTURE, 32'h7FFF_FFFF);
+    expect_capture(32'h8002_0155, "after a read and a write of 0 to valid");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    for (int bit_number = 0; bit_number < 16; bit_number++) begin
+      reg_write(ADDR_IF_CAPTURE ^ (16'h1 << bit_number), 32'hFFFF_FFFF);
+    end
+    expect_capture(32'h8002_0155, "after writes of 1 to other addresses");
+    reg_check(ADDR_STATUS);
+    for (int bit_number = 0; bit_number < 16; bit_number++) begin
+      reg_check(ADDR_IF_CAPTURE ^ (16'h1 << bit_number));
+    end
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    expect_capture(32'h0002_0155, "after a write of 0x8000_0000");
+    reg_write(ADDR_IF_CAPTURE, 32'hFFFF_FFFF);
+    expect_capture(32'h0002_0155, "after a second write of 1");
+
+    // lookups that fail before the interface read, and software reads of failing rows, load nothing
+    for (int p = 0; p < PIPES; p++) begin
+      directed_by_pipe[p].push_back(nb_parity_index);
+      directed_by_pipe[p].push_back(invalid_index);
+    end
+    core_cycles(2 * PIPES + LATENCY + 4);
+    read_interface_row(failing_egress[0]);
+    read_interface_row(failing_egress[5]);
+    expect_capture(32'h0002_0155, "after neighbor failures and interface reads");
+    quiesce();
+    check_counters();
+    start_traffic(100, 0);
+
+    // failures placed one cycle before, in and one cycle after the performed write of 1 to valid, and in
+    // the performed cycle of a counter clear
+    core_cycles(random_below(64));
+    plan_phase();
+    measure_perform_offset(perform_offset);
+    measure_perform_offset(offset);
+    if (offset != perform_offset) begin
+      fail($sformatf("accesses raised at the same clock phase performed %0d and %0d cycles after the raise",
+                     perform_offset, offset));
+    end
+    timed_capture(1'b0, 1'b1, 0, 0, 1);
+    timed_capture(1'b0, 1'b0, 0, 2, 3);
+    timed_capture(1'b0, 1'b1, -1, 4, 5);
+    timed_capture(1'b0, 1'b0, -1, 6, 0);
+    timed_capture(1'b0, 1'b1, 1, 1, 2);
+    timed_capture(1'b0, 1'b0, 1, 3, 4);
+    timed_capture(1'b1, 1'b0, 0, 5, 6);
+    timed_capture(1'b1, 1'b1, 0, 0, 3);
+
+    // the management reset alone in mid-traffic leaves it, with a read in the first cycle after
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    fail_on_pipe(1, 5);
+    rogue_percent = 10;
+    core_cycles(20);
+    mgmt_reset();
+    expect_capture(capture_value(1'b1, 1, failing_egress[5]), "in the first cycle after a management reset");
+    reg_write(ADDR_IF_CAPTURE, 32'h8000_0000);
+    fail_on_pipe(3, 2);
+    expect_capture(capture_value(1'b1, 3, failing_egress[2]), "after a management reset and a clear");
+
+    // the core reset alone in mid-traffic clears it; a read raised in the reset is performed after it
+    fork
+      core_reset(32);
+      begin
+        wait (core_in_reset);
+        core_cycles(8);
+        access(1'b0, ADDR_IF_CAPTURE, 32'd0, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
+      end
+    join
+    if (rdata !== 32'd0 || ack_cycle <= core_release_cycle) begin
+      fail($sformatf("IF_CAPTURE read raised in a core reset returned %h in cycle %0d, the reset ended in cycle %0d",
+                     rdata, ack_cycle, core_release_cycle));
+    end
+    quiesce();
+    wait_clear_done();
+    build_capture_tables(2);
+    start_traffic(100, 0);
+    fail_on_pipe(2, 1);
+    expect_capture(capture_value(1'b1, 2, failing_egress[1]), "after a failure following a core reset");
+    rogue_percent = 10;
+    core_cycles(20);
+    core_reset(32);
+    expect_capture(32'd0, "in the first cycle after a core reset");
+    quiesce();
+    wait_clear_done();
+    build_capture_tables(1);
+    start_traffic(100, 0);
+    fail_on_pipe(0, 0);
+    expect_capture(capture_value(1'b1, 0, failing_egress[0]), "after a failure following a second core reset");
+    quiesce();
+    check_counters();
+  endtask
+
   // Rules of a build with fewer entries per shard than the index space: lookups beyond the table miss at the fixed
   // latency and count no error, and commands beyond it are refused with a sticky index error and reach no shard
   task automatic test_beyond_table();
@@ -2205,6 +2608,7 @@
       "cross_reset": test_cross_reset();
       "random": test_random();
       "wait_saturation": test_wait_saturation();
+      "if_capture": test_if_capture();
       "beyond_table": test_beyond_table();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
