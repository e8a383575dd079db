// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD      = 40.0ns;
  localparam realtime PERIOD_AIS  = 8.680ns;
  localparam realtime PERIOD_VDE  = 9.765ns;
  localparam realtime PERIOD_PCLK = 20.0ns;
  localparam int      PORTS       = 16;
  localparam int      SEARCH      = 8;

  // ---------------------------------------------------------------- design
  logic        scan_clk  = 1'b0;
  logic        clk_ais   = 1'b0;
  logic        clk_vde   = 1'b0;
  logic        pclk      = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  logic        chn_ready;
  logic        chn_plan;
  logic        dmd_valid;
  logic [63:0] dmd_data;
  logic        dmd_plan;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // The functional clocks run and both resets stay released throughout.
  // scan_mode alone must hold both clock legs and pclk off the trees, and
  // bypass the reset synchronizers.
  always #(PERIOD_AIS / 2) clk_ais = ~clk_ais;
  always #(PERIOD_VDE / 2) clk_vde = ~clk_vde;
  always #(PERIOD_PCLK / 2) pclk = ~pclk;

  illampu_bf dut (
    .clk_ais      (clk_ais),
    .clk_vde      (clk_vde),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_n        (1'b1),
    .presetn      (1'b1),
    .chn_valid    (1'b0),
    .chn_first    (1'b0),
    .chn_chan     (1'b0),
    .chn_data     (32'h0),
    .chn_ready    (chn_ready),
    .chn_plan     (chn_plan),
    .chn_plan_ack (1'b0),
    .dmd_valid    (dmd_valid),
    .dmd_data     (dmd_data),
    .dmd_ready    (1'b0),
    .dmd_plan     (dmd_plan),
    .dmd_plan_ack (1'b0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h0),
    .apb_pwdata   (32'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------- patterns
  int   cycles;
  int   longest;
  int   flops;
  bit   stimulus [SCAN_CHAINS][];
  logic response [SCAN_CHAINS][];

  // One 32-bit Galois LFSR per chain, seeded apart so that chains swapped
  // at the ports are told apart.
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      state = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      if (state == 0) state = 32'h1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stimulus[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  endtask

  // ---------------------------------------------------------------- port map
  function automatic bit ports_valid();
    bit taken_in [PORTS];
    bit taken_out [PORTS];
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_IN_INDEX[chain] < 0 || SCAN_IN_INDEX[chain] >= PORTS) return 0;
      if (SCAN_OUT_INDEX[chain] < 0 || SCAN_OUT_INDEX[chain] >= PORTS) return 0;
      if (taken_in[SCAN_IN_INDEX[chain]] || taken_out[SCAN_OUT_INDEX[chain]]) return 0;
      if (SCAN_LENGTH[chain] < 1) return 0;
      taken_in[SCAN_IN_INDEX[chain]] = 1;
      taken_out[SCAN_OUT_INDEX[chain]] = 1;
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------- shift
  // Inputs change 10 ns before the rising edge and the outputs are taken
  // 15 ns after it, so response[n] holds what the nth edge shifted out.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[SCAN_IN_INDEX[chain]] = stimulus[chain][cycle];
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD * 3 / 8);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) response[chain][cycle] = scan_out[SCAN_OUT_INDEX[chain]];
      #(PERIOD / 8);
      scan_clk = 1'b0;
      #(PERIOD / 4);
    end
  endtask

  // ---------------------------------------------------------------- check
  // A chain of LEN flops shows at the nth edge the bit driven before edge
  // n - LEN + 1. The edges before the first bit arrives carry power-up X
  // and are not checked.
  function automatic int mismatches(input int chain, input int delay, input int from);
    int count = 0;
    for (int cycle = from; cycle < cycles; cycle++)
      if (response[chain][cycle] !== stimulus[chain][cycle - delay + 1]) count++;
    return count;
  endfunction

  function automatic int delay_seen(input int chain);
    int length = SCAN_LENGTH[chain];
    for (int delay = length - SEARCH; delay <= length + SEARCH; delay++)
      if (delay >= 1 && mismatches(chain, delay, length + SEARCH) == 0) return delay;
    return 0;
  endfunction

  int errors;
  int checked;

  task automatic check_chain(input int chain, inout string failed);
    int length = SCAN_LENGTH[chain];
    int wrong = 0;
    int first = -1;
    int delay;
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      checked++;
      if (response[chain][cycle] !== stimulus[chain][cycle - length + 1]) begin
        if (first < 0) first = cycle;
        wrong++;
      end
    end
    if (wrong == 0) return;

    errors++;
    failed = {failed, $sformatf(" %0d", chain)};
    delay = delay_seen(chain);
    $display("ERROR: chain %0d scan_in[%0d] scan_out[%0d] %0d flops: first mismatch at edge %0d, expected %b seen %b, %0d of %0d bits wrong, %s",
             chain, SCAN_IN_INDEX[chain], SCAN_OUT_INDEX[chain], length, first,
             stimulus[chain][first - length + 1], response[chain][first], wrong, cycles - length + 1,
             delay ? $sformatf("output follows scan_in by %0d edges", delay)
                   : $sformatf("output matches no length within %0d flops", SEARCH));
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    string failed;

    if (SCAN_CHAINS != PORTS || !ports_valid()) begin
      $display("SCAN SHIFT FAIL: %0d chains or their port map do not fit %0d scan ports", SCAN_CHAINS, PORTS);
      $fatal(1, "scan chain include rejected");
    end

    longest = 0;
    flops = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
      flops += SCAN_LENGTH[chain];
    end

    // Each chain is checked over more bits than it holds, starting once
    // its power-up contents have left it.
    cycles = 2 * longest + 2 * SEARCH;
    void'($value$plusargs("shift_cycles=%d", cycles));
    if (cycles < longest + SEARCH + 1) begin
      $display("SCAN SHIFT FAIL: %0d shift cycles cannot cover a chain of %0d flops", cycles, longest);
      $fatal(1, "shift too short");
    end
    make_patterns();

    #(PERIOD * 2);
    shift();

    for (int chain = 0; chain < SCAN_CHAINS; chain++) check_chain(chain, failed);

    $display("FIGURE scan_chains %0d", SCAN_CHAINS);
    $display("FIGURE scan_flops %0d", flops);
    $display("FIGURE shift_cycles %0d", cycles);
    $display("FIGURE checked_bits %0d", checked);

    if (errors == 0) $display("SCAN SHIFT PASS");
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, chain%s%s", errors, SCAN_CHAINS, errors > 1 ? "s" : "", failed);
      $fatal(1, "scan shift test failed");
    end
    $finish;
  end

endmodule
