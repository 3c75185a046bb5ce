// Reset synchronizer: the pin is sampled by two flops, and scan_mode hands the pin to test directly
module nrt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // The flops hold the asserted reset as 1, so a domain whose flops power up high starts in
  // reset rather than running on its power-up state until the pin has been sampled.
  always_ff @(posedge clk) begin
    first <= ~rst_n_async;
    second <= first;
  end

  assign rst_n_sync = scan_mode ? rst_n_async : ~second;

endmodule
