// ============================================================================
// bf_lane.sv : weight memory, complex multiply-accumulate, beam gather
// ============================================================================

module bf_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        flush,
  input  logic [4:0]  beam_shift,

  // spine
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [31:0] sample_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  input  logic        write_valid,
  input  logic        write_all,
  input  logic [3:0]  write_lane,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,

  // gather chain
  input  logic        gather_in_valid,
  input  logic [31:0] gather_in_data,
  output logic        gather_valid,
  output logic [31:0] gather_data
);

  // ---------------------------------------------------------------- spine tail
  // These registers copy those of the neighbouring lanes and carry
  // dont_touch so that synthesis keeps one set per lane.
  (* dont_touch = "true" *) logic        sample_valid_q;
  (* dont_touch = "true" *) logic        sample_first_q;
  (* dont_touch = "true" *) logic        sample_last_q;
  (* dont_touch = "true" *) logic [31:0] sample_data_q;
  (* dont_touch = "true" *) logic        read_en_q;
  (* dont_touch = "true" *) logic [8:0]  read_addr_q;
  (* dont_touch = "true" *) logic        write_en_q;
  (* dont_touch = "true" *) logic [8:0]  write_addr_q;
  (* dont_touch = "true" *) logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      read_en_q      <= 1'b0;
      write_en_q     <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid & ~flush;
      read_en_q      <= read_en;
      write_en_q     <= write_valid & (write_all | (write_lane == 4'(INDEX)));
    end
  end

  always_ff @(posedge clk) begin
    sample_first_q <= sample_first;
    sample_last_q  <= sample_last;
    sample_data_q  <= sample_data;
    read_addr_q    <= read_addr;
    write_addr_q   <= write_addr;
    write_data_q   <= write_data;
  end

  // ---------------------------------------------------------------- weight memory
  logic [31:0] weight;

  /* verilator lint_off PINCONNECTEMPTY */
  bf_sram u_weights (
    .clk     (clk),
    .test_en (test_en),
    .en0     (write_en_q),
    .we0     (write_en_q),
    .addr0   (write_addr_q),
    .wdata0  (write_data_q),
    .rdata0  (),
    .en1     (read_en_q),
    .addr1   (read_addr_q),
    .rdata1  (weight)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------- datapath clock
  logic datapath_clk;
  logic active;
  logic product_valid_m1;
  logic product_first_m1;
  logic product_last_m1;
  logic product_valid_m2;
  logic product_first_m2;
  logic product_last_m2;
  logic beam_ready;

  assign active = flush | sample_valid_q | product_valid_m1 | product_valid_m2 | beam_ready
                | gather_valid | gather_in_valid;

  bf_clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (test_en),
    .gclk    (datapath_clk)
  );

  // ---------------------------------------------------------------- complex multiply
  // conj(w) * x = (wi*xi + wq*xq) + j(wi*xq - wq*xi)
  logic [39:0] product_re_total;
  logic [39:0] product_re_carry;
  logic [39:0] product_im_total;
  logic [39:0] product_im_carry;

  bf_lane_product #(
    .SUBTRACT (0)
  ) u_product_re (
    .clk       (datapath_clk),
    .a0        (weight[31:16]),
    .b0        (sample_data_q[31:16]),
    .a1        (weight[15:0]),
    .b1        (sample_data_q[15:0]),
    .sum_total (product_re_total),
    .sum_carry (product_re_carry)
  );

  bf_lane_product #(
    .SUBTRACT (1)
  ) u_product_im (
    .clk       (datapath_clk),
    .a0        (weight[31:16]),
    .b0        (sample_data_q[15:0]),
    .a1        (weight[15:0]),
    .b1        (sample_data_q[31:16]),
    .sum_total (product_im_total),
    .sum_carry (product_im_carry)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_m1 <= 1'b0;
      product_valid_m2 <= 1'b0;
      beam_ready       <= 1'b0;
    end else if (flush) begin
      product_valid_m1 <= 1'b0;
      product_valid_m2 <= 1'b0;
      beam_ready       <= 1'b0;
    end else begin
      product_valid_m1 <= sample_valid_q;
      product_valid_m2 <= product_valid_m1;
      beam_ready       <= product_valid_m2 & product_last_m2;
    end
  end

  always_ff @(posedge datapath_clk) begin
    product_first_m1 <= sample_first_q;
    product_last_m1  <= sample_last_q;
    product_first_m2 <= product_first_m1;
    product_last_m2  <= product_last_m1;
  end

  // ---------------------------------------------------------------- configuration
  // The shift comes across the die from the register unit, so each lane
  // keeps its own copy, and the bias derived from it, in registers.
  // bias_shift is the shift that the bias was derived from.
  logic [4:0]         shift_q;
  logic [4:0]         bias_shift;
  logic signed [39:0] bias;

  always_ff @(posedge clk) begin
    shift_q    <= beam_shift;
    bias_shift <= shift_q;
    bias       <= (shift_q == 5'd0) ? 40'sd0 : 40'sd1 <<< (shift_q - 5'd1);
  end

  // ---------------------------------------------------------------- accumulate
  // The accumulators start from the rounding bias, which takes the add out
  // of the rounding stage. A sum of 32 products and the bias fits 40 bits.
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  assign base_re = product_first_m2 ? bias : accumulator_re;
  assign base_im = product_first_m2 ? bias : accumulator_im;

  always_ff @(posedge datapath_clk) begin
    if (product_valid_m2) begin
      accumulator_re <= base_re + $signed(product_re_total) + $signed(product_re_carry);
      accumulator_im <= base_im + $signed(product_im_total) + $signed(product_im_carry);
    end
  end

  // The beam is rounded with the shift that its bias was loaded with, so a
  // BEAM_SHIFT write between its first and last element cannot split it.
  logic [4:0] round_shift;

  always_ff @(posedge datapath_clk) begin
    if (product_valid_m2 & product_first_m2) begin
      round_shift <= bias_shift;
    end
  end

  // ---------------------------------------------------------------- round and gather
  logic [15:0] beam_re;
  logic [15:0] beam_im;

  bf_lane_round u_round_re (
    .value  (accumulator_re),
    .shift  (round_shift),
    .result (beam_re)
  );

  bf_lane_round u_round_im (
    .value  (accumulator_im),
    .shift  (round_shift),
    .result (beam_im)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (flush) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= beam_ready | gather_in_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    gather_data <= beam_ready ? {beam_re, beam_im} : gather_in_data;
  end

endmodule
