// ============================================================================
// bf_covariance.sv : covariance accumulation in two swapped banks
// ============================================================================

module bf_covariance (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        flush,
  input  logic        clear_start,
  input  logic [9:0]  cfg_cov_count,
  input  logic [3:0]  cfg_cov_shift,

  // beat stream
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [4:0]  beat_element,
  input  logic [31:0] beat_data,
  input  logic        beat_abort,

  // engine
  input  logic        engine_hold,
  input  logic        engine_read_en,
  input  logic [8:0]  engine_read_addr,
  output logic [31:0] engine_read_re,
  output logic [31:0] engine_read_im,
  output logic        bank_swap,
  output logic        frozen_bank,
  output logic [15:0] skip_count,
  output logic        banks_cleared
);

  // ---------------------------------------------------------------- bank fill
  logic [9:0] count_limit;
  logic [9:0] committed;
  logic       bank_full;
  logic       bank_closed;

  assign count_limit = (cfg_cov_count == '0) ? 10'd1 : cfg_cov_count;
  assign bank_full   = committed >= count_limit;
  assign bank_closed = bank_full & engine_hold;

  // ---------------------------------------------------------------- capture files
  // A file is busy from its first beat until its last product operands
  // are read. ready marks a complete snapshot waiting for its products.
  logic [1:0] file_busy;
  logic [1:0] file_ready;
  logic       older;
  logic       capturing;
  logic       capture_file;
  logic       free_file;
  logic       any_free;
  logic       snap_start;
  logic       capture_start;
  logic       capture_end;
  logic       skip;
  logic       abort_capture;

  logic       product_active;
  logic       product_file;
  logic       product_finish;
  logic       product_start;
  logic       product_drop;
  logic       product_candidate;

  assign snap_start    = beat_valid & beat_first;
  assign abort_capture = beat_abort & capturing;
  assign any_free      = ~file_busy[0] | ~file_busy[1] | abort_capture;
  assign free_file     = abort_capture ? capture_file : file_busy[0];
  assign capture_start = snap_start & ~bank_closed & any_free;
  assign skip          = snap_start & ~bank_closed & ~any_free;
  assign capture_end   = beat_valid & capturing & ~abort_capture & (beat_element == 5'd31);

  // ---------------------------------------------------------------- product scheduling
  logic [8:0] address;
  logic [4:0] row;
  logic [4:0] column;
  logic       first_pass;
  logic       clearing;
  logic [9:0] clear_count;
  logic       pipe_busy;
  logic       swap;

  // accumulate_bank is always the inverse of frozen_bank, kept apart from
  // the loads of frozen_bank.
  (* dont_touch = "true" *) logic accumulate_bank;

  assign product_candidate = older;
  assign product_finish    = product_active & (address == 9'd511);
  assign product_start     = ~product_active & ~clearing & file_ready[product_candidate] & ~bank_full;
  assign product_drop      = ~product_active & file_ready[product_candidate] & bank_closed;
  assign swap              = bank_full & ~product_active & ~pipe_busy & ~engine_hold & ~clearing;

  // A skip is counted one cycle late, away from the beat decode.
  logic skip_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_seen <= 1'b0;
    end else begin
      skip_seen <= skip & ~flush;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      file_busy    <= '0;
      file_ready   <= '0;
      older        <= 1'b0;
      capturing    <= 1'b0;
      capture_file <= 1'b0;
      skip_count   <= '0;
    end else if (flush) begin
      file_busy    <= '0;
      file_ready   <= '0;
      older        <= 1'b0;
      capturing    <= 1'b0;
    end else begin
      if (skip_seen) begin
        skip_count <= skip_count + 16'd1;
      end

      if (abort_capture) begin
        file_busy[capture_file] <= 1'b0;
        capturing               <= 1'b0;
      end

      if (capture_start) begin
        file_busy[free_file] <= 1'b1;
        capture_file         <= free_file;
        capturing            <= 1'b1;
      end else if (snap_start) begin
        capturing <= 1'b0;
      end

      if (product_start | product_drop) begin
        file_ready[product_candidate] <= 1'b0;
        older                         <= ~product_candidate;
      end

      // The file that completes while the other holds no waiting snapshot
      // is the next to be processed.
      if (capture_end) begin
        capturing                <= 1'b0;
        file_ready[capture_file] <= 1'b1;
        if (~file_ready[~capture_file]) begin
          older <= capture_file;
        end
      end

      if (product_drop) begin
        file_busy[product_candidate] <= 1'b0;
      end

      if (product_finish) begin
        file_busy[product_file] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- address counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_file   <= 1'b0;
      address        <= '0;
      row            <= '0;
      column         <= '0;
      first_pass     <= 1'b0;
      committed      <= '0;
      frozen_bank    <= 1'b0;
      accumulate_bank <= 1'b1;
      bank_swap      <= 1'b0;
    end else if (flush | clear_start) begin
      product_active <= 1'b0;
      address        <= '0;
      committed      <= '0;
      bank_swap      <= 1'b0;
    end else begin
      bank_swap <= swap;

      if (swap) begin
        frozen_bank     <= ~frozen_bank;
        accumulate_bank <= frozen_bank;
        committed       <= '0;
      end

      if (product_start) begin
        product_active <= 1'b1;
        product_file   <= product_candidate;
        address        <= '0;
        row            <= 5'd0;
        column         <= 5'd1;
        first_pass     <= committed == '0;
        committed      <= committed + 10'd1;
      end else if (product_active) begin
        address <= address + 9'd1;
        if (column == 5'd31) begin
          row    <= row + 5'd1;
          column <= row + 5'd2;
        end else begin
          column <= column + 5'd1;
        end
        if (product_finish) begin
          product_active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- memory clear
  logic clear_write;

  assign clear_write = clearing & ~clear_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_count   <= '0;
      banks_cleared <= 1'b0;
    end else begin
      if (clear_start) begin
        clearing    <= 1'b1;
        clear_count <= '0;
      end else if (clearing) begin
        clear_count <= clear_count + 10'd1;
        if (clear_count == 10'd515) begin
          clearing <= 1'b0;
        end
      end
      banks_cleared <= ~clear_start & ~(clearing & (clear_count != 10'd515));
    end
  end

  // ---------------------------------------------------------------- datapath clock
  logic datapath_clk;
  logic active;
  logic valid_c1;
  logic valid_c2;
  logic valid_c3;
  logic valid_c4;
  logic valid_c5;
  logic write_valid;

  assign pipe_busy = valid_c1 | valid_c2 | valid_c3 | valid_c4 | valid_c5 | write_valid;
  assign active    = flush | beat_valid | product_active | pipe_busy | clearing;

  bf_clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (test_en),
    .gclk    (datapath_clk)
  );

  // ---------------------------------------------------------------- capture write
  logic [31:0] capture [2][32];

  always_ff @(posedge datapath_clk) begin
    if (beat_valid & (capture_start | (capturing & ~abort_capture))) begin
      capture[capture_start ? free_file : capture_file][beat_element] <= beat_data;
    end
  end

  // Each file keeps the product shift in force as its snapshot starts. The
  // shift is taken in the cycle after the first beat, from capture_file, to
  // keep these loads off the beat decode.
  logic       shift_take;
  logic [3:0] file_shift [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_take <= 1'b0;
    end else begin
      shift_take <= capture_start & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_take) begin
      file_shift[capture_file] <= cfg_cov_shift;
    end
  end

  // ---------------------------------------------------------------- operands
  // Cross words take x_row and x_column; diagonal word 496 + m takes
  // x_2m and x_2m+1, whose powers go to the real and imaginary memories.
  logic       diagonal;
  logic [4:0] index_a;
  logic [4:0] index_b;

  assign diagonal = address >= 9'd496;
  assign index_a  = diagonal ? {address[3:0], 1'b0} : row;
  assign index_b  = diagonal ? {address[3:0], 1'b1} : column;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        diagonal_c1;
  logic        first_c1;
  logic [8:0]  address_c1;
  logic [3:0]  shift_c1;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
    end else if (flush | clear_start) begin
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
    end else begin
      valid_c1 <= product_active;
      valid_c2 <= valid_c1;
      valid_c3 <= valid_c2;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
    end
  end

  always_ff @(posedge datapath_clk) begin
    operand_a   <= capture[product_file][index_a];
    operand_b   <= capture[product_file][index_b];
    diagonal_c1 <= diagonal;
    first_c1    <= first_pass;
    address_c1  <= address;
    shift_c1    <= file_shift[product_file];
  end

  // ---------------------------------------------------------------- products
  // Cross: x_a conj(x_b) = (ia*ib + qa*qb) + j(qa*ib - ia*qb)
  // Diagonal: |x_a|^2 in the real part, |x_b|^2 in the imaginary part
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  bf_covariance_product u_product_re (
    .clk      (datapath_clk),
    .subtract (1'b0),
    .a0       (operand_a[31:16]),
    .b0       (diagonal_c1 ? operand_a[31:16] : operand_b[31:16]),
    .a1       (operand_a[15:0]),
    .b1       (diagonal_c1 ? operand_a[15:0] : operand_b[15:0]),
    .result   (product_re)
  );

  bf_covariance_product u_product_im (
    .clk      (datapath_clk),
    .subtract (~diagonal_c1),
    .a0       (diagonal_c1 ? operand_b[31:16] : operand_a[15:0]),
    .b0       (operand_b[31:16]),
    .a1       (diagonal_c1 ? operand_b[15:0] : operand_a[31:16]),
    .b1       (operand_b[15:0]),
    .result   (product_im)
  );

  logic       first_c2;
  logic       first_c3;
  logic [8:0] address_c2;
  logic [8:0] address_c3;
  logic [8:0] address_c4;
  logic [8:0] address_c5;
  logic [3:0] shift_c2;
  logic [3:0] shift_c3;

  // The read data of the add is selected by registered flags, one copy per
  // part. No swap happens while c3 is valid, so the bank is known a cycle
  // ahead.
  (* dont_touch = "true" *) logic [1:0] take_re;
  (* dont_touch = "true" *) logic [1:0] take_im;

  always_ff @(posedge datapath_clk) begin
    take_re <= first_c3 ? 2'b00 : (accumulate_bank ? 2'b10 : 2'b01);
    take_im <= first_c3 ? 2'b00 : (accumulate_bank ? 2'b10 : 2'b01);
  end

  always_ff @(posedge datapath_clk) begin
    first_c2   <= first_c1;
    first_c3   <= first_c2;
    address_c2 <= address_c1;
    address_c3 <= address_c2;
    address_c4 <= address_c3;
    address_c5 <= address_c4;
    shift_c2   <= shift_c1;
    shift_c3   <= shift_c2;
  end

  // ---------------------------------------------------------------- pre-shift
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;

  always_ff @(posedge datapath_clk) begin
    shifted_re <= product_re >>> shift_c3;
    shifted_im <= product_im >>> shift_c3;
  end

  // ---------------------------------------------------------------- add and saturate
  logic [31:0] read_re [2];
  logic [31:0] read_im [2];
  logic [31:0] stored_re;
  logic [31:0] stored_im;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic        [31:0] total_re;
  logic        [31:0] total_im;

  assign stored_re = (read_re[0] & {32{take_re[0]}}) | (read_re[1] & {32{take_re[1]}});
  assign stored_im = (read_im[0] & {32{take_im[0]}}) | (read_im[1] & {32{take_im[1]}});

  // The sum is registered before the saturation, so the read-modify-write
  // spans one more cycle. Every address is touched once per snapshot, so
  // the longer loop has no hazard.
  always_ff @(posedge datapath_clk) begin
    sum_re <= 34'($signed(stored_re)) + 34'(shifted_re);
    sum_im <= 34'($signed(stored_im)) + 34'(shifted_im);
  end

  bf_covariance_saturate u_total_re (
    .sum   (sum_re),
    .total (total_re)
  );

  bf_covariance_saturate u_total_im (
    .sum   (sum_im),
    .total (total_im)
  );

  logic        write_both;
  logic [8:0]  write_address;
  logic [31:0] write_re;
  logic [31:0] write_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= clear_write | valid_c5;
    end
  end

  always_ff @(posedge datapath_clk) begin
    write_both    <= clear_write;
    write_address <= clear_write ? clear_count[8:0] : address_c5;
    write_re      <= clear_write ? '0 : total_re;
    write_im      <= clear_write ? '0 : total_im;
  end

  // ---------------------------------------------------------------- banks
  // Port 1 of the frozen bank belongs to the engine; port 1 of the other
  // bank reads the word that the accumulation adds to.
  logic frozen_d1;
  logic frozen_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_d1 <= 1'b0;
      frozen_d2 <= 1'b0;
    end else begin
      frozen_d1 <= frozen_bank;
      frozen_d2 <= frozen_d1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       frozen;
    logic       read_en;
    logic [8:0] read_address;
    logic       write_en;

    assign frozen       = frozen_bank == 1'(bank);
    assign read_en      = frozen ? engine_read_en : valid_c2 & ~first_c2;
    assign read_address = frozen ? engine_read_addr : address_c2;
    assign write_en     = write_valid & (write_both | ~frozen);

    /* verilator lint_off PINCONNECTEMPTY */
    bf_sram u_real (
      .clk     (clk),
      .test_en (test_en),
      .en0     (write_en),
      .we0     (write_en),
      .addr0   (write_address),
      .wdata0  (write_re),
      .rdata0  (),
      .en1     (read_en),
      .addr1   (read_address),
      .rdata1  (read_re[bank])
    );

    bf_sram u_imaginary (
      .clk     (clk),
      .test_en (test_en),
      .en0     (write_en),
      .we0     (write_en),
      .addr0   (write_address),
      .wdata0  (write_im),
      .rdata0  (),
      .en1     (read_en),
      .addr1   (read_address),
      .rdata1  (read_im[bank])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign engine_read_re = read_re[frozen_d2];
  assign engine_read_im = read_im[frozen_d2];

endmodule
