// ============================================================================
// bf_covariance_saturate.sv : 32-bit saturating accumulate of one part
// ============================================================================

module bf_covariance_saturate (
  input  logic        [31:0] stored,
  input  logic signed [32:0] product,
  output logic        [31:0] total
);

  logic signed [33:0] sum;

  assign sum = 34'($signed(stored)) + 34'(product);

  always_comb begin
    if (sum > 34'sd2147483647) begin
      total = 32'h7fff_ffff;
    end else if (sum < -34'sd2147483648) begin
      total = 32'h8000_0000;
    end else begin
      total = sum[31:0];
    end
  end

endmodule
