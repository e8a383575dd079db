// ============================================================================
// bf_burst_phase.sv : pipelined vectoring phase of a beam sample
// ============================================================================

module bf_burst_phase (
  input  logic        clk,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic [9:0]  phase
);

  // ---------------------------------------------------------------- rotation step
  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic        [9:0]  z;
  } vector_t;

  function automatic vector_t rotate(input vector_t v, input int k, input logic [9:0] angle);
    vector_t r;
    if (!v.y[17]) begin
      r.x = v.x + (v.y >>> k);
      r.y = v.y - (v.x >>> k);
      r.z = v.z + angle;
    end else begin
      r.x = v.x - (v.y >>> k);
      r.y = v.y + (v.x >>> k);
      r.z = v.z - angle;
    end
    return r;
  endfunction

  // ---------------------------------------------------------------- half-plane fold and step 0
  // The fold to I >= 0 and the first step are merged: with S = I + Q and
  // D = Q - I, the first step leaves one of S, -S, D and -D in x and in y,
  // so the stage holds a single adder level before a multiplexer.
  logic signed [17:0] wide_i;
  logic signed [17:0] wide_q;
  logic signed [17:0] sum;
  logic signed [17:0] negated_sum;
  logic signed [17:0] difference;
  logic signed [17:0] negated_difference;
  vector_t            after0;
  vector_t            stage [7];

  assign wide_i             = 18'(signed'(sample_i));
  assign wide_q             = 18'(signed'(sample_q));
  assign sum                = wide_i + wide_q;
  assign negated_sum        = -wide_i - wide_q;
  assign difference         = wide_q - wide_i;
  assign negated_difference = wide_i - wide_q;

  always_comb begin
    if (!sample_i[15] && !sample_q[15]) begin
      after0.x = sum;
      after0.y = difference;
      after0.z = 10'd128;
    end else if (!sample_i[15]) begin
      after0.x = negated_difference;
      after0.y = sum;
      after0.z = 10'd896;
    end else if (sample_q[15] || sample_q == 16'd0) begin
      after0.x = negated_sum;
      after0.y = negated_difference;
      after0.z = 10'd640;
    end else begin
      after0.x = difference;
      after0.y = negated_sum;
      after0.z = 10'd384;
    end
  end

  // ---------------------------------------------------------------- steps 1 to 6, one a stage
  always_ff @(posedge clk) begin
    stage[0] <= after0;
    stage[1] <= rotate(stage[0], 1, 10'd76);
    stage[2] <= rotate(stage[1], 2, 10'd40);
    stage[3] <= rotate(stage[2], 3, 10'd20);
    stage[4] <= rotate(stage[3], 4, 10'd10);
    stage[5] <= rotate(stage[4], 5, 10'd5);
    stage[6] <= rotate(stage[5], 6, 10'd3);
  end

  // ---------------------------------------------------------------- steps 7 and 8
  // Step 8 changes the angle by one and step 9 by nothing, so only the sign
  // of y after step 7 is needed and x is not carried further.
  // verilator lint_off UNUSEDSIGNAL
  vector_t    after7;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0] final_angle;

  assign after7 = rotate(stage[6], 7, 10'd1);

  always_comb begin
    if (!after7.y[17]) begin
      final_angle = after7.z + 10'd1;
    end else begin
      final_angle = after7.z - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    phase <= final_angle;
  end

endmodule
