// ============================================================================
// bf_engine_divider.sv : unsigned restoring divider, 18-bit quotient
// ============================================================================

module bf_engine_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [55:0] dividend,
  input  logic [39:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [17:0] quotient,
  output logic        overflow
);

  logic [57:0] remainder;
  logic [57:0] denominator;
  logic [18:0] bits;
  logic [4:0]  step;
  logic        fits;

  assign fits     = remainder >= denominator;
  assign overflow = bits[18];
  assign quotient = bits[18] ? 18'h3ffff : bits[17:0];

  // A quotient bit 18 means the result does not fit; a zero divisor
  // always lands there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 5'd18;
      end else if (busy) begin
        step <= step - 5'd1;
        if (step == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder   <= 58'(dividend);
      denominator <= {divisor, 18'd0};
      bits        <= '0;
    end else if (busy) begin
      bits        <= {bits[17:0], fits};
      remainder   <= fits ? remainder - denominator : remainder;
      denominator <= denominator >> 1;
    end
  end

endmodule
