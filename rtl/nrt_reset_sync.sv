// Reset synchronizer: the pin is sampled by two flops, and scan_mode hands the pin to test directly
module nrt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_n_async;
    second <= first;
  end

  assign rst_n_sync = scan_mode ? rst_n_async : second;

endmodule
