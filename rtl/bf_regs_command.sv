// ============================================================================
// bf_regs_command.sv : weight write and debug read command channel
// ============================================================================

module bf_regs_command
  import bf_pkg::*;
(
  // APB domain
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        core_down,
  input  logic        start,
  input  logic        start_kind,
  input  logic [12:0] start_addr,
  input  logic [31:0] start_data,
  output logic        active,
  output logic        finish,
  output logic        fail,
  output logic [31:0] debug_re,
  output logic [31:0] debug_im,
  output logic        debug_valid,

  // core domain
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        apb_down,
  output logic        cmd_valid,
  output logic        cmd_kind,
  output logic [12:0] cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata_re,
  input  logic [31:0] cmd_rdata_im
);

  logic        request;
  logic        held_kind;
  logic [12:0] held_addr;
  logic [31:0] held_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        acknowledge_stable;
  logic        request_sync;
  logic        request_stable;
  logic        seen;
  logic        accept;
  logic        busy;
  logic [31:0] hold_re;
  logic [31:0] hold_im;

  // ---------------------------------------------------------------- APB side
  assign finish = active & (core_down | (acknowledge_stable == request));
  assign fail   = active & core_down;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (core_down) begin
      request <= 1'b0;
    end else if (start) begin
      request <= ~request;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (start) begin
      held_kind <= start_kind;
      held_addr <= start_addr;
      held_data <= start_data;
    end
  end

  bf_sync u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // One stage more than the core state synchronizer, so a core reset is
  // seen as a failure before its cleared acknowledge looks like a finish.
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge_stable <= 1'b0;
    end else begin
      acknowledge_stable <= acknowledge_sync;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      debug_re <= '0;
      debug_im <= '0;
    end else if (finish & ~core_down & (held_kind == CMD_DEBUG)) begin
      debug_re <= hold_re;
      debug_im <= hold_im;
    end
  end

  // Debug data read as 0 from a core reset until the next debug read.
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      debug_valid <= 1'b0;
    end else if (core_down) begin
      debug_valid <= 1'b0;
    end else if (finish & (held_kind == CMD_DEBUG)) begin
      debug_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- core side
  bf_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_stable <= 1'b0;
    end else begin
      request_stable <= request_sync;
    end
  end

  // A command already with the engine is finished even across an APB
  // reset, so a new request waits for its cmd_done.
  assign accept = ~apb_down & ~busy & (request_stable != seen);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen <= 1'b0;
    end else if (apb_down) begin
      seen <= 1'b0;
    end else if (accept) begin
      seen <= request_stable;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (cmd_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (apb_down) begin
      acknowledge <= 1'b0;
    end else if (busy & cmd_done) begin
      acknowledge <= seen;
    end
  end

  // engine command
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= accept;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_kind <= CMD_WEIGHT;
      cmd_addr <= '0;
      cmd_data <= '0;
    end else if (accept) begin
      cmd_kind <= held_kind;
      cmd_addr <= held_addr;
      cmd_data <= held_data;
    end
  end

  // debug read data
  always_ff @(posedge clk_core) begin
    if (busy & cmd_done & (cmd_kind == CMD_DEBUG)) begin
      hold_re <= cmd_rdata_re;
      hold_im <= cmd_rdata_im;
    end
  end

endmodule
