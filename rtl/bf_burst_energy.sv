// ============================================================================
// bf_burst_energy.sv : two-stage coarse energy of a beam sample
// ============================================================================

module bf_burst_energy (
  input  logic        clk,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic [9:0]  energy
);

  // ---------------------------------------------------------------- byte products
  // Each square is split into 8 x 8 products, (256 h + l)^2 = 65536 h^2 +
  // 512 h l + l^2, with h signed and l unsigned, so that the first stage
  // holds only small multipliers and the second one a single sum.
  logic signed [14:0] high_i;
  logic signed [14:0] high_q;
  logic        [15:0] low_i;
  logic        [15:0] low_q;
  logic signed [16:0] wide_high_i;
  logic signed [16:0] wide_high_q;
  logic signed [16:0] wide_low_i;
  logic signed [16:0] wide_low_q;
  logic        [14:0] high_product_i;
  logic        [14:0] high_product_q;
  logic signed [16:0] cross_product_i;
  logic signed [16:0] cross_product_q;
  logic        [15:0] low_product_i;
  logic        [15:0] low_product_q;

  assign high_i          = 15'(signed'(sample_i[15:8]));
  assign high_q          = 15'(signed'(sample_q[15:8]));
  assign low_i           = 16'(sample_i[7:0]);
  assign low_q           = 16'(sample_q[7:0]);
  assign wide_high_i     = 17'(signed'(sample_i[15:8]));
  assign wide_high_q     = 17'(signed'(sample_q[15:8]));
  assign wide_low_i      = 17'(sample_i[7:0]);
  assign wide_low_q      = 17'(sample_q[7:0]);
  assign high_product_i  = high_i * high_i;
  assign high_product_q  = high_q * high_q;
  assign cross_product_i = wide_high_i * wide_low_i;
  assign cross_product_q = wide_high_q * wide_low_q;
  assign low_product_i   = low_i * low_i;
  assign low_product_q   = low_q * low_q;

  logic        [14:0] high_square_i;
  logic        [14:0] high_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;
  logic        [15:0] low_square_i;
  logic        [15:0] low_square_q;

  always_ff @(posedge clk) begin
    high_square_i <= high_product_i;
    high_square_q <= high_product_q;
    cross_i       <= cross_product_i;
    cross_q       <= cross_product_q;
    low_square_i  <= low_product_i;
    low_square_q  <= low_product_q;
  end

  // ---------------------------------------------------------------- sum and saturation
  // The partial sums may wrap, but the total lies in 0 to 2^31, so 32 bits
  // hold it exactly. Only I = Q = -32768 reaches 2^31, where the energy
  // saturates to 65535.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] power;
  // verilator lint_on UNUSEDSIGNAL

  assign power = {1'b0, high_square_i, 16'd0}
               + {1'b0, high_square_q, 16'd0}
               + 32'({{6{cross_i[16]}}, cross_i, 9'd0})
               + 32'({{6{cross_q[16]}}, cross_q, 9'd0})
               + {16'd0, low_square_i}
               + {16'd0, low_square_q};

  always_ff @(posedge clk) begin
    energy <= power[30:21] | {10{power[31]}};
  end

endmodule
