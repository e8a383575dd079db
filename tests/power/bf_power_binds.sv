// ============================================================================
// bf_power_binds.sv : enable counters bound into the core units
// ============================================================================

// Each counter takes the load enables of one unit's banks, or for a
// pipeline that loads every cycle the valid that qualifies its data.

// ---------------------------------------------------------------- memories
bind bf_sram bf_power_count #(
  .COUNT (3),
  .NAMES ("port0,write0,port1")
) u_power (
  .clk    (clk),
  .enable ({en1, we0, en0})
);

// ---------------------------------------------------------------- ingress
bind bf_ingress bf_power_count #(
  .COUNT (4),
  .NAMES ("accept,begin_snapshot,end_snapshot,frame_error")
) u_power (
  .clk    (clk),
  .enable ({frame_error, end_snapshot, begin_snapshot, accept})
);

// ---------------------------------------------------------------- sequencer and lanes
bind bf_sequencer bf_power_count #(
  .COUNT (8),
  .NAMES ("sample_s0,write_w0,sample_s1,read_a1,write_w1,issue,meta_load,beam_load")
) u_power (
  .clk    (clk),
  .enable ({beam_load, meta_load, issue, write_valid_w0, read_en_a0, sample_valid_s0,
            clear_write | weight_write, ~flush & (bypass_feed | fill | window_valid_d2)})
);

bind bf_lane bf_power_count #(
  .COUNT (6),
  .NAMES ("sample,read,write,gate_open,accumulate,shift_change")
) u_power (
  .clk    (clk),
  .enable ({beam_shift != shift_q, product_valid_m2, active,
            write_valid & (write_all | (write_lane == 4'(INDEX))), read_en, sample_valid})
);

// ---------------------------------------------------------------- covariance
bind bf_covariance bf_power_count #(
  .COUNT (4),
  .NAMES ("gate_open,capture,product,write")
) u_power (
  .clk    (clk),
  .enable ({write_valid, product_active, beat_valid & (capture_start | (capturing & ~abort_capture)), active})
);

// ---------------------------------------------------------------- engine
bind bf_engine bf_power_count #(
  .COUNT (7),
  .NAMES ("gate_open,update,config_change,command,writer,weight_write,valid_change")
) u_power (
  .clk    (clk),
  .enable ({weight_write & (weight_element == 5'd31), weight_write, writer_state != W_IDLE, cmd_valid,
            {cfg_grid_origin, cfg_grid_pitch, cfg_detect_level, cfg_merge_limit, cfg_residual_floor,
             cfg_newton_limit}
            != {config_grid_origin, config_grid_pitch, config_detect_level, config_merge_limit,
                config_residual_floor, config_newton_limit},
            state != S_IDLE, datapath_enable})
);

// ---------------------------------------------------------------- burst detector
bind bf_burst bf_power_count #(
  .COUNT (8),
  .NAMES ("fetch_return,stage1,stage2,stage3,descriptor,state_write,descriptor_count,read")
) u_power (
  .clk    (clk),
  .enable ({read_enable, descriptor_valid,
            clear_busy | (pending_valid[PHASE_WAIT-1] & ~flush),
            pending_valid[PHASE_WAIT-1] & ~flush & (finished.opening | finished.closing),
            s2_valid, s1_valid, beam_valid & ~flush, return_valid[1]})
);

// ---------------------------------------------------------------- egress
bind bf_egress bf_power_count #(
  .COUNT (4),
  .NAMES ("first,second,output,skid_fill")
) u_power (
  .clk    (clk),
  .enable ({take & dmd_valid & ~dmd_ready & ~skid_valid, offer_valid & (dmd_ready | ~dmd_valid),
            second_valid, first_valid})
);

// ---------------------------------------------------------------- registers and crossings
bind bf_regs bf_power_count #(
  .COUNT (3),
  .NAMES ("apb_write,apb_respond,status_update")
) u_power (
  .clk    (clk_apb),
  .enable ({status_update, respond, write_enable})
);

bind bf_regs_crossing bf_power_count #(
  .COUNT (1),
  .NAMES ("source_start")
) u_power_source (
  .clk    (source_clk),
  .enable (source_start)
);

bind bf_regs_crossing bf_power_count #(
  .COUNT (1),
  .NAMES ("capture")
) u_power_destination (
  .clk    (destination_clk),
  .enable (capture)
);

bind bf_regs_command bf_power_count #(
  .COUNT (2),
  .NAMES ("start,finish")
) u_power_apb (
  .clk    (clk_apb),
  .enable ({finish, start})
);

bind bf_regs_command bf_power_count #(
  .COUNT (2),
  .NAMES ("accept,debug_hold")
) u_power_core (
  .clk    (clk_core),
  .enable ({busy & cmd_done & (cmd_kind == CMD_DEBUG), accept})
);
