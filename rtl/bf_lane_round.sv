// ============================================================================
// bf_lane_round.sv : beam rounding, shift and 16-bit saturation
// ============================================================================

module bf_lane_round (
  input  logic signed [39:0] value,
  input  logic        [4:0]  shift,
  output logic        [15:0] result
);

  logic signed [40:0] bias;
  logic signed [40:0] biased;
  logic signed [40:0] shifted;

  assign bias    = (shift == 5'd0) ? 41'sd0 : 41'sd1 <<< (shift - 5'd1);
  assign biased  = 41'(value) + bias;
  assign shifted = biased >>> shift;

  always_comb begin
    if (shifted > 41'sd32767) begin
      result = 16'h7fff;
    end else if (shifted < -41'sd32768) begin
      result = 16'h8000;
    end else begin
      result = shifted[15:0];
    end
  end

endmodule
