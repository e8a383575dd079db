// ============================================================================
// bf_lane_product.sv : pipelined carry-save sum of two products
// ============================================================================

module bf_lane_product #(
  parameter bit SUBTRACT = 0
) (
  input  logic               clk,
  input  logic        [15:0] a0,
  input  logic        [15:0] b0,
  input  logic        [15:0] a1,
  input  logic        [15:0] b1,
  output logic        [39:0] sum_total,
  output logic        [39:0] sum_carry
);

  // Every row and carry-save vector is taken modulo 2^40, the width of the
  // accumulator, so no sign correction is needed and the accumulator adds
  // the pair as it stands.
  localparam int WIDTH = 40;

  typedef logic [WIDTH-1:0] word_t;

  // ---------------------------------------------------------------- helpers
  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  typedef digit_t [7:0] digits_t;

  function automatic digits_t booth_digits(input logic [15:0] multiplier, input logic negate);
    logic [16:0] extended;
    logic [2:0]  bits;
    digits_t     digits;

    extended = {multiplier, 1'b0};
    for (int k = 0; k < 8; k++) begin
      bits               = extended[2*k +: 3];
      digits[k].one      = bits[1] ^ bits[0];
      digits[k].two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      digits[k].negative = bits[2] ^ negate;
    end
    return digits;
  endfunction

  function automatic word_t booth_row(input logic [15:0] multiplicand, input digit_t digit, input int position);
    word_t multiple;

    multiple = digit.one ? WIDTH'($signed(multiplicand)) : (digit.two ? WIDTH'($signed(multiplicand)) << 1 : '0);
    return (digit.negative ? ~multiple : multiple) << (2 * position);
  endfunction

  function automatic void compress(input word_t x, input word_t y, input word_t z,
                                   output word_t total, output word_t carry);
    total = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Radix-4 Booth rows of one product, reduced to a carry-save pair. A
  // negative row is inverted here and completed by a one in the last row.
  function automatic void product_pair(input logic [15:0] multiplicand, input digits_t digits,
                                       output word_t total, output word_t carry);
    word_t rows [9];
    word_t level1 [6];
    word_t level2 [4];
    word_t level3 [3];

    rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      rows[k]      = booth_row(multiplicand, digits[k], k);
      rows[8][2*k] = digits[k].negative;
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

  // ---------------------------------------------------------------- recode
  // The weight is recoded as it leaves the memory's capture register and
  // held beside the multiplier with the sample, so stage 1 starts from
  // local flops.
  digits_t     digits0;
  digits_t     digits1;
  logic [15:0] multiplicand0;
  logic [15:0] multiplicand1;

  always_ff @(posedge clk) begin
    digits0       <= booth_digits(a0, 1'b0);
    digits1       <= booth_digits(a1, SUBTRACT);
    multiplicand0 <= b0;
    multiplicand1 <= b1;
  end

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
    product_pair(multiplicand0, digits0, total0_next, carry0_next);
    product_pair(multiplicand1, digits1, total1_next, carry1_next);
  end

  always_ff @(posedge clk) begin
    total0 <= total0_next;
    carry0 <= carry0_next;
    total1 <= total1_next;
    carry1 <= carry1_next;
  end

  // ---------------------------------------------------------------- merge
  // The two pairs are merged without a register, ahead of the accumulator
  // adder, which wins back the cycle of the recode register.
  always_comb begin
    word_t merge_total;
    word_t merge_carry;

    compress(total0, carry0, total1, merge_total, merge_carry);
    compress(merge_total, merge_carry, carry1, sum_total, sum_carry);
  end

endmodule
