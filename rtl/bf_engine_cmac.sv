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
  // Every operand is registered twice, one copy for each of its two
  // products, to halve the load on a bit. The copies must not be merged.
  logic                valid_0;
  logic                load_0;
  logic                last_0;
  logic [TAG_BITS-1:0] tag_0;
  logic signed [18:0]  a_re    [2];
  logic signed [18:0]  a_im    [2];
  logic signed [17:0]  b_re    [2];
  logic signed [17:0]  b_im    [2];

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
    for (int copy = 0; copy < 2; copy++) begin
      a_re[copy] <= 19'(in_a_re);
      a_im[copy] <= in_conj ? -19'(in_a_im) : 19'(in_a_im);
      b_re[copy] <= in_b_re;
      b_im[copy] <= in_b_im;
    end
  end

  // ---------------------------------------------------------------- partial products
  // Each multiplier operand b is cut into two unsigned 6-bit slices and a
  // signed upper slice, so that one stage holds only 19 x 6 products.
  logic                valid_1;
  logic                load_1;
  logic                last_1;
  logic [TAG_BITS-1:0] tag_1;
  logic signed [24:0]  rr_part [3];
  logic signed [24:0]  ii_part [3];
  logic signed [24:0]  ri_part [3];
  logic signed [24:0]  ir_part [3];

  function automatic logic signed [24:0] slice_product(input logic signed [18:0] a,
                                                       input logic signed [17:0] b,
                                                       input int                 slice);
    if (slice == 2) begin
      return 25'(a * $signed(b[17:12]));
    end
    return 25'(a * $signed({1'b0, b[6*slice +: 6]}));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    load_1 <= load_0;
    last_1 <= last_0;
    tag_1  <= tag_0;
    for (int slice = 0; slice < 3; slice++) begin
      rr_part[slice] <= slice_product(a_re[0], b_re[0], slice);
      ii_part[slice] <= slice_product(a_im[0], b_im[0], slice);
      ri_part[slice] <= slice_product(a_re[1], b_im[1], slice);
      ir_part[slice] <= slice_product(a_im[1], b_re[1], slice);
    end
  end

  // ---------------------------------------------------------------- real products
  logic                valid_2;
  logic                load_2;
  logic                last_2;
  logic [TAG_BITS-1:0] tag_2;
  logic signed [36:0]  rr;
  logic signed [36:0]  ii;
  logic signed [36:0]  ri;
  logic signed [36:0]  ir;

  function automatic logic signed [36:0] join_slices(input logic signed [24:0] part [3]);
    return (37'(part[2]) <<< 12) + (37'(part[1]) <<< 6) + 37'(part[0]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    load_2 <= load_1;
    last_2 <= last_1;
    tag_2  <= tag_1;
    rr     <= join_slices(rr_part);
    ii     <= join_slices(ii_part);
    ri     <= join_slices(ri_part);
    ir     <= join_slices(ir_part);
  end

  // ---------------------------------------------------------------- complex product
  logic load_3;
  logic last_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    load_3   <= load_2;
    last_3   <= last_2;
    prod_tag <= tag_2;
    prod_re  <= 38'(rr) - 38'(ii);
    prod_im  <= 38'(ri) + 38'(ir);
  end

  // ---------------------------------------------------------------- accumulate and saturate
  // A load clears the sum at the adder input, which keeps the select off the
  // end of the loop. A product alone never saturates.
  function automatic logic signed [39:0] saturate(input logic signed [40:0] value);
    if (value[40] != value[39]) begin
      return {value[40], {39{~value[40]}}};
    end
    return value[39:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= prod_valid & last_3;
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      acc_tag <= prod_tag;
      acc_re  <= saturate(41'(load_3 ? 40'sd0 : acc_re) + 41'(prod_re));
      acc_im  <= saturate(41'(load_3 ? 40'sd0 : acc_im) + 41'(prod_im));
    end
  end

endmodule
