// ============================================================================
// weight_grant_tb.sv : weight writes, bypass and valid flags at the ports
// ============================================================================

module weight_grant_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE   = 9.765ns;
  localparam realtime PERIOD_PCLK  = 20.0ns;
  localparam realtime RESET_LENGTH = 200.0ns;
  localparam realtime APB_DRIVE    = 1.0ns;
  localparam int      ELEMENTS     = 32;
  localparam int      CELLS        = 48;
  localparam int      PASSES       = 16;
  localparam int      LANES        = CELLS / PASSES;

  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] BEAM_SHIFT  = 12'h040;
  localparam logic [11:0] WEIGHT_ADDR = 12'h060;
  localparam logic [11:0] WEIGHT_DATA = 12'h064;

  localparam logic [31:0] CTRL_RAW = 32'h2;

  // A weight write waits at most 561 cycles for its grant. The command
  // crosses to the core and its acknowledge back to the APB domain in a
  // few tens of cycles more. 1,000 cycles leaves margin for both and still
  // lies far below a wait on a partner, which has no bound at all.
  localparam int WRITE_LIMIT = 1000;

  // Writes while the sequencer is idle, and reads
  localparam int IDLE_WRITE_LIMIT = 1000;

  // First beam sample after the first beat, beats back to back
  localparam int FIRST_BEAM_LIMIT = 44;

  // The links open at most 700 cycles after rst_n ends.
  localparam int OPEN_LIMIT = 3000;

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

  task automatic fail(input string message);
    errors++;
    if (reported < 40) $display("ERROR: %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_ais);
  endtask

  function automatic int cycles_between(input realtime from, input realtime to);
    return int'((to - from) / period_ais);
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

  // One access runs in the background so that the bench can bound it in
  // core cycles and drive the links meanwhile.
  bit          access_done;
  bit          access_error;
  bit          access_lost;
  logic [31:0] access_data;
  realtime     access_end;
  realtime     setup_time;

  always @(posedge apb_psel) setup_time = $realtime;

  task automatic start_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    access_done = 1'b0;
    fork
      begin
        logic [31:0] read_data;
        bit error;
        bit lost;
        u_apb.access(write, address, data, read_data, error, lost);
        access_data  = read_data;
        access_error = error;
        access_lost  = lost;
        access_end   = $realtime;
        access_done  = 1'b1;
      end
    join_none
    #0;
  endtask

  // Waits up to the limit, counted from the setup phase
  task automatic wait_access(input int limit_cycles);
    while (apb_psel !== 1'b1 && !access_done) @(posedge clk_ais);
    while (!access_done && cycles_between(setup_time, $realtime) < limit_cycles) @(posedge clk_ais);
  endtask

  function automatic int access_cycles();
    return cycles_between(setup_time, access_end);
  endfunction

  // A write that must complete within the limit
  task automatic bounded_write(input logic [11:0] address, input logic [31:0] data, input int limit_cycles,
                               input string what);
    start_access(1'b1, address, data);
    wait_access(limit_cycles);
    if (!access_done) begin
      fail($sformatf("%s: write 0x%03h = 0x%08h not complete %0d cycles after its setup phase", what, address,
                     data, limit_cycles));
      finish_bench();
    end
    if (access_error || access_lost)
      fail($sformatf("%s: write 0x%03h = 0x%08h: pslverr %0d lost %0d", what, address, data, access_error,
                     access_lost));
  endtask

  task automatic bounded_read(input logic [11:0] address, input int limit_cycles, input string what,
                              output logic [31:0] data);
    start_access(1'b0, address, 32'h0);
    wait_access(limit_cycles);
    if (!access_done) begin
      fail($sformatf("%s: read 0x%03h not complete %0d cycles after its setup phase", what, address, limit_cycles));
      finish_bench();
    end
    if (access_error || access_lost)
      fail($sformatf("%s: read 0x%03h: pslverr %0d lost %0d", what, address, access_error, access_lost));
    data = access_data;
  endtask

  // ---------------------------------------------------------------- weights and beams
  logic [31:0] weights [CELLS][ELEMENTS];

  task automatic clear_weights();
    for (int c = 0; c < CELLS; c++) for (int e = 0; e < ELEMENTS; e++) weights[c][e] = 32'h0;
  endtask

  function automatic logic [15:0] round_part(input longint acc, input int shift);
    longint value;
    value = (acc + (64'sd1 <<< (shift - 1))) >>> shift;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic logic [31:0] beam_of(input logic [31:0] cell_weights [ELEMENTS],
                                          input logic [31:0] snapshot [ELEMENTS], input int shift);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      longint wi;
      longint wq;
      longint xi;
      longint xq;
      wi = longint'($signed(cell_weights[e][31:16]));
      wq = longint'($signed(cell_weights[e][15:0]));
      xi = longint'($signed(snapshot[e][31:16]));
      xq = longint'($signed(snapshot[e][15:0]));
      acc_i += wi * xi + wq * xq;
      acc_q += wi * xq - wq * xi;
    end
    return {round_part(acc_i, shift), round_part(acc_q, shift)};
  endfunction

  function automatic logic [31:0] model_beam(input int cell_index, input logic [31:0] snapshot [ELEMENTS],
                                             input int shift);
    logic [31:0] cell_weights [ELEMENTS];
    for (int e = 0; e < ELEMENTS; e++) cell_weights[e] = weights[cell_index][e];
    return beam_of(cell_weights, snapshot, shift);
  endfunction

  // Every element written while the sequencer is idle
  task automatic load_cell(input int cell_index, input logic [31:0] words [ELEMENTS], input int count,
                          input string what);
    bounded_write(WEIGHT_ADDR, 32'(cell_index) << 5, IDLE_WRITE_LIMIT, what);
    for (int e = 0; e < count; e++) begin
      bounded_write(WEIGHT_DATA, words[e], IDLE_WRITE_LIMIT, what);
      weights[cell_index][e] = words[e];
    end
  endtask

  function automatic logic [31:0] random_word(input int limit);
    return {16'($urandom_range(2 * limit) - limit), 16'($urandom_range(2 * limit) - limit)};
  endfunction

  // ---------------------------------------------------------------- west beats
  // Entries of the channelizer queue: idle cycles, first, channel, data
  task automatic push_beats(input logic [31:0] snapshot [ELEMENTS], input int from, input int count,
                            input int idle_before);
    for (int e = from; e < from + count; e++)
      u_west.push({16'(e == from ? idle_before : 0), 14'h0, e == 0, 1'b0, snapshot[e]});
  endtask

  task automatic wait_accepted(input int target, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (u_west.accepted < target && waited < limit_cycles) begin
      @(posedge clk_ais);
      waited++;
    end
    if (u_west.accepted < target) begin
      fail($sformatf("%s: %0d beats accepted, %0d expected within %0d cycles", what, u_west.accepted, target,
                     limit_cycles));
      finish_bench();
    end
  endtask

  // ---------------------------------------------------------------- east words
  logic [63:0] samples [$];
  realtime     sample_times [$];
  logic [63:0] descriptors [$];

  task automatic clear_words();
    u_east.words.delete();
    u_east.times.delete();
    samples.delete();
    sample_times.delete();
    descriptors.delete();
  endtask

  task automatic drain_east(input string what);
    while (u_east.words.size() > 0) begin
      logic [63:0] word;
      realtime when;
      word = u_east.words.pop_front();
      when = u_east.times.pop_front();
      if ($isunknown(word)) fail($sformatf("%s: east word with unknown bits %016h", what, word));
      else if (word[63:62] == 2'b00) begin
        samples.push_back(word);
        sample_times.push_back(when);
      end else if (word[63:62] == 2'b01) descriptors.push_back(word);
      else fail($sformatf("%s: east word %016h", what, word));
    end
  endtask

  task automatic collect_samples(input int count, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    drain_east(what);
    while (samples.size() < count && waited < limit_cycles) begin
      @(posedge clk_ais);
      waited++;
      drain_east(what);
    end
  endtask

  task automatic wait_samples(input int count, input int limit_cycles, input string what);
    collect_samples(count, limit_cycles, what);
    if (samples.size() < count) begin
      fail($sformatf("%s: %0d beam samples within %0d cycles, %0d expected", what, samples.size(), limit_cycles,
                     count));
      finish_bench();
    end
  endtask

  function automatic int sample_cell(input logic [63:0] word);
    return int'(word[60:53]);
  endfunction

  // ---------------------------------------------------------------- resets
  task automatic wait_links_open(input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      core_cycles(100);
      waited += 100;
      apb_read(STATUS, status);
    end while (!(status[2] === 1'b1 && status[5] === 1'b0) && waited < OPEN_LIMIT);
    if (!(status[2] === 1'b1 && status[5] === 1'b0)) begin
      fail($sformatf("%s: links not open %0d cycles after rst_n, STATUS 0x%08h", what, waited, status));
      finish_bench();
    end
  endtask

  task automatic power_up();
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    core_cycles(4);
    u_west.enable = 1'b1;
    u_east.enable = 1'b1;
    wait_links_open("power-up");
    clear_weights();
  endtask

  task automatic rst_pulse(input realtime length, input string what);
    u_east.hold_check = 1'b0;
    u_west.flush();
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    core_cycles(4);
    u_east.hold_check = 1'b1;
    wait_links_open(what);
    clear_weights();
    clear_words();
  endtask

  task automatic wait_quiet(input int cycles, input string what);
    core_cycles(cycles);
    drain_east(what);
  endtask

  // ---------------------------------------------------------------- test: pause_write
  // The first beats of a snapshot that starts with the sequencer idle, then
  // no beats while software writes one weight. Each case loads its cell
  // first, so that old and new weights give different beams.
  task automatic pause_case(input int count, input int cell_index, input int element, input string what);
    logic [31:0] snapshot [ELEMENTS];
    logic [31:0] words [ELEMENTS];
    logic [31:0] old_beam;
    logic [31:0] new_beam;
    logic [31:0] ctrl;
    logic [31:0] word;
    int base;
    bit completed;
    int seen [CELLS];

    for (int e = 0; e < ELEMENTS; e++) words[e] = random_word(30000);
    load_cell(cell_index, words, ELEMENTS, {what, ", loading the cell"});
    for (int e = 0; e < ELEMENTS; e++) snapshot[e] = random_word(2000);
    do word = random_word(30000); while (word == weights[cell_index][element]);
    old_beam = model_beam(cell_index, snapshot, 15);
    weights[cell_index][element] = word;
    new_beam = model_beam(cell_index, snapshot, 15);
    weights[cell_index][element] = words[element];
    if (old_beam == new_beam) fail({what, ": old and new weights give one beam"});

    wait_quiet(200, what);
    clear_words();
    bounded_write(WEIGHT_ADDR, (32'(cell_index) << 5) | 32'(element), IDLE_WRITE_LIMIT, what);
    base = u_west.accepted;
    push_beats(snapshot, 0, count, 0);
    wait_accepted(base + count, 200, what);
    core_cycles(50);

    start_access(1'b1, WEIGHT_DATA, word);
    wait_access(WRITE_LIMIT);
    completed = access_done;
    if (!completed)
      fail($sformatf({"%s: WEIGHT_DATA write to cell %0d element %0d not complete %0d cycles after its setup phase,",
                      " with the snapshot paused after %0d beats"},
                     what, cell_index, element, WRITE_LIMIT, count));
    else begin
      $display("INFO: %s: WEIGHT_DATA write complete in %0d cycles during the pause", what, access_cycles());
      bounded_read(CTRL, IDLE_WRITE_LIMIT, what, ctrl);
      if (ctrl !== CTRL_RAW) fail($sformatf("%s: CTRL reads 0x%08h during the pause", what, ctrl));
    end

    push_beats(snapshot, count, ELEMENTS - count, 0);
    if (!completed) begin
      wait_access(WRITE_LIMIT + 40000);
      if (!access_done) begin
        fail($sformatf("%s: WEIGHT_DATA write still not complete once the snapshot was sent", what));
        finish_bench();
      end
      $display("INFO: %s: WEIGHT_DATA write complete %0d cycles after its setup phase, once the snapshot was sent",
               what, access_cycles());
    end
    if (access_error || access_lost)
      fail($sformatf("%s: WEIGHT_DATA write: pslverr %0d lost %0d", what, access_error, access_lost));

    // beams of the snapshot, the written cell from old or new weights
    wait_samples(CELLS, 3000, what);
    for (int c = 0; c < CELLS; c++) seen[c] = 0;
    foreach (samples[k]) begin
      int sample_cell_index;
      sample_cell_index = sample_cell(samples[k]);
      if (sample_cell_index >= CELLS) begin
        fail($sformatf("%s: sample %016h of no cell", what, samples[k]));
        continue;
      end
      seen[sample_cell_index]++;
      if (sample_cell_index == cell_index) begin
        if (samples[k][31:0] !== old_beam && samples[k][31:0] !== new_beam)
          fail($sformatf("%s: cell %0d beam %08h, old weights give %08h and new %08h", what, cell_index,
                         samples[k][31:0], old_beam, new_beam));
        else
          $display("INFO: %s: cell %0d beam from the %s weights", what, cell_index,
                   samples[k][31:0] === new_beam ? "new" : "old");
      end else if (samples[k][31:0] !== model_beam(sample_cell_index, snapshot, 15))
        fail($sformatf("%s: cell %0d beam %08h, weights give %08h", what, sample_cell_index, samples[k][31:0],
                       model_beam(sample_cell_index, snapshot, 15)));
    end
    for (int c = 0; c < CELLS; c++)
      if (seen[c] != 1) fail($sformatf("%s: %0d beams of cell %0d", what, seen[c], c));
    weights[cell_index][element] = word;
  endtask

  task automatic run_pause_write();
    power_up();
    apb_write(CTRL, CTRL_RAW);
    core_cycles(300);
    pause_case(7, 21, 9, "pause after 7 beats, cell 21");
    pause_case(1, 0, 30, "pause after 1 beat, cell 0");
    pause_case(31, 47, 4, "pause after 31 beats, cell 47");
  endtask

  // ---------------------------------------------------------------- test: pause_engine
  // An engine update over a zero bank finds no cluster, so it writes every
  // cell with its center steering vector scaled to unity gain, a / 32.
  // Three beats of a snapshot begun with the sequencer idle, then none;
  // the update must still complete within the specification's 250,000
  // cycles. The paused pass 0 reads cells 0, 16 and 32, which the update
  // rewrites, so their beams must come from the cleared or the new
  // weights whole.
  localparam logic [11:0] COV_COUNT     = 12'h020;
  localparam logic [11:0] UPDATES       = 12'h0A8;
  localparam logic [31:0] CTRL_ENGINE   = 32'h4;
  localparam logic [15:0] ORIGIN_U      = 16'h8800;
  localparam logic [15:0] ORIGIN_V      = 16'hAAAA;
  localparam logic [15:0] PITCH_U       = 16'h1000;
  localparam logic [15:0] PITCH_V       = 16'h5555;
  localparam int          UPDATE_LIMIT  = 250000;
  localparam int          ENGINE_BEATS  = 3;
  localparam int          POLL_CYCLES   = 2000;

  // The bound counts from the swap, which follows the bank's last beat
  // after its 528 products, and UPDATES lags the core by up to 200 cycles.
  localparam int          UPDATE_WAIT   = UPDATE_LIMIT + 528 + 200;

  function automatic int sine_entry(input int m);
    return int'($floor(32767.0 * $sin(3.14159265358979 * m / 512.0) + 0.5));
  endfunction

  function automatic longint unity_part(input int part);
    return (longint'(part) * 1024 + 16384) >>> 15;
  endfunction

  function automatic logic [31:0] steering_weight(input int cell_index, input int element);
    logic [15:0] u;
    logic [15:0] v;
    logic [15:0] theta;
    int k;
    int m;
    int cosine;
    int sine;
    u     = ORIGIN_U + 16'(cell_index % PASSES) * PITCH_U;
    v     = ORIGIN_V + 16'(cell_index / PASSES) * PITCH_V;
    theta = 16'(element % 8) * u + 16'(element / 8) * v;
    k     = int'(16'(theta + 16'd32) >> 6);
    m     = k % 256;
    case (k >> 8)
      0: begin cosine = sine_entry(256 - m); sine = sine_entry(m); end
      1: begin cosine = -sine_entry(m); sine = sine_entry(256 - m); end
      2: begin cosine = -sine_entry(256 - m); sine = -sine_entry(m); end
      default: begin cosine = sine_entry(m); sine = -sine_entry(256 - m); end
    endcase
    return {round_part(longint'(cosine) * 1024, 15), round_part(longint'(sine) * 1024, 15)};
  endfunction

  task automatic run_pause_engine();
    logic [31:0] zero [ELEMENTS];
    logic [31:0] snapshot [ELEMENTS];
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] ctrl;
    realtime bank_end;
    int waited;
    int base;
    bit late;
    string what;

    what = "update with a snapshot paused after 3 beats";
    power_up();
    apb_write(COV_COUNT, 32'd1);
    apb_write(CTRL, CTRL_RAW | CTRL_ENGINE);
    core_cycles(300);
    for (int e = 0; e < ELEMENTS; e++) begin
      zero[e]     = 32'h0;
      snapshot[e] = random_word(2000);
    end

    // the bank's snapshot starts the update
    clear_words();
    base = u_west.accepted;
    push_beats(zero, 0, ELEMENTS, 0);
    wait_accepted(base + ELEMENTS, 200, what);
    bank_end = $realtime;
    wait_samples(CELLS, 3000, {what, ", bank snapshot"});
    waited = 0;
    do begin
      core_cycles(50);
      waited += 50;
      apb_read(STATUS, status);
    end while (status[3] !== 1'b1 && waited < 5000);
    if (status[3] !== 1'b1) begin
      fail($sformatf("%s: no update within %0d cycles of the bank's snapshot, STATUS 0x%08h", what, waited, status));
      finish_bench();
    end
    core_cycles(300);
    clear_words();

    base = u_west.accepted;
    push_beats(snapshot, 0, ENGINE_BEATS, 0);
    wait_accepted(base + ENGINE_BEATS, 200, what);
    late = 1'b0;
    do begin
      core_cycles(POLL_CYCLES);
      apb_read(UPDATES, count);
    end while (count !== 32'd1 && cycles_between(bank_end, $realtime) < UPDATE_WAIT);
    if (count !== 32'd1) begin
      fail($sformatf("%s: engine update not complete %0d cycles after its bank's last beat, UPDATES %0d", what,
                     cycles_between(bank_end, $realtime), count));
      push_beats(snapshot, ENGINE_BEATS, ELEMENTS - ENGINE_BEATS, 0);
      waited = 0;
      do begin
        core_cycles(POLL_CYCLES);
        waited += POLL_CYCLES;
        apb_read(UPDATES, count);
      end while (count !== 32'd1 && waited < 100000);
      if (count !== 32'd1) finish_bench();
      late = 1'b1;
      $display("INFO: %s: update complete within %0d cycles once the snapshot was sent", what, waited);
    end else begin
      $display("INFO: %s: update complete %0d cycles after its bank's last beat", what,
               cycles_between(bank_end, $realtime));
      bounded_read(CTRL, IDLE_WRITE_LIMIT, what, ctrl);
      if (ctrl !== (CTRL_RAW | CTRL_ENGINE)) fail($sformatf("%s: CTRL reads 0x%08h during the pause", what, ctrl));
      push_beats(snapshot, ENGINE_BEATS, ELEMENTS - ENGINE_BEATS, 0);
    end

    // every cell from the update's weights, the paused pass from either
    check_steering(snapshot, late, what);

    // a snapshot after the update, from its weights alone
    for (int e = 0; e < ELEMENTS; e++) snapshot[e] = random_word(2000);
    wait_quiet(600, what);
    clear_words();
    push_beats(snapshot, 0, ELEMENTS, 0);
    check_steering(snapshot, 1'b0, {what, ", next snapshot"});
  endtask

  // With old_allowed clear, only the cells of pass 0 may come from the
  // cleared weights.
  task automatic check_steering(input logic [31:0] snapshot [ELEMENTS], input bit old_allowed, input string what);
    logic [31:0] steering [ELEMENTS];
    int seen [CELLS];
    wait_samples(CELLS, 3000, what);
    for (int c = 0; c < CELLS; c++) seen[c] = 0;
    foreach (samples[k]) begin
      int c;
      logic [31:0] expected;
      c = sample_cell(samples[k]);
      if (c >= CELLS) begin
        fail($sformatf("%s: sample %016h of no cell", what, samples[k]));
        continue;
      end
      seen[c]++;
      for (int e = 0; e < ELEMENTS; e++) steering[e] = steering_weight(c, e);
      expected = beam_of(steering, snapshot, 15);
      if (samples[k][31:0] === expected) continue;
      if ((old_allowed || c % PASSES == 0) && samples[k][31:0] === 32'h0) begin
        if (!old_allowed) $display("INFO: %s: cell %0d beam from the cleared weights", what, c);
      end else
        fail($sformatf("%s: cell %0d beam %08h, the update's weights give %08h%s", what, c, samples[k][31:0],
                       expected, c % PASSES == 0 ? " and the cleared ones 00000000" : ""));
    end
    for (int c = 0; c < CELLS; c++)
      if (seen[c] != 1) fail($sformatf("%s: %0d beams of cell %0d", what, seen[c], c));
  endtask

  // ---------------------------------------------------------------- test: backpressure_write
  // Snapshots back to back with the east link held until the window is
  // full, then a weight write. Each beam of the written cell comes from
  // the old or the new weight, never old after new, and the last snapshot
  // from the new one.
  localparam int STREAM_SNAPSHOTS = 20;

  task automatic run_backpressure_write();
    logic [31:0] stream [STREAM_SNAPSHOTS][ELEMENTS];
    logic [31:0] snapshot [ELEMENTS];
    logic [31:0] words [ELEMENTS];
    logic [31:0] word;
    logic [31:0] ctrl;
    int cell_index;
    int element;
    int refused;
    int waited;
    int base;
    int index [CELLS];
    bit new_seen;
    string what;

    what    = "east held";
    cell_index    = 7;
    element = 12;
    power_up();
    apb_write(CTRL, CTRL_RAW);
    core_cycles(300);
    for (int e = 0; e < ELEMENTS; e++) words[e] = random_word(30000);
    load_cell(cell_index, words, ELEMENTS, {what, ", loading the cell"});
    do word = random_word(30000); while (word == weights[cell_index][element]);
    wait_quiet(200, what);
    clear_words();

    u_east.stall = 1'b1;
    refused = u_west.refused_cycles;
    base    = u_west.accepted;
    for (int s = 0; s < STREAM_SNAPSHOTS; s++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        stream[s][e] = random_word(2000);
        snapshot[e]  = stream[s][e];
      end
      push_beats(snapshot, 0, ELEMENTS, 0);
    end
    waited = 0;
    while (u_west.refused_cycles == refused && waited < 40000) begin
      @(posedge clk_ais);
      waited++;
    end
    if (u_west.refused_cycles == refused) begin
      fail($sformatf("%s: chn_ready still high %0d cycles into the stream", what, waited));
      finish_bench();
    end
    $display("INFO: %s: chn_ready low after %0d beats", what, u_west.accepted - base);
    core_cycles(100);

    bounded_write(WEIGHT_ADDR, (32'(cell_index) << 5) | 32'(element), IDLE_WRITE_LIMIT, what);
    start_access(1'b1, WEIGHT_DATA, word);
    wait_access(WRITE_LIMIT);
    if (!access_done)
      fail($sformatf({"%s: WEIGHT_DATA write to cell %0d not complete %0d cycles after its setup phase,",
                      " with dmd_ready low"},
                     what, cell_index, WRITE_LIMIT));
    else begin
      $display("INFO: %s: WEIGHT_DATA write complete in %0d cycles with dmd_ready low", what, access_cycles());
      bounded_read(CTRL, IDLE_WRITE_LIMIT, what, ctrl);
      if (ctrl !== CTRL_RAW) fail($sformatf("%s: CTRL reads 0x%08h with dmd_ready low", what, ctrl));
    end
    if (u_east.words.size() > 0) fail($sformatf("%s: %0d words taken with dmd_ready low", what, u_east.words.size()));

    u_east.stall = 1'b0;
    if (!access_done) begin
      wait_access(WRITE_LIMIT + 40000);
      if (!access_done) begin
        fail($sformatf("%s: WEIGHT_DATA write still not complete once dmd_ready rose", what));
        finish_bench();
      end
      $display("INFO: %s: WEIGHT_DATA write complete %0d cycles after its setup phase, once dmd_ready rose", what,
               access_cycles());
    end
    if (access_error || access_lost)
      fail($sformatf("%s: WEIGHT_DATA write: pslverr %0d lost %0d", what, access_error, access_lost));

    wait_samples(STREAM_SNAPSHOTS * CELLS, 30000, what);
    for (int c = 0; c < CELLS; c++) index[c] = 0;
    new_seen = 1'b0;
    foreach (samples[k]) begin
      int c;
      int s;
      logic [31:0] expected;
      logic [31:0] updated;
      c = sample_cell(samples[k]);
      if (c >= CELLS || index[c] >= STREAM_SNAPSHOTS) begin
        fail($sformatf("%s: extra sample %016h", what, samples[k]));
        continue;
      end
      s = index[c];
      index[c]++;
      for (int e = 0; e < ELEMENTS; e++) snapshot[e] = stream[s][e];
      expected = model_beam(c, snapshot, 15);
      if (c != cell_index) begin
        if (samples[k][31:0] !== expected)
          fail($sformatf("%s: snapshot %0d cell %0d beam %08h, weights give %08h", what, s, c, samples[k][31:0],
                         expected));
        continue;
      end
      weights[cell_index][element] = word;
      updated = model_beam(c, snapshot, 15);
      weights[cell_index][element] = words[element];
      if (samples[k][31:0] === updated && updated !== expected) begin
        if (!new_seen) $display("INFO: %s: snapshot %0d is the first with the new weight", what, s);
        new_seen = 1'b1;
      end else if (samples[k][31:0] === expected) begin
        if (new_seen || s == STREAM_SNAPSHOTS - 1)
          fail($sformatf("%s: snapshot %0d cell %0d beam from the old weight%s", what, s, cell_index,
                         new_seen ? " after the new one" : ", after the write completed"));
      end else
        fail($sformatf("%s: snapshot %0d cell %0d beam %08h, old weights give %08h and new %08h", what, s, cell_index,
                       samples[k][31:0], expected, updated));
    end
    weights[cell_index][element] = word;
  endtask

  // ---------------------------------------------------------------- test: reset_write
  // A WEIGHT_DATA write set up in a sweep of instants after rst_n ends,
  // presetn high. Then a snapshot that is zero except x = (0, 2) at the
  // written element, so that at BEAM_SHIFT 1 the cell's beam is the
  // weight word with its halves swapped.
  localparam realtime SWEEP_FIRST = 60.0ns;
  localparam realtime SWEEP_STEP  = 2.5ns;
  localparam int      SWEEP_COUNT = 33;

  task automatic run_reset_write();
    int kept;
    int refused;
    power_up();
    apb_write(CTRL, CTRL_RAW);
    apb_write(BEAM_SHIFT, 32'd1);
    core_cycles(300);
    kept      = 0;
    refused   = 0;
    for (int step = 0; step < SWEEP_COUNT; step++) begin
      logic [31:0] word;
      logic [31:0] snapshot [ELEMENTS];
      logic [31:0] beam;
      realtime delay;
      realtime length;
      realtime start;
      realtime setup;
      realtime release_time;
      int cell_index;
      int element;
      int edges;
      int found;
      string what;

      delay   = SWEEP_FIRST + step * SWEEP_STEP;
      cell_index    = (step * 11 + 5) % CELLS;
      element = (step * 7 + 3) % ELEMENTS;
      length  = 100.0ns + 1.0ns * ((step * 7) % 21);
      word    = {16'($urandom_range(65000) - 32500), 16'($urandom_range(65000) - 32500)};
      if (word[31:16] == 16'h0 || word[15:0] == 16'h0) word ^= 32'h0001_0001;
      what = $sformatf("setup %0.1f ns after rst_n, rst_n low %0.0f ns, cell %0d element %0d", delay, length,
                       cell_index,
                       element);

      apb_write(WEIGHT_ADDR, (32'(cell_index) << 5) | 32'(element));

      // setup phase on a pclk edge, rst_n placed before it
      @(posedge pclk);
      start        = $realtime;
      edges        = int'($ceil((length + delay + 5.0ns) / PERIOD_PCLK));
      setup        = start + edges * PERIOD_PCLK + APB_DRIVE;
      release_time = setup - delay;
      u_east.hold_check = 1'b0;
      u_west.flush();
      #(release_time - length - start);
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
      #(start + (edges - 1) * PERIOD_PCLK + 0.5ns - $realtime);
      start_access(1'b1, WEIGHT_DATA, word);
      wait_access(3000);
      if (!access_done) begin
        fail($sformatf("%s: WEIGHT_DATA write not complete", what));
        finish_bench();
      end
      if (setup_time - setup > 0.01ns || setup - setup_time > 0.01ns)
        fail($sformatf("%s: setup phase at %0.1f ns, planned %0.1f ns", what, setup_time, setup));
      core_cycles(4);
      u_east.hold_check = 1'b1;
      wait_links_open(what);
      clear_weights();
      clear_words();

      for (int e = 0; e < ELEMENTS; e++) snapshot[e] = e == element ? 32'h0000_0002 : 32'h0;
      push_beats(snapshot, 0, ELEMENTS, 0);
      wait_samples(CELLS, 3000, what);
      found = 0;
      foreach (samples[k]) begin
        if (sample_cell(samples[k]) != cell_index) begin
          if (samples[k][31:0] !== 32'h0)
            fail($sformatf("%s: cell %0d beam %08h over cleared weights", what, sample_cell(samples[k]),
                           samples[k][31:0]));
          continue;
        end
        found++;
        beam = samples[k][31:0];
      end
      if (found != 1) begin
        fail($sformatf("%s: %0d beams of cell %0d", what, found, cell_index));
        continue;
      end

      if (access_error) begin
        refused++;
        $display("INFO: %s: pslverr, element reads %08h", what, {beam[15:0], beam[31:16]});
      end else if ({beam[15:0], beam[31:16]} !== word)
        fail($sformatf({"%s: write of 0x%08h completed without pslverr %0.1f ns after rst_n ended,",
                        " the element reads 0x%08h"},
                       what, word, access_end - release_time, {beam[15:0], beam[31:16]}));
      else kept++;
      wait_quiet(600, what);
    end
    $display("INFO: %0d writes kept, %0d ended with pslverr", kept, refused);
  endtask

  // ---------------------------------------------------------------- test: cut_bypass
  // Snapshot A, at once the first beats of B, a gap, then C whose first
  // beat cuts B. C starts with the sequencer idle, so its pass 0 is fed
  // from the ingress. A cut C still gives its pass 0, from the elements
  // it received and zeros for the rest, with the time stamp of the next
  // snapshot D.
  task automatic bypass_case(input int a_beats, input int b_beats, input int gap, input int c_beats,
                             input string what);
    logic [31:0] a_snapshot [ELEMENTS];
    logic [31:0] b_snapshot [ELEMENTS];
    logic [31:0] c_snapshot [ELEMENTS];
    logic [31:0] d_snapshot [ELEMENTS];
    logic [31:0] c_received [ELEMENTS];
    int a_samples;
    int c_samples;
    int total;
    int first_c;
    int latency;
    int c_first_index;
    int base;
    realtime c_first_beat;

    for (int e = 0; e < ELEMENTS; e++) begin
      a_snapshot[e] = random_word(2000);
      b_snapshot[e] = random_word(2000);
      c_snapshot[e] = random_word(2000);
      d_snapshot[e] = random_word(2000);
      c_received[e] = e < c_beats ? c_snapshot[e] : 32'h0;
    end
    a_samples = a_beats == ELEMENTS ? CELLS : LANES;
    c_samples = c_beats == ELEMENTS ? CELLS : LANES;
    total     = a_samples + c_samples + (c_beats == ELEMENTS ? 0 : CELLS);

    wait_quiet(200, what);
    clear_words();
    base = u_west.accepted;
    push_beats(a_snapshot, 0, a_beats, 0);
    push_beats(b_snapshot, 0, b_beats, 0);
    push_beats(c_snapshot, 0, c_beats, gap);
    if (c_beats < ELEMENTS) push_beats(d_snapshot, 0, ELEMENTS, 0);
    c_first_index = u_west.first_accept_time.size() + 2;
    wait_accepted(base + a_beats + b_beats + c_beats + (c_beats < ELEMENTS ? ELEMENTS : 0), gap + 400, what);
    collect_samples(total, 3000, what);
    wait_quiet(100, what);
    if (samples.size() != total) begin
      fail($sformatf("%s: %0d beam samples, %0d expected (A %0d, C %0d%s)", what, samples.size(), total, a_samples,
                     c_samples, c_beats < ELEMENTS ? $sformatf(", D %0d", CELLS) : ""));
      if (c_beats < ELEMENTS && samples.size() == total - LANES)
        fail($sformatf("%s: pass 0 of C, cut after %0d beats, never came out", what, c_beats));
      return;
    end

    // C's pass 0 follows A's samples
    c_first_beat = u_west.first_accept_time[c_first_index];
    first_c      = a_samples;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] word;
      logic [31:0] expected;
      word     = samples[first_c + lane];
      expected = model_beam(lane * PASSES, c_received, 15);
      if (sample_cell(word) != lane * PASSES || word[31:0] !== expected)
        fail($sformatf("%s: C's pass 0 sample %0d is %016h, expected cell %0d beam %08h", what, lane, word,
                       lane * PASSES, expected));
    end
    if (c_beats == ELEMENTS) begin
      latency = cycles_between(c_first_beat, sample_times[first_c]);
      $display("INFO: %s: first beam sample of C %0d cycles after its first beat", what, latency);
      if (latency > FIRST_BEAM_LIMIT)
        fail($sformatf("%s: C's first beam sample %0d cycles after its first beat, limit %0d", what, latency,
                       FIRST_BEAM_LIMIT));
    end else begin
      logic [19:0] c_stamp;
      logic [19:0] d_stamp;
      c_stamp = samples[first_c][51:32];
      d_stamp = samples[first_c + LANES][51:32];
      $display("INFO: %s: pass 0 of the cut C came out with time stamp %0d", what, c_stamp);
      if (c_stamp !== d_stamp)
        fail($sformatf("%s: cut C's beams carry time stamp %0d, the next snapshot %0d", what, c_stamp, d_stamp));
    end
  endtask

  task automatic run_cut_bypass();
    logic [31:0] words [ELEMENTS];
    power_up();
    apb_write(CTRL, CTRL_RAW);
    core_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < ELEMENTS; e++) words[e] = random_word(30000);
      load_cell(lane * PASSES, words, ELEMENTS, $sformatf("loading cell %0d", lane * PASSES));
    end
    bypass_case(ELEMENTS, 8, 700, ELEMENTS, "A whole, 8 beats of B, 700 idle cycles");
    bypass_case(ELEMENTS, 17, 1500, ELEMENTS, "A whole, 17 beats of B, 1500 idle cycles");
    bypass_case(12, 12, 900, ELEMENTS, "A cut after 12 beats, 12 beats of B, 900 idle cycles");
    bypass_case(ELEMENTS, 10, 800, 5, "A whole, 10 beats of B, 800 idle cycles, C cut after 5 beats");
  endtask

  // ---------------------------------------------------------------- test: valid_late
  // Elements 0 to 30 of cell 15 written while idle, then a strong
  // snapshot, and element 31 written while its passes run. A beam formed
  // without element 31 comes from invalid weights and must not open a
  // burst; one formed with it opens one, since its energy is far above
  // the initial threshold.
  localparam int VALID_CELL = 15;

  task automatic valid_case(input int delay, input string what);
    logic [31:0] words [ELEMENTS];
    logic [31:0] snapshot [ELEMENTS];
    logic [31:0] without_beam;
    logic [31:0] with_beam;
    logic [63:0] word;
    int found;
    int starts;
    int base;
    int first_count;

    rst_pulse(120.0ns, what);
    for (int e = 0; e < ELEMENTS; e++) begin
      words[e]    = e < ELEMENTS - 1 ? 32'h0A50_0000 : 32'h0000_C000;
      snapshot[e] = 32'h07D0_0000;
    end
    load_cell(VALID_CELL, words, ELEMENTS - 1, what);
    without_beam = model_beam(VALID_CELL, snapshot, 13);
    weights[VALID_CELL][ELEMENTS - 1] = words[ELEMENTS - 1];
    with_beam = model_beam(VALID_CELL, snapshot, 13);
    weights[VALID_CELL][ELEMENTS - 1] = 32'h0;
    bounded_write(WEIGHT_ADDR, (32'(VALID_CELL) << 5) | 32'(ELEMENTS - 1), IDLE_WRITE_LIMIT, what);
    wait_quiet(300, what);
    clear_words();

    base        = u_west.accepted;
    first_count = u_west.accepted_first;
    push_beats(snapshot, 0, ELEMENTS, 0);
    while (u_west.accepted_first == first_count) @(posedge clk_ais);
    core_cycles(delay - 1);
    start_access(1'b1, WEIGHT_DATA, words[ELEMENTS - 1]);
    wait_access(WRITE_LIMIT);
    if (!access_done) begin
      fail($sformatf("%s: WEIGHT_DATA write of element 31 not complete", what));
      finish_bench();
    end
    $display("INFO: %s: element 31 set up %0d cycles after the first beat, complete %0d cycles later", what,
             cycles_between(u_west.first_accept_time[u_west.first_accept_time.size() - 1], setup_time),
             access_cycles());
    wait_samples(CELLS, 3000, what);
    wait_quiet(100, what);

    found  = 0;
    starts = 0;
    foreach (samples[k]) if (sample_cell(samples[k]) == VALID_CELL) begin
      found++;
      word = samples[k];
    end
    foreach (descriptors[k]) begin
      if (sample_cell(descriptors[k]) != VALID_CELL)
        fail($sformatf("%s: descriptor %016h of a cell never written", what, descriptors[k]));
      else if (descriptors[k][52] === 1'b1) starts++;
    end
    if (found != 1) begin
      fail($sformatf("%s: %0d beams of cell %0d", what, found, VALID_CELL));
      return;
    end
    if (word[31:0] === without_beam) begin
      $display("INFO: %s: cell %0d beam %08h from the weights without element 31, open %0d, %0d start descriptors",
               what, VALID_CELL, word[31:0], word[52], starts);
      if (word[52] !== 1'b0 || starts != 0)
        fail($sformatf({"%s: cell %0d ch 0 ts %0d: open %0d and %0d start descriptors for a beam formed",
                        " without element 31 (I %0d, Q %0d)"},
                       what, VALID_CELL, word[51:32], word[52], starts, $signed(word[31:16]), $signed(word[15:0])));
    end else if (word[31:0] === with_beam) begin
      $display("INFO: %s: cell %0d beam %08h from the weights with element 31, open %0d, %0d start descriptors",
               what, VALID_CELL, word[31:0], word[52], starts);
      if (word[52] !== 1'b1 || starts != 1)
        fail($sformatf("%s: cell %0d: open %0d and %0d start descriptors for a beam of valid weights", what,
                       VALID_CELL, word[52], starts));
    end else
      fail($sformatf("%s: cell %0d beam %08h, without element 31 %08h, with it %08h", what, VALID_CELL, word[31:0],
                     without_beam, with_beam));
  endtask

  task automatic run_valid_late();
    power_up();
    apb_write(CTRL, CTRL_RAW);
    apb_write(BEAM_SHIFT, 32'd13);
    core_cycles(300);
    valid_case(222, "element 31 at cycle 222");
    valid_case(100, "element 31 at cycle 100");
    valid_case(400, "element 31 at cycle 400");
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

  // ---------------------------------------------------------------- test: framing_write
  // Beats back to back with a first beat every few beats, so that a
  // framing error cuts every snapshot, some after a bypass pass 0 has
  // started. A write to a cell of pass 0 must still complete within the
  // bound.
  task automatic framing_case(input int period, input int cut, input int cell_index, input string what);
    logic [31:0] snapshot [ELEMENTS];
    int base;
    int rounds;

    for (int e = 0; e < ELEMENTS; e++) snapshot[e] = random_word(2000);
    wait_quiet(200, what);
    bounded_write(WEIGHT_ADDR, 32'(cell_index) << 5, IDLE_WRITE_LIMIT, what);
    rounds = 3 * WRITE_LIMIT / period + 10;
    base = u_west.accepted;
    for (int r = 0; r < rounds; r++) begin
      push_beats(snapshot, 0, cut, 0);
      push_beats(snapshot, 0, period - cut, 0);
    end
    wait_accepted(base + 10 * period, 2000, what);

    start_access(1'b1, WEIGHT_DATA, random_word(30000));
    wait_access(WRITE_LIMIT);
    if (!access_done)
      fail($sformatf({"%s: WEIGHT_DATA write to cell %0d not complete %0d cycles after its setup phase,",
                      " with a first beat at beats 0 and %0d of every %0d"},
                     what, cell_index, WRITE_LIMIT, cut, period));
    else
      $display("INFO: %s: WEIGHT_DATA write complete in %0d cycles", what, access_cycles());

    wait_accepted(base + rounds * period, rounds * period + 2000, what);
    if (!access_done) begin
      wait_access(WRITE_LIMIT + 40000);
      if (!access_done) begin
        fail($sformatf("%s: WEIGHT_DATA write still not complete once the beats ended", what));
        finish_bench();
      end
    end
    if (access_error || access_lost)
      fail($sformatf("%s: WEIGHT_DATA write: pslverr %0d lost %0d", what, access_error, access_lost));
    wait_quiet(500, what);
    clear_words();
  endtask

  task automatic run_framing_write();
    power_up();
    apb_write(CTRL, CTRL_RAW);
    core_cycles(300);
    framing_case(34, 8, 0, "first beats 8 apart in 34, cell 0");
    framing_case(33, 5, 16, "first beats 5 apart in 33, cell 16");
    framing_case(36, 12, 32, "first beats 12 apart in 36, cell 32");
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    errors   = 0;
    reported = 0;
    if (!$value$plusargs("test=%s", test)) test = "pause_write";
    case (test)
      "pause_write":        run_pause_write();
      "pause_engine":       run_pause_engine();
      "backpressure_write": run_backpressure_write();
      "reset_write":        run_reset_write();
      "cut_bypass":         run_cut_bypass();
      "valid_late":         run_valid_late();
      "framing_write":      run_framing_write();
      default:              fail({"unknown test ", test});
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
      $fatal(1, "weight grant bench: %0d errors", errors);
    end
  endtask

endmodule
