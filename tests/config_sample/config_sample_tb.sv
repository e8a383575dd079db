// ============================================================================
// config_sample_tb.sv : configuration writes against their sampling points
// ============================================================================

module config_sample_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE   = 9.765ns;
  localparam realtime PERIOD_PCLK  = 20.0ns;
  localparam realtime RESET_LENGTH = 200.0ns;
  localparam int      ELEMENTS     = 32;
  localparam int      MAX_CELLS    = 144;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] COV_COUNT     = 12'h020;
  localparam logic [11:0] COV_SHIFT     = 12'h024;
  localparam logic [11:0] GRID_ORIGIN   = 12'h028;
  localparam logic [11:0] GRID_PITCH    = 12'h02C;
  localparam logic [11:0] DETECT_LEVEL  = 12'h030;
  localparam logic [11:0] BEAM_SHIFT    = 12'h040;
  localparam logic [11:0] BURST_CTRL    = 12'h044;
  localparam logic [11:0] BURST_FLOOR   = 12'h048;
  localparam logic [11:0] NOISE_INIT    = 12'h04C;
  localparam logic [11:0] WEIGHT_ADDR   = 12'h060;
  localparam logic [11:0] WEIGHT_DATA   = 12'h064;
  localparam logic [11:0] DEBUG_ADDR    = 12'h068;
  localparam logic [11:0] DEBUG_DATA_RE = 12'h06C;
  localparam logic [11:0] DEBUG_DATA_IM = 12'h070;
  localparam logic [11:0] CLUSTER_0     = 12'h080;
  localparam logic [11:0] CLUSTER_COUNT = 12'h090;
  localparam logic [11:0] UPDATES       = 12'h0A8;

  localparam logic [31:0] CTRL_RAW    = 32'h2;
  localparam logic [31:0] CTRL_ENGINE = 32'h4;

  // Copies of core state, and configuration on its way in, lag by up to
  // 200 core cycles.
  localparam int CONFIG_LAG = 200;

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
  // The east acknowledge can be held at the old plan, so that the bench
  // chooses the edge at which the core clock changes source.
  logic east_plan_ack;
  logic ack_hold = 1'b0;
  logic held_ack = 1'b0;

  assign dmd_plan_ack = ack_hold ? held_ack : east_plan_ack;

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
    .dmd_plan_ack (east_plan_ack)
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
  int    cells;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) $display("ERROR: %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  task automatic ais_cycles(input int count);
    repeat (count) @(posedge clk_ais);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      if (plan) @(posedge clk_vde);
      else @(posedge clk_ais);
    end
  endtask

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

  task automatic write_weight(input int cell_index, input int element, input logic [31:0] word);
    apb_write(WEIGHT_ADDR, {19'h0, 8'(cell_index), 5'(element)});
    apb_write(WEIGHT_DATA, word);
  endtask

  task automatic wait_links_open(input logic target, input int limit_cycles, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      core_cycles(100);
      waited += 100;
      apb_read(STATUS, status);
    end while (!(status[0] === target && status[1] === 1'b0 && status[2] === 1'b1 && status[5] === 1'b0) &&
               waited < limit_cycles);
    if (!(status[0] === target && status[2] === 1'b1))
      fail($sformatf("%s: links not open on plan %0d after %0d cycles, STATUS 0x%08h", what, target, waited, status));
  endtask

  // ---------------------------------------------------------------- west beats
  // Beats are counted at the core clock edge that takes them, from the
  // handshake seen at the falling edge before it.
  bit valid_seen;
  bit ready_seen;
  int beats_taken;

  initial beats_taken = 0;

  always @(negedge clk_ais) begin
    valid_seen = chn_valid === 1'b1;
    ready_seen = chn_ready === 1'b1;
  end

  always @(posedge clk_ais) if (!u_west.on_vde && valid_seen && ready_seen) beats_taken++;

  task automatic push_snapshot(input logic [31:0] samples [ELEMENTS], input logic channel);
    for (int e = 0; e < ELEMENTS; e++) u_west.push({16'h0, 14'h0, e == 0, channel, samples[e]});
  endtask

  // Returns at the falling edge after the core edge that takes the last beat.
  task automatic wait_beats(input int target, input string what);
    int waited;
    waited = 0;
    while (beats_taken < target && waited < 4000) begin
      @(negedge clk_ais);
      waited++;
    end
    if (beats_taken < target) fail($sformatf("%s: beats still to be taken after %0d cycles", what, waited));
  endtask

  // ---------------------------------------------------------------- east words
  task automatic clear_words();
    u_east.words.delete();
    u_east.times.delete();
  endtask

  // one beam sample of every cell, descriptors skipped
  task automatic collect_beams(input string what, output logic [31:0] beams [MAX_CELLS]);
    int seen [MAX_CELLS];
    int samples;
    int waited;
    for (int c = 0; c < cells; c++) seen[c] = 0;
    samples = 0;
    waited  = 0;
    while (samples < cells && waited < 4000) begin
      core_cycles(1);
      waited++;
      while (u_east.words.size() > 0) begin
        logic [63:0] word;
        word = u_east.words.pop_front();
        void'(u_east.times.pop_front());
        if (word[63:62] === 2'b01) continue;
        if (word[63:62] !== 2'b00 || $isunknown(word) || int'(word[60:53]) >= cells)
          fail($sformatf("%s: east word %016h", what, word));
        else begin
          beams[word[60:53]] = word[31:0];
          seen[word[60:53]]++;
          samples++;
        end
      end
    end
    for (int c = 0; c < cells; c++)
      if (seen[c] != 1) fail($sformatf("%s: %0d beams of cell %0d", what, seen[c], c));
  endtask

  // ---------------------------------------------------------------- arithmetic
  function automatic longint sat(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  // rounding bias of one shift, shift of another
  function automatic longint round_beam(input longint acc, input int bias_shift, input int shift);
    return sat((acc + (longint'(1) <<< (bias_shift - 1))) >>> shift, 16);
  endfunction

  // quarter-wave table of the engine
  int sine_table [0:256];

  initial for (int m = 0; m <= 256; m++) sine_table[m] = $rtoi(32767.0 * $sin(3.14159265358979 * m / 512.0) + 0.5);

  function automatic void steering(input logic [15:0] phase, output int cosine, output int sine);
    logic [9:0] index;
    int m;
    index = 10'((17'(phase) + 17'd32) >> 6);
    m     = int'(index[7:0]);
    case (index[9:8])
      2'd0: begin cosine =  sine_table[256 - m]; sine =  sine_table[m];       end
      2'd1: begin cosine = -sine_table[m];       sine =  sine_table[256 - m]; end
      2'd2: begin cosine = -sine_table[256 - m]; sine = -sine_table[m];       end
      default: begin cosine = sine_table[m];     sine = -sine_table[256 - m]; end
    endcase
  endfunction

  function automatic logic [15:0] element_phase(input int element, input logic [15:0] u, input logic [15:0] v);
    return 16'((element % 8) * u + (element / 8) * v);
  endfunction

  // Weight of a cell with no cluster: unity gain toward its center gives
  // the scale 1024, that is the steering vector over 32, rounded.
  function automatic logic [31:0] plain_weight(input int cell_index, input int element, input logic [31:0] origin,
                                               input logic [31:0] pitch);
    logic [15:0] u;
    logic [15:0] v;
    int cosine;
    int sine;
    longint wi;
    longint wq;
    u = origin[15:0] + 16'(cell_index % 16) * pitch[15:0];
    v = origin[31:16] + 16'(cell_index / 16) * pitch[31:16];
    steering(element_phase(element, u, v), cosine, sine);
    wi = sat((longint'(cosine) * 1024 + 16384) >>> 15, 16);
    wq = sat((longint'(sine) * 1024 + 16384) >>> 15, 16);
    return {16'(wi), 16'(wq)};
  endfunction

  // ---------------------------------------------------------------- start
  task automatic power_up();
    logic [31:0] id;
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    ais_cycles(4);
    u_west.enable = 1'b1;
    u_east.enable = 1'b1;
    plan = 1'b0;
    wait_links_open(1'b0, 3000, "power-up");
    apb_read(ID, id);
    cells = 16 * int'(id[7:0]);
    if (id[31:8] !== 24'h1BF001 || cells < 48 || cells > MAX_CELLS) begin
      fail($sformatf("ID reads 0x%08h", id));
      finish_bench();
    end
  endtask

  // ---------------------------------------------------------------- test: beam_shift
  // Element 0 of every cell carries -32768 + j32767 and element 1 a small
  // word of its own, so with x0 = 256 and x1 = 1 both parts of every
  // accumulator lie just above -2^23. Both shifts and both mixes of bias
  // and shift then give four different samples.
  localparam int SHIFT_HIGH   = 24;
  localparam int SHIFT_LOW    = 1;
  localparam int STREAM       = 48;
  localparam int SHIFT_WRITES = 6;
  localparam int WRITE_GAP    = 2000;

  task automatic run_beam_shift();
    logic [31:0] weights [MAX_CELLS][2];
    logic [31:0] samples [ELEMENTS];
    longint      acc_i [MAX_CELLS];
    longint      acc_q [MAX_CELLS];
    int          shift;
    int          high_count;
    int          low_count;
    int          mixed;
    int          total;
    int          waited;

    apb_write(CTRL, CTRL_RAW);
    apb_write(BEAM_SHIFT, SHIFT_HIGH);
    for (int c = 0; c < cells; c++) begin
      weights[c][0] = {16'h8000, 16'h7FFF};
      weights[c][1] = {16'(2 * (100 + c)), 16'(256 - 2 * (300 + 5 * c))};
      write_weight(c, 0, weights[c][0]);
      apb_write(WEIGHT_DATA, weights[c][1]);
    end
    for (int e = 0; e < ELEMENTS; e++) samples[e] = $urandom;
    samples[0] = {16'd256, 16'd0};
    samples[1] = {16'd1, 16'd0};

    // accumulators of the beam rule, with the zero weights left out
    for (int c = 0; c < cells; c++) begin
      acc_i[c] = 0;
      acc_q[c] = 0;
      for (int e = 0; e < 2; e++) begin
        longint wi;
        longint wq;
        longint xi;
        longint xq;
        wi = longint'($signed(weights[c][e][31:16]));
        wq = longint'($signed(weights[c][e][15:0]));
        xi = longint'($signed(samples[e][31:16]));
        xq = longint'($signed(samples[e][15:0]));
        acc_i[c] += wi * xi + wq * xq;
        acc_q[c] += wi * xq - wq * xi;
      end
    end
    core_cycles(CONFIG_LAG + 100);
    clear_words();

    // stream that keeps the window full over every write
    for (int k = 0; k < STREAM; k++) push_snapshot(samples, 1'b0);
    ais_cycles(WRITE_GAP / 2);
    shift = SHIFT_HIGH;
    for (int w = 0; w < SHIFT_WRITES; w++) begin
      shift = shift == SHIFT_HIGH ? SHIFT_LOW : SHIFT_HIGH;
      if (u_west.beats.size() == 0)
        fail($sformatf("BEAM_SHIFT write %0d: stream over, so the window may not be full", w));
      apb_write(BEAM_SHIFT, shift);
      ais_cycles(WRITE_GAP);
    end
    wait_beats(STREAM * ELEMENTS, "stream");
    waited = 0;
    while (u_east.words.size() < STREAM * cells && waited < 20000) begin
      ais_cycles(100);
      waited += 100;
    end
    ais_cycles(200);

    // every sample whole with one shift
    high_count = 0;
    low_count  = 0;
    mixed      = 0;
    total      = u_east.words.size();
    while (u_east.words.size() > 0) begin
      logic [63:0] word;
      realtime     time_seen;
      int          cell_index;
      longint      sample_i;
      longint      sample_q;
      word       = u_east.words.pop_front();
      time_seen  = u_east.times.pop_front();
      cell_index = int'(word[60:53]);
      if (word[63:62] !== 2'b00 || $isunknown(word) || cell_index >= cells) begin
        fail($sformatf("east word %016h at %0.1f ns, beam samples only expected", word, time_seen));
        continue;
      end
      sample_i = longint'($signed(word[31:16]));
      sample_q = longint'($signed(word[15:0]));
      if (sample_i == round_beam(acc_i[cell_index], SHIFT_HIGH, SHIFT_HIGH) &&
          sample_q == round_beam(acc_q[cell_index], SHIFT_HIGH, SHIFT_HIGH))
        high_count++;
      else if (sample_i == round_beam(acc_i[cell_index], SHIFT_LOW, SHIFT_LOW) &&
               sample_q == round_beam(acc_q[cell_index], SHIFT_LOW, SHIFT_LOW))
        low_count++;
      else begin
        string shape;
        mixed++;
        if (sample_i == round_beam(acc_i[cell_index], SHIFT_HIGH, SHIFT_LOW) &&
            sample_q == round_beam(acc_q[cell_index], SHIFT_HIGH, SHIFT_LOW))
          shape = $sformatf("the bias of s = %0d shifted by %0d", SHIFT_HIGH, SHIFT_LOW);
        else if (sample_i == round_beam(acc_i[cell_index], SHIFT_LOW, SHIFT_HIGH) &&
                 sample_q == round_beam(acc_q[cell_index], SHIFT_LOW, SHIFT_HIGH))
          shape = $sformatf("the bias of s = %0d shifted by %0d", SHIFT_LOW, SHIFT_HIGH);
        else shape = "no rounding of either shift";
        fail($sformatf("beam of cell %0d taken at %0.1f ns is I %0d Q %0d, where s = %0d gives (%0d, %0d) and s = %0d gives (%0d, %0d); it is %s",
                       cell_index, time_seen, sample_i, sample_q,
                       SHIFT_HIGH, round_beam(acc_i[cell_index], SHIFT_HIGH, SHIFT_HIGH),
                       round_beam(acc_q[cell_index], SHIFT_HIGH, SHIFT_HIGH),
                       SHIFT_LOW, round_beam(acc_i[cell_index], SHIFT_LOW, SHIFT_LOW),
                       round_beam(acc_q[cell_index], SHIFT_LOW, SHIFT_LOW), shape));
      end
    end
    $display("INFO: %0d beams: %0d with s = %0d, %0d with s = %0d, %0d mixed", total, high_count, SHIFT_HIGH,
             low_count, SHIFT_LOW, mixed);
    if (total != STREAM * cells) fail($sformatf("%0d beam samples of %0d snapshots, %0d expected", total, STREAM,
                                                STREAM * cells));
    if (high_count < cells || low_count < cells)
      fail("the stream did not see both shifts, so no write fell between beams");
  endtask

  // ---------------------------------------------------------------- test: engine_config
  // The bank holds one strong source at the center of cell 21. With
  // DETECT_LEVEL at its maximum when the update starts, no cell is above
  // the level, so the update finds no cluster and every cell takes its
  // plain steering weights on the grid of that moment. DETECT_LEVEL back
  // at its reset value and a new grid, written once the update runs, must
  // act only from the next update.
  localparam int          SOURCE_CELL     = 21;
  localparam int          UPDATE_WRITE    = 1500;
  localparam int          UPDATE_LIMIT    = 300000;
  localparam logic [31:0] LEVEL_NONE      = 32'hFFFF_FFFF;
  localparam logic [31:0] LEVEL_RESET     = 32'h0010_0000;
  localparam logic [31:0] ORIGIN_NEW      = 32'hBCDE_8F00;
  localparam logic [31:0] PITCH_NEW       = 32'h5000_0F00;
  localparam int          PROBES          = 4;
  localparam int          PROBED [PROBES] = '{1, 8, 9, 31};

  task automatic run_engine_config();
    logic [31:0] origin;
    logic [31:0] pitch;
    logic [31:0] samples [ELEMENTS];
    logic [31:0] status;
    logic [31:0] count;
    logic [15:0] u;
    logic [15:0] v;
    int          waited;
    int          on_old [MAX_CELLS];
    int          on_new [MAX_CELLS];
    int          old_cells;
    int          new_cells;

    apb_read(GRID_ORIGIN, origin);
    apb_read(GRID_PITCH, pitch);
    apb_write(COV_COUNT, 32'd1);
    apb_write(COV_SHIFT, 32'd7);
    apb_write(DETECT_LEVEL, LEVEL_NONE);
    apb_write(CTRL, CTRL_RAW | CTRL_ENGINE);
    core_cycles(CONFIG_LAG + 100);

    // source of amplitude 2^14 at the cell center
    u = origin[15:0] + 16'(SOURCE_CELL % 16) * pitch[15:0];
    v = origin[31:16] + 16'(SOURCE_CELL / 16) * pitch[31:16];
    for (int e = 0; e < ELEMENTS; e++) begin
      int cosine;
      int sine;
      steering(element_phase(e, u, v), cosine, sine);
      samples[e] = {16'(cosine >>> 1), 16'(sine >>> 1)};
    end
    clear_words();
    push_snapshot(samples, 1'b0);

    waited = 0;
    do begin
      ais_cycles(50);
      waited += 50;
      apb_read(STATUS, status);
    end while (status[3] !== 1'b1 && waited < 5000);
    if (status[3] !== 1'b1) begin
      fail($sformatf("no engine update within %0d cycles of the bank's snapshot, STATUS 0x%08h", waited, status));
      return;
    end
    ais_cycles(UPDATE_WRITE);
    apb_write(DETECT_LEVEL, LEVEL_RESET);
    apb_write(GRID_ORIGIN, ORIGIN_NEW);
    apb_write(GRID_PITCH, PITCH_NEW);

    waited = 0;
    do begin
      ais_cycles(1000);
      waited += 1000;
      apb_read(UPDATES, count);
    end while (count !== 32'd1 && waited < UPDATE_LIMIT);
    if (count !== 32'd1) begin
      fail($sformatf("UPDATES reads %0d %0d cycles after the update started", count, waited));
      return;
    end
    $display("INFO: update done within %0d cycles of STATUS[3]", waited + UPDATE_WRITE);
    apb_write(CTRL, CTRL_RAW);
    core_cycles(CONFIG_LAG);

    apb_read(CLUSTER_COUNT, count);
    if (count !== 32'd0) begin
      logic [31:0] direction;
      apb_read(CLUSTER_0, direction);
      fail($sformatf("CLUSTER_COUNT reads %0d (CLUSTER_0 0x%08h), where DETECT_LEVEL 0x%08h at the update's start finds no cluster",
                     count, direction, LEVEL_NONE));
    end

    // Probe snapshots of 2 on one element, read with BEAM_SHIFT 1, give
    // each cell's weight of that element as I = wi, Q = -wq.
    apb_write(BEAM_SHIFT, 32'd1);
    core_cycles(CONFIG_LAG + 100);
    for (int c = 0; c < cells; c++) begin
      on_old[c] = 0;
      on_new[c] = 0;
    end
    for (int p = 0; p < PROBES; p++) begin
      logic [31:0] beams [MAX_CELLS];
      for (int e = 0; e < ELEMENTS; e++) samples[e] = e == PROBED[p] ? {16'd2, 16'd0} : 32'h0;
      clear_words();
      push_snapshot(samples, 1'b0);
      collect_beams($sformatf("probe of element %0d", PROBED[p]), beams);
      for (int c = 0; c < cells; c++) begin
        logic [31:0] old_weight;
        logic [31:0] new_weight;
        old_weight = plain_weight(c, PROBED[p], origin, pitch);
        new_weight = plain_weight(c, PROBED[p], ORIGIN_NEW, PITCH_NEW);
        if (beams[c] === {old_weight[31:16], 16'(sat(-longint'($signed(old_weight[15:0])), 16))}) on_old[c]++;
        if (beams[c] === {new_weight[31:16], 16'(sat(-longint'($signed(new_weight[15:0])), 16))}) on_new[c]++;
      end
    end
    old_cells = 0;
    new_cells = 0;
    for (int c = 0; c < cells; c++) begin
      if (on_old[c] == PROBES) old_cells++;
      else begin
        if (on_new[c] == PROBES) new_cells++;
        fail($sformatf("cell %0d: %0d of %0d probed weights on the grid of the update's start (GRID_ORIGIN 0x%08h, GRID_PITCH 0x%08h), %0d on the grid written during it (0x%08h, 0x%08h)",
                       c, on_old[c], PROBES, origin, pitch, on_new[c], ORIGIN_NEW, PITCH_NEW));
      end
    end
    $display("INFO: %0d cells on the grid of the update's start, %0d on the grid written during it, %0d on neither",
             old_cells, new_cells, cells - old_cells - new_cells);
  endtask

  // ---------------------------------------------------------------- test: cov_shift
  // One snapshot per bank, and COV_SHIFT written after its last beat, so
  // every word of the bank must be shifted by the k in force when the
  // snapshot started.
  localparam int COV_ROUNDS = 2;
  localparam int COV_WORDS  = 512;
  localparam int COV_K [COV_ROUNDS + 1] = '{6, 14, 6};
  localparam int COV_DELAY [COV_ROUNDS] = '{40, 250};

  function automatic longint cov_part(input logic [31:0] left, input logic [31:0] right, input bit imaginary);
    longint li;
    longint lq;
    longint ri;
    longint rq;
    li = longint'($signed(left[31:16]));
    lq = longint'($signed(left[15:0]));
    ri = longint'($signed(right[31:16]));
    rq = longint'($signed(right[15:0]));
    return imaginary ? lq * ri - li * rq : li * ri + lq * rq;
  endfunction

  // word a of a bank holding one snapshot, shifted by k
  function automatic logic [63:0] cov_word(input logic [31:0] samples [ELEMENTS], input int address, input int k);
    longint re;
    longint im;
    if (address >= 496) begin
      int m;
      m  = address - 496;
      re = cov_part(samples[2 * m], samples[2 * m], 1'b0);
      im = cov_part(samples[2 * m + 1], samples[2 * m + 1], 1'b0);
    end else begin
      int i;
      int j;
      i = 0;
      while (address >= i * (63 - i) / 2 + (31 - i)) i++;
      j  = address - i * (63 - i) / 2 + i + 1;
      re = cov_part(samples[i], samples[j], 1'b0);
      im = cov_part(samples[i], samples[j], 1'b1);
    end
    return {32'(sat(re >>> k, 32)), 32'(sat(im >>> k, 32))};
  endfunction

  task automatic run_cov_shift();
    apb_write(COV_COUNT, 32'd1);
    apb_write(COV_SHIFT, COV_K[0]);
    apb_write(CTRL, 32'h0);
    core_cycles(CONFIG_LAG + 100);

    for (int round = 0; round < COV_ROUNDS; round++) begin
      logic [31:0] samples [ELEMENTS];
      int          old_k;
      int          new_k;
      int          on_old;
      int          on_new;
      int          neither;
      int          target;
      string       what;
      old_k = COV_K[round];
      new_k = COV_K[round + 1];
      what  = $sformatf("snapshot %0d, COV_SHIFT %0d to %0d written %0d cycles after its last beat", round, old_k,
                        new_k, COV_DELAY[round]);
      for (int e = 0; e < ELEMENTS; e++) samples[e] = $urandom;
      target = beats_taken + ELEMENTS;
      push_snapshot(samples, 1'b0);
      wait_beats(target, what);
      ais_cycles(COV_DELAY[round]);
      apb_write(COV_SHIFT, new_k);
      ais_cycles(1200);

      on_old  = 0;
      on_new  = 0;
      neither = 0;
      for (int a = 0; a < COV_WORDS; a++) begin
        logic [31:0] real_part;
        logic [31:0] imag_part;
        logic [63:0] old_word;
        logic [63:0] new_word;
        apb_write(DEBUG_ADDR, a);
        apb_read(DEBUG_DATA_RE, real_part);
        apb_read(DEBUG_DATA_IM, imag_part);
        old_word = cov_word(samples, a, old_k);
        new_word = cov_word(samples, a, new_k);
        if ({real_part, imag_part} === old_word) on_old++;
        else if ({real_part, imag_part} === new_word) begin
          on_new++;
          if (on_new <= 4)
            fail($sformatf("%s: word %0d reads %08h %08h, shifted by k = %0d, where k = %0d at the snapshot's start gives %08h %08h",
                           what, a, real_part, imag_part, new_k, old_k, old_word[63:32], old_word[31:0]));
        end else begin
          neither++;
          if (neither <= 4)
            fail($sformatf("%s: word %0d reads %08h %08h, expected %08h %08h with k = %0d", what, a, real_part,
                           imag_part, old_word[63:32], old_word[31:0], old_k));
        end
      end
      $display("INFO: %s: %0d words shifted by k = %0d, %0d by k = %0d, %0d by neither", what, on_old, old_k, on_new,
               new_k, neither);
      if (on_new > 0 || neither > 0)
        fail($sformatf("%s: %0d of %0d words not shifted by k = %0d of the snapshot's start", what, on_new + neither,
                       COV_WORDS, old_k));
    end
  endtask

  // ---------------------------------------------------------------- test: noise_init
  // Every cell's weight is 32767 on element 31 and the snapshot carries
  // 23170 + j23170 there, so every beam has energy 511, above both initial
  // noises, and opens a burst whose start descriptor carries the state's
  // initial noise. NOISE_INIT goes from one value to another
  // around the state clear of a plan change, then of rst_n, and the write
  // point is searched by halving until a clear splits the states or the
  // interval closes.
  localparam int          NOISE_FIRST     = 56;
  localparam int          NOISE_SECOND    = 196;
  localparam logic [31:0] FIRST_WORD      = {6'h0, 10'(NOISE_FIRST), 6'h0, 10'(NOISE_FIRST)};
  localparam logic [31:0] SECOND_WORD     = {6'h0, 10'(NOISE_SECOND), 6'h0, 10'(NOISE_SECOND)};
  localparam int          RELEASE_LEAD    = 300;
  localparam int          CHANGE_LOW      = -300;
  localparam int          CHANGE_HIGH     = 900;
  localparam int          RESET_LOW       = 0;
  localparam int          RESET_HIGH      = 1200;
  localparam int          SEARCH_ATTEMPTS = 10;

  task automatic load_burst_weights();
    for (int c = 0; c < cells; c++) write_weight(c, ELEMENTS - 1, {16'h7FFF, 16'h0});
  endtask

  // plan change with the east acknowledge held, released at a known edge
  task automatic noise_change(input int offset, input string what);
    logic target;
    int   waited;
    target   = ~plan;
    held_ack = plan;
    ack_hold = 1'b1;
    clear_words();
    apb_write(CTRL, 32'(target));
    waited = 0;
    while (!(east_plan_ack === target && chn_plan_ack === target) && waited < 3000) begin
      ais_cycles(1);
      waited++;
    end
    if (!(east_plan_ack === target && chn_plan_ack === target))
      fail($sformatf("%s: partners not on plan %0d after %0d cycles", what, target, waited));
    fork
      begin
        ais_cycles(RELEASE_LEAD);
        ack_hold = 1'b0;
      end
      begin
        ais_cycles(RELEASE_LEAD + offset);
        apb_write(NOISE_INIT, SECOND_WORD);
      end
    join
    plan = target;
    wait_links_open(target, 5000, what);
  endtask

  // rst_n on AIS; the weights are cleared with the states and written again
  task automatic noise_reset(input int offset, input string what);
    @(negedge clk_ais);
    #1ns;
    rst_n = 1'b0;
    u_east.hold_check = 1'b0;
    u_west.flush();
    #(RESET_LENGTH);
    rst_n = 1'b1;
    clear_words();
    ais_cycles(offset);
    apb_write(NOISE_INIT, SECOND_WORD);
    u_east.hold_check = 1'b1;
    wait_links_open(1'b0, 3000, what);
    load_burst_weights();
  endtask

  // Returns 0 with every state on the first value, 1 with every state on
  // the second, 2 for anything else.
  task automatic noise_judge(input string what, output int outcome);
    logic [31:0] samples [ELEMENTS];
    int          channels;
    int          expected;
    int          starts;
    int          waited;
    int          first_count;
    int          second_count;
    int          other_count;
    int          seen [2][MAX_CELLS];

    // one snapshot per channel of the plan
    channels = plan ? 1 : 2;
    expected = channels * cells;
    for (int e = 0; e < ELEMENTS; e++) samples[e] = e == ELEMENTS - 1 ? {16'd23170, 16'd23170} : 32'h0;
    for (int h = 0; h < channels; h++) push_snapshot(samples, 1'(h));
    for (int h = 0; h < 2; h++) for (int c = 0; c < cells; c++) seen[h][c] = 0;

    starts       = 0;
    first_count  = 0;
    second_count = 0;
    other_count  = 0;
    waited       = 0;
    while (starts < expected && waited < 6000) begin
      core_cycles(1);
      waited++;
      while (u_east.words.size() > 0) begin
        logic [63:0] word;
        int          channel;
        int          cell_index;
        int          noise;
        word = u_east.words.pop_front();
        void'(u_east.times.pop_front());
        if (word[63:62] !== 2'b01) continue;
        channel    = int'(word[61]);
        cell_index = int'(word[60:53]);
        noise      = int'(word[19:10]);
        if ($isunknown(word) || word[52] !== 1'b1 || cell_index >= cells || channel >= channels) begin
          fail($sformatf("%s: descriptor %016h, only start descriptors expected", what, word));
          continue;
        end
        starts++;
        seen[channel][cell_index]++;
        if (noise == NOISE_FIRST) first_count++;
        else if (noise == NOISE_SECOND) second_count++;
        else begin
          other_count++;
          fail($sformatf("%s: start descriptor of cell %0d ch %0d carries noise %0d, NOISE_INIT was %0d then %0d",
                         what, cell_index, channel, noise, NOISE_FIRST, NOISE_SECOND));
        end
      end
    end
    for (int h = 0; h < channels; h++) for (int c = 0; c < cells; c++)
      if (seen[h][c] != 1) fail($sformatf("%s: %0d start descriptors of cell %0d ch %0d", what, seen[h][c], c, h));

    $display("INFO: %s: %0d start descriptors with noise %0d, %0d with %0d, %0d other", what, first_count,
             NOISE_FIRST, second_count, NOISE_SECOND, other_count);
    if (first_count == expected) outcome = 0;
    else if (second_count == expected) outcome = 1;
    else begin
      outcome = 2;
      if (first_count > 0 && second_count > 0)
        fail($sformatf("%s: start descriptors carry noise %0d (%0d) and %0d (%0d), so one state clear took two NOISE_INIT values",
                       what, NOISE_FIRST, first_count, NOISE_SECOND, second_count));
    end
  endtask

  // NOISE_INIT written early takes the second value, written late the first
  task automatic noise_search(input bit by_reset);
    int    low;
    int    high;
    int    offset;
    int    outcome;
    int    attempts;
    string what;
    low      = by_reset ? RESET_LOW : CHANGE_LOW;
    high     = by_reset ? RESET_HIGH : CHANGE_HIGH;
    attempts = 0;
    while (attempts < SEARCH_ATTEMPTS && high - low > 1) begin
      offset = (low + high) / 2;
      apb_write(NOISE_INIT, FIRST_WORD);
      core_cycles(CONFIG_LAG + 100);
      if (by_reset) begin
        what = $sformatf("rst_n %0d, NOISE_INIT written %0d cycles after it ends", attempts, offset);
        noise_reset(offset, what);
      end else begin
        what = $sformatf("change %0d to plan %0d, NOISE_INIT written %0d cycles after the acknowledge", attempts,
                         ~plan, offset);
        noise_change(offset, what);
      end
      noise_judge(what, outcome);
      attempts++;
      if (outcome == 2) break;
      if (outcome == 1) low = offset;
      else high = offset;
    end
    $display("INFO: %0d %s, last interval %0d to %0d cycles", attempts, by_reset ? "resets" : "plan changes", low,
             high);
  endtask

  task automatic run_noise_init();
    apb_write(CTRL, 32'h0);
    apb_write(BURST_CTRL, 32'h300);
    apb_write(BURST_FLOOR, 32'h0);
    load_burst_weights();
    noise_search(1'b0);

    // back on AIS for the resets
    if (plan) begin
      apb_write(CTRL, 32'h0);
      plan = 1'b0;
      wait_links_open(1'b0, 5000, "change back to AIS");
    end
    noise_search(1'b1);
  endtask

  // ---------------------------------------------------------------- watchdog
  initial begin
    real limit_ms;
    limit_ms = 6.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1ms);
    fail($sformatf("watchdog: run still going after %0.1f ms", limit_ms));
    finish_bench();
  end

  // ---------------------------------------------------------------- run
  initial begin
    errors   = 0;
    reported = 0;
    plan     = 1'b0;
    cells    = 48;
    if (!$value$plusargs("test=%s", test)) test = "beam_shift";
    power_up();
    case (test)
      "beam_shift":    run_beam_shift();
      "engine_config": run_engine_config();
      "cov_shift":     run_cov_shift();
      "noise_init":    run_noise_init();
      default:         fail({"unknown test ", test});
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
      $fatal(1, "config sample bench: %0d errors", errors);
    end
  endtask

endmodule
