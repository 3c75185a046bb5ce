Adds test=reset_release to release 1.2's testbench. Each trial clears core_reset_seen, holds the core in
reset, lets the bridge take a write of 1 to that bit at a chosen clk_mgmt edge (edge 0) and raises
rst_core_n at a planned time against it. The rise comes from 3 ns after edge 0 to 3 ns before it in steps
of 100 ps, and at four points more than four clk_core periods before it. Each point is tried with the rise
in every quarter of the clk_core period, and once more in the last 35 ps of it where edge 0 lies less than
a period before the rise. A write taken before the rise must leave the bit set, and one taken four periods
or more after it must clear it. With +release_sweep, test=core_reset runs the same sweep after its part on
a STATUS write across a core reset, since sign-off takes at most twelve runs. Without it no other test
changes.

--- a/tb/nrt_tb.sv
+++ b/tb/nrt_tb.sv
@@ -1776,6 +1776,9 @@
       fail("no STATUS write was performed after the core reset");
     end
     report_outcomes("core reset in a STATUS write", "performed after it", "performed before it");
+    if ($test$plusargs("release_sweep")) begin
+      reset_release_sweep();
+    end
 
     // a command in the first cycle after the release waits for the clear
     row = (3 << SHARD_INDEX_BITS) | (12 << 3) | 4;
@@ -2845,6 +2848,242 @@
     reg_check(ADDR_STATUS);
   endtask
 
+  // Trial times are whole picoseconds, counted from edges measured on the clocks, so they follow period_ns.
+  // The time goes through a real variable, since one simulator takes $realtime in a product as whole ns.
+  function automatic longint time_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  task automatic wait_until_ps(longint target);
+    #((target - time_ps()) / 1000.0);
+  endtask
+
+  task automatic measure_clocks(output longint core_edge, output longint core_period, output longint core_high,
+                                output longint mgmt_edge, output longint mgmt_period);
+    @(posedge clk_core);
+    core_edge = time_ps();
+    @(negedge clk_core);
+    core_high = time_ps() - core_edge;
+    @(posedge clk_core);
+    core_period = time_ps() - core_edge;
+    @(posedge clk_mgmt);
+    mgmt_edge = time_ps();
+    @(posedge clk_mgmt);
+    mgmt_period = time_ps() - mgmt_edge;
+  endtask
+
+  // One STATUS write of 1 to core_reset_seen, taken by the bridge at edge 0, against a rise of rst_core_n at
+  // edge 0 less delta. The rise lands at a phase from lower to upper ps after a clk_core rising edge, and at
+  // least 10 ps from the falling edge.
+  task automatic reset_release_trial(longint delta, longint lower, longint upper, string place,
+                                     longint core_edge, longint core_period, longint core_high,
+                                     longint mgmt_edge, longint mgmt_period, output longint phase,
+                                     output bit [31:0] status);
+    bit [31:0] rdata;
+    bit acked;
+    longint raise_cycle;
+    longint ack_cycle;
+    longint earliest;
+    longint edge0;
+    longint rise;
+    int tries;
+    int ack_rises;
+    longint first_ack;
+
+    // flag cleared with no reset
+    reg_write(ADDR_STATUS, 32'h0000_0004);
+    reg_read(ADDR_STATUS, rdata);
+    if (rdata[STATUS_CORE_RESET_SEEN]) begin
+      fail($sformatf("STATUS %h after a write of 1 to core_reset_seen with no reset", rdata));
+    end
+
+    // The core process would release the reset after this length. It never gets there, because this task
+    // raises rst_core_n at its planned time first.
+    core_reset_request = 1_000_000;
+    wait (core_in_reset);
+
+    // Edge 0 and the rise. The reset is held one cycle of each clock longer than 40 clk_core and 4 clk_mgmt
+    // cycles, so that both counts hold whatever the phase of the fall.
+    earliest = time_ps() + 41 * core_period;
+    if (earliest < time_ps() + 5 * mgmt_period) begin
+      earliest = time_ps() + 5 * mgmt_period;
+    end
+    edge0 = earliest + delta;
+    if (edge0 < time_ps() + mgmt_period) begin
+      edge0 = time_ps() + mgmt_period;
+    end
+    edge0 = mgmt_edge + (edge0 - mgmt_edge + mgmt_period - 1) / mgmt_period * mgmt_period;
+    for (tries = 0; tries < 400; tries++) begin
+      rise = edge0 - delta;
+      phase = ((rise - core_edge) % core_period + core_period) % core_period;
+      if (phase >= lower && phase <= upper && (phase < core_high - 10 || phase > core_high + 10)) begin
+        break;
+      end
+      edge0 += mgmt_period;
+    end
+    if (tries == 400) begin
+      fail($sformatf("no clk_mgmt edge puts the rise in the %s for delta %.3f ns", place, delta / 1000.0));
+    end
+
+    // write, rise, and acknowledges counted until the clear is done
+    ack_rises = 0;
+    first_ack = 0;
+    fork
+      begin
+        fork
+          forever begin
+            @(posedge mgmt_ack);
+            if (ack_rises == 0) begin
+              first_ack = time_ps();
+            end
+            ack_rises++;
+          end
+        join_none
+
+        fork
+          begin
+            // A rise while clk_core is high is first sampled after the next falling edge, which is where the
+            // core process would have counted the release.
+            wait_until_ps(rise);
+            rst_core_n = 1'b1;
+            core_release_cycle = core_cycle + longint'(clk_core);
+            core_reset_request = 0;
+            core_in_reset = 1'b0;
+            core_released_once = 1'b1;
+          end
+          begin
+            // The access task raises mgmt_req at the next clk_mgmt falling edge, half a cycle before edge 0.
+            wait_until_ps(edge0 - mgmt_period / 2 - 500);
+            access(1'b1, ADDR_STATUS, 32'h0000_0004, 1'b0, 1'b1, rdata, acked, raise_cycle, ack_cycle);
+          end
+          begin
+            wait_until_ps(edge0 - 1);
+            if (mgmt_req !== 1'b1 || mgmt_ack !== 1'b0) begin
+              fail($sformatf("bridge not ready for the write at edge 0 (mgmt_req %b, mgmt_ack %b)", mgmt_req,
+                             mgmt_ack));
+            end
+          end
+        join
+
+        wait_clear_done();
+        core_cycles(4);
+        disable fork;
+      end
+    join
+
+    // acknowledge once, after the rise
+    if (!acked || ack_rises != 1) begin
+      fail($sformatf("delta %.3f ns, %s, phase %0d ps: mgmt_ack rose %0d times for the write", delta / 1000.0,
+                     place, phase, ack_rises));
+    end else if (first_ack <= rise) begin
+      fail($sformatf("delta %.3f ns, %s, phase %0d ps: write acknowledged %0d ps before rst_core_n rose",
+                     delta / 1000.0, place, phase, rise - first_ack));
+    end
+
+    access(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b0, status, acked, raise_cycle, ack_cycle);
+    if (verbose) begin
+      $display("reset release delta %.3f ns, %s, phase %0d ps, edge 0 at %0d ps: STATUS %h", delta / 1000.0, place,
+               phase, edge0, status);
+    end
+  endtask
+
+  // Rules: a write of 1 to core_reset_seen taken before rst_core_n rises leaves the flag set, one taken four
+  // clk_core periods or more after the rise clears it, and either is right in between. The sweep runs alone
+  // in test=reset_release, and at the end of test=core_reset's STATUS part with +release_sweep.
+  task automatic reset_release_sweep();
+    longint core_edge;
+    longint core_period;
+    longint core_high;
+    longint mgmt_edge;
+    longint mgmt_period;
+    longint deltas[$];
+    longint window;
+    int places;
+    longint lower;
+    longint upper;
+    string place;
+    longint phase;
+    bit [31:0] status;
+    int trials;
+    int before_rise;
+    int after_window;
+    int ignored;
+    int performed;
+    measure_clocks(core_edge, core_period, core_high, mgmt_edge, mgmt_period);
+    window = 4 * core_period;
+    for (int step = -30; step <= 30; step++) begin
+      deltas.push_back(step * 100);
+    end
+    deltas.push_back(window + 100);
+    deltas.push_back(window + 500);
+    deltas.push_back(window + 1000);
+    deltas.push_back(window + 2000);
+
+    trials = 0;
+    before_rise = 0;
+    after_window = 0;
+    ignored = 0;
+    performed = 0;
+    foreach (deltas[i]) begin
+      // Where edge 0 lies less than a period before the rise, one more trial puts the rise in the last 35 ps
+      // before a clk_core rising edge. Edge 0 and the rise then fall in one clk_core period, so one edge can
+      // catch both, and the quarters alone reach this only by chance as delta nears a whole period.
+      places = (deltas[i] < 0 && deltas[i] > -core_period) ? 5 : 4;
+      for (int k = 0; k < places; k++) begin
+        if (k < 4) begin
+          lower = k * core_period / 4 + 20;
+          upper = (k + 1) * core_period / 4 - 20;
+          place = $sformatf("quarter %0d", k);
+        end else begin
+          lower = core_period - 35;
+          upper = core_period - 10;
+          place = "end of period";
+        end
+        reset_release_trial(deltas[i], lower, upper, place, core_edge, core_period, core_high, mgmt_edge,
+                            mgmt_period, phase, status);
+        trials++;
+        if (status != 32'h0000_0006 && status != 32'h0000_0002) begin
+          fail($sformatf("delta %.3f ns, %s, phase %0d ps: STATUS %h after the reset, expected %s",
+                         deltas[i] / 1000.0, place, phase, status, "00000006 or 00000002"));
+        end else if (deltas[i] < 0) begin
+          before_rise++;
+          if (status != 32'h0000_0006) begin
+            fail($sformatf("delta %.3f ns, %s, phase %0d ps: STATUS %h, expected 00000006 %s",
+                           deltas[i] / 1000.0, place, phase, status, "(write taken before the rise)"));
+          end
+        end else if (deltas[i] >= window) begin
+          after_window++;
+          if (status != 32'h0000_0002) begin
+            fail($sformatf("delta %.3f ns, %s, phase %0d ps: STATUS %h, expected 00000002 %s",
+                           deltas[i] / 1000.0, place, phase, status, "(write taken after the window)"));
+          end
+        end else if (status[STATUS_CORE_RESET_SEEN]) begin
+          ignored++;
+        end else begin
+          performed++;
+        end
+        model.core_reset_seen = status[STATUS_CORE_RESET_SEEN];
+      end
+    end
+    $display("reset release: %0d trials, %0d with edge 0 before the rise, %0d after the window of %0d ps, %s",
+             trials, before_rise, after_window, window,
+             $sformatf("inside it the write of 1 ignored %0d and performed %0d", ignored, performed));
+    reg_check(ADDR_STATUS);
+    check_counters();
+  endtask
+
+  task automatic test_reset_release();
+    start_up();
+    populate(8, 2);
+    start_traffic(100, 10);
+    core_cycles(200);
+    quiesce();
+    check_counters();
+    reset_release_sweep();
+  endtask
+
   // ---------------------------------------------------------------------------------------------------------
   initial begin
     model = new();
@@ -2882,6 +3121,7 @@
       "if_capture": test_if_capture();
       "if_overrun": test_if_overrun();
       "beyond_table": test_beyond_table();
+      "reset_release": test_reset_release();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
