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

  logic [15:0] theta;
  logic [1:0]  quadrant;
  logic [8:0]  index_sine;
  logic [8:0]  index_cosine;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic [15:0] theta_rounded;

  // ---------------------------------------------------------------- phase, 1/65536 turn
  // Both products wrap modulo 2^16, which is the period of the phase.
  always_ff @(posedge clk) begin
    theta <= 16'($signed({{12{x[3]}}, x}) * $signed(u)) + 16'({14'd0, y} * v);
  end

  // ---------------------------------------------------------------- table index, 1/1024 turn
  assign theta_rounded = theta + 16'd32;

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

  always_ff @(posedge clk) begin
    unique case (quadrant)
      2'd0 : begin
        cosine <= $signed({3'b000, table_cosine});
        sine   <= $signed({3'b000, table_sine});
      end
      2'd1 : begin
        cosine <= -$signed({3'b000, table_sine});
        sine   <= $signed({3'b000, table_cosine});
      end
      2'd2 : begin
        cosine <= -$signed({3'b000, table_cosine});
        sine   <= -$signed({3'b000, table_sine});
      end
      default : begin
        cosine <= $signed({3'b000, table_sine});
        sine   <= -$signed({3'b000, table_cosine});
      end
    endcase
  end

endmodule
