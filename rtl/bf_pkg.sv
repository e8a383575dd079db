// ============================================================================
// bf_pkg.sv : Illampu-BF shared sizes and word kinds
// ============================================================================

package bf_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES          = 3;
  localparam int CELLS_PER_LANE = 16;
  localparam int CELLS          = CELLS_PER_LANE * LANES;
  localparam int ELEMENTS       = 32;
  localparam int SLOTS          = 16;
  localparam int STAMP_BITS     = 20;
  localparam int FIFO_WORDS     = 32;
  localparam int MAX_CLUSTERS   = 4;

  // ---------------------------------------------------------------- plans
  localparam logic PLAN_AIS = 1'b0;
  localparam logic PLAN_VDE = 1'b1;

  // ---------------------------------------------------------------- east link word kinds
  localparam logic [1:0] KIND_SAMPLE     = 2'b00;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'b01;
  localparam logic [1:0] KIND_PLAN       = 2'b10;

  // ---------------------------------------------------------------- command kinds
  localparam logic CMD_WEIGHT = 1'b0;
  localparam logic CMD_DEBUG  = 1'b1;

endpackage
