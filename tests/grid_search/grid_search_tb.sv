// ============================================================================
// grid_search_tb.sv : grid search of the weight engine at the block's ports
// ============================================================================

module grid_search_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE   = 9.765ns;
  localparam realtime PERIOD_PCLK  = 20.0ns;
  localparam realtime RESET_LENGTH = 200.0ns;
  localparam int      ELEMENTS     = 32;
  localparam int      MAX_CELLS    = 144;
  localparam int      DATA_WORDS   = 4096;

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] GRID_ORIGIN   = 12'h028;
  localparam logic [11:0] GRID_PITCH    = 12'h02C;
  localparam logic [11:0] BEAM_SHIFT    = 12'h040;
  localparam logic [11:0] CLUSTER_0     = 12'h080;
  localparam logic [11:0] CLUSTER_COUNT = 12'h090;
  localparam logic [11:0] SKIPS         = 12'h0A4;
  localparam logic [11:0] UPDATES       = 12'h0A8;

  localparam logic [31:0] CTRL_RAW     = 32'h2;
  localparam logic [31:0] CTRL_ENGINE  = 32'h4;
  localparam logic [31:0] ORIGIN_RESET = 32'hAAAA_8800;
  localparam logic [31:0] PITCH_RESET  = 32'h5555_1000;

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
  int    cells;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) $display("ERROR: %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  task automatic ais_cycles(input int count);
    repeat (count) @(posedge clk_ais);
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

  task automatic wait_links_open(input int limit_cycles, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      ais_cycles(100);
      waited += 100;
      apb_read(STATUS, status);
    end while (!(status[0] === 1'b0 && status[1] === 1'b0 && status[2] === 1'b1 && status[5] === 1'b0) &&
               waited < limit_cycles);
    if (!(status[0] === 1'b0 && status[2] === 1'b1))
      fail($sformatf("%s: links not open on AIS after %0d cycles, STATUS 0x%08h", what, waited, status));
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

  always @(posedge clk_ais) if (valid_seen && ready_seen) beats_taken++;

  // element 0 waits `gap` idle cycles
  task automatic push_snapshot(input logic [31:0] samples [ELEMENTS], input int gap);
    for (int e = 0; e < ELEMENTS; e++)
      u_west.push({16'(e == 0 ? gap : 0), 14'h0, e == 0, 1'b0, samples[e]});
  endtask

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
      ais_cycles(1);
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

  // ---------------------------------------------------------------- test data
  // Written by the reference model; the layout is given where it is made.
  logic [31:0] data [DATA_WORDS];

  function automatic real q15(input logic [15:0] value);
    return real'($signed(value)) / 32768.0;
  endfunction

  task automatic load_data(input string path);
    for (int i = 0; i < DATA_WORDS; i++) data[i] = 'x;
    $readmemh(path, data);
    if ($isunknown(data[0]) || int'(data[0]) > DATA_WORDS || $isunknown(data[int'(data[0]) - 1])) begin
      fail($sformatf("test data %s not read whole", path));
      finish_bench();
    end
    if (int'(data[2]) != cells) begin
      fail($sformatf("test data for %0d cells, the block has %0d", data[2], cells));
      finish_bench();
    end
  endtask

  // ---------------------------------------------------------------- start
  task automatic power_up();
    logic [31:0] id;
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    ais_cycles(4);
    u_west.enable = 1'b1;
    u_east.enable = 1'b1;
    wait_links_open(3000, "power-up");
    apb_read(ID, id);
    cells = 16 * int'(id[7:0]);
    if (id[31:8] !== 24'h1BF001 || cells < 48 || cells > MAX_CELLS) begin
      fail($sformatf("ID reads 0x%08h", id));
      finish_bench();
    end
  endtask

  // ---------------------------------------------------------------- test: cell_below
  // A strong source a little below the center of a row 1 cell and a weaker
  // one that sets the level low. The cell above the strong peak, in row 0,
  // is above the level and greater than both its neighbours in the row, but
  // its neighbours in the row below, the peak among them, are greater, so
  // it is no maximum and starts no Newton search. The update must give the
  // engine model's clusters exactly, one within 1/64 pitch of each source,
  // and the model's weights in every cell.
  localparam int SNAPSHOT_SPACING = 640;
  localparam int UPDATE_LIMIT     = 400000;

  task automatic run_cell_below();
    logic [31:0] origin;
    logic [31:0] pitch;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] skips;
    logic [31:0] clusters [4];
    int          expected;
    int          waited;
    int          target;
    int          upper;
    int          peak;
    int          probe_base;
    int          beam_base;
    int          wrong_beams;

    load_data("tests/grid_search/grid_search.hex");
    upper = int'(data[14]);
    peak  = int'(data[15]);

    // the data hold the reset grid
    apb_read(GRID_ORIGIN, origin);
    apb_read(GRID_PITCH, pitch);
    if (origin !== ORIGIN_RESET || pitch !== PITCH_RESET)
      fail($sformatf("GRID_ORIGIN 0x%08h and GRID_PITCH 0x%08h, the data hold 0x%08h and 0x%08h", origin, pitch,
                     ORIGIN_RESET, PITCH_RESET));
    for (int r = 0; r < int'(data[4]); r++)
      apb_write(12'(data[int'(data[3]) + 2 * r]), data[int'(data[3]) + 2 * r + 1]);
    apb_write(CTRL, CTRL_RAW | CTRL_ENGINE);
    ais_cycles(CONFIG_LAG + 100);

    // snapshots that start SNAPSHOT_SPACING cycles apart fill one bank
    target = beats_taken;
    for (int n = 0; n < int'(data[6]); n++) begin
      logic [31:0] samples [ELEMENTS];
      for (int e = 0; e < ELEMENTS; e++) samples[e] = data[int'(data[5]) + ELEMENTS * n + e];
      push_snapshot(samples, n == 0 ? 0 : SNAPSHOT_SPACING - ELEMENTS);
      target += ELEMENTS;
    end
    wait_beats(target, "snapshots of the bank");

    waited = 0;
    do begin
      ais_cycles(1000);
      waited += 1000;
      apb_read(UPDATES, count);
    end while (count !== 32'd1 && waited < UPDATE_LIMIT);
    if (count !== 32'd1) begin
      fail($sformatf("UPDATES reads %0d %0d cycles after the bank's last beat", count, waited));
      return;
    end
    $display("INFO: update done within %0d cycles of the bank's last beat", waited);
    apb_read(SKIPS, skips);
    if (skips !== 32'd0) fail($sformatf("SKIPS reads %0d, so the bank is not the data's", skips));

    // clusters, bit for bit against the fixed-point engine model
    expected = int'(data[7]);
    apb_read(CLUSTER_COUNT, count);
    for (int k = 0; k < 4; k++) apb_read(CLUSTER_0 + 12'(4 * k), clusters[k]);
    if (count !== 32'(expected)) begin
      fail($sformatf("CLUSTER_COUNT reads %0d clusters where the engine model finds %0d, which keeps cell %0d, above the peak in cell %0d, out of the maxima",
                     count, expected, upper, peak));
      for (int k = 0; k < 4 && k < int'(count[2:0]); k++)
        $display("INFO: CLUSTER_%0d reads u %0.5f v %0.5f", k, q15(clusters[k][15:0]), q15(clusters[k][31:16]));
    end
    for (int k = 0; k < 4; k++) begin
      logic [31:0] exact;
      exact = data[int'(data[8]) + k];
      if (clusters[k] !== exact)
        fail($sformatf("CLUSTER_%0d reads 0x%08h (u %0.5f v %0.5f), engine model 0x%08h (u %0.5f v %0.5f)", k,
                       clusters[k], q15(clusters[k][15:0]), q15(clusters[k][31:16]), exact, q15(exact[15:0]),
                       q15(exact[31:16])));
    end
    for (int s = 0; s < int'(data[10]); s++) begin
      logic [31:0] source;
      bit          found;
      source = data[int'(data[9]) + s];
      found  = 1'b0;
      for (int k = 0; k < 4 && k < int'(count[2:0]); k++) begin
        int du;
        int dv;
        du = int'($signed(16'(clusters[k][15:0] - source[15:0])));
        dv = int'($signed(16'(clusters[k][31:16] - source[31:16])));
        if (du <= int'(pitch[15:0]) / 64 && du >= -int'(pitch[15:0]) / 64 &&
            dv <= int'(pitch[31:16]) / 64 && dv >= -int'(pitch[31:16]) / 64) found = 1'b1;
      end
      if (!found) fail($sformatf("no cluster within 1/64 pitch of source %0d at u %0.5f v %0.5f", s,
                                 q15(source[15:0]), q15(source[31:16])));
    end

    // Probes of one part of value 2 per element, read with BEAM_SHIFT 1,
    // give each beam as the plain sum of the cell's weight parts.
    apb_write(CTRL, CTRL_RAW);
    apb_write(BEAM_SHIFT, 32'd1);
    ais_cycles(CONFIG_LAG + 100);
    probe_base  = int'(data[11]);
    beam_base   = int'(data[13]);
    wrong_beams = 0;
    for (int p = 0; p < int'(data[12]); p++) begin
      logic [31:0] samples [ELEMENTS];
      logic [31:0] beams [MAX_CELLS];
      for (int e = 0; e < ELEMENTS; e++) samples[e] = data[probe_base + ELEMENTS * p + e];
      clear_words();
      push_snapshot(samples, 0);
      collect_beams($sformatf("probe %0d", p), beams);
      for (int c = 0; c < cells; c++) begin
        logic [31:0] exact;
        exact = data[beam_base + cells * p + c];
        if (beams[c] !== exact) begin
          wrong_beams++;
          if (wrong_beams <= 8)
            fail($sformatf("probe %0d: cell %0d beam 0x%08h, weights of the engine model give 0x%08h", p, c,
                           beams[c], exact));
        end
      end
    end
    if (wrong_beams > 0) fail($sformatf("%0d probe beams differ from the engine model's weights", wrong_beams));
    $display("INFO: %0d clusters, %0d probes of %0d cells", count, data[12], cells);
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
    cells    = 48;
    if (!$value$plusargs("test=%s", test)) test = "cell_below";
    power_up();
    case (test)
      "cell_below": run_cell_below();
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
      $fatal(1, "grid search bench: %0d errors", errors);
    end
  endtask

endmodule
