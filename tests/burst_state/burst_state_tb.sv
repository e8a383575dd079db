// ============================================================================
// burst_state_tb.sv : burst state reads and BURST_CTRL sampling per beam
// ============================================================================

module burst_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE   = 9.765ns;
  localparam realtime PERIOD_PCLK  = 20.0ns;
  localparam realtime RESET_LENGTH = 200.0ns;
  localparam int      ELEMENTS     = 32;
  localparam int      PASSES       = 16;
  localparam int      MAX_CELLS    = 144;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] BEAM_SHIFT  = 12'h040;
  localparam logic [11:0] BURST_CTRL  = 12'h044;
  localparam logic [11:0] BURST_FLOOR = 12'h048;
  localparam logic [11:0] NOISE_INIT  = 12'h04C;
  localparam logic [11:0] WEIGHT_ADDR = 12'h060;
  localparam logic [11:0] WEIGHT_DATA = 12'h064;

  localparam logic [31:0] CTRL_RAW = 32'h2;

  // Every beam equals element 0 of its snapshot: weight 32767 + j0 there,
  // 0 on the other elements, and BEAM_SHIFT 15.
  localparam logic [31:0] WEIGHT_ZERO = {16'h7FFF, 16'h0};
  localparam int          SHIFT       = 15;

  // reset value of NOISE_INIT, AIS and VDE alike
  localparam int NOISE_RESET = 8;

  // Configuration reaches the core within 200 core cycles of a write.
  localparam int CONFIG_LAG = 200;

  // The links open at most 700 cycles after rst_n ends or the plan changes.
  localparam int OPEN_LIMIT = 5000;

  // Phase steps of the vectoring rotation, 1/1024 turn
  localparam int PHASE_STEP [10] = '{128, 76, 40, 20, 10, 5, 3, 1, 1, 0};

  // ---------------------------------------------------------------- clocks and resets
  real     period_ns;
  realtime period_ais;

  logic clk_ais  = 1'b0;
  logic clk_vde  = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n    = 1'b0;
  logic presetn  = 1'b0;

  initial begin
    period_ns = 8.680;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ais = period_ns * 1.0ns;
    forever #(period_ais / 2.0) clk_ais = ~clk_ais;
  end

  initial begin
    #1.37ns;
    forever #(PERIOD_VDE / 2.0) clk_vde = ~clk_vde;
  end

  initial begin
    #3.1ns;
    forever #(PERIOD_PCLK / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------- design
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  logic        chn_valid;
  logic        chn_first;
  logic        chn_chan;
  logic [31:0] chn_data;
  logic        chn_ready;
  logic        chn_plan;
  logic        chn_plan_ack;
  logic        dmd_valid;
  logic [63:0] dmd_data;
  logic        dmd_ready;
  logic        dmd_plan;
  logic        dmd_plan_ack;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  illampu_bf dut (
    .clk_ais      (clk_ais),
    .clk_vde      (clk_vde),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .chn_valid    (chn_valid),
    .chn_first    (chn_first),
    .chn_chan     (chn_chan),
    .chn_data     (chn_data),
    .chn_ready    (chn_ready),
    .chn_plan     (chn_plan),
    .chn_plan_ack (chn_plan_ack),
    .dmd_valid    (dmd_valid),
    .dmd_data     (dmd_data),
    .dmd_ready    (dmd_ready),
    .dmd_plan     (dmd_plan),
    .dmd_plan_ack (dmd_plan_ack),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------- partners
  bf_tb_west u_west (
    .clk_ais      (clk_ais),
    .clk_vde      (clk_vde),
    .chn_ready    (chn_ready),
    .chn_plan     (chn_plan),
    .chn_valid    (chn_valid),
    .chn_first    (chn_first),
    .chn_chan     (chn_chan),
    .chn_data     (chn_data),
    .chn_plan_ack (chn_plan_ack)
  );

  bf_tb_east u_east (
    .clk_ais      (clk_ais),
    .clk_vde      (clk_vde),
    .dmd_valid    (dmd_valid),
    .dmd_data     (dmd_data),
    .dmd_plan     (dmd_plan),
    .dmd_ready    (dmd_ready),
    .dmd_plan_ack (dmd_plan_ack)
  );

  bf_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------- bookkeeping
  string test;
  int    errors;
  int    reported;
  logic  plan;
  int    lanes;
  int    cells;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) $display("ERROR: %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      if (plan) @(posedge clk_vde);
      else @(posedge clk_ais);
    end
  endtask

  function automatic int cycles_between(input realtime from, input realtime to);
    return int'((to - from) / (plan ? PERIOD_VDE : period_ais));
  endfunction

  // Stimulus draws come from a generator of the bench's own, so that a
  // run does not depend on the simulator's seed.
  int unsigned draw_state;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] draw_word(input int limit);
    return {16'(draw_range(-limit, limit)), 16'(draw_range(-limit, limit))};
  endfunction

  // ---------------------------------------------------------------- APB helpers
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit lost;
    u_apb.access(1'b1, address, data, unused, error, lost);
    if (error || lost) fail($sformatf("write 0x%03h = 0x%08h: pslverr %0d lost %0d", address, data, error, lost));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit lost;
    u_apb.access(1'b0, address, 32'h0, data, error, lost);
    if (error || lost) fail($sformatf("read 0x%03h: pslverr %0d lost %0d", address, error, lost));
  endtask

  task automatic wait_links_open(input logic target, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      core_cycles(100);
      waited += 100;
      apb_read(STATUS, status);
    end while (!(status[0] === target && status[1] === 1'b0 && status[2] === 1'b1 && status[5] === 1'b0) &&
               waited < OPEN_LIMIT);
    if (!(status[0] === target && status[1] === 1'b0 && status[2] === 1'b1 && status[5] === 1'b0)) begin
      fail($sformatf("%s: links not open on plan %0d after %0d cycles, STATUS 0x%08h", what, target, waited,
                     status));
      finish_bench();
    end
  endtask

  // Element 0 of every cell, then element 31, which makes the weights
  // valid; every other weight keeps its value of 0 from rst_n.
  task automatic load_weights();
    for (int c = 0; c < cells; c++) begin
      apb_write(WEIGHT_ADDR, {19'h0, 8'(c), 5'd0});
      apb_write(WEIGHT_DATA, WEIGHT_ZERO);
      apb_write(WEIGHT_ADDR, {19'h0, 8'(c), 5'(ELEMENTS - 1)});
      apb_write(WEIGHT_DATA, 32'h0);
    end
  endtask

  // ---------------------------------------------------------------- west beats
  typedef logic [31:0] snapshot_t [ELEMENTS];

  // Elements 1 to 31 are random, since their weights are 0.
  function automatic snapshot_t make_snapshot(input logic [31:0] element0);
    snapshot_t words;
    words[0] = element0;
    for (int e = 1; e < ELEMENTS; e++) words[e] = draw();
    return words;
  endfunction

  // the first count beats, the first after idle_before cycles without a beat
  task automatic push_beats(input snapshot_t words, input int count, input int idle_before);
    for (int e = 0; e < count; e++)
      u_west.push({16'(e == 0 ? idle_before : 0), 14'h0, e == 0, 1'b0, words[e]});
  endtask

  // ---------------------------------------------------------------- east words
  logic [63:0] samples [$];
  logic [63:0] descriptors [$];
  int          plan_words;

  task automatic clear_words();
    u_east.words.delete();
    u_east.times.delete();
    samples.delete();
    descriptors.delete();
    plan_words = 0;
  endtask

  task automatic drain_east(input string what);
    while (u_east.words.size() > 0) begin
      logic [63:0] word;
      word = u_east.words.pop_front();
      void'(u_east.times.pop_front());
      if ($isunknown(word)) fail($sformatf("%s: east word with unknown bits %016h", what, word));
      else if (word[63:62] == 2'b00) samples.push_back(word);
      else if (word[63:62] == 2'b01) descriptors.push_back(word);
      else if (word[63:62] == 2'b10) plan_words++;
      else fail($sformatf("%s: east word %016h", what, word));
    end
  endtask

  // Waits for the sample count, then for any words still behind them.
  task automatic wait_words(input int count, input int limit_cycles, input int quiet_cycles, input string what);
    int waited;
    waited = 0;
    drain_east(what);
    while (samples.size() < count && waited < limit_cycles) begin
      core_cycles(1);
      waited++;
      drain_east(what);
    end
    if (samples.size() < count)
      fail($sformatf("%s: %0d beam samples within %0d cycles, %0d expected", what, samples.size(), limit_cycles,
                     count));
    core_cycles(quiet_cycles);
    drain_east(what);
  endtask

  // ---------------------------------------------------------------- burst detector rules
  // State of each cell of channel 0, as the specification's section 5.3
  // updates it.
  int state_phase   [MAX_CELLS];
  int state_doppler [MAX_CELLS];
  bit state_open    [MAX_CELLS];
  int state_hang    [MAX_CELLS];
  int state_noise   [MAX_CELLS];

  task automatic clear_states(input int noise);
    for (int c = 0; c < MAX_CELLS; c++) begin
      state_phase[c]   = 0;
      state_doppler[c] = 0;
      state_open[c]    = 1'b0;
      state_hang[c]    = 0;
      state_noise[c]   = noise;
    end
  endtask

  function automatic int sat_part(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // beam of a snapshot with element 0 = x, through the weight 32767 + j0
  function automatic logic [31:0] beam_of(input logic [31:0] x);
    longint acc_i;
    longint acc_q;
    acc_i = 32767 * longint'($signed(x[31:16]));
    acc_q = 32767 * longint'($signed(x[15:0]));
    return {16'(sat_part((acc_i + (64'sd1 <<< (SHIFT - 1))) >>> SHIFT)),
            16'(sat_part((acc_q + (64'sd1 <<< (SHIFT - 1))) >>> SHIFT))};
  endfunction

  function automatic int coarse_energy(input logic [31:0] y);
    longint i;
    longint q;
    longint energy;
    i = longint'($signed(y[31:16]));
    q = longint'($signed(y[15:0]));
    energy = (i * i + q * q) >>> 15;
    if (energy > 65535) energy = 65535;
    return int'(energy >>> 6);
  endfunction

  function automatic int phase_of(input logic [31:0] y);
    int x;
    int v;
    int z;
    int next_x;
    if ($signed(y[31:16]) < 0) begin
      x = -int'($signed(y[31:16]));
      v = -int'($signed(y[15:0]));
      z = 512;
    end else begin
      x = int'($signed(y[31:16]));
      v = int'($signed(y[15:0]));
      z = 0;
    end
    for (int k = 0; k < 10; k++) begin
      if (v >= 0) begin
        next_x = x + (v >>> k);
        v      = v - (x >>> k);
        z      = z + PHASE_STEP[k];
      end else begin
        next_x = x - (v >>> k);
        v      = v + (x >>> k);
        z      = z - PHASE_STEP[k];
      end
      x = next_x;
    end
    return z & 1023;
  endfunction

  // Expected words, in beam order, with the kind of beam each one is for.
  localparam int BEAM_PLAIN = 0;
  localparam int BEAM_CUT_C = 1;

  logic [63:0] expected_samples [$];
  int          expected_kinds [$];
  string       expected_names [$];
  logic [63:0] expected_descriptors [$];
  string       descriptor_names [$];

  // noise of each cell ahead of C's beams
  int noise_before_c [MAX_CELLS];

  task automatic clear_expected();
    expected_samples.delete();
    expected_kinds.delete();
    expected_names.delete();
    expected_descriptors.delete();
    descriptor_names.delete();
  endtask

  // One beam through the detector's rules, in their order, with the
  // BURST_CTRL word control and BURST_FLOOR floor. Every cell's weights
  // are valid.
  task automatic detect(input int cell_index, input logic [31:0] y, input int stamp, input logic [10:0] control,
                        input int floor, input int kind, input string name);
    int  e;
    int  z;
    int  d;
    int  threshold;
    int  rise;
    int  noise_shift;
    int  hangover;
    bit  start;
    bit  finish;

    rise        = int'(control[2:0]);
    noise_shift = int'(control[6:4]);
    hangover    = int'(control[10:8]);
    e           = coarse_energy(y);
    z           = phase_of(y);
    d           = (z - state_phase[cell_index]) & 1023;
    if (d >= 512) d -= 1024;
    if (d > 127) d = 127;
    if (d < -128) d = -128;
    threshold = state_noise[cell_index] << rise;
    start     = 1'b0;
    finish    = 1'b0;

    state_phase[cell_index] = z;
    if (!state_open[cell_index] && e > threshold && e >= floor) begin
      state_open[cell_index]    = 1'b1;
      state_hang[cell_index]    = hangover;
      state_doppler[cell_index] = d;
      start                     = 1'b1;
    end else if (state_open[cell_index]) begin
      if (e > threshold) state_hang[cell_index] = hangover;
      else if (state_hang[cell_index] == 0) begin
        state_open[cell_index] = 1'b0;
        finish                 = 1'b1;
      end else state_hang[cell_index]--;
      state_doppler[cell_index] = state_doppler[cell_index] + ((d - state_doppler[cell_index]) >>> 2);
    end else begin
      int noise;
      noise = state_noise[cell_index] + ((e - state_noise[cell_index]) >>> noise_shift);
      if (noise < 0) noise = 0;
      if (noise > 1023) noise = 1023;
      state_noise[cell_index]   = noise;
      state_doppler[cell_index] = d;
    end

    expected_samples.push_back({2'b00, 1'b0, 8'(cell_index), state_open[cell_index], 20'(stamp), y});
    expected_kinds.push_back(kind);
    expected_names.push_back(name);
    if (start || finish) begin
      expected_descriptors.push_back({2'b01, 1'b0, 8'(cell_index), start, 20'(stamp), 8'(state_doppler[cell_index]),
                                      4'h0, 10'(state_noise[cell_index]), 10'(e)});
      descriptor_names.push_back(name);
    end
  endtask

  // every beam of a whole snapshot, or pass 0 alone for a cut one
  task automatic detect_snapshot(input logic [31:0] element0, input bit whole, input int stamp,
                                 input logic [10:0] control, input int floor, input int kind, input string name);
    for (int p = 0; p < (whole ? PASSES : 1); p++)
      for (int lane = 0; lane < lanes; lane++)
        detect(lane * PASSES + p, beam_of(element0), stamp, control, floor, kind, name);
  endtask

  function automatic string sample_text(input logic [63:0] word);
    return $sformatf("cell %0d open %0d ts %0d I %0d Q %0d", word[60:53], word[52], word[51:32],
                     $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  function automatic string descriptor_text(input logic [63:0] word);
    return $sformatf("cell %0d %s ts %0d doppler %0d noise %0d e %0d", word[60:53], word[52] ? "start" : "end",
                     word[51:32], $signed(word[31:24]), word[19:10], word[9:0]);
  endfunction

  // Samples and descriptors against the rules, each list in beam order.
  // A beam whose kind has a message of its own is reported with it.
  task automatic compare_words(input string what);
    int count;
    int shown;
    if (samples.size() != expected_samples.size())
      fail($sformatf("%s: %0d beam samples, %0d expected", what, samples.size(), expected_samples.size()));
    count = samples.size() < expected_samples.size() ? samples.size() : expected_samples.size();
    shown = 0;
    for (int k = 0; k < count; k++) begin
      logic [63:0] seen;
      logic [63:0] expected;
      seen     = samples[k];
      expected = expected_samples[k];
      if (seen === expected) continue;
      if (shown >= 6) continue;
      shown++;
      if (expected_kinds[k] == BEAM_CUT_C && seen[52] === 1'b1 && expected[52] === 1'b0 &&
          {seen[63:53], seen[51:0]} === {expected[63:53], expected[51:0]})
        fail($sformatf({"%s: cell %0d: the pass 0 beam of %s is open with e %0d, where the noise %0d that the",
                        " cut pass 0 before it left gives the threshold %0d; its decision reads the state from",
                        " before that cut pass"},
                       what, seen[60:53], expected_names[k], coarse_energy(seen[31:0]),
                       noise_before_c[seen[60:53]], noise_before_c[seen[60:53]] << 5));
      else
        fail($sformatf("%s: sample %0d of %s is %016h (%s), expected %016h (%s)", what, k, expected_names[k], seen,
                       sample_text(seen), expected, sample_text(expected)));
    end

    if (descriptors.size() != expected_descriptors.size())
      fail($sformatf("%s: %0d descriptors, %0d expected", what, descriptors.size(), expected_descriptors.size()));
    count = descriptors.size() < expected_descriptors.size() ? descriptors.size() : expected_descriptors.size();
    for (int k = 0; k < count; k++) begin
      if (descriptors[k] === expected_descriptors[k]) continue;
      fail($sformatf("%s: descriptor %0d is %016h (%s), expected %016h (%s) of %s", what, k, descriptors[k],
                     descriptor_text(descriptors[k]), expected_descriptors[k],
                     descriptor_text(expected_descriptors[k]), descriptor_names[k]));
      break;
    end
    if (descriptors.size() > count)
      fail($sformatf("%s: descriptor %0d is %016h (%s), none expected", what, count, descriptors[count],
                     descriptor_text(descriptors[count])));
  endtask

  // ---------------------------------------------------------------- start
  task automatic power_up();
    logic [31:0] id;
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    core_cycles(4);
    u_west.enable = 1'b1;
    u_east.enable = 1'b1;
    plan = 1'b0;
    wait_links_open(1'b0, "power-up");
    apb_read(ID, id);
    lanes = int'(id[7:0]);
    cells = PASSES * lanes;
    if (id[31:8] !== 24'h1BF001 || lanes < 3 || cells > MAX_CELLS) begin
      fail($sformatf("ID reads 0x%08h", id));
      finish_bench();
    end
    clear_states(NOISE_RESET);
  endtask

  // ---------------------------------------------------------------- test: cut_pass0
  // A is cut after its bypass pass 0 has started, and its beams leave
  // noise 190 in the cells of pass 0. B, begun with A's pass running, is
  // cut in the window. C starts with the sequencer idle, so its pass 0 is
  // fed from the ingress, and D cuts it in turn. C's beams have e = 1023,
  // which the threshold 190 << 5 keeps from opening a burst, while the
  // noise 0 of the zero snapshots before A would let them open one.
  // D's element 0 is small, so every cell ends with a noise of 0 to 23,
  // and P, at full scale, opens a burst in every cell. Odd rounds begin
  // with a lead-in snapshot cut after its bypass pass 0, so that the
  // number of passes ahead of A is odd in some rounds and even in others.
  localparam int          PASS0_ROUNDS = 6;
  localparam logic [10:0] PASS0_CTRL   = 11'h005;
  localparam int          PASS0_FLOOR  = 1023;
  localparam logic [31:0] A_ELEMENT0   = {16'd20000, 16'd0};
  localparam logic [31:0] C_ELEMENT0   = {16'd32767, 16'd32767};
  localparam logic [31:0] P_ELEMENT0   = {16'd32767, 16'd32767};
  localparam int          ROUND_LIMIT  = 6000;

  int stamp;

  task automatic pass0_round(input int round);
    snapshot_t zero;
    snapshot_t lead_words;
    snapshot_t a_words;
    snapshot_t b_words;
    snapshot_t c_words;
    snapshot_t d_words;
    snapshot_t p_words;
    int        lead_beats;
    int        a_beats;
    int        b_beats;
    int        gap;
    int        c_beats;
    int        first_index;
    int        a_to_b;
    int        b_to_c;
    int        c_to_d;
    string     what;

    lead_beats = round % 2 == 1 ? draw_range(1, ELEMENTS - 1) : 0;
    a_beats    = draw_range(1, ELEMENTS - 1);
    b_beats    = draw_range(1, 20);
    gap        = draw_range(120, 400);
    c_beats    = draw_range(1, ELEMENTS - 1);
    what       = $sformatf("%s round %0d (lead-in %0d beats, A %0d, B %0d, %0d idle cycles, C %0d)",
                           plan ? "VDE" : "AIS", round, lead_beats, a_beats, b_beats, gap, c_beats);
    for (int e = 0; e < ELEMENTS; e++) zero[e] = 32'h0;
    lead_words = make_snapshot(draw_word(3000));
    a_words = make_snapshot(A_ELEMENT0);
    b_words = make_snapshot(draw_word(2000));
    c_words = make_snapshot(C_ELEMENT0);
    d_words = make_snapshot(draw_word(5000));
    p_words = make_snapshot(P_ELEMENT0);

    // lead-in, then two zero snapshots: the first closes P's bursts, the second sets every noise to 0
    clear_words();
    clear_expected();
    if (lead_beats > 0) begin
      push_beats(lead_words, lead_beats, 0);
      detect_snapshot(lead_words[0], 1'b0, stamp, PASS0_CTRL, PASS0_FLOOR, BEAM_PLAIN, "the lead-in snapshot");
    end
    push_beats(zero, ELEMENTS, 0);
    push_beats(zero, ELEMENTS, 0);
    detect_snapshot(32'h0, 1'b1, stamp, PASS0_CTRL, PASS0_FLOOR, BEAM_PLAIN, "the first zero snapshot");
    stamp++;
    detect_snapshot(32'h0, 1'b1, stamp, PASS0_CTRL, PASS0_FLOOR, BEAM_PLAIN, "the second zero snapshot");
    stamp++;
    wait_words(expected_samples.size(), ROUND_LIMIT, 100, {what, ", lead-in and zero snapshots"});
    compare_words({what, ", lead-in and zero snapshots"});

    // A, B, C, D and P, with the sequencer idle; the cut beams carry D's time stamp
    clear_words();
    clear_expected();
    first_index = u_west.first_accept_time.size();
    push_beats(a_words, a_beats, 0);
    push_beats(b_words, b_beats, 0);
    push_beats(c_words, c_beats, gap);
    push_beats(d_words, ELEMENTS, 0);
    push_beats(p_words, ELEMENTS, 0);
    detect_snapshot(A_ELEMENT0, 1'b0, stamp, PASS0_CTRL, PASS0_FLOOR, BEAM_PLAIN, "A");
    for (int c = 0; c < cells; c++) noise_before_c[c] = state_noise[c];
    detect_snapshot(C_ELEMENT0, 1'b0, stamp, PASS0_CTRL, PASS0_FLOOR, BEAM_CUT_C, "C");
    detect_snapshot(d_words[0], 1'b1, stamp, PASS0_CTRL, PASS0_FLOOR, BEAM_PLAIN, "D");
    stamp++;
    detect_snapshot(P_ELEMENT0, 1'b1, stamp, PASS0_CTRL, PASS0_FLOOR, BEAM_PLAIN, "P");
    stamp++;
    wait_words(expected_samples.size(), ROUND_LIMIT, 100, what);

    // the first beats of B, C and D at the cycles that the stimulus sets
    if (u_west.first_accept_time.size() != first_index + 5) begin
      fail($sformatf("%s: %0d first beats taken, 5 expected", what, u_west.first_accept_time.size() - first_index));
      return;
    end
    a_to_b = cycles_between(u_west.first_accept_time[first_index], u_west.first_accept_time[first_index + 1]);
    b_to_c = cycles_between(u_west.first_accept_time[first_index + 1], u_west.first_accept_time[first_index + 2]);
    c_to_d = cycles_between(u_west.first_accept_time[first_index + 2], u_west.first_accept_time[first_index + 3]);
    if (a_to_b != a_beats || b_to_c != b_beats + gap || c_to_d != c_beats)
      fail($sformatf("%s: first beats of B, C and D %0d, %0d and %0d cycles after those of A, B and C, expected %0d, %0d and %0d",
                     what, a_to_b, b_to_c, c_to_d, a_beats, b_beats + gap, c_beats));
    compare_words(what);

    // C's pass 0 opens no burst
    foreach (descriptors[k])
      if (descriptors[k][52] === 1'b1 && descriptors[k][51:32] === 20'(stamp - 2) && descriptors[k][9:0] === 10'd1023
          && int'(descriptors[k][60:53]) % PASSES == 0)
        fail($sformatf({"%s: cell %0d: start descriptor %016h for the pass 0 beam of C, where the noise %0d of A's",
                        " beam gives the threshold %0d; its decision reads the state from before the cut pass 0"},
                       what, descriptors[k][60:53], descriptors[k], noise_before_c[descriptors[k][60:53]],
                       noise_before_c[descriptors[k][60:53]] << 5));
    $display("INFO: %s: %0d samples, %0d descriptors", what, samples.size(), descriptors.size());
  endtask

  task automatic run_cut_pass0();
    apb_write(CTRL, CTRL_RAW);
    apb_write(BEAM_SHIFT, SHIFT);
    apb_write(BURST_CTRL, 32'(PASS0_CTRL));
    apb_write(BURST_FLOOR, PASS0_FLOOR);
    load_weights();
    core_cycles(CONFIG_LAG + 100);
    stamp = 0;
    for (int round = 0; round < PASS0_ROUNDS; round++) pass0_round(round);

    // VDE: the states start again from NOISE_INIT, the time stamps from 0
    clear_words();
    apb_write(CTRL, CTRL_RAW | 32'h1);
    plan = 1'b1;
    wait_links_open(1'b1, "change to VDE");
    core_cycles(100);
    drain_east("change to VDE");
    if (plan_words != 1 || samples.size() != 0 || descriptors.size() != 0)
      fail($sformatf("change to VDE: %0d plan-change words, %0d samples, %0d descriptors", plan_words, samples.size(),
                     descriptors.size()));
    clear_states(NOISE_RESET);
    stamp = 0;
    for (int round = 0; round < PASS0_ROUNDS; round++) pass0_round(PASS0_ROUNDS + round);
  endtask

  // ---------------------------------------------------------------- test: ctrl_whole
  // Under 0x000 the threshold is the noise 8 of X, so T's beam (e = 100)
  // opens a burst with hangover 0 that the zero beam after it closes.
  // Under 0x707 the threshold is 8 << 7 = 1024 and T's beam opens none.
  // BURST_CTRL goes to 0x707 while T's passes run, so each cell of T sees
  // one value or the other, and T's beams in order see 0x000 and then
  // 0x707. The zero beam closes a burst under either value. A cell that
  // opens under the rise shift 0 with the hangover 7 stays open over the
  // zero beam.
  localparam int          WHOLE_ROUNDS = 60;
  localparam logic [10:0] WHOLE_OLD    = 11'h000;
  localparam logic [10:0] WHOLE_NEW    = 11'h707;
  localparam int          WHOLE_FLOOR  = 50;
  localparam logic [31:0] X_ELEMENT0   = {16'd4096, 16'd0};
  localparam logic [31:0] T_ELEMENT0   = {16'd14482, 16'd0};
  localparam int          WRITE_FIRST  = 20;
  localparam int          WRITE_LAST   = 560;

  // Rounds in which the write fell among T's beams
  localparam int WHOLE_SPLIT_MIN = 20;

  // Each cell of T either opens a burst, with its start descriptor, that
  // the zero beam closes with an end descriptor, or opens none and the
  // zero beam none either. Returns the number of cells that opened, or -1
  // when a cell fits neither.
  task automatic whole_cells(input string what, input int t_stamp, output int opened);
    bit closed_seen;
    opened      = 0;
    closed_seen = 1'b0;
    for (int k = 0; k < cells; k++) begin
      int cell_index;
      bit t_open;
      bit z_open;
      int starts;
      int ends;
      int others;
      cell_index = (k % lanes) * PASSES + k / lanes;
      if (int'(samples[k][60:53]) != cell_index || int'(samples[cells + k][60:53]) != cell_index) begin
        fail($sformatf("%s: samples %0d and %0d are of cells %0d and %0d, cell %0d expected", what, k, cells + k,
                       samples[k][60:53], samples[cells + k][60:53], cell_index));
        opened = -1;
        return;
      end
      t_open = samples[k][52];
      z_open = samples[cells + k][52];
      starts = 0;
      ends   = 0;
      others = 0;
      foreach (descriptors[m]) if (int'(descriptors[m][60:53]) == cell_index) begin
        if (descriptors[m][52] === 1'b1 && descriptors[m][51:32] === 20'(t_stamp)) starts++;
        else if (descriptors[m][52] === 1'b0 && descriptors[m][51:32] === 20'(t_stamp + 1)) ends++;
        else others++;
      end
      if (t_open && starts == 1 && !z_open && ends == 1 && others == 0) begin
        opened++;
        if (closed_seen) begin
          fail($sformatf("%s: cell %0d of T opened a burst after an earlier beam of T had not, so BURST_CTRL went back to 0x000",
                         what, cell_index));
          opened = -1;
        end
      end else if (!t_open && starts == 0 && !z_open && ends == 0 && others == 0) closed_seen = 1'b1;
      else if ((t_open && z_open) || (t_open && starts == 0) || (!t_open && starts > 0)) begin
        fail($sformatf({"%s: cell %0d: T's sample open %0d with %0d start descriptors, the zero beam's sample",
                        " open %0d with %0d end descriptors, which neither 0x000 nor 0x707 gives: T's beam was",
                        " decided with fields of two BURST_CTRL writes"},
                       what, cell_index, t_open, starts, z_open, ends));
        opened = -1;
      end else begin
        fail($sformatf({"%s: cell %0d: T's sample open %0d with %0d start descriptors, the zero beam's sample",
                        " open %0d with %0d end descriptors, %0d other descriptors"},
                       what, cell_index, t_open, starts, z_open, ends, others));
        opened = -1;
      end
    end
  endtask

  // Returns the number of cells of T that opened a burst, or -1 once a
  // check has failed, since the states are then unknown.
  task automatic whole_round(input int round, output int opened);
    snapshot_t zero;
    snapshot_t x_words;
    snapshot_t t_words;
    int        delay;
    int        errors_before;
    string     what;

    delay = draw_range(WRITE_FIRST, WRITE_LAST);
    what  = $sformatf("round %0d (0x707 written %0d cycles after T)", round, delay);
    for (int e = 0; e < ELEMENTS; e++) zero[e] = 32'h0;
    x_words = make_snapshot(X_ELEMENT0);
    t_words = make_snapshot(T_ELEMENT0);
    errors_before = errors;

    // zeros and X under 0x000
    apb_write(BURST_CTRL, 32'(WHOLE_OLD));
    core_cycles(CONFIG_LAG + 100);
    clear_words();
    clear_expected();
    push_beats(zero, ELEMENTS, 0);
    push_beats(x_words, ELEMENTS, 0);
    detect_snapshot(32'h0, 1'b1, stamp, WHOLE_OLD, WHOLE_FLOOR, BEAM_PLAIN, "the zero snapshot");
    stamp++;
    detect_snapshot(X_ELEMENT0, 1'b1, stamp, WHOLE_OLD, WHOLE_FLOOR, BEAM_PLAIN, "X");
    stamp++;
    wait_words(expected_samples.size(), ROUND_LIMIT, 100, {what, ", zeros and X"});
    compare_words({what, ", zeros and X"});
    if (errors != errors_before) begin
      opened = -1;
      return;
    end

    // T, with the sequencer idle, and a zero snapshot; 0x707 written while T's passes run
    clear_words();
    clear_expected();
    push_beats(t_words, ELEMENTS, 0);
    push_beats(zero, ELEMENTS, 0);
    core_cycles(delay);
    apb_write(BURST_CTRL, 32'(WHOLE_NEW));
    wait_words(2 * cells, ROUND_LIMIT, 100, what);
    if (samples.size() != 2 * cells) begin
      fail($sformatf("%s: %0d beam samples, %0d expected", what, samples.size(), 2 * cells));
      opened = -1;
      return;
    end
    whole_cells(what, stamp, opened);
    if (opened < 0) return;

    // the words of each cell of T under the value that it took, the zero beam under 0x707
    for (int k = 0; k < cells; k++) begin
      int cell_index;
      bit t_open;
      cell_index = (k % lanes) * PASSES + k / lanes;
      t_open     = samples[k][52];
      detect(cell_index, beam_of(T_ELEMENT0), stamp, t_open ? WHOLE_OLD : WHOLE_NEW, WHOLE_FLOOR, BEAM_PLAIN,
             t_open ? "T, under 0x000" : "T, under 0x707");
    end
    stamp++;
    detect_snapshot(32'h0, 1'b1, stamp, WHOLE_NEW, WHOLE_FLOOR, BEAM_PLAIN, "the zero snapshot after T");
    stamp++;
    compare_words(what);
    if (errors != errors_before) opened = -1;
  endtask

  task automatic run_ctrl_whole();
    int opened;
    int all_open;
    int none_open;
    int split;
    int rounds;
    apb_write(CTRL, CTRL_RAW);
    apb_write(BEAM_SHIFT, SHIFT);
    apb_write(BURST_FLOOR, WHOLE_FLOOR);
    load_weights();
    stamp     = 0;
    all_open  = 0;
    none_open = 0;
    split     = 0;
    rounds    = 0;
    while (rounds < WHOLE_ROUNDS) begin
      whole_round(rounds, opened);
      if (opened < 0) break;
      rounds++;
      if (opened == cells) all_open++;
      else if (opened == 0) none_open++;
      else split++;
    end
    $display("INFO: %0d rounds passed: %0d with every cell of T under 0x000, %0d with every cell under 0x707, %0d split",
             rounds, all_open, none_open, split);
    if (rounds < WHOLE_ROUNDS) begin
      $display("INFO: the test ends at round %0d, since the states after a failed round are unknown", rounds);
      return;
    end
    if (split < WHOLE_SPLIT_MIN)
      fail($sformatf("only %0d of %0d rounds had the BURST_CTRL write fall among T's beams, at least %0d expected",
                     split, WHOLE_ROUNDS, WHOLE_SPLIT_MIN));
  endtask

  // ---------------------------------------------------------------- watchdog
  initial begin
    real limit_ms;
    limit_ms = 4.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1ms);
    fail($sformatf("watchdog: run still going after %0.1f ms", limit_ms));
    finish_bench();
  end

  // ---------------------------------------------------------------- run
  initial begin
    int unsigned seed;
    errors     = 0;
    reported   = 0;
    plan       = 1'b0;
    lanes      = 3;
    cells      = 48;
    plan_words = 0;
    seed       = 32'h2545_F491;
    void'($value$plusargs("seed=%d", seed));
    draw_state = seed == 0 ? 32'h2545_F491 : seed;
    if (!$value$plusargs("test=%s", test)) test = "cut_pass0";
    power_up();
    case (test)
      "cut_pass0":  run_cut_pass0();
      "ctrl_whole": run_ctrl_whole();
      default:      fail({"unknown test ", test});
    endcase
    finish_bench();
  end

  task automatic finish_bench();
    errors += u_east.errors + u_apb.errors;
    $display("INFO: test %s, %0d errors", test, errors);
    // Simulation goes on past $finish to the end of the time step, so the
    // failing branch stands apart.
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "burst state bench: %0d errors", errors);
    end
  endtask

endmodule
