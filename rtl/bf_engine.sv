// ============================================================================
// bf_engine.sv : angle and weight engine
// ============================================================================

module bf_engine
  import bf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               flush,

  // configuration
  input  logic               cfg_engine_enable,
  input  logic [31:0]        cfg_grid_origin,
  input  logic [31:0]        cfg_grid_pitch,
  input  logic [31:0]        cfg_detect_level,
  input  logic [7:0]         cfg_merge_limit,
  input  logic [15:0]        cfg_residual_floor,
  input  logic [3:0]         cfg_newton_limit,

  // commands
  input  logic               cmd_valid,
  input  logic               cmd_kind,
  input  logic [12:0]        cmd_addr,
  input  logic [31:0]        cmd_data,
  output logic               cmd_done,
  output logic [31:0]        cmd_rdata_re,
  output logic [31:0]        cmd_rdata_im,

  // frozen covariance bank
  input  logic               bank_swap,
  output logic               engine_hold,
  output logic               engine_read_en,
  output logic [8:0]         engine_read_addr,
  input  logic [31:0]        engine_read_re,
  input  logic [31:0]        engine_read_im,

  // weight bus
  output logic               weight_request,
  output logic [3:0]         weight_request_index,
  input  logic               weight_grant,
  output logic               weight_write,
  output logic [7:0]         weight_cell,
  output logic [4:0]         weight_element,
  output logic [31:0]        weight_data,
  output logic [CELLS-1:0]   weights_valid,

  // status
  output logic               engine_busy,
  output logic               update_cut,
  output logic [127:0]       cluster_dirs,
  output logic [2:0]         cluster_count,
  output logic [15:0]        update_count
);

  // ---------------------------------------------------------------- configuration
  // The configuration comes across the die from the register unit, so the
  // engine keeps its own copy in registers. The copy follows the inputs
  // only while the engine is idle, so an update runs on the values of the
  // cycle of the bank swap that starts it.
  logic [31:0] config_grid_origin;
  logic [31:0] config_grid_pitch;
  logic [31:0] config_detect_level;
  logic [7:0]  config_merge_limit;
  logic [15:0] config_residual_floor;
  logic [3:0]  config_newton_limit;
  logic        config_load;

  always_ff @(posedge clk) begin
    if (config_load) begin
      config_grid_origin    <= cfg_grid_origin;
      config_grid_pitch     <= cfg_grid_pitch;
      config_detect_level   <= cfg_detect_level;
      config_merge_limit    <= cfg_merge_limit;
      config_residual_floor <= cfg_residual_floor;
      config_newton_limit   <= cfg_newton_limit;
    end
  end


  // ==========================================================================
  // Constants
  // ==========================================================================

  // Read data of the frozen bank is on engine_read_re/im two cycles after
  // engine_read_en: the macro takes the address at the first edge and the
  // wrapper captures its output at the second.
  localparam int READ_DELAY = 2;

  // Issue to the last spectrum sum or basis word is eleven cycles.
  localparam logic [3:0] DRAIN = 4'd13;

  localparam logic signed [17:0] ONE       = 18'sd32768;
  localparam logic signed [17:0] SCALE_MAX = 18'sd131071;
  localparam logic [16:0]        INV_PI    = 17'd20861;

  // operand A
  localparam logic [2:0] A_RN      = 3'd0;
  localparam logic [2:0] A_BASIS   = 3'd1;
  localparam logic [2:0] A_TRIG    = 3'd2;
  localparam logic [2:0] A_HVV_HUV = 3'd3;
  localparam logic [2:0] A_HUU_HUV = 3'd4;
  localparam logic [2:0] A_IP      = 3'd5;
  localparam logic [2:0] A_COEF    = 3'd6;
  localparam logic [2:0] A_Z       = 3'd7;

  // operand B
  localparam logic [3:0] B_TRIG    = 4'd0;
  localparam logic [3:0] B_BASIS   = 4'd1;
  localparam logic [3:0] B_GU_GV   = 4'd2;
  localparam logic [3:0] B_GV_GU   = 4'd3;
  localparam logic [3:0] B_HVV_HUV = 4'd4;
  localparam logic [3:0] B_R       = 4'd5;
  localparam logic [3:0] B_COEF    = 4'd6;
  localparam logic [3:0] B_S0      = 4'd7;
  localparam logic [3:0] B_NCOEF   = 4'd8;
  localparam logic [3:0] B_Z       = 4'd9;
  localparam logic [3:0] B_ONE     = 4'd10;

  // result destinations
  localparam logic [3:0] D_IP       = 4'd1;
  localparam logic [3:0] D_COEF     = 4'd2;
  localparam logic [3:0] D_NCOEF    = 4'd3;
  localparam logic [3:0] D_RESIDUAL = 4'd4;
  localparam logic [3:0] D_NU       = 4'd5;
  localparam logic [3:0] D_NV       = 4'd6;
  localparam logic [3:0] D_DET      = 4'd7;
  localparam logic [3:0] D_Z        = 4'd8;
  localparam logic [3:0] D_MAG      = 4'd9;
  localparam logic [3:0] D_NRM      = 4'd10;
  localparam logic [3:0] D_OUT      = 4'd11;

  localparam logic [2:0] BUFFER_SLOT = 3'd4;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end else if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end else if (value < -40'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [17:0] negate18(input logic signed [17:0] value);
    if (value == -18'sd131072) begin
      return 18'sd131071;
    end
    return -value;
  endfunction

  function automatic logic [39:0] absolute(input logic signed [39:0] value);
    return value[39] ? 40'(-value) : 40'(value);
  endfunction

  function automatic logic [5:0] bit_length(input logic [39:0] value);
    bit_length = '0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [14:0] power_code(input logic signed [39:0] value);
    logic [5:0]  length;
    logic [4:0]  exponent;
    logic [39:0] mantissa;
    if (value <= 40'sd0) begin
      return '0;
    end
    length   = bit_length(value);
    exponent = (length > 6'd10) ? 5'(length - 6'd10) : 5'd0;
    mantissa = 40'(value) >> exponent;
    return {exponent, mantissa[9:0]};
  endfunction

  function automatic logic [3:0] nearest_index(input logic [17:0] quotient,
                                               input logic        overflow,
                                               input logic [15:0] distance,
                                               input logic [20:0] far_end,
                                               input logic [3:0]  last);
    if (!overflow && quotient <= 18'(last)) begin
      return quotient[3:0];
    end
    return (21'({distance, 1'b0}) < far_end) ? last : 4'd0;
  endfunction

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  typedef enum logic [5:0] {
    S_IDLE,
    S_NORM_ISSUE,
    S_NORM_WAIT,
    S_NORM_SHIFT,
    S_GRID_NEXT,
    S_SPEC_PASS,
    S_SPEC_WAIT,
    S_GRID_PUSH,
    S_GRID_FLUSH,
    S_NEWTON_NEXT,
    S_NEWTON_SCALE,
    S_NEWTON_NORMALIZE,
    S_NEWTON_PRODUCTS,
    S_NEWTON_PRODUCTS_WAIT,
    S_NEWTON_CHECK,
    S_NEWTON_DIVIDE_U,
    S_NEWTON_DIVIDE_V,
    S_NEWTON_STEP,
    S_NEWTON_LIMIT,
    S_NEWTON_MOVE,
    S_NEWTON_DONE,
    S_MERGE_NEXT,
    S_MERGE_PASS,
    S_MERGE_WAIT,
    S_MERGE_MAGNITUDE,
    S_MERGE_MAGNITUDE_WAIT,
    S_MERGE_DECIDE,
    S_COMPACT,
    S_NEAREST_START,
    S_NEAREST_COLUMN,
    S_NEAREST_ROW,
    S_CELL_NEXT,
    S_BUILD_NEXT,
    S_COEF_START,
    S_COEF_PASS,
    S_COEF_WAIT,
    S_COEF_SCALE,
    S_COEF_SCALE_WAIT,
    S_RESIDUAL,
    S_RESIDUAL_WAIT,
    S_COEF_DONE,
    S_BUILD_CHECK,
    S_CELL_DIVIDE,
    S_CELL_DIVIDE_WAIT,
    S_CELL_SCALE,
    S_CELL_SCALE_WAIT,
    S_CELL_WRITER,
    S_OUTPUT_PASS,
    S_OUTPUT_WAIT,
    S_BASIS_NORM_PASS,
    S_BASIS_NORM_WAIT,
    S_BASIS_DIVIDE,
    S_FINISH
  } state_t;

  typedef struct packed {
    logic              valid;
    logic              read;
    logic [8:0]        address;
    logic              spec;
    logic              norm;
    logic              diagonal;
    logic signed [3:0] x;
    logic [1:0]        y;
    logic [4:0]        element;
    logic [2:0]        slot;
    logic [2:0]        a_select;
    logic [3:0]        b_select;
    logic [1:0]        index;
    logic              load;
    logic              last;
    logic              conj;
    logic [3:0]        dest;
  } issue_t;

  typedef struct packed {
    logic [3:0]         dest;
    logic [1:0]         index;
    logic [4:0]         element;
    logic               spec;
    logic               diagonal;
    logic signed [3:0]  dc;
    logic [1:0]         dr;
    logic signed [18:0] diagonal_sum;
  } tag_t;

  state_t             state;
  issue_t             issue;
  logic [3:0]         drain;
  logic               pipe_idle;
  logic [9:0]         count;
  logic [4:0]         pair_i;
  logic [4:0]         pair_j;
  logic [2:0]         op;

  // block shift and grid
  logic [30:0]        power_max;
  logic [3:0]         block_shift;
  logic [45:0]        threshold;
  logic [7:0]         grid_cell;
  logic               spectrum_clear;
  logic               newton_phase;
  logic               grid_clear;
  logic               grid_push;
  logic [14:0]        grid_code;
  logic               grid_above;
  logic [2:0]         kept_count;
  logic [31:0]        kept_cells;

  // trig operands
  logic [15:0]        trig_u;
  logic [15:0]        trig_v;

  // Newton search
  logic [2:0]         cluster;
  logic [3:0]         iteration;
  logic [3:0]         steps;
  logic [15:0]        current_u;
  logic [15:0]        current_v;
  logic [5:0]         newton_shift;
  logic signed [17:0] norm_gu;
  logic signed [17:0] norm_gv;
  logic signed [17:0] norm_huu;
  logic signed [17:0] norm_huv;
  logic signed [17:0] norm_hvv;
  logic signed [39:0] numerator_u;
  logic signed [39:0] numerator_v;
  logic signed [39:0] determinant;
  logic [17:0]        quotient_u;
  logic [17:0]        quotient_v;
  logic               overflow_u;
  logic               overflow_v;
  logic [17:0]        step_u;
  logic [17:0]        step_v;

  // clusters
  logic [15:0]        cluster_u     [MAX_CLUSTERS];
  logic [15:0]        cluster_v     [MAX_CLUSTERS];
  logic signed [39:0] cluster_power [MAX_CLUSTERS];
  logic [3:0]         alive;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic signed [39:0] magnitude;
  logic [15:0]        final_u       [MAX_CLUSTERS];
  logic [15:0]        final_v       [MAX_CLUSTERS];
  logic [2:0]         final_count;
  logic [7:0]         nearest       [MAX_CLUSTERS];
  logic [3:0]         nearest_column;

  // projection
  logic               building;
  logic               basis_valid;
  logic [3:0]         basis_mask;
  logic [2:0]         basis_count;
  logic [2:0]         build_cluster;
  logic signed [17:0] ip_re         [MAX_CLUSTERS];
  logic signed [17:0] ip_im         [MAX_CLUSTERS];
  logic signed [17:0] coef_re       [MAX_CLUSTERS];
  logic signed [17:0] coef_im       [MAX_CLUSTERS];
  logic signed [17:0] ncoef_re      [MAX_CLUSTERS];
  logic signed [17:0] ncoef_im      [MAX_CLUSTERS];
  logic signed [17:0] reciprocal    [MAX_CLUSTERS];
  logic signed [17:0] scale;
  logic               scale_one;
  logic signed [39:0] residual_sum;
  logic signed [40:0] residual;
  logic signed [39:0] norm_sum;
  logic               ncoef_negate;
  logic [2:0]         out_slot;
  logic [4:0]         out_shift;

  // divider
  logic               divide_start;
  logic [55:0]        divide_dividend;
  logic [39:0]        divide_divisor;
  logic               divide_busy;
  logic               divide_done;
  logic [17:0]        divide_quotient;
  logic               divide_overflow;

  // weight writer handshake
  logic               cell_pending;
  logic [7:0]         cell_pending_index;
  logic               writer_engine_busy;
  logic               writer_takes_cell;

  // ==========================================================================
  // Datapath clock
  // ==========================================================================

  logic datapath_enable;
  logic datapath_clk;

  // The gate opens in the cycle an update starts, so the grid clear issued
  // then is seen, and stays open until the pipeline and divider are empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= (state != S_IDLE) || (bank_swap && cfg_engine_enable) || (drain != 4'd0)
                         || divide_busy || divide_done;
    end
  end

  bf_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_enable),
    .test_en (test_en),
    .gclk    (datapath_clk)
  );

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  issue_t delay_1;
  issue_t delay_2;
  issue_t delay_3;
  issue_t delay_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_1 <= '0;
      delay_2 <= '0;
      delay_3 <= '0;
      delay_4 <= '0;
    end else begin
      delay_1 <= issue;
      delay_2 <= delay_1;
      delay_3 <= delay_2;
      delay_4 <= delay_3;
    end
  end

  // ---------------------------------------------------------------- bank words
  logic [31:0]        read_re_q;
  logic [31:0]        read_im_q;
  logic signed [17:0] rn_re;
  logic signed [17:0] rn_im;

  always_ff @(posedge clk) begin
    read_re_q <= engine_read_re;
    read_im_q <= engine_read_im;
    rn_re     <= sat18(40'($signed(read_re_q) >>> block_shift));
    rn_im     <= sat18(40'($signed(read_im_q) >>> block_shift));
  end

  // ---------------------------------------------------------------- trig
  logic signed [17:0] trig_cos;
  logic signed [17:0] trig_sin;

  // Four stages, so the phase starts from the issue register itself.
  bf_engine_trig u_trig (
    .clk    (datapath_clk),
    .x      (issue.x),
    .y      (issue.y),
    .u      (trig_u),
    .v      (trig_v),
    .cosine (trig_cos),
    .sine   (trig_sin)
  );

  // ---------------------------------------------------------------- basis and buffer
  logic        basis_write;
  logic [2:0]  basis_write_slot;
  logic [4:0]  basis_write_element;
  logic [31:0] basis_write_data;
  logic [31:0] basis_word;
  logic [4:0]  buffer_element;
  logic [31:0] buffer_word;

  bf_engine_basis u_basis (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .write_enable   (basis_write),
    .write_slot     (basis_write_slot),
    .write_element  (basis_write_element),
    .write_data     (basis_write_data),
    .read_element   (delay_2.element),
    .read_slot      (delay_3.slot[1:0]),
    .read_data      (basis_word),
    .buffer_element (buffer_element),
    .buffer_data    (buffer_word)
  );

  // Basis words are Q2.14 and enter the multiplier as Q3.15.
  logic signed [17:0] basis_re;
  logic signed [17:0] basis_im;

  assign basis_re = $signed({basis_word[31], basis_word[31:16], 1'b0});
  assign basis_im = $signed({basis_word[15], basis_word[15:0], 1'b0});

  // ---------------------------------------------------------------- operand select
  logic signed [17:0] operand_a_re;
  logic signed [17:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  tag_t               cmac_in_tag;

  always_comb begin
    unique case (delay_4.a_select)
      A_RN : begin
        operand_a_re = rn_re;
        operand_a_im = rn_im;
      end
      A_BASIS : begin
        operand_a_re = basis_re;
        operand_a_im = basis_im;
      end
      A_TRIG : begin
        operand_a_re = trig_cos;
        operand_a_im = trig_sin;
      end
      A_HVV_HUV : begin
        operand_a_re = norm_hvv;
        operand_a_im = norm_huv;
      end
      A_HUU_HUV : begin
        operand_a_re = norm_huu;
        operand_a_im = norm_huv;
      end
      A_IP : begin
        operand_a_re = ip_re[delay_4.index];
        operand_a_im = ip_im[delay_4.index];
      end
      A_COEF : begin
        operand_a_re = coef_re[delay_4.index];
        operand_a_im = coef_im[delay_4.index];
      end
      default : begin
        operand_a_re = z_re;
        operand_a_im = z_im;
      end
    endcase
  end

  always_comb begin
    unique case (delay_4.b_select)
      B_TRIG : begin
        operand_b_re = trig_cos;
        operand_b_im = trig_sin;
      end
      B_BASIS : begin
        operand_b_re = basis_re;
        operand_b_im = basis_im;
      end
      B_GU_GV : begin
        operand_b_re = norm_gu;
        operand_b_im = norm_gv;
      end
      B_GV_GU : begin
        operand_b_re = norm_gv;
        operand_b_im = norm_gu;
      end
      B_HVV_HUV : begin
        operand_b_re = norm_hvv;
        operand_b_im = norm_huv;
      end
      B_R : begin
        operand_b_re = reciprocal[delay_4.index];
        operand_b_im = '0;
      end
      B_COEF : begin
        operand_b_re = coef_re[delay_4.index];
        operand_b_im = coef_im[delay_4.index];
      end
      B_S0 : begin
        operand_b_re = scale_one ? ONE : scale;
        operand_b_im = '0;
      end
      B_NCOEF : begin
        operand_b_re = ncoef_re[delay_4.index];
        operand_b_im = ncoef_im[delay_4.index];
      end
      B_Z : begin
        operand_b_re = z_re;
        operand_b_im = z_im;
      end
      default : begin
        operand_b_re = ONE;
        operand_b_im = '0;
      end
    endcase
  end

  assign cmac_in_tag.dest         = delay_4.dest;
  assign cmac_in_tag.index        = delay_4.index;
  assign cmac_in_tag.element      = delay_4.element;
  assign cmac_in_tag.spec         = delay_4.spec;
  assign cmac_in_tag.diagonal     = delay_4.diagonal;
  assign cmac_in_tag.dc           = delay_4.x;
  assign cmac_in_tag.dr           = delay_4.y;
  assign cmac_in_tag.diagonal_sum = 19'(rn_re) + 19'(rn_im);

  // ---------------------------------------------------------------- complex MAC
  logic               prod_valid;
  tag_t               prod_tag;
  logic signed [37:0] prod_re;
  logic signed [37:0] prod_im;
  logic               acc_done;
  tag_t               acc_tag;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  bf_engine_cmac #(
    .TAG_BITS ($bits(tag_t))
  ) u_cmac (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .in_valid   (delay_4.valid),
    .in_load    (delay_4.load),
    .in_last    (delay_4.last),
    .in_conj    (delay_4.conj),
    .in_tag     (cmac_in_tag),
    .in_a_re    (operand_a_re),
    .in_a_im    (operand_a_im),
    .in_b_re    (operand_b_re),
    .in_b_im    (operand_b_im),
    .prod_valid (prod_valid),
    .prod_tag   (prod_tag),
    .prod_re    (prod_re),
    .prod_im    (prod_im),
    .acc_done   (acc_done),
    .acc_tag    (acc_tag),
    .acc_re     (acc_re),
    .acc_im     (acc_im)
  );

  // ---------------------------------------------------------------- spectrum sums
  logic signed [39:0] spec_power;
  logic signed [39:0] spec_grad_u;
  logic signed [39:0] spec_grad_v;
  logic signed [39:0] spec_hess_uu;
  logic signed [39:0] spec_hess_uv;
  logic signed [39:0] spec_hess_vv;

  bf_engine_spectrum u_spectrum (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .clear           (spectrum_clear),
    .in_valid        (prod_valid & prod_tag.spec),
    .in_diagonal     (prod_tag.diagonal),
    .in_dc           (prod_tag.dc),
    .in_dr           (prod_tag.dr),
    .in_diagonal_sum (prod_tag.diagonal_sum),
    .in_re           (prod_re),
    .in_im           (prod_im),
    .power           (spec_power),
    .grad_u          (spec_grad_u),
    .grad_v          (spec_grad_v),
    .hess_uu         (spec_hess_uu),
    .hess_uv         (spec_hess_uv),
    .hess_vv         (spec_hess_vv)
  );

  // ---------------------------------------------------------------- grid maxima
  bf_engine_grid u_grid (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .clear      (grid_clear),
    .push       (grid_push),
    .push_code  (grid_code),
    .push_above (grid_above),
    .kept_count (kept_count),
    .kept_cells (kept_cells)
  );

  // ---------------------------------------------------------------- divider
  bf_engine_divider u_divider (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .busy     (divide_busy),
    .done     (divide_done),
    .quotient (divide_quotient),
    .overflow (divide_overflow)
  );

  // ---------------------------------------------------------------- result capture
  // The output shift is 12 to 16, so the rounding takes a five-way select
  // and an increment, (floor(x / 2^(s-1)) + 1) >> 1, instead of a barrel
  // shifter behind a 40-bit add.
  function automatic logic signed [15:0] round_out(input logic signed [39:0] value,
                                                   input logic [4:0]         shift);
    logic signed [28:0] halves;
    logic signed [29:0] rounded;
    unique case (shift)
      5'd12   : halves = 29'(value >>> 11);
      5'd13   : halves = 29'(value >>> 12);
      5'd14   : halves = 29'(value >>> 13);
      5'd15   : halves = 29'(value >>> 14);
      default : halves = 29'(value >>> 15);
    endcase
    rounded = (30'(halves) + 30'sd1) >>> 1;
    return sat16(40'(rounded));
  endfunction

  assign basis_write         = acc_done && acc_tag.dest == D_OUT;
  assign basis_write_slot    = out_slot;
  assign basis_write_element = acc_tag.element;
  assign basis_write_data    = {round_out(acc_re, out_shift), round_out(acc_im, out_shift)};

  // A basis vector subtracts the plain coefficients.
  always_ff @(posedge clk) begin
    if (ncoef_negate) begin
      for (int k = 0; k < MAX_CLUSTERS; k++) begin
        ncoef_re[k] <= negate18(coef_re[k]);
        ncoef_im[k] <= negate18(coef_im[k]);
      end
    end else if (acc_done) begin
      unique case (acc_tag.dest)
        D_IP : begin
          ip_re[acc_tag.index] <= sat18(acc_re >>> 19);
          ip_im[acc_tag.index] <= sat18(acc_im >>> 19);
        end
        D_COEF : begin
          coef_re[acc_tag.index] <= sat18(acc_re >>> 13);
          coef_im[acc_tag.index] <= sat18(acc_im >>> 13);
        end
        D_NCOEF : begin
          ncoef_re[acc_tag.index] <= negate18(sat18((acc_re + 40'sd16384) >>> 15));
          ncoef_im[acc_tag.index] <= negate18(sat18((acc_im + 40'sd16384) >>> 15));
        end
        D_RESIDUAL : begin
          residual_sum <= acc_re;
        end
        D_NU : begin
          numerator_u <= acc_re;
        end
        D_NV : begin
          numerator_v <= acc_re;
        end
        D_DET : begin
          determinant <= acc_re;
        end
        D_Z : begin
          z_re <= sat18(acc_re >>> 18);
          z_im <= sat18(acc_im >>> 18);
        end
        D_MAG : begin
          magnitude <= acc_re;
        end
        D_NRM : begin
          norm_sum <= acc_re;
        end
        default : begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [15:0] grid_u0;
  logic [15:0] grid_v0;
  logic [15:0] pitch_u;
  logic [15:0] pitch_v;
  logic [15:0] center_u;
  logic [15:0] center_v;
  logic [7:0]  center_cell;
  logic        center_ready;
  logic [3:0]  newton_steps;
  logic [39:0] newton_magnitude;
  logic [5:0]  newton_length;
  logic [3:0]  cell_mask;
  logic [3:0]  basis_scale;
  logic [15:0] floor_effective;
  logic [15:0] nearest_distance_u;
  logic [15:0] nearest_distance_v;
  logic [4:0]  spec_i;
  logic [4:0]  spec_j;
  logic        reading_state;

  assign grid_u0 = config_grid_origin[15:0];
  assign grid_v0 = config_grid_origin[31:16];
  assign pitch_u = config_grid_pitch[15:0];
  assign pitch_v = config_grid_pitch[31:16];

  // The cell center and the distance to the grid origin are registered, so
  // the states that load them wait one cycle for them (center_ready).
  assign center_cell = (state == S_NEWTON_NEXT) ? kept_cells[8*cluster[1:0] +: 8] : grid_cell;

  always_ff @(posedge clk) begin
    center_u <= grid_u0 + 16'(center_cell[3:0] * pitch_u);
    center_v <= grid_v0 + 16'(center_cell[7:4] * pitch_v);
    nearest_distance_u <= final_u[cluster[1:0]] - grid_u0;
    nearest_distance_v <= final_v[cluster[1:0]] - grid_v0;
  end

  assign newton_steps = (config_newton_limit == 4'd0) ? 4'd1
                      : (config_newton_limit > 4'd8) ? 4'd8 : config_newton_limit;

  function automatic logic [39:0] magnitude_bits(input logic signed [39:0] value);
    return value[39] ? ~value : value;
  endfunction

  assign newton_magnitude = magnitude_bits(spec_grad_u) | magnitude_bits(spec_grad_v)
                          | magnitude_bits(spec_hess_uu) | magnitude_bits(spec_hess_uv)
                          | magnitude_bits(spec_hess_vv);
  assign newton_length    = bit_length(newton_magnitude);

  always_comb begin
    cell_mask = '0;
    for (int k = 0; k < MAX_CLUSTERS; k++) begin
      cell_mask[k] = (3'(k) < final_count) && (nearest[k] != grid_cell);
    end
  end

  always_comb begin
    if (residual >= 41'sd536870912) begin
      basis_scale = 4'd0;
    end else if (residual >= 41'sd134217728) begin
      basis_scale = 4'd1;
    end else if (residual >= 41'sd33554432) begin
      basis_scale = 4'd2;
    end else if (residual >= 41'sd8388608) begin
      basis_scale = 4'd3;
    end else begin
      basis_scale = 4'd4;
    end
  end

  logic [15:0] compact_u [MAX_CLUSTERS];
  logic [15:0] compact_v [MAX_CLUSTERS];
  logic [2:0]  compact_count;

  always_comb begin
    compact_count = '0;
    for (int k = 0; k < MAX_CLUSTERS; k++) begin
      compact_u[k] = '0;
      compact_v[k] = '0;
    end
    for (int k = 0; k < MAX_CLUSTERS; k++) begin
      if (3'(k) < kept_count && alive[k]) begin
        compact_u[compact_count[1:0]] = cluster_u[k];
        compact_v[compact_count[1:0]] = cluster_v[k];
        compact_count                 = compact_count + 3'd1;
      end
    end
  end

  // Negative powers cannot occur in a valid bank and count as zero.
  logic [30:0] power_max_next;

  always_comb begin
    power_max_next = power_max;
    if (!read_re_q[31] && read_re_q[30:0] > power_max_next) begin
      power_max_next = read_re_q[30:0];
    end
    if (!read_im_q[31] && read_im_q[30:0] > power_max_next) begin
      power_max_next = read_im_q[30:0];
    end
  end

  logic [15:0] merge_square;
  logic        fallback;
  logic [15:0] move_u;
  logic [15:0] move_v;
  logic        up_u;
  logic        up_v;
  logic [15:0] moved_u;
  logic [15:0] moved_v;
  logic        no_move;

  // P rises along -grad_u, so the fallback moves against the sign of the sum.
  assign fallback = overflow_u || overflow_v || step_u > 18'(pitch_u) || step_v > 18'(pitch_v);
  assign move_u   = !fallback ? step_u[15:0] : (spec_grad_u == 40'sd0) ? 16'd0 : pitch_u >> 2;
  assign move_v   = !fallback ? step_v[15:0] : (spec_grad_v == 40'sd0) ? 16'd0 : pitch_v >> 2;
  assign up_u     = fallback ? spec_grad_u[39] : numerator_u[39];
  assign up_v     = fallback ? spec_grad_v[39] : numerator_v[39];

  // The move is registered in S_NEWTON_LIMIT and taken in S_NEWTON_MOVE.
  always_ff @(posedge clk) begin
    moved_u <= up_u ? current_u + move_u : current_u - move_u;
    moved_v <= up_v ? current_v + move_v : current_v - move_v;
    no_move <= move_u == 16'd0 && move_v == 16'd0;
  end

  // Far ends of the grid, registered from the configuration
  logic [20:0] far_end_u;
  logic [20:0] far_end_v;

  always_ff @(posedge clk) begin
    far_end_u <= 21'd65536 + 21'(CELLS_PER_LANE - 1) * 21'(pitch_u);
    far_end_v <= 21'd65536 + 21'(LANES - 1) * 21'(pitch_v);
  end

  assign merge_square       = 16'(config_merge_limit) * 16'(config_merge_limit);
  assign floor_effective    = (config_residual_floor < 16'd32) ? 16'd32 : config_residual_floor;
  assign pipe_idle          = drain == 4'd0 && !issue.valid && !issue.read;
  assign config_load        = state == S_IDLE;
  assign reading_state      = (state == S_NORM_ISSUE) || (state == S_SPEC_PASS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= S_IDLE;
      issue              <= '0;
      drain              <= '0;
      count              <= '0;
      pair_i             <= '0;
      pair_j             <= '0;
      op                 <= '0;
      spec_i             <= '0;
      spec_j             <= '0;
      power_max          <= '0;
      block_shift        <= '0;
      threshold          <= '0;
      grid_cell               <= '0;
      spectrum_clear     <= 1'b0;
      newton_phase       <= 1'b0;
      grid_clear         <= 1'b0;
      grid_push          <= 1'b0;
      grid_code          <= '0;
      grid_above         <= 1'b0;
      trig_u             <= '0;
      trig_v             <= '0;
      cluster            <= '0;
      iteration          <= '0;
      steps              <= '0;
      current_u          <= '0;
      current_v          <= '0;
      newton_shift       <= '0;
      norm_gu            <= '0;
      norm_gv            <= '0;
      norm_huu           <= '0;
      norm_huv           <= '0;
      norm_hvv           <= '0;
      quotient_u         <= '0;
      quotient_v         <= '0;
      overflow_u         <= 1'b0;
      overflow_v         <= 1'b0;
      step_u             <= '0;
      step_v             <= '0;
      alive              <= '0;
      final_count        <= '0;
      nearest_column     <= '0;
      building           <= 1'b0;
      basis_valid        <= 1'b0;
      basis_mask         <= '0;
      basis_count        <= '0;
      build_cluster      <= '0;
      scale              <= '0;
      scale_one          <= 1'b0;
      residual           <= '0;
      ncoef_negate       <= 1'b0;
      out_slot           <= '0;
      out_shift          <= '0;
      divide_start       <= 1'b0;
      divide_dividend    <= '0;
      divide_divisor     <= '0;
      center_ready       <= 1'b0;
      cell_pending       <= 1'b0;
      cell_pending_index <= '0;
      engine_hold        <= 1'b0;
      engine_busy        <= 1'b0;
      cluster_dirs       <= '0;
      cluster_count      <= '0;
      update_count       <= '0;
      for (int k = 0; k < MAX_CLUSTERS; k++) begin
        cluster_u[k]     <= '0;
        cluster_v[k]     <= '0;
        cluster_power[k] <= '0;
        final_u[k]       <= '0;
        final_v[k]       <= '0;
        nearest[k]       <= '0;
        reciprocal[k]    <= '0;
      end
    end else begin
      issue          <= '0;
      spectrum_clear <= 1'b0;
      grid_clear     <= 1'b0;
      grid_push      <= 1'b0;
      divide_start   <= 1'b0;
      ncoef_negate   <= 1'b0;

      if (issue.valid || issue.read) begin
        drain <= DRAIN;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end

      if (writer_takes_cell) begin
        cell_pending <= 1'b0;
      end

      center_ready <= 1'b0;

      if (delay_3.norm) begin
        power_max <= power_max_next;
      end

      if (flush) begin
        state        <= S_IDLE;
        engine_hold  <= 1'b0;
        engine_busy  <= 1'b0;
        cell_pending <= 1'b0;
      end else begin
        unique case (state)

          // ------------------------------------------------------------ start at a swap
          S_IDLE : begin
            if (bank_swap && cfg_engine_enable) begin
              engine_hold <= 1'b1;
              engine_busy <= 1'b1;
              power_max   <= '0;
              count       <= '0;
              grid_clear  <= 1'b1;
              state       <= S_NORM_ISSUE;
            end
          end

          // ------------------------------------------------------------ block shift from the powers
          S_NORM_ISSUE : begin
            issue.read    <= 1'b1;
            issue.norm    <= 1'b1;
            issue.address <= 9'd496 + 9'(count);
            count         <= count + 10'd1;
            if (count == 10'd15) begin
              state <= S_NORM_WAIT;
            end
          end

          S_NORM_WAIT : begin
            if (pipe_idle) begin
              state <= S_NORM_SHIFT;
            end
          end

          S_NORM_SHIFT : begin
            block_shift <= (bit_length(40'(power_max)) > 6'd17) ? 4'(bit_length(40'(power_max)) - 6'd17) : 4'd0;
            grid_cell        <= '0;
            state       <= S_GRID_NEXT;
          end

          // ------------------------------------------------------------ grid search
          S_GRID_NEXT : begin
            if (!center_ready) begin
              center_ready <= 1'b1;
            end else begin
              threshold    <= {config_detect_level, 14'd0} >> (5'd1 + 5'(block_shift));
              newton_phase <= 1'b0;
              if (grid_cell == 8'(CELLS)) begin
                count <= '0;
                state <= S_GRID_FLUSH;
              end else begin
                trig_u         <= center_u;
                trig_v         <= center_v;
                spectrum_clear <= 1'b1;
                count          <= '0;
                spec_i         <= 5'd0;
                spec_j         <= 5'd1;
                state          <= S_SPEC_PASS;
              end
            end
          end

          S_SPEC_PASS : begin
            issue.valid    <= 1'b1;
            issue.read     <= 1'b1;
            issue.spec     <= 1'b1;
            issue.address  <= count[8:0];
            issue.diagonal <= count >= 10'd496;
            issue.x        <= 4'($signed({1'b0, spec_j[2:0]}) - $signed({1'b0, spec_i[2:0]}));
            issue.y        <= spec_j[4:3] - spec_i[4:3];
            issue.a_select <= A_RN;
            issue.b_select <= B_TRIG;
            if (spec_j == 5'd31) begin
              spec_i <= spec_i + 5'd1;
              spec_j <= spec_i + 5'd2;
            end else begin
              spec_j <= spec_j + 5'd1;
            end
            count <= count + 10'd1;
            if (count == 10'd511) begin
              state <= S_SPEC_WAIT;
            end
          end

          S_SPEC_WAIT : begin
            if (pipe_idle) begin
              state <= newton_phase ? ((iteration == steps) ? S_NEWTON_DONE : S_NEWTON_SCALE) : S_GRID_PUSH;
            end
          end

          S_GRID_PUSH : begin
            grid_push  <= 1'b1;
            grid_code  <= power_code(spec_power);
            grid_above <= !spec_power[39] && (46'(spec_power) > threshold);
            grid_cell       <= grid_cell + 8'd1;
            state      <= S_GRID_NEXT;
          end

          // Dummy pushes move the last row's cells past the window center.
          S_GRID_FLUSH : begin
            count <= count + 10'd1;
            if (!count[0]) begin
              grid_push  <= 1'b1;
              grid_code  <= '0;
              grid_above <= 1'b0;
            end
            if (count == 10'(2 * (CELLS_PER_LANE + 1) + 1)) begin
              cluster <= '0;
              alive   <= '0;
              state   <= S_NEWTON_NEXT;
            end
          end

          // ------------------------------------------------------------ Newton refinement
          S_NEWTON_NEXT : begin
            if (!center_ready) begin
              center_ready <= 1'b1;
            end else begin
              newton_phase <= 1'b1;
              if (cluster == kept_count) begin
                pair_i <= 5'd0;
                pair_j <= 5'd1;
                state  <= S_MERGE_NEXT;
              end else begin
                current_u      <= center_u;
                current_v      <= center_v;
                trig_u         <= center_u;
                trig_v         <= center_v;
                iteration      <= '0;
                steps          <= newton_steps;
                spectrum_clear <= 1'b1;
                count          <= '0;
                spec_i         <= 5'd0;
                spec_j         <= 5'd1;
                state          <= S_SPEC_PASS;
              end
            end
          end

          S_NEWTON_SCALE : begin
            newton_shift <= (newton_length > 6'd17) ? newton_length - 6'd17 : 6'd0;
            state        <= S_NEWTON_NORMALIZE;
          end

          S_NEWTON_NORMALIZE : begin
            norm_gu  <= 18'(spec_grad_u >>> newton_shift);
            norm_gv  <= 18'(spec_grad_v >>> newton_shift);
            norm_huu <= 18'(spec_hess_uu >>> newton_shift);
            norm_huv <= 18'(spec_hess_uv >>> newton_shift);
            norm_hvv <= 18'(spec_hess_vv >>> newton_shift);
            count    <= '0;
            state    <= S_NEWTON_PRODUCTS;
          end

          S_NEWTON_PRODUCTS : begin
            issue.valid <= 1'b1;
            issue.load  <= 1'b1;
            issue.last  <= 1'b1;
            unique case (count[1:0])
              2'd0 : begin
                issue.a_select <= A_HVV_HUV;
                issue.b_select <= B_GU_GV;
                issue.dest     <= D_NU;
              end
              2'd1 : begin
                issue.a_select <= A_HUU_HUV;
                issue.b_select <= B_GV_GU;
                issue.dest     <= D_NV;
              end
              default : begin
                issue.a_select <= A_HUU_HUV;
                issue.b_select <= B_HVV_HUV;
                issue.dest     <= D_DET;
              end
            endcase
            count <= count + 10'd1;
            if (count == 10'd2) begin
              state <= S_NEWTON_PRODUCTS_WAIT;
            end
          end

          S_NEWTON_PRODUCTS_WAIT : begin
            if (pipe_idle) begin
              state <= S_NEWTON_CHECK;
            end
          end

          // The Hessian of P is negative definite exactly when this
          // matrix, its negative over 2 pi^2, is positive definite.
          S_NEWTON_CHECK : begin
            if (norm_huu <= 18'sd0 || determinant <= 40'sd0) begin
              overflow_u <= 1'b1;
              overflow_v <= 1'b1;
              state      <= S_NEWTON_LIMIT;
            end else begin
              divide_start    <= 1'b1;
              divide_dividend <= 56'(absolute(numerator_u)) << 15;
              divide_divisor  <= determinant;
              state           <= S_NEWTON_DIVIDE_U;
            end
          end

          S_NEWTON_DIVIDE_U : begin
            if (divide_done) begin
              quotient_u      <= divide_quotient;
              overflow_u      <= divide_overflow;
              divide_start    <= 1'b1;
              divide_dividend <= 56'(absolute(numerator_v)) << 15;
              divide_divisor  <= determinant;
              state           <= S_NEWTON_DIVIDE_V;
            end
          end

          S_NEWTON_DIVIDE_V : begin
            if (divide_done) begin
              quotient_v <= divide_quotient;
              overflow_v <= divide_overflow;
              state      <= S_NEWTON_STEP;
            end
          end

          S_NEWTON_STEP : begin
            step_u <= 18'((35'(quotient_u) * 35'(INV_PI) + 35'd32768) >> 16);
            step_v <= 18'((35'(quotient_v) * 35'(INV_PI) + 35'd32768) >> 16);
            state  <= S_NEWTON_LIMIT;
          end

          S_NEWTON_LIMIT : begin
            state <= S_NEWTON_MOVE;
          end

          // A Newton step that cannot be taken becomes a quarter-pitch step
          // up the gradient, so a source near a cell corner, where P is not
          // concave, is still reached.
          S_NEWTON_MOVE : begin
            if (no_move) begin
              state <= S_NEWTON_DONE;
            end else begin
              current_u      <= moved_u;
              current_v      <= moved_v;
              trig_u         <= moved_u;
              trig_v         <= moved_v;
              iteration      <= iteration + 4'd1;
              spectrum_clear <= 1'b1;
              count          <= '0;
              spec_i         <= 5'd0;
              spec_j         <= 5'd1;
              state          <= S_SPEC_PASS;
            end
          end

          S_NEWTON_DONE : begin
            cluster_u[cluster[1:0]]     <= current_u;
            cluster_v[cluster[1:0]]     <= current_v;
            cluster_power[cluster[1:0]] <= spec_power;
            alive[cluster[1:0]]         <= 1'b1;
            cluster                     <= cluster + 3'd1;
            state                       <= S_NEWTON_NEXT;
          end

          // ------------------------------------------------------------ merging
          S_MERGE_NEXT : begin
            if (pair_i + 5'd1 >= 5'(kept_count)) begin
              state <= S_COMPACT;
            end else if (pair_j >= 5'(kept_count)) begin
              pair_i <= pair_i + 5'd1;
              pair_j <= pair_i + 5'd2;
            end else if (!alive[pair_i[1:0]] || !alive[pair_j[1:0]]) begin
              pair_j <= pair_j + 5'd1;
            end else begin
              trig_u <= cluster_u[pair_j[1:0]] - cluster_u[pair_i[1:0]];
              trig_v <= cluster_v[pair_j[1:0]] - cluster_v[pair_i[1:0]];
              count  <= '0;
              state  <= S_MERGE_PASS;
            end
          end

          S_MERGE_PASS : begin
            issue.valid    <= 1'b1;
            issue.x        <= $signed({1'b0, count[2:0]});
            issue.y        <= count[4:3];
            issue.a_select <= A_TRIG;
            issue.b_select <= B_ONE;
            issue.load     <= count[4:0] == 5'd0;
            issue.last     <= count[4:0] == 5'd31;
            issue.dest     <= D_Z;
            count          <= count + 10'd1;
            if (count == 10'd31) begin
              state <= S_MERGE_WAIT;
            end
          end

          S_MERGE_WAIT : begin
            if (pipe_idle) begin
              state <= S_MERGE_MAGNITUDE;
            end
          end

          S_MERGE_MAGNITUDE : begin
            issue.valid    <= 1'b1;
            issue.a_select <= A_Z;
            issue.b_select <= B_Z;
            issue.conj     <= 1'b1;
            issue.load     <= 1'b1;
            issue.last     <= 1'b1;
            issue.dest     <= D_MAG;
            state          <= S_MERGE_MAGNITUDE_WAIT;
          end

          S_MERGE_MAGNITUDE_WAIT : begin
            if (pipe_idle) begin
              state <= S_MERGE_DECIDE;
            end
          end

          S_MERGE_DECIDE : begin
            if (magnitude > $signed({6'd0, merge_square, 18'd0})) begin
              if (cluster_power[pair_i[1:0]] >= cluster_power[pair_j[1:0]]) begin
                alive[pair_j[1:0]] <= 1'b0;
              end else begin
                alive[pair_i[1:0]] <= 1'b0;
              end
            end
            pair_j <= pair_j + 5'd1;
            state  <= S_MERGE_NEXT;
          end

          S_COMPACT : begin
            for (int k = 0; k < MAX_CLUSTERS; k++) begin
              final_u[k] <= compact_u[k];
              final_v[k] <= compact_v[k];
            end
            final_count <= compact_count;
            cluster     <= '0;
            state       <= S_NEAREST_START;
          end

          // ------------------------------------------------------------ nearest grid_cell of each cluster
          S_NEAREST_START : begin
            if (!center_ready) begin
              center_ready <= 1'b1;
            end else begin
              if (cluster == final_count) begin
                grid_cell        <= '0;
                basis_valid <= 1'b0;
                state       <= S_CELL_NEXT;
              end else begin
                divide_start    <= 1'b1;
                divide_dividend <= 56'({nearest_distance_u, 1'b0}) + 56'(pitch_u);
                divide_divisor  <= 40'({pitch_u, 1'b0});
                state           <= S_NEAREST_COLUMN;
              end
            end
          end

          S_NEAREST_COLUMN : begin
            if (divide_done) begin
              nearest_column  <= nearest_index(divide_quotient, divide_overflow, nearest_distance_u,
                                               far_end_u, 4'(CELLS_PER_LANE - 1));
              divide_start    <= 1'b1;
              divide_dividend <= 56'({nearest_distance_v, 1'b0}) + 56'(pitch_v);
              divide_divisor  <= 40'({pitch_v, 1'b0});
              state           <= S_NEAREST_ROW;
            end
          end

          S_NEAREST_ROW : begin
            if (divide_done) begin
              nearest[cluster[1:0]] <= {nearest_index(divide_quotient, divide_overflow, nearest_distance_v,
                                                      far_end_v, 4'(LANES - 1)), nearest_column};
              cluster               <= cluster + 3'd1;
              state                 <= S_NEAREST_START;
            end
          end

          // ------------------------------------------------------------ weights, grid_cell by grid_cell
          S_CELL_NEXT : begin
            if (!center_ready) begin
              center_ready <= 1'b1;
            end else begin
              if (grid_cell == 8'(CELLS)) begin
                state <= S_FINISH;
              end else if (!basis_valid || cell_mask != basis_mask) begin
                building      <= 1'b1;
                basis_valid   <= 1'b1;
                basis_mask    <= cell_mask;
                basis_count   <= '0;
                build_cluster <= '0;
                state         <= S_BUILD_NEXT;
              end else begin
                building <= 1'b0;
                trig_u   <= center_u;
                trig_v   <= center_v;
                state    <= S_COEF_START;
              end
            end
          end

          S_BUILD_NEXT : begin
            if (build_cluster == 3'(MAX_CLUSTERS)) begin
              state <= S_CELL_NEXT;
            end else if (!basis_mask[build_cluster[1:0]]) begin
              build_cluster <= build_cluster + 3'd1;
            end else begin
              trig_u <= final_u[build_cluster[1:0]];
              trig_v <= final_v[build_cluster[1:0]];
              state  <= S_COEF_START;
            end
          end

          // ------------------------------------------------------------ projection coefficients
          S_COEF_START : begin
            count <= '0;
            state <= (basis_count == 3'd0) ? S_COEF_DONE : S_COEF_PASS;
          end

          S_COEF_PASS : begin
            issue.valid    <= 1'b1;
            issue.x        <= $signed({1'b0, count[2:0]});
            issue.y        <= count[4:3];
            issue.element  <= count[4:0];
            issue.slot     <= {1'b0, count[6:5]};
            issue.index    <= count[6:5];
            issue.a_select <= A_BASIS;
            issue.b_select <= B_TRIG;
            issue.conj     <= 1'b1;
            issue.load     <= count[4:0] == 5'd0;
            issue.last     <= count[4:0] == 5'd31;
            issue.dest     <= D_IP;
            count          <= count + 10'd1;
            if (count[4:0] == 5'd31 && count[7:5] == 3'(basis_count - 3'd1)) begin
              state <= S_COEF_WAIT;
            end
          end

          S_COEF_WAIT : begin
            if (pipe_idle) begin
              count <= '0;
              state <= S_COEF_SCALE;
            end
          end

          S_COEF_SCALE : begin
            issue.valid    <= 1'b1;
            issue.index    <= count[1:0];
            issue.a_select <= A_IP;
            issue.b_select <= B_R;
            issue.load     <= 1'b1;
            issue.last     <= 1'b1;
            issue.dest     <= D_COEF;
            count          <= count + 10'd1;
            if (count[2:0] == basis_count - 3'd1) begin
              state <= S_COEF_SCALE_WAIT;
            end
          end

          S_COEF_SCALE_WAIT : begin
            if (pipe_idle) begin
              count <= '0;
              state <= S_RESIDUAL;
            end
          end

          S_RESIDUAL : begin
            issue.valid    <= 1'b1;
            issue.index    <= count[1:0];
            issue.a_select <= A_IP;
            issue.b_select <= B_COEF;
            issue.conj     <= 1'b1;
            issue.load     <= count[2:0] == 3'd0;
            issue.last     <= count[2:0] == basis_count - 3'd1;
            issue.dest     <= D_RESIDUAL;
            count          <= count + 10'd1;
            if (count[2:0] == basis_count - 3'd1) begin
              state <= S_RESIDUAL_WAIT;
            end
          end

          S_RESIDUAL_WAIT : begin
            if (pipe_idle) begin
              state <= S_COEF_DONE;
            end
          end

          S_COEF_DONE : begin
            residual <= (basis_count == 3'd0) ? 41'sd2147483648 : 41'sd2147483648 - 41'(residual_sum);
            state    <= building ? S_BUILD_CHECK : S_CELL_DIVIDE;
          end

          // ------------------------------------------------------------ basis vector
          S_BUILD_CHECK : begin
            if (residual < $signed({9'd0, floor_effective, 16'd0})) begin
              build_cluster <= build_cluster + 3'd1;
              state         <= S_BUILD_NEXT;
            end else begin
              out_slot  <= basis_count;
              out_shift <= 5'd16 - 5'(basis_scale);
              scale_one <= 1'b1;
              count     <= '0;
              op        <= '0;
              state     <= S_OUTPUT_PASS;
            end
            ncoef_negate <= 1'b1;
          end

          // ------------------------------------------------------------ grid_cell scale for unity gain
          S_CELL_DIVIDE : begin
            divide_start    <= 1'b1;
            divide_dividend <= 56'd1 << 41;
            divide_divisor  <= residual[40] ? 40'd0 : residual[39:0];
            state           <= S_CELL_DIVIDE_WAIT;
          end

          S_CELL_DIVIDE_WAIT : begin
            if (divide_done) begin
              scale     <= (divide_quotient > 18'(SCALE_MAX)) ? SCALE_MAX : $signed(divide_quotient);
              scale_one <= 1'b0;
              count     <= '0;
              state     <= (basis_count == 3'd0) ? S_CELL_WRITER : S_CELL_SCALE;
            end
          end

          S_CELL_SCALE : begin
            issue.valid    <= 1'b1;
            issue.index    <= count[1:0];
            issue.a_select <= A_COEF;
            issue.b_select <= B_S0;
            issue.load     <= 1'b1;
            issue.last     <= 1'b1;
            issue.dest     <= D_NCOEF;
            count          <= count + 10'd1;
            if (count[2:0] == basis_count - 3'd1) begin
              state <= S_CELL_SCALE_WAIT;
            end
          end

          S_CELL_SCALE_WAIT : begin
            if (pipe_idle) begin
              state <= S_CELL_WRITER;
            end
          end

          S_CELL_WRITER : begin
            if (!writer_engine_busy) begin
              out_slot  <= BUFFER_SLOT;
              out_shift <= 5'd15;
              count     <= '0;
              op        <= '0;
              state     <= S_OUTPUT_PASS;
            end
          end

          // ------------------------------------------------------------ projected vector
          S_OUTPUT_PASS : begin
            issue.valid   <= 1'b1;
            issue.x       <= $signed({1'b0, count[2:0]});
            issue.y       <= count[4:3];
            issue.element <= count[4:0];
            issue.slot    <= (op == 3'd0) ? 3'd0 : op - 3'd1;
            issue.index   <= 2'(op - 3'd1);
            issue.load    <= op == 3'd0;
            issue.last    <= op == basis_count;
            issue.dest    <= D_OUT;
            if (op == 3'd0) begin
              issue.a_select <= A_TRIG;
              issue.b_select <= B_S0;
            end else begin
              issue.a_select <= A_BASIS;
              issue.b_select <= B_NCOEF;
            end
            if (op == basis_count) begin
              op    <= '0;
              count <= count + 10'd1;
              if (count[4:0] == 5'd31) begin
                state <= S_OUTPUT_WAIT;
              end
            end else begin
              op <= op + 3'd1;
            end
          end

          S_OUTPUT_WAIT : begin
            if (pipe_idle) begin
              count <= '0;
              if (building) begin
                state <= S_BASIS_NORM_PASS;
              end else begin
                cell_pending       <= 1'b1;
                cell_pending_index <= grid_cell;
                grid_cell               <= grid_cell + 8'd1;
                state              <= S_CELL_NEXT;
              end
            end
          end

          S_BASIS_NORM_PASS : begin
            issue.valid    <= 1'b1;
            issue.element  <= count[4:0];
            issue.slot     <= basis_count;
            issue.a_select <= A_BASIS;
            issue.b_select <= B_BASIS;
            issue.conj     <= 1'b1;
            issue.load     <= count[4:0] == 5'd0;
            issue.last     <= count[4:0] == 5'd31;
            issue.dest     <= D_NRM;
            count          <= count + 10'd1;
            if (count == 10'd31) begin
              state <= S_BASIS_NORM_WAIT;
            end
          end

          S_BASIS_NORM_WAIT : begin
            if (pipe_idle) begin
              divide_start    <= 1'b1;
              divide_dividend <= 56'd1 << 47;
              divide_divisor  <= norm_sum[39] ? 40'd0 : norm_sum;
              state           <= S_BASIS_DIVIDE;
            end
          end

          S_BASIS_DIVIDE : begin
            if (divide_done) begin
              reciprocal[basis_count[1:0]] <= (divide_quotient > 18'(SCALE_MAX)) ? SCALE_MAX : $signed(divide_quotient);
              basis_count                  <= basis_count + 3'd1;
              build_cluster                <= build_cluster + 3'd1;
              state                        <= S_BUILD_NEXT;
            end
          end

          // ------------------------------------------------------------ publish
          S_FINISH : begin
            if (!writer_engine_busy) begin
              for (int k = 0; k < MAX_CLUSTERS; k++) begin
                cluster_dirs[32*k +: 32] <= (3'(k) < final_count) ? {final_v[k], final_u[k]} : 32'd0;
              end
              cluster_count <= final_count;
              update_count  <= update_count + 16'd1;
              engine_hold   <= 1'b0;
              engine_busy   <= 1'b0;
              state         <= S_IDLE;
            end
          end

          default : begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic        weight_pending;
  logic [7:0]  command_cell;
  logic [4:0]  command_element;
  logic [31:0] command_word;
  logic        debug_pending;
  logic [8:0]  debug_address;
  logic        debug_read;
  logic [READ_DELAY:1] debug_delay;
  logic        writer_takes_command;
  logic        writer_command_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_pending  <= 1'b0;
      command_cell    <= '0;
      command_element <= '0;
      command_word    <= '0;
      debug_pending   <= 1'b0;
      debug_address   <= '0;
      debug_read      <= 1'b0;
      debug_delay     <= '0;
      cmd_done        <= 1'b0;
      cmd_rdata_re    <= '0;
      cmd_rdata_im    <= '0;
    end else begin
      cmd_done    <= writer_command_done;
      debug_read  <= 1'b0;
      debug_delay <= {debug_delay[READ_DELAY-1:1], debug_read};

      if (cmd_valid && cmd_kind == CMD_WEIGHT) begin
        weight_pending  <= 1'b1;
        command_cell    <= cmd_addr[12:5];
        command_element <= cmd_addr[4:0];
        command_word    <= cmd_data;
      end else if (writer_takes_command) begin
        weight_pending <= 1'b0;
      end

      if (cmd_valid && cmd_kind == CMD_DEBUG) begin
        debug_pending <= 1'b1;
        debug_address <= cmd_addr[8:0];
      end else if (debug_pending && !reading_state) begin
        debug_pending <= 1'b0;
        debug_read    <= 1'b1;
      end

      if (debug_delay[READ_DELAY]) begin
        cmd_done     <= 1'b1;
        cmd_rdata_re <= engine_read_re;
        cmd_rdata_im <= engine_read_im;
      end
    end
  end

  // The read port is shared. A debug read goes out only in a cycle in
  // which the sequencer issues no read, since both follow the same state.
  assign engine_read_en   = issue.read | debug_read;
  assign engine_read_addr = debug_read ? debug_address : issue.address;

  // ==========================================================================
  // Weight writer
  // ==========================================================================

  typedef enum logic [1:0] {
    W_IDLE,
    W_REQUEST,
    W_WRITE
  } writer_state_t;

  writer_state_t writer_state;
  logic          writer_command;
  logic [7:0]    writer_cell;

  assign writer_takes_cell    = writer_state == W_IDLE && cell_pending;
  assign writer_takes_command = writer_state == W_IDLE && !cell_pending && weight_pending;
  assign writer_engine_busy   = cell_pending || (writer_state != W_IDLE && !writer_command);

  // ---------------------------------------------------------------- update cut
  // A plan change that ends an update in progress sets the flag, and the
  // next update to complete, in the cycle that counts it, clears it. A plan
  // change outside an update leaves it as it is.
  logic update_done;

  assign update_done = (state == S_FINISH) && !writer_engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cut <= 1'b0;
    end else if (flush) begin
      update_cut <= update_cut | engine_busy;
    end else if (update_done) begin
      update_cut <= 1'b0;
    end
  end
  assign buffer_element       = (writer_state == W_REQUEST) ? 5'd0 : weight_element + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_state         <= W_IDLE;
      writer_command       <= 1'b0;
      writer_cell          <= '0;
      writer_command_done  <= 1'b0;
      weight_request       <= 1'b0;
      weight_request_index <= '0;
      weight_write         <= 1'b0;
      weight_cell          <= '0;
      weight_element       <= '0;
      weight_data          <= '0;
    end else begin
      writer_command_done <= 1'b0;
      weight_write        <= 1'b0;

      unique case (writer_state)
        W_IDLE : begin
          if (writer_takes_cell && !flush) begin
            writer_command       <= 1'b0;
            writer_cell          <= cell_pending_index;
            weight_request       <= 1'b1;
            weight_request_index <= cell_pending_index[3:0];
            writer_state         <= W_REQUEST;
          end else if (writer_takes_command) begin
            writer_command       <= 1'b1;
            writer_cell          <= command_cell;
            weight_request       <= 1'b1;
            weight_request_index <= command_cell[3:0];
            writer_state         <= W_REQUEST;
          end
        end

        W_REQUEST : begin
          if (flush && !writer_command) begin
            weight_request <= 1'b0;
            writer_state   <= W_IDLE;
          end else if (weight_grant) begin
            weight_request <= 1'b0;
            weight_write   <= 1'b1;
            weight_cell    <= writer_cell;
            weight_element <= writer_command ? command_element : 5'd0;
            weight_data    <= writer_command ? command_word : buffer_word;
            writer_state   <= writer_command ? W_IDLE : W_WRITE;
            writer_command_done <= writer_command;
          end
        end

        default : begin
          if (flush || weight_element == 5'd31) begin
            writer_state <= W_IDLE;
          end else begin
            weight_write   <= 1'b1;
            weight_element <= weight_element + 5'd1;
            weight_data    <= buffer_word;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- valid cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_valid <= '0;
    end else if (weight_write && weight_element == 5'd31) begin
      for (int c = 0; c < CELLS; c++) begin
        if (weight_cell == 8'(c)) begin
          weights_valid[c] <= 1'b1;
        end
      end
    end
  end

endmodule
