// ============================================================================
// bf_clkrst.sv : core and APB clocks and resets
// ============================================================================

module bf_clkrst (
  input  logic clk_ais,
  input  logic clk_vde,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic select_vde,
  output logic clk_core,
  output logic clk_apb,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic ais_on,
  output logic vde_on
);

  // ---------------------------------------------------------------- core clock
  bf_clock_mux u_plan_mux (
    .clk_a     (clk_ais),
    .clk_b     (clk_vde),
    .clk_scan  (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .select_b  (select_vde),
    .clk_out   (clk_core),
    .a_on      (ais_on),
    .b_on      (vde_on)
  );

  // ---------------------------------------------------------------- APB clock
  bf_scan_mux u_apb_scan_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_apb)
  );

  // ---------------------------------------------------------------- resets
  bf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  bf_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

endmodule
