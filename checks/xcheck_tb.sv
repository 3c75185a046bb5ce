// Four-state run from unknown state: no control output may be unknown once a reset has acted
`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CORE_PS = 943;
  localparam int MGMT_PS = 5000;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int MGMT_RESET_CYCLES = 4;
  localparam int ACK_TIMEOUT = 200;

  logic         clk_core = 1'b0;
  logic         clk_mgmt = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic [3:0]   req_valid = '0;
  logic [12:0]  req_index [4] = '{default: '0};
  logic [3:0]   slot;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_miss;
  logic [127:0] rsp_header [4];
  logic         mgmt_req = 1'b0;
  logic         mgmt_write = 1'b0;
  logic [15:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;
  logic [8:0]   scan_out;

  always #(CORE_PS / 2) clk_core = ~clk_core;
  always #(MGMT_PS / 2) clk_mgmt = ~clk_mgmt;

  nrt_top dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pipe0_req_valid  (req_valid[0]),
    .pipe0_req_index  (req_index[0]),
    .pipe0_slot       (slot[0]),
    .pipe0_rsp_valid  (rsp_valid[0]),
    .pipe0_rsp_header (rsp_header[0]),
    .pipe0_rsp_miss   (rsp_miss[0]),
    .pipe1_req_valid  (req_valid[1]),
    .pipe1_req_index  (req_index[1]),
    .pipe1_slot       (slot[1]),
    .pipe1_rsp_valid  (rsp_valid[1]),
    .pipe1_rsp_header (rsp_header[1]),
    .pipe1_rsp_miss   (rsp_miss[1]),
    .pipe2_req_valid  (req_valid[2]),
    .pipe2_req_index  (req_index[2]),
    .pipe2_slot       (slot[2]),
    .pipe2_rsp_valid  (rsp_valid[2]),
    .pipe2_rsp_header (rsp_header[2]),
    .pipe2_rsp_miss   (rsp_miss[2]),
    .pipe3_req_valid  (req_valid[3]),
    .pipe3_req_index  (req_index[3]),
    .pipe3_slot       (slot[3]),
    .pipe3_rsp_valid  (rsp_valid[3]),
    .pipe3_rsp_header (rsp_header[3]),
    .pipe3_rsp_miss   (rsp_miss[3]),
    .clk_mgmt         (clk_mgmt),
    .rst_mgmt_n       (rst_mgmt_n),
    .mgmt_req         (mgmt_req),
    .mgmt_write       (mgmt_write),
    .mgmt_addr        (mgmt_addr),
    .mgmt_wdata       (mgmt_wdata),
    .mgmt_ack         (mgmt_ack),
    .mgmt_rdata       (mgmt_rdata),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // unknown control outputs, sampled away from the edges
  bit core_watch = 1'b0;
  bit mgmt_watch = 1'b0;
  int core_cycles = 0;
  int mgmt_cycles = 0;
  int unknown = 0;
  int responses = 0;
  int acks = 0;

  always @(negedge clk_core) begin
    if (core_watch) begin
      core_cycles++;
      for (int pipe = 0; pipe < 4; pipe++) begin
        if ($isunknown({slot[pipe], rsp_valid[pipe], rsp_miss[pipe], rsp_header[pipe]})) begin
          unknown++;
          if (unknown <= 20) begin
            $display("UNKNOWN at %0t ps: pipe%0d slot %b rsp_valid %b rsp_miss %b header %h", $time, pipe,
                     slot[pipe], rsp_valid[pipe], rsp_miss[pipe], rsp_header[pipe]);
          end
        end
      end
      responses += $countones(rsp_valid);
    end
  end

  always @(negedge clk_mgmt) begin
    if (mgmt_watch) begin
      mgmt_cycles++;
      if ($isunknown(mgmt_ack)) begin
        unknown++;
        if (unknown <= 20) begin
          $display("UNKNOWN at %0t ps: mgmt_ack %b", $time, mgmt_ack);
        end
      end
    end
  end

  // requests in every slot once the tables are clear
  int request_count = 0;
  always @(posedge clk_core) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      req_valid[pipe] <= slot[pipe] === 1'b1;
      if (slot[pipe] === 1'b1) begin
        req_index[pipe] <= 13'(request_count * 1237 + pipe * 2048);
        request_count++;
      end
    end
  end

  // one management access; gives up after a time-out, for an access cut by a reset
  task automatic mgmt_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    int waited = 0;
    @(posedge clk_mgmt);
    mgmt_write <= write;
    mgmt_addr <= addr;
    mgmt_wdata <= data;
    mgmt_req <= 1'b1;
    while (mgmt_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge clk_mgmt);
      waited++;
    end
    acks += mgmt_ack === 1'b1;
    mgmt_req <= 1'b0;
    waited = 0;
    while (mgmt_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge clk_mgmt);
      waited++;
    end
  endtask

  task automatic core_cycles_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic traffic;
    mgmt_access(1'b0, 16'h0000, 32'd0);
    mgmt_access(1'b1, 16'h0010, 32'h1234_5678);
    mgmt_access(1'b1, 16'h0011, 32'h0402_9ABC);
    mgmt_access(1'b1, 16'h0012, 32'h0000_0005);
    mgmt_access(1'b0, 16'h0003, 32'd0);
    mgmt_access(1'b0, 16'h0004, 32'd0);
    core_cycles_wait(100);
  endtask

  // Both resets at their minimum lengths from the unknown start, then traffic
  // and each reset alone in the middle of it.
  initial begin
    fork
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge clk_mgmt);
        mgmt_watch = 1'b1;
        rst_mgmt_n <= 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        while ($time < MGMT_RESET_CYCLES * MGMT_PS) @(posedge clk_core);
        core_watch = 1'b1;
        rst_core_n <= 1'b1;
      end
    join
    core_cycles_wait(300);
    traffic();

    // core reset alone, during traffic and a management access
    fork
      mgmt_access(1'b0, 16'h0003, 32'd0);
      begin
        core_cycles_wait(3);
        rst_core_n <= 1'b0;
        core_cycles_wait(CORE_RESET_CYCLES);
        rst_core_n <= 1'b1;
      end
    join
    core_cycles_wait(300);
    traffic();

    // management reset alone, in the middle of an access
    fork
      mgmt_access(1'b0, 16'h0000, 32'd0);
      begin
        @(posedge clk_mgmt);
        @(posedge clk_mgmt);
        rst_mgmt_n <= 1'b0;
        repeat (MGMT_RESET_CYCLES) @(posedge clk_mgmt);
        rst_mgmt_n <= 1'b1;
      end
    join
    traffic();

    $display("XCHECK %0d core cycles and %0d management cycles watched, %0d responses, %0d acknowledges, %0d unknown",
             core_cycles, mgmt_cycles, responses, acks, unknown);
    if (unknown != 0 || responses == 0 || acks == 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
