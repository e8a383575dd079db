// ============================================================================
// bf_engine_trig.sv : steering phase, cosine and sine
// ============================================================================

module bf_engine_trig (
  input  logic               clk,
  input  logic signed [3:0]  x,
  input  logic        [1:0]  y,
  input  logic        [15:0] u,
  input  logic        [15:0] v,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  logic [15:0] phase_x;
  logic [15:0] phase_y;
  logic [1:0]  quadrant;
  logic [8:0]  index_sine;
  logic [8:0]  index_cosine;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic [15:0] theta_rounded;

  // ---------------------------------------------------------------- phase, 1/65536 turn
  // Both products wrap modulo 2^16, which is the period of the phase.
  always_ff @(posedge clk) begin
    phase_x <= 16'($signed({{12{x[3]}}, x}) * $signed(u));
    phase_y <= 16'({14'd0, y} * v);
  end

  // ---------------------------------------------------------------- table index, 1/1024 turn
  assign theta_rounded = phase_x + phase_y + 16'd32;

  always_ff @(posedge clk) begin
    quadrant     <= theta_rounded[15:14];
    index_sine   <= {1'b0, theta_rounded[13:6]};
    index_cosine <= 9'd256 - {1'b0, theta_rounded[13:6]};
  end

  // ---------------------------------------------------------------- lookup and quadrant
  bf_engine_sine u_sine (
    .index (index_sine),
    .value (table_sine)
  );

  bf_engine_sine u_cosine (
    .index (index_cosine),
    .value (table_cosine)
  );

  // ---------------------------------------------------------------- quadrant
  logic [1:0]  quadrant_q;
  logic [14:0] sine_q;
  logic [14:0] cosine_q;

  always_ff @(posedge clk) begin
    quadrant_q <= quadrant;
    sine_q     <= table_sine;
    cosine_q   <= table_cosine;
  end

  always_ff @(posedge clk) begin
    unique case (quadrant_q)
      2'd0 : begin
        cosine <= $signed({3'b000, cosine_q});
        sine   <= $signed({3'b000, sine_q});
      end
      2'd1 : begin
        cosine <= -$signed({3'b000, sine_q});
        sine   <= $signed({3'b000, cosine_q});
      end
      2'd2 : begin
        cosine <= -$signed({3'b000, cosine_q});
        sine   <= -$signed({3'b000, sine_q});
      end
      default : begin
        cosine <= $signed({3'b000, sine_q});
        sine   <= -$signed({3'b000, cosine_q});
      end
    endcase
  end

endmodule
