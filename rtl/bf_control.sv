// ============================================================================
// bf_control.sv : link control, memory clears and plan changes
// ============================================================================

module bf_control
  import bf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_valid,
  input  logic       cfg_plan,
  input  logic       ais_on,
  input  logic       vde_on,
  input  logic       chn_plan_ack,
  input  logic       dmd_plan_ack,
  input  logic       egress_idle,
  input  logic       weights_cleared,
  input  logic       banks_cleared,
  input  logic       states_cleared,
  input  logic       plan_word_sent,
  output logic       select_vde,
  output logic       chn_plan,
  output logic       dmd_plan,
  output logic       plan,
  output logic       links_open,
  output logic       flush,
  output logic       clear_start,
  output logic       clear_weights,
  output logic       plan_word_request,
  output logic       switching,
  output logic [7:0] switch_count
);

  // Links reopen this many cycles after the new clock is seen.
  localparam int          REOPEN_CYCLES = 640;
  localparam int          COUNT_BITS    = $clog2(REOPEN_CYCLES);
  // Clear status is first looked at this many cycles after clear_start.
  localparam int          CLEAR_SETTLE  = 2;

  typedef enum logic [3:0] {
    WAIT_CONFIG,
    RESET_CLEAR,
    OPEN,
    DRAIN,
    PLAN_REQUEST,
    CLOCK_SWITCH,
    FLUSH,
    CLEAR,
    PLAN_WORD,
    REOPEN
  } state_t;

  state_t                state;
  logic                  target;
  logic [COUNT_BITS-1:0] count;
  logic                  count_done;
  logic                  settle_done;
  logic                  plan_word_pending;
  logic                  ais_seen;
  logic                  vde_seen;
  logic                  chn_ack_seen;
  logic                  dmd_ack_seen;
  logic                  all_cleared;
  logic                  partners_on_plan;
  logic                  partners_on_target;
  logic                  target_clock_on;
  logic                  change_wanted;
  logic                  clears_done;
  logic                  begin_change;
  logic                  reopen;

  // ---------------------------------------------------------------- synchronizers
  bf_sync u_ais_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ais_on),
    .q     (ais_seen)
  );

  bf_sync u_vde_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vde_on),
    .q     (vde_seen)
  );

  bf_sync u_chn_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (chn_plan_ack),
    .q     (chn_ack_seen)
  );

  bf_sync u_dmd_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dmd_plan_ack),
    .q     (dmd_ack_seen)
  );

  // ---------------------------------------------------------------- conditions
  assign all_cleared        = weights_cleared & banks_cleared & states_cleared;
  assign partners_on_plan   = (chn_ack_seen == plan) & (dmd_ack_seen == plan);
  assign partners_on_target = (chn_ack_seen == target) & (dmd_ack_seen == target);
  assign target_clock_on    = (target == PLAN_VDE) ? (vde_seen & ~ais_seen) : (ais_seen & ~vde_seen);
  assign change_wanted      = cfg_valid & (cfg_plan != plan);
  assign count_done         = (count == COUNT_BITS'(REOPEN_CYCLES - 1));
  assign settle_done        = (count >= COUNT_BITS'(CLEAR_SETTLE));
  assign clears_done        = (state == RESET_CLEAR) & settle_done & all_cleared & partners_on_plan;
  assign begin_change       = ((state == OPEN) | clears_done) & change_wanted;
  assign reopen             = (state == REOPEN) & count_done & all_cleared & ~plan_word_pending;

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_CONFIG;
    end else begin
      case (state)
        WAIT_CONFIG: begin
          if (cfg_valid) begin
            state <= RESET_CLEAR;
          end
        end
        RESET_CLEAR: begin
          if (clears_done) begin
            state <= change_wanted ? DRAIN : OPEN;
          end
        end
        OPEN: begin
          if (change_wanted) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (settle_done & egress_idle) begin
            state <= PLAN_REQUEST;
          end
        end
        PLAN_REQUEST: begin
          if (partners_on_target) begin
            state <= CLOCK_SWITCH;
          end
        end
        CLOCK_SWITCH: begin
          if (target_clock_on) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= CLEAR;
        end
        CLEAR: begin
          state <= PLAN_WORD;
        end
        PLAN_WORD: begin
          state <= REOPEN;
        end
        REOPEN: begin
          if (reopen) begin
            state <= OPEN;
          end
        end
        default: begin
          state <= WAIT_CONFIG;
        end
      endcase
    end
  end

  // The count restarts on entry to each waiting state: it times the clear
  // settle and the drain after reset, and the reopen delay from the cycle
  // in which the new clock is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if ((state == WAIT_CONFIG) | (state == OPEN) | (state == CLOCK_SWITCH)) begin
      count <= '0;
    end else if (clears_done) begin
      count <= '0;
    end else if (~count_done) begin
      count <= count + 1'b1;
    end
  end

  // ---------------------------------------------------------------- plan and clock select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= PLAN_AIS;
    end else if (begin_change) begin
      target <= cfg_plan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chn_plan <= PLAN_AIS;
      dmd_plan <= PLAN_AIS;
    end else if ((state == DRAIN) & settle_done & egress_idle) begin
      chn_plan <= target;
      dmd_plan <= target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_vde <= 1'b0;
    end else if ((state == PLAN_REQUEST) & partners_on_target) begin
      select_vde <= (target == PLAN_VDE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan <= PLAN_AIS;
    end else if ((state == CLOCK_SWITCH) & target_clock_on) begin
      plan <= target;
    end
  end

  // ---------------------------------------------------------------- pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush             <= 1'b0;
      clear_start       <= 1'b0;
      clear_weights     <= 1'b0;
      plan_word_request <= 1'b0;
    end else begin
      flush             <= (state == CLOCK_SWITCH) & target_clock_on;
      clear_start       <= ((state == WAIT_CONFIG) & cfg_valid) | (state == FLUSH);
      clear_weights     <= (state == WAIT_CONFIG) & cfg_valid;
      plan_word_request <= (state == CLEAR);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_word_pending <= 1'b0;
    end else if (state == CLEAR) begin
      plan_word_pending <= 1'b1;
    end else if (plan_word_sent) begin
      plan_word_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- links and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      links_open <= 1'b0;
    end else if (begin_change) begin
      links_open <= 1'b0;
    end else if (clears_done | reopen) begin
      links_open <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switching <= 1'b0;
    end else if (begin_change) begin
      switching <= 1'b1;
    end else if (reopen) begin
      switching <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_count <= 8'd0;
    end else if (reopen) begin
      switch_count <= switch_count + 8'd1;
    end
  end

endmodule
