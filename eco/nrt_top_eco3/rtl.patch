--- a/rtl/nrt_mgmt_bridge.sv
+++ b/rtl/nrt_mgmt_bridge.sv
@@ -108,7 +108,9 @@
     end
   end
 
-  // access pending across a core reset
+  // Access pending across a core reset: its request was seen during the reset. A request taken just
+  // before rst_core_n rose reaches request_seen only once the reset has ended, so the register block
+  // also holds core_reset_seen set through the first three cycles after the reset.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       access_deferred <= request_seen & ~acknowledge;
--- a/rtl/nrt_registers.sv
+++ b/rtl/nrt_registers.sv
@@ -2,8 +2,9 @@
 // It holds control, status, the error counters and the staging registers, decides whether a command
 // register write issues a command or is refused as an overrun (or, in a build of fewer than 2,048
 // entries per shard, for an index beyond the table), and returns the addressed register's value for
-// the bridge's read data hold register. A write that was pending across a core reset takes
-// effect as usual, except that it cannot clear core_reset_seen.
+// the bridge's read data hold register. A write that was pending across a core reset, or that is
+// performed in the first three cycles after one, takes effect as usual, except that it cannot clear
+// core_reset_seen.
 module nrt_registers
   import nrt_pkg::*;
 (
@@ -82,6 +83,7 @@
   logic        write;
   logic        clear_counters;
   logic        core_reset_seen;
+  logic [2:0]  reset_tail;
   logic        overrun;
   logic        nb_command_write;
   logic        nb_index_beyond;
@@ -127,11 +129,24 @@
     end
   end
 
-  // A core reset sets the flag rather than clearing it, so software learns that the tables were cleared.
-  // A write still pending when the reset ended was sent before software could know of this reset, so it
-  // leaves the flag set.
+  // The reset's release and the bridge's request level each pass two flops, and either first flop may
+  // resolve a cycle late. A request taken up to a cycle before rst_core_n rose can therefore reach the
+  // core in the first two cycles after the reset, and one cycle later where its level arrives after the
+  // pin's. reset_tail[2] is high for the first three cycles after the reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      reset_tail <= 3'b111;
+    end else begin
+      reset_tail <= {reset_tail[1:0], 1'b0};
+    end
+  end
+
+  // A core reset sets the flag rather than clearing it, so software learns that the tables were cleared.
+  // A write that the bridge took before rst_core_n rose was sent before software could know of this reset,
+  // so it leaves the flag set, whether it is still pending when the reset ends (access_deferred) or
+  // reaches the core in the three cycles after it, through which the flag is held set.
+  always_ff @(posedge clk) begin
+    if (!rst_n || reset_tail[2]) begin
       core_reset_seen <= 1'b1;
     end else if (write && !access_deferred && access_addr == ADDR_STATUS && access_wdata[2]) begin
       core_reset_seen <= 1'b0;
