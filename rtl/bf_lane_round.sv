// ============================================================================
// bf_lane_round.sv : beam shift and 16-bit saturation
// ============================================================================

module bf_lane_round (
  input  logic signed [39:0] value,
  input  logic        [4:0]  shift,
  output logic        [15:0] result
);

  // The rounding bias is added by the accumulator at the first element.
  logic signed [39:0] shifted;

  assign shifted = value >>> shift;

  always_comb begin
    if (shifted > 40'sd32767) begin
      result = 16'h7fff;
    end else if (shifted < -40'sd32768) begin
      result = 16'h8000;
    end else begin
      result = shifted[15:0];
    end
  end

endmodule
