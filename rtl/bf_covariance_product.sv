// ============================================================================
// bf_covariance_product.sv : two-stage sum or difference of two products
// ============================================================================

module bf_covariance_product (
  input  logic               clk,
  input  logic               subtract,
  input  logic        [15:0] a0,
  input  logic        [15:0] b0,
  input  logic        [15:0] a1,
  input  logic        [15:0] b1,
  output logic signed [32:0] result
);

  // ---------------------------------------------------------------- stage 1
  // Each product is split at bit 8 of its first factor into a signed high
  // and an unsigned low half, so that one stage holds a 16x8 multiply.
  logic signed [23:0] high0;
  logic signed [23:0] low0;
  logic signed [23:0] high1;
  logic signed [23:0] low1;
  logic               subtract_q;

  always_ff @(posedge clk) begin
    high0      <= $signed(a0[15:8]) * $signed(b0);
    low0       <= 24'($signed({1'b0, a0[7:0]}) * $signed(b0));
    high1      <= $signed(a1[15:8]) * $signed(b1);
    low1       <= 24'($signed({1'b0, a1[7:0]}) * $signed(b1));
    subtract_q <= subtract;
  end

  // ---------------------------------------------------------------- stage 2
  logic signed [32:0] part0;
  logic signed [32:0] part1;

  assign part0 = (33'(high0) <<< 8) + 33'(low0);
  assign part1 = (33'(high1) <<< 8) + 33'(low1);

  always_ff @(posedge clk) begin
    result <= subtract_q ? part0 - part1 : part0 + part1;
  end

endmodule
