`timescale 1ns / 1ps
// Reset synchronizer for the own runs of the bridge mend, in place of rtl/nrt_reset_sync.sv. In the core
// reset's synchronizer, +reset_late_ps=W makes the first flop keep the asserted reset when the pin rose
// less than W ps before the edge, as a flop that resolves a cycle late. Every other instance is plain.
module nrt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;
  real late_ns;
  real rose_at;
  int value;

  initial begin
    late_ns = 0.0;
    rose_at = -1.0e6;
    if ($sformatf("%m").substr($sformatf("%m").len() - 12, $sformatf("%m").len() - 1) == "u_core_reset") begin
      if ($value$plusargs("reset_late_ps=%d", value)) begin
        late_ns = value / 1000.0;
        $display("reset synchronizer %m: first flop late within %.3f ns of a release", late_ns);
      end
    end
  end

  always @(posedge rst_n_async) begin
    rose_at = $realtime;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_async || $realtime - rose_at >= late_ns) begin
      first <= ~rst_n_async;
    end
    second <= first;
  end

  assign rst_n_sync = scan_mode ? rst_n_async : ~second;

endmodule
