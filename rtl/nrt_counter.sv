// Saturating 32-bit event counter
module nrt_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(step);

  // a carry out saturates every bit
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= sum[31:0] | {32{sum[32]}};
    end
  end

endmodule
