// ============================================================================
// bf_clock_mux.sv : glitch-free two-leg clock multiplexer
// ============================================================================

module bf_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic select_b,
  output logic clk_out,
  output logic a_on,
  output logic b_on
);

  logic rst_a_n;
  logic rst_b_n;
  logic request_a;
  logic request_b;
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

  // ---------------------------------------------------------------- leg enables
  // Each leg opens only after the other leg's enable is seen low in its
  // own clock, so the old clock stops before the new one starts.
  assign request_a = ~select_b & ~b_on;
  assign request_b = select_b & ~a_on;

  bf_sync u_enable_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (request_a),
    .q     (a_on)
  );

  bf_sync u_enable_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (request_b),
    .q     (b_on)
  );

  // ---------------------------------------------------------------- gates
  // The gate latches its enable while its clock is low, so each leg
  // starts and stops on a whole low phase.
  bf_clock_gate u_gate_a (
    .clk     (clk_a),
    .enable  (a_on),
    .test_en (1'b0),
    .gclk    (gated_a)
  );

  bf_clock_gate u_gate_b (
    .clk     (clk_b),
    .enable  (b_on),
    .test_en (1'b0),
    .gclk    (gated_b)
  );

  sky130_fd_sc_hd__or2_4 u_merge (
    .A (gated_a),
    .B (gated_b),
    .X (clk_out)
  );

endmodule
