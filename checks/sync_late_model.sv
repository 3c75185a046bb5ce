`timescale 1ns / 1ps
// Two-flop synchronizer for the own runs of the bridge mend, in place of rtl/nrt_sync.sv. In the bridge's
// request synchronizer, +request_lag_ps=L delays the request level by L ps on its way from the bridge's
// register, and +request_late_ps=W makes the first flop keep its old value when its input changed less
// than W ps before the edge, as a flop that resolves a cycle late. Every other instance is plain.
module nrt_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;
  logic lagged;
  real lag_ns;
  real late_ns;
  real changed_at;
  int value;

  initial begin
    lag_ns = 0.0;
    late_ns = 0.0;
    changed_at = -1.0e6;
    if ($sformatf("%m").substr($sformatf("%m").len() - 23, $sformatf("%m").len() - 1) == "u_bridge.u_request_sync") begin
      if ($value$plusargs("request_lag_ps=%d", value)) begin
        lag_ns = value / 1000.0;
      end
      if ($value$plusargs("request_late_ps=%d", value)) begin
        late_ns = value / 1000.0;
      end
      if (lag_ns > 0.0 || late_ns > 0.0) begin
        $display("request synchronizer %m: level %.3f ns late, first flop late within %.3f ns", lag_ns, late_ns);
      end
    end
  end

  always @(d) begin
    if (lag_ns > 0.0) begin
      lagged <= #(lag_ns) d;
    end else begin
      lagged = d;
    end
  end

  always @(lagged) begin
    changed_at = $realtime;
  end

  always_ff @(posedge clk) begin
    if ($realtime - changed_at >= late_ns) begin
      first <= lagged;
    end
    q <= first;
  end

endmodule
