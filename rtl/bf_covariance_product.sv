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

  // Every row and carry-save vector is taken modulo 2^34, which holds the
  // exact sum of the two products, so no sign correction is needed.
  localparam int WIDTH = 34;

  typedef logic [WIDTH-1:0] word_t;

  // ---------------------------------------------------------------- helpers
  function automatic word_t booth_row(input logic [15:0] multiplicand, input logic [2:0] bits,
                                      input logic negate, input int position, output logic negative);
    logic  one;
    logic  two;
    word_t multiple;

    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] ^ negate;
    multiple = one ? WIDTH'($signed(multiplicand)) : (two ? WIDTH'($signed(multiplicand)) << 1 : '0);
    return (negative ? ~multiple : multiple) << (2 * position);
  endfunction

  function automatic void compress(input word_t x, input word_t y, input word_t z,
                                   output word_t total, output word_t carry);
    total = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Radix-4 Booth rows of one product, reduced to a carry-save pair. A
  // negative row is inverted here and completed by a one in the last row.
  function automatic void product_pair(input logic [15:0] multiplicand, input logic [15:0] multiplier,
                                       input logic negate, output word_t total, output word_t carry);
    word_t rows [9];
    word_t level1 [6];
    word_t level2 [4];
    word_t level3 [3];
    logic  negative;
    logic  [16:0] extended;

    extended = {multiplier, 1'b0};
    rows[8]  = '0;
    for (int k = 0; k < 8; k++) begin
      rows[k] = booth_row(multiplicand, extended[2*k +: 3], negate, k, negative);
      rows[8][2*k] = negative;
    end

    compress(rows[0], rows[1], rows[2], level1[0], level1[1]);
    compress(rows[3], rows[4], rows[5], level1[2], level1[3]);
    compress(rows[6], rows[7], rows[8], level1[4], level1[5]);
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    level3[2] = level2[3];
    compress(level3[0], level3[1], level3[2], total, carry);
  endfunction

  // ---------------------------------------------------------------- stage 1
  word_t total0_next;
  word_t carry0_next;
  word_t total1_next;
  word_t carry1_next;
  word_t total0;
  word_t carry0;
  word_t total1;
  word_t carry1;

  always_comb begin
    product_pair(a0, b0, 1'b0, total0_next, carry0_next);
    product_pair(a1, b1, subtract, total1_next, carry1_next);
  end

  always_ff @(posedge clk) begin
    total0 <= total0_next;
    carry0 <= carry0_next;
    total1 <= total1_next;
    carry1 <= carry1_next;
  end

  // ---------------------------------------------------------------- stage 2
  word_t merge_total;
  word_t merge_carry;
  word_t final_total;
  word_t final_carry;

  always_comb begin
    compress(total0, carry0, total1, merge_total, merge_carry);
    compress(merge_total, merge_carry, carry1, final_total, final_carry);
  end

  always_ff @(posedge clk) begin
    result <= $signed(33'(final_total + final_carry));
  end

endmodule
