// ============================================================================
// bf_clock_mux.sv : glitch-free plan clock multiplexer with scan clock
// ============================================================================

module bf_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic select_b,
  output logic clk_out,
  output logic a_on,
  output logic b_on
);

  logic rst_a_n;
  logic rst_b_n;
  logic select_in_a;
  logic select_in_b;
  logic b_on_in_a;
  logic a_on_in_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;

  // ---------------------------------------------------------------- leg resets
  bf_reset_sync u_reset_a (
    .clk       (clk_a),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_a_n)
  );

  bf_reset_sync u_reset_b (
    .clk       (clk_b),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_b_n)
  );

  // ---------------------------------------------------------------- synchronizers
  bf_sync u_select_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (select_b),
    .q     (select_in_a)
  );

  bf_sync u_other_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (b_on),
    .q     (b_on_in_a)
  );

  bf_sync u_select_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (select_b),
    .q     (select_in_b)
  );

  bf_sync u_other_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (a_on),
    .q     (a_on_in_b)
  );

  // ---------------------------------------------------------------- leg enables
  // Each leg opens only after the other leg's enable is seen low in its
  // own clock, so the old clock stops before the new one starts.
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      a_on <= 1'b0;
    end else begin
      a_on <= ~select_in_a & ~b_on_in_a;
    end
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      b_on <= 1'b0;
    end else begin
      b_on <= select_in_b & ~a_on_in_b;
    end
  end

  // ---------------------------------------------------------------- gates
  // The gate latches its enable while its clock is low, so each leg
  // starts and stops on a whole low phase. Scan mode holds both legs off
  // through the enables, which are timed as data, so that scan_clk alone
  // reaches the merge.
  assign enable_a = a_on & ~scan_mode;
  assign enable_b = b_on & ~scan_mode;

  bf_clock_gate u_gate_a (
    .clk     (clk_a),
    .enable  (enable_a),
    .test_en (1'b0),
    .gclk    (gated_a)
  );

  bf_clock_gate u_gate_b (
    .clk     (clk_b),
    .enable  (enable_b),
    .test_en (1'b0),
    .gclk    (gated_b)
  );

  // ---------------------------------------------------------------- merge
  // One AND-OR cell merges both legs and the scan clock, so the core clock
  // passes a single stage here. scan_mode is static, and its AND term
  // blocks scan_clk in the functional modes.
  sky130_fd_sc_hd__a211o_4 u_merge (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (gated_a),
    .C1 (gated_b),
    .X  (clk_out)
  );

endmodule
