// ============================================================================
// illampu_bf.sv : Illampu-BF multibeam receive beamformer top level
// ============================================================================

module illampu_bf
  import bf_pkg::*;
(
  input  logic        clk_ais,
  input  logic        clk_vde,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        presetn,

  // west link
  input  logic        chn_valid,
  input  logic        chn_first,
  input  logic        chn_chan,
  input  logic [31:0] chn_data,
  output logic        chn_ready,
  output logic        chn_plan,
  input  logic        chn_plan_ack,

  // east link
  output logic        dmd_valid,
  output logic [63:0] dmd_data,
  input  logic        dmd_ready,
  output logic        dmd_plan,
  input  logic        dmd_plan_ack,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------- clocks and resets
  logic clk_core;
  logic clk_apb;
  logic core_rst_n;
  logic apb_rst_n;
  logic ais_on;
  logic vde_on;
  logic select_vde;

  // ---------------------------------------------------------------- configuration
  logic                 cfg_valid;
  logic                 cfg_plan;
  logic                 cfg_raw;
  logic                 cfg_engine_enable;
  logic [9:0]           cfg_cov_count;
  logic [3:0]           cfg_cov_shift;
  logic [31:0]          cfg_grid_origin;
  logic [31:0]          cfg_grid_pitch;
  logic [31:0]          cfg_detect_level;
  logic [7:0]           cfg_merge_limit;
  logic [15:0]          cfg_residual_floor;
  logic [3:0]           cfg_newton_limit;
  logic [4:0]           cfg_beam_shift;
  logic [2:0]           cfg_rise_shift;
  logic [2:0]           cfg_noise_shift;
  logic [2:0]           cfg_hangover;
  logic [9:0]           cfg_burst_floor;
  logic [9:0]           cfg_noise_init_ais;
  logic [9:0]           cfg_noise_init_vde;

  // ---------------------------------------------------------------- commands
  logic                 cmd_valid;
  logic                 cmd_kind;
  logic [12:0]          cmd_addr;
  logic [31:0]          cmd_data;
  logic                 cmd_done;
  logic [31:0]          cmd_rdata_re;
  logic [31:0]          cmd_rdata_im;

  // ---------------------------------------------------------------- control
  logic                 plan;
  logic                 links_open;
  logic                 flush;
  logic                 clear_start;
  logic                 clear_weights;
  logic                 plan_word_request;
  logic                 plan_word_sent;
  logic                 switching;
  logic [7:0]           switch_count;
  logic                 egress_idle;
  logic                 weights_cleared;
  logic                 banks_cleared;
  logic                 states_cleared;

  // ---------------------------------------------------------------- ingress to sequencer and covariance
  logic                 beat_valid;
  logic                 beat_first;
  logic [4:0]           beat_element;
  logic [31:0]          beat_data;
  logic                 beat_abort;
  logic                 snap_begin;
  logic                 snap_chan;
  logic [3:0]           snap_slot;
  logic                 snap_done;
  logic [4:0]           slots_pending;
  logic                 slot_release;
  logic [3:0]           read_slot;
  logic                 read_slot_chan;
  logic [STAMP_BITS-1:0] read_slot_stamp;
  logic                 window_read_en;
  logic [8:0]           window_read_addr;
  logic [31:0]          window_read_data;
  logic [31:0]          snapshot_count;
  logic [15:0]          frame_error_count;

  // ---------------------------------------------------------------- beams to the burst detector
  logic                 pass_start;
  logic                 pass_credit;
  logic                 pass_notice;
  logic [3:0]           pass_notice_pass;
  logic                 pass_notice_chan;
  logic                 beam_valid;
  logic [7:0]           beam_cell;
  logic                 beam_chan;
  logic [STAMP_BITS-1:0] beam_stamp;
  logic [31:0]          beam_data;
  logic                 pass_done;

  // ---------------------------------------------------------------- weight writes
  logic                 weight_request;
  logic [3:0]           weight_request_index;
  logic                 weight_grant;
  logic                 weight_write;
  logic [7:0]           weight_cell;
  logic [4:0]           weight_element;
  logic [31:0]          weight_data;
  logic [CELLS-1:0]     weights_valid;

  // ---------------------------------------------------------------- covariance to engine
  logic                 bank_swap;
  logic                 frozen_bank;
  logic                 engine_hold;
  logic                 engine_read_en;
  logic [8:0]           engine_read_addr;
  logic [31:0]          engine_read_re;
  logic [31:0]          engine_read_im;
  logic [15:0]          skip_count;

  // ---------------------------------------------------------------- engine status
  logic                 engine_busy;
  logic                 update_cut;
  logic [127:0]         cluster_dirs;
  logic [2:0]           cluster_count;
  logic [15:0]          update_count;

  // ---------------------------------------------------------------- burst detector to egress
  logic                 sample_valid;
  logic [63:0]          sample_word;
  logic                 descriptor_valid;
  logic [63:0]          descriptor_word;
  logic [31:0]          descriptor_count;

  // ---------------------------------------------------------------- units
  bf_clkrst u_clkrst (
    .clk_ais    (clk_ais),
    .clk_vde    (clk_vde),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .select_vde (select_vde),
    .clk_core   (clk_core),
    .clk_apb    (clk_apb),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n),
    .ais_on     (ais_on),
    .vde_on     (vde_on)
  );

  bf_regs u_regs (
    .clk_apb            (clk_apb),
    .apb_rst_n          (apb_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .scan_mode          (scan_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .cfg_valid          (cfg_valid),
    .cfg_plan           (cfg_plan),
    .cfg_raw            (cfg_raw),
    .cfg_engine_enable  (cfg_engine_enable),
    .cfg_cov_count      (cfg_cov_count),
    .cfg_cov_shift      (cfg_cov_shift),
    .cfg_grid_origin    (cfg_grid_origin),
    .cfg_grid_pitch     (cfg_grid_pitch),
    .cfg_detect_level   (cfg_detect_level),
    .cfg_merge_limit    (cfg_merge_limit),
    .cfg_residual_floor (cfg_residual_floor),
    .cfg_newton_limit   (cfg_newton_limit),
    .cfg_beam_shift     (cfg_beam_shift),
    .cfg_rise_shift     (cfg_rise_shift),
    .cfg_noise_shift    (cfg_noise_shift),
    .cfg_hangover       (cfg_hangover),
    .cfg_burst_floor    (cfg_burst_floor),
    .cfg_noise_init_ais (cfg_noise_init_ais),
    .cfg_noise_init_vde (cfg_noise_init_vde),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .cmd_done           (cmd_done),
    .cmd_rdata_re       (cmd_rdata_re),
    .cmd_rdata_im       (cmd_rdata_im),
    .st_plan            (plan),
    .st_switching       (switching),
    .st_links_open      (links_open),
    .st_engine_busy     (engine_busy),
    .st_update_cut      (update_cut),
    .st_frozen_bank     (frozen_bank),
    .st_clusters        (cluster_dirs),
    .st_cluster_count   (cluster_count),
    .st_snapshots       (snapshot_count),
    .st_skips           (skip_count),
    .st_updates         (update_count),
    .st_frame_errors    (frame_error_count),
    .st_descriptors     (descriptor_count),
    .st_switch_count    (switch_count)
  );

  bf_control u_control (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_plan          (cfg_plan),
    .ais_on            (ais_on),
    .vde_on            (vde_on),
    .chn_plan_ack      (chn_plan_ack),
    .dmd_plan_ack      (dmd_plan_ack),
    .egress_idle       (egress_idle),
    .weights_cleared   (weights_cleared),
    .banks_cleared     (banks_cleared),
    .states_cleared    (states_cleared),
    .plan_word_sent    (plan_word_sent),
    .select_vde        (select_vde),
    .chn_plan          (chn_plan),
    .dmd_plan          (dmd_plan),
    .plan              (plan),
    .links_open        (links_open),
    .flush             (flush),
    .clear_start       (clear_start),
    .clear_weights     (clear_weights),
    .plan_word_request (plan_word_request),
    .switching         (switching),
    .switch_count      (switch_count)
  );

  bf_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .links_open        (links_open),
    .flush             (flush),
    .chn_valid         (chn_valid),
    .chn_first         (chn_first),
    .chn_chan          (chn_chan),
    .chn_data          (chn_data),
    .chn_ready         (chn_ready),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_element      (beat_element),
    .beat_data         (beat_data),
    .beat_abort        (beat_abort),
    .snap_begin        (snap_begin),
    .snap_chan         (snap_chan),
    .snap_slot         (snap_slot),
    .snap_done         (snap_done),
    .slots_pending     (slots_pending),
    .slot_release      (slot_release),
    .read_slot         (read_slot),
    .read_slot_chan    (read_slot_chan),
    .read_slot_stamp   (read_slot_stamp),
    .window_read_en    (window_read_en),
    .window_read_addr  (window_read_addr),
    .window_read_data  (window_read_data),
    .snapshot_count    (snapshot_count),
    .frame_error_count (frame_error_count)
  );

  bf_sequencer u_sequencer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .flush                (flush),
    .clear_start          (clear_start),
    .clear_weights        (clear_weights),
    .cfg_beam_shift       (cfg_beam_shift),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_element         (beat_element),
    .beat_data            (beat_data),
    .beat_abort           (beat_abort),
    .snap_begin           (snap_begin),
    .snap_chan            (snap_chan),
    .snap_slot            (snap_slot),
    .snap_done            (snap_done),
    .slots_pending        (slots_pending),
    .slot_release         (slot_release),
    .read_slot            (read_slot),
    .read_slot_chan       (read_slot_chan),
    .read_slot_stamp      (read_slot_stamp),
    .window_read_en       (window_read_en),
    .window_read_addr     (window_read_addr),
    .window_read_data     (window_read_data),
    .pass_credit          (pass_credit),
    .pass_start           (pass_start),
    .pass_notice          (pass_notice),
    .pass_notice_pass     (pass_notice_pass),
    .pass_notice_chan     (pass_notice_chan),
    .beam_valid           (beam_valid),
    .beam_cell            (beam_cell),
    .beam_chan            (beam_chan),
    .beam_stamp           (beam_stamp),
    .beam_data            (beam_data),
    .weight_request       (weight_request),
    .weight_request_index (weight_request_index),
    .weight_grant         (weight_grant),
    .weight_write         (weight_write),
    .weight_cell          (weight_cell),
    .weight_element       (weight_element),
    .weight_data          (weight_data),
    .weights_cleared      (weights_cleared)
  );

  bf_covariance u_covariance (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .flush            (flush),
    .clear_start      (clear_start),
    .cfg_cov_count    (cfg_cov_count),
    .cfg_cov_shift    (cfg_cov_shift),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_element     (beat_element),
    .beat_data        (beat_data),
    .beat_abort       (beat_abort),
    .engine_hold      (engine_hold),
    .engine_read_en   (engine_read_en),
    .engine_read_addr (engine_read_addr),
    .engine_read_re   (engine_read_re),
    .engine_read_im   (engine_read_im),
    .bank_swap        (bank_swap),
    .frozen_bank      (frozen_bank),
    .skip_count       (skip_count),
    .banks_cleared    (banks_cleared)
  );

  bf_engine u_engine (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .flush                (flush),
    .cfg_engine_enable    (cfg_engine_enable),
    .cfg_grid_origin      (cfg_grid_origin),
    .cfg_grid_pitch       (cfg_grid_pitch),
    .cfg_detect_level     (cfg_detect_level),
    .cfg_merge_limit      (cfg_merge_limit),
    .cfg_residual_floor   (cfg_residual_floor),
    .cfg_newton_limit     (cfg_newton_limit),
    .cmd_valid            (cmd_valid),
    .cmd_kind             (cmd_kind),
    .cmd_addr             (cmd_addr),
    .cmd_data             (cmd_data),
    .cmd_done             (cmd_done),
    .cmd_rdata_re         (cmd_rdata_re),
    .cmd_rdata_im         (cmd_rdata_im),
    .bank_swap            (bank_swap),
    .engine_hold          (engine_hold),
    .engine_read_en       (engine_read_en),
    .engine_read_addr     (engine_read_addr),
    .engine_read_re       (engine_read_re),
    .engine_read_im       (engine_read_im),
    .weight_request       (weight_request),
    .weight_request_index (weight_request_index),
    .weight_grant         (weight_grant),
    .weight_write         (weight_write),
    .weight_cell          (weight_cell),
    .weight_element       (weight_element),
    .weight_data          (weight_data),
    .weights_valid        (weights_valid),
    .engine_busy          (engine_busy),
    .update_cut           (update_cut),
    .cluster_dirs         (cluster_dirs),
    .cluster_count        (cluster_count),
    .update_count         (update_count)
  );

  bf_burst u_burst (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_en            (scan_en),
    .flush              (flush),
    .clear_start        (clear_start),
    .plan               (plan),
    .cfg_raw            (cfg_raw),
    .cfg_rise_shift     (cfg_rise_shift),
    .cfg_noise_shift    (cfg_noise_shift),
    .cfg_hangover       (cfg_hangover),
    .cfg_burst_floor    (cfg_burst_floor),
    .cfg_noise_init_ais (cfg_noise_init_ais),
    .cfg_noise_init_vde (cfg_noise_init_vde),
    .weights_valid      (weights_valid),
    .pass_notice        (pass_notice),
    .pass_notice_pass   (pass_notice_pass),
    .pass_notice_chan   (pass_notice_chan),
    .beam_valid         (beam_valid),
    .beam_cell          (beam_cell),
    .beam_chan          (beam_chan),
    .beam_stamp         (beam_stamp),
    .beam_data          (beam_data),
    .pass_done          (pass_done),
    .sample_valid       (sample_valid),
    .sample_word        (sample_word),
    .descriptor_valid   (descriptor_valid),
    .descriptor_word    (descriptor_word),
    .descriptor_count   (descriptor_count),
    .states_cleared     (states_cleared)
  );

  bf_egress u_egress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .flush             (flush),
    .links_open        (links_open),
    .plan              (plan),
    .pass_start        (pass_start),
    .pass_done         (pass_done),
    .pass_credit       (pass_credit),
    .sample_valid      (sample_valid),
    .sample_word       (sample_word),
    .descriptor_valid  (descriptor_valid),
    .descriptor_word   (descriptor_word),
    .plan_word_request (plan_word_request),
    .plan_word_sent    (plan_word_sent),
    .egress_idle       (egress_idle),
    .dmd_valid         (dmd_valid),
    .dmd_data          (dmd_data),
    .dmd_ready         (dmd_ready)
  );

  // ---------------------------------------------------------------- scan
  // The chains are stitched in the layout; until then the outputs are held.
  assign scan_out = '0;

endmodule
