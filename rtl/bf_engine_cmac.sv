// ============================================================================
// bf_engine_cmac.sv : complex multiply and 40-bit accumulate
// ============================================================================

module bf_engine_cmac #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_load,
  input  logic                in_last,
  input  logic                in_conj,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic signed [17:0]  in_a_re,
  input  logic signed [17:0]  in_a_im,
  input  logic signed [17:0]  in_b_re,
  input  logic signed [17:0]  in_b_im,
  output logic                prod_valid,
  output logic [TAG_BITS-1:0] prod_tag,
  output logic signed [37:0]  prod_re,
  output logic signed [37:0]  prod_im,
  output logic                acc_done,
  output logic [TAG_BITS-1:0] acc_tag,
  output logic signed [39:0]  acc_re,
  output logic signed [39:0]  acc_im
);

  // ---------------------------------------------------------------- operand registers
  logic                valid_0;
  logic                load_0;
  logic                last_0;
  logic [TAG_BITS-1:0] tag_0;
  logic signed [18:0]  a_re;
  logic signed [18:0]  a_im;
  logic signed [17:0]  b_re;
  logic signed [17:0]  b_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_0 <= in_load;
    last_0 <= in_last;
    tag_0  <= in_tag;
    a_re   <= 19'(in_a_re);
    a_im   <= in_conj ? -19'(in_a_im) : 19'(in_a_im);
    b_re   <= in_b_re;
    b_im   <= in_b_im;
  end

  // ---------------------------------------------------------------- partial products
  // Each multiplier operand b is split into a signed upper and an unsigned
  // lower 9-bit half, so that a 19 x 18 product spans two pipeline stages.
  logic                valid_1;
  logic                load_1;
  logic                last_1;
  logic [TAG_BITS-1:0] tag_1;
  logic signed [27:0]  rr_high;
  logic signed [28:0]  rr_low;
  logic signed [27:0]  ii_high;
  logic signed [28:0]  ii_low;
  logic signed [27:0]  ri_high;
  logic signed [28:0]  ri_low;
  logic signed [27:0]  ir_high;
  logic signed [28:0]  ir_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    load_1  <= load_0;
    last_1  <= last_0;
    tag_1   <= tag_0;
    rr_high <= a_re * $signed(b_re[17:9]);
    rr_low  <= a_re * $signed({1'b0, b_re[8:0]});
    ii_high <= a_im * $signed(b_im[17:9]);
    ii_low  <= a_im * $signed({1'b0, b_im[8:0]});
    ri_high <= a_re * $signed(b_im[17:9]);
    ri_low  <= a_re * $signed({1'b0, b_im[8:0]});
    ir_high <= a_im * $signed(b_re[17:9]);
    ir_low  <= a_im * $signed({1'b0, b_re[8:0]});
  end

  // ---------------------------------------------------------------- complex product
  logic load_2;
  logic last_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    load_2   <= load_1;
    last_2   <= last_1;
    prod_tag <= tag_1;
    prod_re  <= (38'(rr_high) <<< 9) + 38'(rr_low) - (38'(ii_high) <<< 9) - 38'(ii_low);
    prod_im  <= (38'(ri_high) <<< 9) + 38'(ri_low) + (38'(ir_high) <<< 9) + 38'(ir_low);
  end

  // ---------------------------------------------------------------- accumulate and saturate
  function automatic logic signed [39:0] saturate(input logic signed [40:0] value);
    if (value > 41'sh7f_ffff_ffff) begin
      return 40'sh7f_ffff_ffff;
    end else if (value < -41'sh80_0000_0000) begin
      return -40'sh80_0000_0000;
    end
    return value[39:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= prod_valid & last_2;
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      acc_tag <= prod_tag;
      if (load_2) begin
        acc_re <= 40'(prod_re);
        acc_im <= 40'(prod_im);
      end else begin
        acc_re <= saturate(41'(acc_re) + 41'(prod_re));
        acc_im <= saturate(41'(acc_im) + 41'(prod_im));
      end
    end
  end

endmodule
