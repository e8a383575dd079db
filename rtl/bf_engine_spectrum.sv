// ============================================================================
// bf_engine_spectrum.sv : spectrum, gradient and Hessian sums
// ============================================================================

module bf_engine_spectrum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic               in_diagonal,
  input  logic signed [3:0]  in_dc,
  input  logic        [1:0]  in_dr,
  input  logic signed [18:0] in_diagonal_sum,
  input  logic signed [37:0] in_re,
  input  logic signed [37:0] in_im,
  output logic signed [39:0] power,
  output logic signed [39:0] grad_u,
  output logic signed [39:0] grad_v,
  output logic signed [39:0] hess_uu,
  output logic signed [39:0] hess_uv,
  output logic signed [39:0] hess_vv
);

  logic signed [25:0] term_t;
  logic signed [25:0] term_s;
  logic signed [2:0]  dr_signed;

  assign term_t    = 26'(in_re >>> 12);
  assign term_s    = 26'(in_im >>> 12);
  assign dr_signed = $signed({1'b0, in_dr});

  // ---------------------------------------------------------------- first weighting
  // The row offset is 0 to 3, so its product is one add.
  function automatic logic signed [33:0] row_weight(input logic signed [2:0]  row,
                                                    input logic signed [29:0] value);
    return (row[1] ? (34'(value) <<< 1) : 34'sd0) + (row[0] ? 34'(value) : 34'sd0);
  endfunction

  logic               valid_1;
  logic               valid_2;
  logic signed [3:0]  dc_1;
  logic signed [2:0]  dr_1;
  logic signed [29:0] dc_t_1;
  logic signed [29:0] dr_t_1;
  logic signed [29:0] gu_1;
  logic signed [29:0] gv_1;
  logic signed [29:0] power_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= in_valid & ~clear;
      valid_2 <= valid_1 & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    dc_1    <= in_diagonal ? 4'sd0 : in_dc;
    dr_1    <= in_diagonal ? 3'sd0 : dr_signed;
    dc_t_1  <= in_dc * term_t;
    dr_t_1  <= 30'(row_weight(dr_signed, 30'(term_t)));
    gu_1    <= in_diagonal ? 30'sd0 : 30'(in_dc * term_s);
    gv_1    <= in_diagonal ? 30'sd0 : 30'(row_weight(dr_signed, 30'(term_s)));
    power_1 <= in_diagonal ? (30'(in_diagonal_sum) <<< 3) : (30'(term_t) <<< 1);
  end

  // ---------------------------------------------------------------- second weighting
  logic signed [33:0] huu_2;
  logic signed [33:0] huv_2;
  logic signed [33:0] hvv_2;
  logic signed [29:0] gu_2;
  logic signed [29:0] gv_2;
  logic signed [29:0] power_2;

  always_ff @(posedge clk) begin
    huu_2   <= dc_1 * dc_t_1;
    huv_2   <= row_weight(dr_1, dc_t_1);
    hvv_2   <= row_weight(dr_1, dr_t_1);
    gu_2    <= gu_1;
    gv_2    <= gv_1;
    power_2 <= power_1;
  end

  // ---------------------------------------------------------------- sums
  function automatic logic signed [39:0] accumulate(input logic signed [39:0] sum,
                                                    input logic signed [33:0] term);
    logic signed [40:0] total;
    total = 41'(sum) + 41'(term);
    if (total[40] != total[39]) begin
      return {total[40], {39{~total[40]}}};
    end
    return total[39:0];
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      power   <= '0;
      grad_u  <= '0;
      grad_v  <= '0;
      hess_uu <= '0;
      hess_uv <= '0;
      hess_vv <= '0;
    end else if (valid_2) begin
      power   <= accumulate(power, 34'(power_2));
      grad_u  <= accumulate(grad_u, 34'(gu_2));
      grad_v  <= accumulate(grad_v, 34'(gv_2));
      hess_uu <= accumulate(hess_uu, huu_2);
      hess_uv <= accumulate(hess_uv, huv_2);
      hess_vv <= accumulate(hess_vv, hvv_2);
    end
  end

endmodule
