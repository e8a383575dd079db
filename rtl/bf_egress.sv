// ============================================================================
// bf_egress.sv : east link word queue and pass credit
// ============================================================================

module bf_egress
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        links_open,
  input  logic        plan,
  input  logic        pass_start,
  input  logic        pass_done,
  output logic        pass_credit,
  input  logic        sample_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] sample_word,
  input  logic        descriptor_valid,
  input  logic [63:0] descriptor_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        plan_word_request,
  output logic        plan_word_sent,
  output logic        egress_idle,
  output logic        dmd_valid,
  output logic [63:0] dmd_data,
  input  logic        dmd_ready
);

  // ---------------------------------------------------------------- sizes
  localparam int POINTER_BITS  = $clog2(FIFO_WORDS);
  localparam int COUNT_BITS    = POINTER_BITS + 1;
  localparam int PASS_WORDS    = 2 * LANES;
  localparam int MAX_IN_FLIGHT = FIFO_WORDS / PASS_WORDS;
  localparam int FLIGHT_BITS   = $clog2(MAX_IN_FLIGHT + 2);

  // ---------------------------------------------------------------- incoming words
  // Samples and descriptors are kinds 00 and 01, so bit 63 is not stored.
  // A descriptor is queued ahead of a sample of the same cycle.
  logic        first_valid;
  logic [62:0] first_word;
  logic        second_valid;
  logic [62:0] second_word;

  assign first_valid  = (descriptor_valid || sample_valid) && !flush;
  assign first_word   = descriptor_valid ? descriptor_word[62:0] : sample_word[62:0];
  assign second_valid = descriptor_valid && sample_valid && !flush;
  assign second_word  = sample_word[62:0];

  // ---------------------------------------------------------------- output stage
  logic                    plan_held;
  logic                    plan_held_value;
  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [62:0]             storage [FIFO_WORDS];
  logic                    skid_valid;
  logic [63:0]             skid_word;

  // The offered word and a skid register form the output stage. A word
  // enters the stage only while the skid register is empty, so the pop, the
  // count and the credit never see dmd_ready. Both next states of the stage
  // are formed ahead, and dmd_ready, which arrives late, selects one of them.
  logic        word_ready;
  logic        take;
  logic        take_plan;
  logic        skid_go;
  logic [63:0] next_word;
  logic        offer_valid;
  logic [63:0] offer_word;
  logic        stall_valid;
  logic [63:0] stall_word;
  logic        skid_taken;
  logic        skid_stalled;

  assign word_ready = links_open && (plan_held || (!flush && (count != '0 || first_valid)));
  assign take       = word_ready && !skid_valid;
  assign take_plan  = take && plan_held;
  assign skid_go    = skid_valid && links_open && !flush;

  always_comb begin
    if (plan_held) begin
      next_word = {KIND_PLAN, plan_held_value, 61'd0};
    end else if (count != '0) begin
      next_word = {1'b0, storage[read_pointer]};
    end else begin
      next_word = {1'b0, first_word};
    end
  end

  // next state when the offered word is taken or none is offered
  // A word in the skid register has not been offered yet, so flush drops it.
  assign offer_valid = skid_go || take;
  assign offer_word  = skid_valid ? skid_word : next_word;
  assign skid_taken  = skid_valid && !links_open && !flush;

  // next state when the offered word waits
  assign stall_valid  = dmd_valid || offer_valid;
  assign stall_word   = dmd_valid ? dmd_data : offer_word;
  assign skid_stalled = dmd_valid ? (skid_valid || take) && !flush : skid_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmd_valid  <= 1'b0;
      dmd_data   <= '0;
      skid_valid <= 1'b0;
    end else begin
      dmd_valid  <= dmd_ready ? offer_valid : stall_valid;
      dmd_data   <= dmd_ready ? offer_word  : stall_word;
      skid_valid <= dmd_ready ? skid_taken  : skid_stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= next_word;
    end
  end

  assign egress_idle = !dmd_valid;

  // ---------------------------------------------------------------- plan-change word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_held       <= 1'b0;
      plan_held_value <= 1'b0;
      plan_word_sent  <= 1'b0;
    end else begin
      plan_word_sent <= plan_word_request;
      if (plan_word_request) begin
        plan_held       <= 1'b1;
        plan_held_value <= plan;
      end else if (take_plan) begin
        plan_held <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- storage
  // Every incoming word is written, also one that falls through to the
  // output stage in the same cycle and is popped at once.
  logic                    pop;
  logic [POINTER_BITS-1:0] write_pointer1;
  logic [COUNT_BITS-1:0]   count_added;

  assign pop            = take && !plan_held;
  assign write_pointer1 = write_pointer + 1'b1;
  assign count_added    = COUNT_BITS'(first_valid) + COUNT_BITS'(second_valid);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FIFO_WORDS; entry++) begin
      if (first_valid && write_pointer == POINTER_BITS'(entry)) begin
        storage[entry] <= first_word;
      end else if (second_valid && write_pointer1 == POINTER_BITS'(entry)) begin
        storage[entry] <= second_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else if (flush) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      count         <= count + count_added - COUNT_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(count_added);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
    end
  end

  // ---------------------------------------------------------------- pass credit
  // The credit is decoded from registered counts, so a pass started in this
  // cycle is seen from the next one on. The skid register only ever holds a
  // word already popped, so the FIFO count alone bounds the storage.
  logic [FLIGHT_BITS-1:0] in_flight;
  logic [COUNT_BITS:0]    needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (flush) begin
      in_flight <= '0;
    end else if (pass_start && !pass_done) begin
      in_flight <= in_flight + 1'b1;
    end else if (pass_done && !pass_start && in_flight != '0) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  assign needed      = (COUNT_BITS + 1)'(PASS_WORDS) * (COUNT_BITS + 1)'(in_flight + 1'b1);
  assign pass_credit = (COUNT_BITS + 1)'(FIFO_WORDS) - (COUNT_BITS + 1)'(count) >= needed;

endmodule
