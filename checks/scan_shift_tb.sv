// Scan shift through every chain of a level's netlist: each bit must reach scan_out after exactly the traced length
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int PERIOD_PS = 10000;
  localparam int MAX_CHAINS = 9;
  localparam int PATTERN_CYCLES = 256;

  logic                  clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;
  int                    chains;
  int                    length [MAX_CHAINS];
  bit                    invert [MAX_CHAINS];

  always #(PERIOD_PS / 2) clk = ~clk;

  // The top's chain in clk_mgmt shifts on the same clock as the others.
`ifdef SCAN_TOP
  nrt_top dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_mgmt   (clk),
    .rst_mgmt_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in[8:0]),
    .scan_out   (scan_out[8:0])
  );
`else
  nrt_shard dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );
  assign scan_out[MAX_CHAINS-1:2] = '0;
`endif

  // Every bit shifted in, oldest first; before the pattern the chains are flushed with zeros.
  bit history [MAX_CHAINS][$];
  int mismatches = 0;
  int checked = 0;

  initial begin
    automatic int longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "SCAN FAIL: no chain count given");
    end
    for (int chain = 0; chain < chains; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), inverted) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has no length", chain);
      end
      invert[chain] = inverted != 0;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // flush, then a random pattern whose first bit is a one after the zeros
    repeat (longest + 4) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        history[chain].push_back(1'b0);
        scan_in[chain] = 1'b0;
      end
    end
    for (int cycle = 0; cycle < longest + PATTERN_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        automatic int age = history[chain].size();
        automatic bit expected = history[chain][age - length[chain]] ^ invert[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = cycle == 0 ? 1'b1 : 1'($urandom);
        history[chain].push_back(scan_in[chain]);
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      $display("SCAN chain %0d: %0d flops, shifted through%s", chain, length[chain], invert[chain] ? ", inverted" : "");
    end
    if (mismatches != 0) begin
      $error("SCAN FAIL: %0d of %0d bits arrived wrong", mismatches, checked);
    end else begin
      $display("SCAN PASS: %0d bits checked", checked);
    end
    $finish;
  end

endmodule
