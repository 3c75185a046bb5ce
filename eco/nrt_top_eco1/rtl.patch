--- a/rtl/nrt_header.sv
+++ b/rtl/nrt_header.sv
@@ -29,7 +29,8 @@
   output logic [127:0]                     response_header,
   output logic                             response_miss,
   output logic                             neighbor_error,
-  output logic                             interface_error
+  output logic                             interface_error,
+  output logic [EGRESS_BITS-1:0]           interface_error_egress
 );
 
   // TPID bits 15, 11, 8, 7, 5 and 3, the only ones set in 0x8100 or 0x88A8
@@ -49,6 +50,7 @@
   logic                   entry_dei;
   logic                   entry_untagged;
   logic                   entry_clk;
+  logic [EGRESS_BITS-1:0] entry_egress;
 
   logic [IF_ROW_BITS-2:0] interface_row;
   logic                   interface_parity_good;
@@ -125,6 +127,13 @@
     .command_read_row (command_read_row)
   );
 
+  // Egress of each lookup, two stages behind the merge, so that it sits beside the lookup's interface
+  // error. The registers load in every cycle, since only the cycle of an error reads them.
+  always_ff @(posedge clk) begin
+    entry_egress <= copy[12:3];
+    interface_error_egress <= entry_egress;
+  end
+
   // stage 9: checks and 802.1Q tag
   assign interface_parity_good = ~^interface_row;
   assign miss = ~interface_used | ~interface_parity_good;
--- a/rtl/nrt_registers.sv
+++ b/rtl/nrt_registers.sv
@@ -25,6 +25,8 @@
   input  logic                   miss_step,
   input  logic                   nb_error_step,
   input  logic                   if_error_step,
+  input  logic [1:0]             if_error_pipe,
+  input  logic [EGRESS_BITS-1:0] if_error_egress,
   input  logic [2:0]             drop_step,
 
   // command engine
@@ -60,6 +62,7 @@
   localparam logic [15:0] ADDR_NB_ERRORS   = 16'h0006;
   localparam logic [15:0] ADDR_IF_ERRORS   = 16'h0007;
   localparam logic [15:0] ADDR_DROPS       = 16'h0008;
+  localparam logic [15:0] ADDR_IF_CAPTURE  = 16'h0009;
   localparam logic [15:0] ADDR_NB_STAGE_LO = 16'h0010;
   localparam logic [15:0] ADDR_NB_STAGE_HI = 16'h0011;
   localparam logic [15:0] ADDR_NB_COMMAND  = 16'h0012;
@@ -73,7 +76,7 @@
   localparam logic [15:0] ADDR_IF_ROW0     = 16'h001C;
   localparam logic [15:0] ADDR_IF_ROW1     = 16'h001D;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4E52_5401;
+  localparam logic [31:0] IDENTIFICATION = 32'h4E52_5402;
   localparam logic [31:0] PARAMETERS = {8'(SHARDS), 8'(LATENCY), 16'(ENTRIES_PER_SHARD)};
 
   logic        write;
@@ -83,6 +86,11 @@
   logic        nb_command_write;
   logic        nb_index_beyond;
   logic        index_error;
+  logic        capture_clear;
+  logic        capture_load;
+  logic        capture_valid;
+  logic [1:0]  capture_pipe;
+  logic [EGRESS_BITS-1:0] capture_egress;
 
   logic [31:0] nb_dmac_low;
   logic [15:0] nb_dmac_high;
@@ -139,6 +147,24 @@
     end
   end
 
+  // Interface error capture. An error in the cycle of a clearing write is the first one after the clear.
+  assign capture_clear = write & (access_addr == ADDR_IF_CAPTURE) & access_wdata[31];
+  assign capture_load = if_error_step & (~capture_valid | capture_clear);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_valid <= 1'b0;
+      capture_pipe <= '0;
+      capture_egress <= '0;
+    end else begin
+      capture_valid <= capture_load | (capture_valid & ~capture_clear);
+      if (capture_load) begin
+        capture_pipe <= if_error_pipe;
+        capture_egress <= if_error_egress;
+      end
+    end
+  end
+
   // Range check. At 2,048 entries every index is in the table, so neither the check nor its sticky error
   // is built and STATUS bit 3 reads 0.
   assign nb_command_write = write & (access_addr == ADDR_NB_COMMAND);
@@ -296,6 +322,7 @@
       ADDR_NB_ERRORS:   read_value = nb_errors;
       ADDR_IF_ERRORS:   read_value = if_errors;
       ADDR_DROPS:       read_value = drops;
+      ADDR_IF_CAPTURE:  read_value = {capture_valid, 13'd0, capture_pipe, 6'd0, capture_egress};
       ADDR_NB_STAGE_LO: read_value = nb_dmac_low;
       ADDR_NB_STAGE_HI: read_value = {3'd0, nb_flags, nb_egress, nb_dmac_high};
       ADDR_NB_COMMAND:  read_value = {11'd0, nb_copy, 2'd0, nb_op, 3'd0, nb_index};
--- a/rtl/nrt_top.sv
+++ b/rtl/nrt_top.sv
@@ -125,6 +125,8 @@
   logic                                    response_miss;
   logic                                    neighbor_error;
   logic                                    interface_error;
+  logic [EGRESS_BITS-1:0]                  interface_error_egress;
+  logic [1:0]                              interface_error_pipe;
 
   // management and commands
   logic                                    access;
@@ -554,7 +556,8 @@
     .response_header   (response_header),
     .response_miss     (response_miss),
     .neighbor_error    (neighbor_error),
-    .interface_error   (interface_error)
+    .interface_error   (interface_error),
+    .interface_error_egress (interface_error_egress)
   );
 
   // management path
@@ -591,6 +594,10 @@
 
   assign miss_step = response_valid & response_miss;
 
+  // An interface error is counted in the cycle in which its pipe's response register loads, while the
+  // slot counter reads the pipe plus 2.
+  assign interface_error_pipe = slot_count - 2'd2;
+
   nrt_registers u_registers (
     .clk             (clk_core),
     .rst_n           (core_rst_n),
@@ -606,6 +613,8 @@
     .miss_step       (miss_step),
     .nb_error_step   (neighbor_error),
     .if_error_step   (interface_error),
+    .if_error_pipe   (interface_error_pipe),
+    .if_error_egress (interface_error_egress),
     .drop_step       (drop_step),
     .busy            (busy),
     .wait_cycles     (wait_cycles),
