// ============================================================================
// bf_regs.sv : APB3 register file and clock domain crossings
// ============================================================================

module bf_regs
  import bf_pkg::*;
(
  input  logic         clk_apb,
  input  logic         apb_rst_n,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_mode,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // configuration, core domain
  output logic         cfg_valid,
  output logic         cfg_plan,
  output logic         cfg_raw,
  output logic         cfg_engine_enable,
  output logic [9:0]   cfg_cov_count,
  output logic [3:0]   cfg_cov_shift,
  output logic [31:0]  cfg_grid_origin,
  output logic [31:0]  cfg_grid_pitch,
  output logic [31:0]  cfg_detect_level,
  output logic [7:0]   cfg_merge_limit,
  output logic [15:0]  cfg_residual_floor,
  output logic [3:0]   cfg_newton_limit,
  output logic [4:0]   cfg_beam_shift,
  output logic [2:0]   cfg_rise_shift,
  output logic [2:0]   cfg_noise_shift,
  output logic [2:0]   cfg_hangover,
  output logic [9:0]   cfg_burst_floor,
  output logic [9:0]   cfg_noise_init_ais,
  output logic [9:0]   cfg_noise_init_vde,

  // commands, core domain
  output logic         cmd_valid,
  output logic         cmd_kind,
  output logic [12:0]  cmd_addr,
  output logic [31:0]  cmd_data,
  input  logic         cmd_done,
  input  logic [31:0]  cmd_rdata_re,
  input  logic [31:0]  cmd_rdata_im,

  // status, core domain
  input  logic         st_plan,
  input  logic         st_switching,
  input  logic         st_links_open,
  input  logic         st_engine_busy,
  input  logic         st_update_cut,
  input  logic         st_frozen_bank,
  input  logic [127:0] st_clusters,
  input  logic [2:0]   st_cluster_count,
  input  logic [31:0]  st_snapshots,
  input  logic [15:0]  st_skips,
  input  logic [15:0]  st_updates,
  input  logic [15:0]  st_frame_errors,
  input  logic [31:0]  st_descriptors,
  input  logic [7:0]   st_switch_count
);

  // ---------------------------------------------------------------- register map
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h004;
  localparam logic [9:0] ADDR_COV_COUNT      = 10'h008;
  localparam logic [9:0] ADDR_COV_SHIFT      = 10'h009;
  localparam logic [9:0] ADDR_GRID_ORIGIN    = 10'h00A;
  localparam logic [9:0] ADDR_GRID_PITCH     = 10'h00B;
  localparam logic [9:0] ADDR_DETECT_LEVEL   = 10'h00C;
  localparam logic [9:0] ADDR_MERGE_LIMIT    = 10'h00D;
  localparam logic [9:0] ADDR_RESIDUAL_FLOOR = 10'h00E;
  localparam logic [9:0] ADDR_NEWTON_LIMIT   = 10'h00F;
  localparam logic [9:0] ADDR_BEAM_SHIFT     = 10'h010;
  localparam logic [9:0] ADDR_BURST_CTRL     = 10'h011;
  localparam logic [9:0] ADDR_BURST_FLOOR    = 10'h012;
  localparam logic [9:0] ADDR_NOISE_INIT     = 10'h013;
  localparam logic [9:0] ADDR_WEIGHT_ADDR    = 10'h018;
  localparam logic [9:0] ADDR_WEIGHT_DATA    = 10'h019;
  localparam logic [9:0] ADDR_DEBUG_ADDR     = 10'h01A;
  localparam logic [9:0] ADDR_DEBUG_DATA_RE  = 10'h01B;
  localparam logic [9:0] ADDR_DEBUG_DATA_IM  = 10'h01C;
  localparam logic [9:0] ADDR_CLUSTER_0      = 10'h020;
  localparam logic [9:0] ADDR_CLUSTER_1      = 10'h021;
  localparam logic [9:0] ADDR_CLUSTER_2      = 10'h022;
  localparam logic [9:0] ADDR_CLUSTER_3      = 10'h023;
  localparam logic [9:0] ADDR_CLUSTER_COUNT  = 10'h024;
  localparam logic [9:0] ADDR_SNAPSHOTS      = 10'h028;
  localparam logic [9:0] ADDR_SKIPS          = 10'h029;
  localparam logic [9:0] ADDR_UPDATES        = 10'h02A;
  localparam logic [9:0] ADDR_FRAME_ERRORS   = 10'h02B;
  localparam logic [9:0] ADDR_DESCRIPTORS    = 10'h02C;

  localparam logic [31:0] ID_VALUE = {24'h1BF001, 8'(LANES)};

  // ---------------------------------------------------------------- reset values
  localparam logic [9:0]  RESET_COV_COUNT      = 10'd64;
  localparam logic [3:0]  RESET_COV_SHIFT      = 4'd7;
  // The reset grid spans the visible range, 16 columns by LANES rows.
  localparam int          ROW_PITCH            = (65536 + LANES / 2) / LANES;
  localparam int          ROW_ORIGIN           = ROW_PITCH / 2 - 32768;
  localparam logic [31:0] RESET_GRID_ORIGIN    = {16'(ROW_ORIGIN), 16'h8800};
  localparam logic [31:0] RESET_GRID_PITCH     = {16'(ROW_PITCH), 16'h1000};
  localparam logic [31:0] RESET_DETECT_LEVEL   = 32'h0010_0000;
  localparam logic [7:0]  RESET_MERGE_LIMIT    = 8'hE0;
  localparam logic [15:0] RESET_RESIDUAL_FLOOR = 16'h0100;
  localparam logic [3:0]  RESET_NEWTON_LIMIT   = 4'd8;
  localparam logic [4:0]  RESET_BEAM_SHIFT     = 5'd15;
  localparam logic [2:0]  RESET_RISE_SHIFT     = 3'd3;
  localparam logic [2:0]  RESET_NOISE_SHIFT    = 3'd2;
  localparam logic [2:0]  RESET_HANGOVER       = 3'd3;
  localparam logic [9:0]  RESET_BURST_FLOOR    = 10'd4;
  localparam logic [9:0]  RESET_NOISE_INIT     = 10'd8;

  localparam int CONFIG_BITS = 185;
  localparam int STATUS_BITS = 257;

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {
    PLAN_AIS,
    1'b0,
    1'b0,
    RESET_COV_COUNT,
    RESET_COV_SHIFT,
    RESET_GRID_ORIGIN,
    RESET_GRID_PITCH,
    RESET_DETECT_LEVEL,
    RESET_MERGE_LIMIT,
    RESET_RESIDUAL_FLOOR,
    RESET_NEWTON_LIMIT,
    RESET_BEAM_SHIFT,
    RESET_RISE_SHIFT,
    RESET_NOISE_SHIFT,
    RESET_HANGOVER,
    RESET_BURST_FLOOR,
    RESET_NOISE_INIT,
    RESET_NOISE_INIT
  };

  // ---------------------------------------------------------------- APB registers
  logic        ctrl_plan;
  logic        ctrl_raw;
  logic        ctrl_engine_enable;
  logic [9:0]  cov_count;
  logic [3:0]  cov_shift;
  logic [31:0] grid_origin;
  logic [31:0] grid_pitch;
  logic [31:0] detect_level;
  logic [7:0]  merge_limit;
  logic [15:0] residual_floor;
  logic [3:0]  newton_limit;
  logic [4:0]  beam_shift;
  logic [2:0]  rise_shift;
  logic [2:0]  noise_shift;
  logic [2:0]  hangover;
  logic [9:0]  burst_floor;
  logic [9:0]  noise_init_ais;
  logic [9:0]  noise_init_vde;
  logic [7:0]  weight_cell;
  logic [4:0]  weight_element;
  logic [8:0]  debug_addr;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  // ---------------------------------------------------------------- APB access
  logic [9:0]  word;
  logic        respond;
  logic        responded;
  logic        write_enable;
  logic [31:0] read_value;
  logic        known;
  logic        read_only;
  logic        command_write;
  logic        access_error;
  logic        command_start;
  logic        config_write;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_events;

  // ---------------------------------------------------------------- crossings
  logic                   core_reset_apb_n;
  logic                   apb_reset_core_n;
  logic                   core_up;
  logic                   core_down;
  logic                   apb_up;
  logic                   apb_down;
  logic [CONFIG_BITS-1:0] config_word;
  logic [CONFIG_BITS-1:0] config_core;
  logic                   config_dirty;
  logic                   config_start;
  logic                   config_update;
  logic [STATUS_BITS-1:0] status_word;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   status_update;
  logic                   unused_status_start;
  logic                   status_valid;
  logic                   command_active;
  logic                   command_finish;
  logic                   command_fail;
  logic [31:0]            debug_re;
  logic [31:0]            debug_im;
  logic                   debug_valid;

  // ---------------------------------------------------------------- status copy fields
  logic         copy_plan;
  logic         copy_switching;
  logic         copy_links_open;
  logic         copy_engine_busy;
  logic         copy_update_cut;
  logic         copy_frozen_bank;
  logic [127:0] copy_clusters;
  logic [2:0]   copy_cluster_count;
  logic [31:0]  copy_snapshots;
  logic [15:0]  copy_skips;
  logic [15:0]  copy_updates;
  logic [15:0]  copy_frame_errors;
  logic [31:0]  copy_descriptors;
  logic [7:0]   copy_switch_count;
  logic [15:0]  last_skips;
  logic [15:0]  last_updates;
  logic [15:0]  last_frame_errors;
  logic [7:0]   last_switch_count;
  logic [4:0]   status_fields;
  logic [31:0]  status_value;
  logic [31:0]  debug_value_re;
  logic [31:0]  debug_value_im;

  // ---------------------------------------------------------------- peer resets
  // Each reset reaches the other domain through a reset synchronizer, whose
  // asynchronous assertion is then retimed, so the handshakes see it only
  // as a clean level. Its own reset takes the other domain to be running;
  // a peer still in reset is seen two cycles later, before any handshake
  // could complete.
  bf_reset_sync u_core_reset_sync (
    .clk       (clk_apb),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_apb_n)
  );

  bf_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_state (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_reset_apb_n),
    .q     (core_up)
  );

  bf_reset_sync u_apb_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_core_n)
  );

  bf_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_state (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (apb_reset_core_n),
    .q     (apb_up)
  );

  assign core_down = ~core_up;
  assign apb_down  = ~apb_up;

  logic [1:0] unused_byte_offset;
  assign unused_byte_offset = apb_paddr[1:0];

  // ---------------------------------------------------------------- decode
  assign word    = apb_paddr[11:2];
  assign respond = apb_psel & ~responded;

  assign status_fields = {copy_frozen_bank, copy_engine_busy, copy_links_open, copy_switching, copy_plan};
  assign status_value  = {25'd0, status_valid & copy_update_cut, core_down, status_valid ? status_fields : 5'd0};
  assign debug_value_re = debug_valid ? debug_re : 32'd0;
  assign debug_value_im = debug_valid ? debug_im : 32'd0;

  always_comb begin
    read_value = 32'd0;
    known      = 1'b1;
    read_only  = 1'b0;
    case (word)
      ADDR_ID: begin
        read_value = ID_VALUE;
        read_only  = 1'b1;
      end
      ADDR_CTRL: begin
        read_value = {29'd0, ctrl_engine_enable, ctrl_raw, ctrl_plan};
      end
      ADDR_STATUS: begin
        read_value = status_value;
        read_only  = 1'b1;
      end
      ADDR_IRQ_STATUS: begin
        read_value = {28'd0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        read_value = {28'd0, irq_enable};
      end
      ADDR_COV_COUNT: begin
        read_value = {22'd0, cov_count};
      end
      ADDR_COV_SHIFT: begin
        read_value = {28'd0, cov_shift};
      end
      ADDR_GRID_ORIGIN: begin
        read_value = grid_origin;
      end
      ADDR_GRID_PITCH: begin
        read_value = grid_pitch;
      end
      ADDR_DETECT_LEVEL: begin
        read_value = detect_level;
      end
      ADDR_MERGE_LIMIT: begin
        read_value = {24'd0, merge_limit};
      end
      ADDR_RESIDUAL_FLOOR: begin
        read_value = {16'd0, residual_floor};
      end
      ADDR_NEWTON_LIMIT: begin
        read_value = {28'd0, newton_limit};
      end
      ADDR_BEAM_SHIFT: begin
        read_value = {27'd0, beam_shift};
      end
      ADDR_BURST_CTRL: begin
        read_value = {21'd0, hangover, 1'b0, noise_shift, 1'b0, rise_shift};
      end
      ADDR_BURST_FLOOR: begin
        read_value = {22'd0, burst_floor};
      end
      ADDR_NOISE_INIT: begin
        read_value = {6'd0, noise_init_vde, 6'd0, noise_init_ais};
      end
      ADDR_WEIGHT_ADDR: begin
        read_value = {19'd0, weight_cell, weight_element};
      end
      ADDR_WEIGHT_DATA: begin
        read_value = 32'd0;
      end
      ADDR_DEBUG_ADDR: begin
        read_value = {23'd0, debug_addr};
      end
      ADDR_DEBUG_DATA_RE: begin
        read_value = debug_value_re;
        read_only  = 1'b1;
      end
      ADDR_DEBUG_DATA_IM: begin
        read_value = debug_value_im;
        read_only  = 1'b1;
      end
      ADDR_CLUSTER_0: begin
        read_value = status_valid ? copy_clusters[31:0] : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_CLUSTER_1: begin
        read_value = status_valid ? copy_clusters[63:32] : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_CLUSTER_2: begin
        read_value = status_valid ? copy_clusters[95:64] : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_CLUSTER_3: begin
        read_value = status_valid ? copy_clusters[127:96] : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_CLUSTER_COUNT: begin
        read_value = status_valid ? {29'd0, copy_cluster_count} : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_SNAPSHOTS: begin
        read_value = status_valid ? copy_snapshots : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_SKIPS: begin
        read_value = status_valid ? {16'd0, copy_skips} : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_UPDATES: begin
        read_value = status_valid ? {16'd0, copy_updates} : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_FRAME_ERRORS: begin
        read_value = status_valid ? {16'd0, copy_frame_errors} : 32'd0;
        read_only  = 1'b1;
      end
      ADDR_DESCRIPTORS: begin
        read_value = status_valid ? copy_descriptors : 32'd0;
        read_only  = 1'b1;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign command_write = apb_pwrite & ((word == ADDR_WEIGHT_DATA) | (word == ADDR_DEBUG_ADDR));
  assign access_error  = ~known | (apb_pwrite & read_only);
  assign command_start = respond & command_write & ~core_down;

  // ---------------------------------------------------------------- APB outputs
  // Read data and the response are registered in the setup phase, so the
  // access phase sees them straight from flops. A transfer whose setup phase
  // fell in the APB reset is answered in its first access cycle instead,
  // while apb_pready is still low.
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      responded <= 1'b0;
    end else if (respond) begin
      responded <= 1'b1;
    end else if (apb_psel & apb_penable & apb_pready) begin
      responded <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else if (respond) begin
      apb_prdata <= (apb_pwrite | access_error) ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_pslverr <= access_error | (command_write & core_down);
    end else if (command_finish) begin
      apb_pslverr <= command_fail;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else if (command_start) begin
      apb_pready <= 1'b0;
    end else if (command_finish) begin
      apb_pready <= 1'b1;
    end else if (~command_active) begin
      apb_pready <= 1'b1;
    end
  end

  assign write_enable = apb_psel & apb_penable & apb_pwrite & apb_pready & responded & ~apb_pslverr;

  // ---------------------------------------------------------------- register writes
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_plan          <= PLAN_AIS;
      ctrl_raw           <= 1'b0;
      ctrl_engine_enable <= 1'b0;
      cov_count          <= RESET_COV_COUNT;
      cov_shift          <= RESET_COV_SHIFT;
      grid_origin        <= RESET_GRID_ORIGIN;
      grid_pitch         <= RESET_GRID_PITCH;
      detect_level       <= RESET_DETECT_LEVEL;
      merge_limit        <= RESET_MERGE_LIMIT;
      residual_floor     <= RESET_RESIDUAL_FLOOR;
      newton_limit       <= RESET_NEWTON_LIMIT;
      beam_shift         <= RESET_BEAM_SHIFT;
      rise_shift         <= RESET_RISE_SHIFT;
      noise_shift        <= RESET_NOISE_SHIFT;
      hangover           <= RESET_HANGOVER;
      burst_floor        <= RESET_BURST_FLOOR;
      noise_init_ais     <= RESET_NOISE_INIT;
      noise_init_vde     <= RESET_NOISE_INIT;
      weight_cell        <= 8'd0;
      weight_element     <= 5'd0;
      debug_addr         <= 9'd0;
      irq_enable         <= 4'd0;
    end else if (write_enable) begin
      case (word)
        ADDR_CTRL: begin
          ctrl_plan          <= apb_pwdata[0];
          ctrl_raw           <= apb_pwdata[1];
          ctrl_engine_enable <= apb_pwdata[2];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= apb_pwdata[3:0];
        end
        ADDR_COV_COUNT: begin
          // a count of 0 is kept as 1
          cov_count <= (apb_pwdata[9:0] == 10'd0) ? 10'd1 : apb_pwdata[9:0];
        end
        ADDR_COV_SHIFT: begin
          cov_shift <= apb_pwdata[3:0];
        end
        ADDR_GRID_ORIGIN: begin
          grid_origin <= apb_pwdata;
        end
        ADDR_GRID_PITCH: begin
          grid_pitch <= apb_pwdata;
        end
        ADDR_DETECT_LEVEL: begin
          detect_level <= apb_pwdata;
        end
        ADDR_MERGE_LIMIT: begin
          merge_limit <= apb_pwdata[7:0];
        end
        ADDR_RESIDUAL_FLOOR: begin
          residual_floor <= apb_pwdata[15:0];
        end
        ADDR_NEWTON_LIMIT: begin
          newton_limit <= apb_pwdata[3:0];
        end
        ADDR_BEAM_SHIFT: begin
          beam_shift <= apb_pwdata[4:0];
        end
        ADDR_BURST_CTRL: begin
          rise_shift  <= apb_pwdata[2:0];
          noise_shift <= apb_pwdata[6:4];
          hangover    <= apb_pwdata[10:8];
        end
        ADDR_BURST_FLOOR: begin
          burst_floor <= apb_pwdata[9:0];
        end
        ADDR_NOISE_INIT: begin
          noise_init_ais <= apb_pwdata[9:0];
          noise_init_vde <= apb_pwdata[25:16];
        end
        ADDR_WEIGHT_ADDR: begin
          weight_element <= apb_pwdata[4:0];
          weight_cell    <= apb_pwdata[12:5];
        end
        ADDR_WEIGHT_DATA: begin
          // the element steps within its cell
          weight_element <= weight_element + 5'd1;
        end
        ADDR_DEBUG_ADDR: begin
          debug_addr <= apb_pwdata[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign config_write = write_enable & ((word == ADDR_CTRL) | ((word >= ADDR_COV_COUNT) & (word <= ADDR_NOISE_INIT)));

  // ---------------------------------------------------------------- interrupts
  assign irq_clear = (write_enable & (word == ADDR_IRQ_STATUS)) ? apb_pwdata[3:0] : 4'd0;

  assign irq_events[0] = status_update & status_valid & (copy_updates != last_updates);
  assign irq_events[1] = status_update & status_valid & (copy_skips != last_skips);
  assign irq_events[2] = status_update & status_valid & (copy_switch_count != last_switch_count);
  assign irq_events[3] = status_update & status_valid & (copy_frame_errors != last_frame_errors);

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------- configuration to the core
  // Any configuration write, and the whole time the core is in reset, marks
  // the word set for sending, so it is sent again after either reset.
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= core_down | config_write | (config_dirty & ~config_start);
    end
  end

  assign config_word = {
    ctrl_plan,
    ctrl_raw,
    ctrl_engine_enable,
    cov_count,
    cov_shift,
    grid_origin,
    grid_pitch,
    detect_level,
    merge_limit,
    residual_floor,
    newton_limit,
    beam_shift,
    rise_shift,
    noise_shift,
    hangover,
    burst_floor,
    noise_init_ais,
    noise_init_vde
  };

  bf_regs_crossing #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config (
    .source_clk            (clk_apb),
    .source_rst_n          (apb_rst_n),
    .source_peer_down      (core_down),
    .source_send           (config_dirty),
    .source_data           (config_word),
    .source_start          (config_start),
    .destination_clk       (clk_core),
    .destination_rst_n     (core_rst_n),
    .destination_peer_down (apb_down),
    .destination_data      (config_core),
    .destination_update    (config_update)
  );

  assign {
    cfg_plan,
    cfg_raw,
    cfg_engine_enable,
    cfg_cov_count,
    cfg_cov_shift,
    cfg_grid_origin,
    cfg_grid_pitch,
    cfg_detect_level,
    cfg_merge_limit,
    cfg_residual_floor,
    cfg_newton_limit,
    cfg_beam_shift,
    cfg_rise_shift,
    cfg_noise_shift,
    cfg_hangover,
    cfg_burst_floor,
    cfg_noise_init_ais,
    cfg_noise_init_vde
  } = config_core;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (config_update) begin
      cfg_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- status to the APB side
  // The update cut flag leads the word, so that the other fields keep
  // their places in it.
  assign status_word = {
    st_update_cut,
    st_plan,
    st_switching,
    st_links_open,
    st_engine_busy,
    st_frozen_bank,
    st_clusters,
    st_cluster_count,
    st_snapshots,
    st_skips,
    st_updates,
    st_frame_errors,
    st_descriptors,
    st_switch_count
  };

  // The core sends its status again as soon as each transfer is taken.
  bf_regs_crossing #(
    .WIDTH       (STATUS_BITS),
    .RESET_VALUE ('0)
  ) u_status (
    .source_clk            (clk_core),
    .source_rst_n          (core_rst_n),
    .source_peer_down      (apb_down),
    .source_send           (1'b1),
    .source_data           (status_word),
    .source_start          (unused_status_start),
    .destination_clk       (clk_apb),
    .destination_rst_n     (apb_rst_n),
    .destination_peer_down (core_down),
    .destination_data      (status_copy),
    .destination_update    (status_update)
  );

  assign {
    copy_update_cut,
    copy_plan,
    copy_switching,
    copy_links_open,
    copy_engine_busy,
    copy_frozen_bank,
    copy_clusters,
    copy_cluster_count,
    copy_snapshots,
    copy_skips,
    copy_updates,
    copy_frame_errors,
    copy_descriptors,
    copy_switch_count
  } = status_copy;

  // The copy reads as its reset value from a core reset until the first
  // status after it, and that first status raises no interrupt.
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_valid <= 1'b0;
    end else if (core_down) begin
      status_valid <= 1'b0;
    end else if (status_update) begin
      status_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      last_skips        <= 16'd0;
      last_updates      <= 16'd0;
      last_frame_errors <= 16'd0;
      last_switch_count <= 8'd0;
    end else if (status_update) begin
      last_skips        <= copy_skips;
      last_updates      <= copy_updates;
      last_frame_errors <= copy_frame_errors;
      last_switch_count <= copy_switch_count;
    end
  end

  // ---------------------------------------------------------------- commands
  bf_regs_command u_command (
    .clk_apb      (clk_apb),
    .apb_rst_n    (apb_rst_n),
    .core_down    (core_down),
    .start        (command_start),
    .start_kind   ((word == ADDR_DEBUG_ADDR) ? CMD_DEBUG : CMD_WEIGHT),
    .start_addr   ((word == ADDR_DEBUG_ADDR) ? {4'd0, apb_pwdata[8:0]} : {weight_cell, weight_element}),
    .start_data   (apb_pwdata),
    .active       (command_active),
    .finish       (command_finish),
    .fail         (command_fail),
    .debug_re     (debug_re),
    .debug_im     (debug_im),
    .debug_valid  (debug_valid),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .apb_down     (apb_down),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .cmd_done     (cmd_done),
    .cmd_rdata_re (cmd_rdata_re),
    .cmd_rdata_im (cmd_rdata_im)
  );

endmodule
