--- a/rtl/nrt_registers.sv
+++ b/rtl/nrt_registers.sv
@@ -76,7 +76,7 @@
   localparam logic [15:0] ADDR_IF_ROW0     = 16'h001C;
   localparam logic [15:0] ADDR_IF_ROW1     = 16'h001D;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4E52_5402;
+  localparam logic [31:0] IDENTIFICATION = 32'h4E52_5403;
   localparam logic [31:0] PARAMETERS = {8'(SHARDS), 8'(LATENCY), 16'(ENTRIES_PER_SHARD)};
 
   logic        write;
@@ -89,6 +89,7 @@
   logic        capture_clear;
   logic        capture_load;
   logic        capture_valid;
+  logic        capture_overrun;
   logic [1:0]  capture_pipe;
   logic [EGRESS_BITS-1:0] capture_egress;
 
@@ -147,17 +148,20 @@
     end
   end
 
-  // Interface error capture. An error in the cycle of a clearing write is the first one after the clear.
+  // Interface error capture. An error in the cycle of a clearing write is the first one after the clear, so it
+  // is captured and sets no overrun.
   assign capture_clear = write & (access_addr == ADDR_IF_CAPTURE) & access_wdata[31];
   assign capture_load = if_error_step & (~capture_valid | capture_clear);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       capture_valid <= 1'b0;
+      capture_overrun <= 1'b0;
       capture_pipe <= '0;
       capture_egress <= '0;
     end else begin
       capture_valid <= capture_load | (capture_valid & ~capture_clear);
+      capture_overrun <= (capture_overrun | (if_error_step & capture_valid)) & ~capture_clear;
       if (capture_load) begin
         capture_pipe <= if_error_pipe;
         capture_egress <= if_error_egress;
@@ -322,7 +326,7 @@
       ADDR_NB_ERRORS:   read_value = nb_errors;
       ADDR_IF_ERRORS:   read_value = if_errors;
       ADDR_DROPS:       read_value = drops;
-      ADDR_IF_CAPTURE:  read_value = {capture_valid, 13'd0, capture_pipe, 6'd0, capture_egress};
+      ADDR_IF_CAPTURE:  read_value = {capture_valid, capture_overrun, 12'd0, capture_pipe, 6'd0, capture_egress};
       ADDR_NB_STAGE_LO: read_value = nb_dmac_low;
       ADDR_NB_STAGE_HI: read_value = {3'd0, nb_flags, nb_egress, nb_dmac_high};
       ADDR_NB_COMMAND:  read_value = {11'd0, nb_copy, 2'd0, nb_op, 3'd0, nb_index};
