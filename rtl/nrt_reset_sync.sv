// Reset synchronizer: the pin is sampled by two flops, and scan_mode hands the pin to test directly
module nrt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;
  logic second_n;
  logic functional_mode;

  // The flops hold the asserted reset as 1, so a domain whose flops power up high starts in
  // reset rather than running on its power-up state until the pin has been sampled.
  always_ff @(posedge clk) begin
    first <= ~rst_n_async;
    second <= first;
  end

  // The bypass is an AND-OR cell of the kit, written out so that synthesis adds no consensus
  // term (pin or second) through which the raw pin would reach the registers in functional mode.
  assign second_n = ~second;
  assign functional_mode = ~scan_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_async),
    .B1 (functional_mode),
    .B2 (second_n),
    .Y  (rst_n_sync)
  );

endmodule
