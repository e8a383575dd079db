// ============================================================================
// bf_covariance_saturate.sv : 32-bit saturation of an accumulated sum
// ============================================================================

module bf_covariance_saturate (
  input  logic signed [33:0] sum,
  output logic        [31:0] total
);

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
