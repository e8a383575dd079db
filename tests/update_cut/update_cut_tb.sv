// ============================================================================
// update_cut_tb.sv : STATUS[6] after plan changes in and out of updates
// ============================================================================

module update_cut_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE   = 9.765ns;
  localparam realtime PERIOD_PCLK  = 20.0ns;
  localparam realtime RESET_LENGTH = 200.0ns;
  localparam int      ELEMENTS     = 32;
  localparam int      MAX_CELLS    = 144;
  localparam int      POINTS       = ELEMENTS + 1;
  localparam int      DATA_WORDS   = 1 << 14;

  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] WEIGHT_ADDR = 12'h060;
  localparam logic [11:0] WEIGHT_DATA = 12'h064;
  localparam logic [11:0] UPDATES     = 12'h0A8;

  localparam logic [31:0] CTRL_RAW    = 32'h2;
  localparam logic [31:0] CTRL_ENGINE = 32'h4;

  // STATUS without the engine busy and frozen bank bits, which move with
  // the banks and are not judged here
  localparam logic [31:0] STATUS_JUDGED = 32'hFFFF_FFE7;

  // ---------------------------------------------------------------- cut points
  // Cycles of the core clock from the acceptance of the last beat of the
  // bank's snapshot to the release of the east plan acknowledge, which
  // stops the old clock a few cycles later. By the cycle budget of the
  // specification the update starts once the snapshot is accumulated (528
  // products), its grid search then takes 32 + 48 x 530 + 36 cycles, and
  // the first cell follows its final pass (176) and the idle hold (34).
  // The search for a cut inside a cell write starts at that estimate and
  // moves up in steps until the count of whole cells changes, then halves
  // the interval. An interval of 62 cycles or less around one change holds
  // that cell's 32-cycle write at its middle.
  localparam int CUT_SEARCH_CYCLES = 10000;
  localparam int FIRST_WRITE_GUESS = 26300;
  localparam int SEARCH_STEP       = 192;
  localparam int CERTAIN_WIDTH     = 62;
  localparam int MAX_ATTEMPTS      = 10;
  localparam int REQUEST_LEAD      = 1500;

  // RO words lag the core by up to 200 core cycles.
  localparam int STATUS_LAG = 200;

  // ---------------------------------------------------------------- model data
  // Directory of the generated file, then its lists.
  localparam int D_TOTAL        = 0;
  localparam int D_LANES        = 1;
  localparam int D_CELLS        = 2;
  localparam int D_REG_BASE     = 3;
  localparam int D_REG_COUNT    = 4;
  localparam int D_PROBE_BASE   = 5;
  localparam int D_PROBE_COUNT  = 6;
  localparam int D_BEAM_BASE    = 7;
  localparam int D_FLAG_BASE    = 8;
  localparam int D_FLAG_COUNT   = 9;
  localparam int D_CUT_BASE     = 10;
  localparam int D_CUT_COUNT    = 11;
  localparam int D_WEIGHT_ADDR  = 12;
  localparam int D_WEIGHT_WORD  = 13;

  localparam int EVENT_RESET      = 1;
  localparam int EVENT_CHANGE     = 2;
  localparam int EVENT_CUT_SEARCH = 3;
  localparam int EVENT_CUT_WRITE  = 4;
  localparam int EVENT_WEIGHT     = 5;
  localparam int EVENT_COMPLETE   = 6;

  localparam int NOT_JUDGED = 63;

  logic [31:0] data_mem [0:DATA_WORDS-1];
  int          cells;
  int          probes;

  function automatic logic [31:0] probe_beam(input int probe, input int beam_cell, input int written);
    return data_mem[data_mem[D_BEAM_BASE] + (probe * cells + beam_cell) * POINTS + written];
  endfunction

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
  // The east acknowledge can be held at the old plan, so that the old clock
  // runs on after the links close and stops when the bench lets it go.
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
  int    updates_done;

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

  // STATUS with the links open on the current plan and the model's flag
  task automatic expect_status(input logic flag, input string what);
    logic [31:0] status;
    logic [31:0] expected;
    apb_read(STATUS, status);
    expected = 32'h4 | (32'(flag) << 6) | 32'(plan);
    if (status[6] !== flag)
      fail($sformatf("%s: STATUS[6] reads %b, model %0d (STATUS 0x%08h)", what, status[6], flag, status));
    else if ((status & STATUS_JUDGED) !== (expected & STATUS_JUDGED))
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h in the bits of mask 0x%08h", what, status,
                     expected, STATUS_JUDGED));
  endtask

  task automatic expect_updates(input int count, input string what);
    logic [31:0] data;
    apb_read(UPDATES, data);
    if (data !== 32'(count)) fail($sformatf("%s: UPDATES reads %0d, model %0d", what, data, count));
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

  // a probe of the model data, or a zero snapshot for a negative number
  task automatic push_snapshot(input int probe);
    for (int e = 0; e < ELEMENTS; e++) begin
      logic [31:0] element;
      element = probe < 0 ? 32'h0 : data_mem[data_mem[D_PROBE_BASE] + probe * ELEMENTS + e];
      u_west.push({16'h0, 14'h0, e == 0, 1'b0, element});
    end
  endtask

  // ---------------------------------------------------------------- east words
  task automatic clear_words();
    u_east.words.delete();
    u_east.times.delete();
  endtask

  // exactly one plan-change word, for the new plan, since the words were cleared
  task automatic expect_plan_word(input string what);
    int plan_words;
    plan_words = 0;
    foreach (u_east.words[k]) begin
      if (u_east.words[k][63:62] === 2'b10) begin
        plan_words++;
        if (u_east.words[k] !== {2'b10, plan, 61'h0})
          fail($sformatf("%s: plan-change word %016h, plan %0d", what, u_east.words[k], plan));
      end else fail($sformatf("%s: east word %016h during the change", what, u_east.words[k]));
    end
    if (plan_words != 1) fail($sformatf("%s: %0d plan-change words", what, plan_words));
    clear_words();
  endtask

  // ---------------------------------------------------------------- weight probes
  // Each probe snapshot gives every cell's beam, and the model data gives
  // the beam of each written count, from none to all 32 of the update's
  // words over the words that rst_n cleared. Together the probes tell
  // every count of a cell apart.
  task automatic probe_weights(input string what, output int written [MAX_CELLS]);
    bit possible [MAX_CELLS][POINTS];
    for (int c = 0; c < cells; c++) for (int f = 0; f < POINTS; f++) possible[c][f] = 1'b1;
    for (int p = 0; p < probes; p++) begin
      logic [31:0] beams [MAX_CELLS];
      int seen [MAX_CELLS];
      int samples;
      int waited;
      for (int c = 0; c < cells; c++) seen[c] = 0;
      clear_words();
      push_snapshot(p);
      samples = 0;
      waited  = 0;
      while (samples < cells && waited < 4000) begin
        core_cycles(1);
        waited++;
        while (u_east.words.size() > 0) begin
          logic [63:0] word;
          word = u_east.words.pop_front();
          void'(u_east.times.pop_front());
          if (word[63:62] !== 2'b00 || $isunknown(word) || int'(word[60:53]) >= cells)
            fail($sformatf("%s: probe %0d gives east word %016h", what, p, word));
          else begin
            beams[word[60:53]] = word[31:0];
            seen[word[60:53]]++;
            samples++;
          end
        end
      end
      for (int c = 0; c < cells; c++) begin
        if (seen[c] != 1) fail($sformatf("%s: probe %0d gives %0d beams of cell %0d", what, p, seen[c], c));
        for (int f = 0; f < POINTS; f++) if (beams[c] !== probe_beam(p, c, f)) possible[c][f] = 1'b0;
      end
    end
    for (int c = 0; c < cells; c++) begin
      int hits;
      hits       = 0;
      written[c] = -1;
      for (int f = 0; f < POINTS; f++) if (possible[c][f]) begin
        hits++;
        written[c] = f;
      end
      if (hits != 1) begin
        fail($sformatf("%s: beams of cell %0d match %0d written counts of the model", what, c, hits));
        written[c] = -1;
      end
    end
  endtask

  // Cells are written in cell order, so a cut leaves whole cells, then at
  // most one cell cut inside its write, then untouched cells.
  task automatic cut_shape(input int written [MAX_CELLS], input string what, output int whole, output int cut_cell);
    int c;
    c = 0;
    while (c < cells && written[c] == ELEMENTS) c++;
    whole    = c;
    cut_cell = -1;
    if (c < cells && written[c] > 0 && written[c] < ELEMENTS) begin
      cut_cell = c;
      c++;
    end
    for (; c < cells; c++) if (written[c] != 0) begin
      fail($sformatf("%s: cell %0d holds %0d of the update's words after %0d whole cells", what, c, written[c],
                     whole));
      break;
    end
  endtask

  task automatic expect_written(input int written [MAX_CELLS], input int count, input string what);
    for (int c = 0; c < cells; c++) if (written[c] != count) begin
      fail($sformatf("%s: cell %0d holds %0d of the update's words, model %0d", what, c, written[c], count));
      break;
    end
  endtask

  // ---------------------------------------------------------------- events
  // A reset at the start of a run is the power-up reset of both domains.
  task automatic reset_core(input bit first, input logic flag, input string what);
    logic [31:0] status;
    if (first) begin
      #(RESET_LENGTH);
      rst_n   = 1'b1;
      presetn = 1'b1;
      ais_cycles(4);
      u_west.enable = 1'b1;
      u_east.enable = 1'b1;
    end else begin
      if (plan !== 1'b0) fail({what, ": rst_n on VDE"});
      @(negedge clk_ais);
      #1ns;
      rst_n = 1'b0;
      u_east.hold_check = 1'b0;
      u_west.flush();
      #(3 * PERIOD_PCLK);
      apb_read(STATUS, status);
      if (status[5] !== 1'b1 || status[6] !== 1'b0)
        fail($sformatf("%s: STATUS reads 0x%08h during rst_n, reset value with [5] set expected", what, status));
      #(RESET_LENGTH);
      rst_n = 1'b1;
      ais_cycles(4);
    end
    u_east.hold_check = 1'b1;
    plan = 1'b0;
    wait_links_open(1'b0, 3000, what);
    if (first) begin
      for (int k = 0; k < int'(data_mem[D_REG_COUNT]); k++)
        apb_write(12'(data_mem[data_mem[D_REG_BASE] + 2 * k]), data_mem[data_mem[D_REG_BASE] + 2 * k + 1]);
      apb_write(CTRL, CTRL_RAW);
      ais_cycles(300);
    end
    updates_done = 0;
    expect_status(flag, {what, ", after rst_n"});
    expect_updates(0, {what, ", after rst_n"});
    clear_words();
  endtask

  // One zero snapshot fills the bank and starts an update. Returns at the
  // falling edge after the core edge that takes the snapshot's last beat.
  task automatic start_update(input string what);
    int target;
    int waited;
    if (plan !== 1'b0) fail({what, ": update started on VDE"});
    apb_write(CTRL, CTRL_RAW | CTRL_ENGINE);
    ais_cycles(300);
    clear_words();
    target = beats_taken + ELEMENTS;
    push_snapshot(-1);
    waited = 0;
    while (beats_taken < target && waited < 2000) begin
      @(negedge clk_ais);
      waited++;
    end
    if (beats_taken < target) fail($sformatf("%s: %0d beats of the bank's snapshot taken", what,
                                             beats_taken - target + ELEMENTS));
  endtask

  // A plan change requested REQUEST_LEAD cycles ahead, with the east
  // acknowledge held until the given cycle of the update.
  task automatic cut_update(input int cycles, input logic flag, input string what);
    logic target;
    target   = ~plan;
    held_ack = plan;
    ack_hold = 1'b1;
    fork
      begin
        repeat (cycles) @(posedge clk_ais);
        #1ns;
        if (east_plan_ack !== target || chn_plan_ack !== target)
          fail($sformatf("%s: partners not on plan %0d when the acknowledge is let go", what, target));
        ack_hold = 1'b0;
      end
    join_none
    repeat (cycles - REQUEST_LEAD) @(posedge clk_ais);
    clear_words();
    apb_write(CTRL, CTRL_RAW | 32'(target));
    wait (ack_hold === 1'b0);
    plan = target;
    wait_links_open(target, 5000, what);
    expect_plan_word(what);
    expect_status(flag, {what, ", after the change"});
    expect_updates(updates_done, {what, ", after the change"});
  endtask

  task automatic change_plan(input logic flag, input string what);
    logic target;
    target = ~plan;
    clear_words();
    apb_write(CTRL, CTRL_RAW | 32'(target));
    plan = target;
    wait_links_open(target, 5000, what);
    expect_plan_word(what);
    expect_status(flag, what);
    expect_updates(updates_done, what);
  endtask

  task automatic cut_in_search(input logic [31:0] word, input string what);
    int written [MAX_CELLS];
    start_update(what);
    cut_update(CUT_SEARCH_CYCLES, word[8], what);
    probe_weights(what, written);
    expect_written(written, int'(word[21:16]), what);
  endtask

  task automatic weight_write(input logic [31:0] word, input string what);
    apb_write(WEIGHT_ADDR, data_mem[D_WEIGHT_ADDR]);
    apb_write(WEIGHT_DATA, data_mem[D_WEIGHT_WORD]);
    core_cycles(STATUS_LAG + 50);
    expect_status(word[8], what);
  endtask

  // A STATUS read followed STATUS_LAG cycles later by a read of UPDATES
  // that has not counted the update was taken before the update completed
  // in the core; a STATUS read STATUS_LAG cycles after UPDATES counts it
  // comes after that.
  task automatic complete_update(input logic [31:0] word, input string what);
    logic [31:0] status;
    logic [31:0] count;
    int reads;
    int waited;
    int written [MAX_CELLS];
    start_update(what);

    // engine off once the update runs, so that the probes start no other
    waited = 0;
    do begin
      ais_cycles(50);
      waited += 50;
      apb_read(STATUS, status);
    end while (status[3] !== 1'b1 && waited < 5000);
    if (status[3] !== 1'b1) fail($sformatf("%s: no update within %0d cycles", what, waited));
    apb_write(CTRL, CTRL_RAW);

    reads  = 0;
    waited = 0;
    forever begin
      apb_read(STATUS, status);
      ais_cycles(STATUS_LAG);
      waited += STATUS_LAG;
      apb_read(UPDATES, count);
      if (count !== 32'(updates_done) || waited > 300000) break;
      reads++;
      if (status[6] !== word[8])
        fail($sformatf("%s: STATUS[6] reads %b while the update runs, model %0d", what, status[6], word[8]));
    end
    updates_done++;
    if (count !== 32'(updates_done)) fail($sformatf("%s: UPDATES reads %0d, model %0d", what, count, updates_done));
    if (reads < 10) fail($sformatf("%s: only %0d reads while the update ran", what, reads));
    $display("INFO: %s: %0d STATUS reads while the update ran", what, reads);
    ais_cycles(STATUS_LAG);
    expect_status(word[9], {what, ", after the update"});
    probe_weights(what, written);
    expect_written(written, int'(word[21:16]), what);
  endtask

  // ---------------------------------------------------------------- cut inside a cell write
  // Each attempt starts from rst_n, so that the outcome depends on the cut
  // point alone and every cell holds the cleared words before the update.
  task automatic cut_attempt(input logic [31:0] word, input bit first_reset, input int cycles, input string what,
                             output int whole, output int cut_cell, output int count);
    int written [MAX_CELLS];
    reset_core(first_reset, word[8], what);
    start_update(what);
    cut_update(cycles, word[9], what);
    probe_weights(what, written);
    cut_shape(written, what, whole, cut_cell);
    count = cut_cell >= 0 ? written[cut_cell] : 0;
    $display("INFO: %s: %0d whole cells, cut cell %0d holds %0d words", what, whole, cut_cell, count);
    change_plan(word[10], {what, ", second change"});
  endtask

  task automatic cut_write_search(input logic [31:0] word, input bit first_reset, input string what);
    int low;
    int high;
    int low_whole;
    int cycles;
    int whole;
    int cut_cell;
    int count;
    int attempts;
    int found_cell;
    int found_count;
    int found_cycles;
    low       = -1;
    high      = -1;
    low_whole = 0;
    cycles    = FIRST_WRITE_GUESS;
    cut_cell  = -1;
    attempts  = 0;
    void'($value$plusargs("first_guess=%d", cycles));
    while (attempts < MAX_ATTEMPTS) begin
      cut_attempt(word, first_reset && attempts == 0, cycles,
                  $sformatf("%s, attempt %0d at cycle %0d", what, attempts, cycles), whole, cut_cell, count);
      attempts++;
      if (cut_cell >= 0) break;

      // the written count only grows with the cut point
      if (low < 0 || whole == low_whole) begin
        low       = cycles;
        low_whole = whole;
      end else high = cycles;
      if (high >= 0 && high - low <= 1) break;
      cycles = high < 0 ? low + SEARCH_STEP : (low + high) / 2;
      if (high >= 0 && high - low <= CERTAIN_WIDTH)
        $display("INFO: %s: interval of %0d cycles, its middle holds a write", what, high - low);
    end
    $display("INFO: %s: %0d attempts", what, attempts);
    if (cut_cell < 0) fail($sformatf("%s: no cut inside a cell write, interval %0d to %0d", what, low, high));
    else $display("INFO: %s: cell %0d cut after element %0d at cycle %0d", what, cut_cell, count - 1, cycles);

    // The cut cell's write runs in 32 consecutive cycles, so a cut 16
    // cycles before it leaves the cell untouched and one 16 cycles after
    // it leaves the cell whole, both outside any write.
    if (cut_cell >= 0) begin
      found_cell   = cut_cell;
      found_count  = count;
      found_cycles = cycles;
      cut_attempt(word, 1'b0, found_cycles - found_count - 16, $sformatf("%s, before the cut write", what), whole,
                  cut_cell, count);
      if (whole != found_cell || cut_cell >= 0)
        fail($sformatf("%s: %0d whole cells and cut cell %0d before the write of cell %0d", what, whole, cut_cell,
                       found_cell));
      cut_attempt(word, 1'b0, found_cycles + ELEMENTS - found_count + 16, $sformatf("%s, after the cut write", what),
                  whole, cut_cell, count);
      if (whole != found_cell + 1 || cut_cell >= 0)
        fail($sformatf("%s: %0d whole cells and cut cell %0d after the write of cell %0d", what, whole, cut_cell,
                       found_cell));
    end
  endtask

  // ---------------------------------------------------------------- script
  task automatic run_script(input int base, input int count);
    for (int k = 0; k < count; k++) begin
      logic [31:0] word;
      string what;
      word = data_mem[base + k];
      what = $sformatf("event %0d", k);
      case (int'(word[7:0]))
        EVENT_RESET:      reset_core(k == 0, word[8], {what, " rst_n"});
        EVENT_CHANGE:     change_plan(word[8], {what, " change outside any update"});
        EVENT_CUT_SEARCH: cut_in_search(word, {what, " change in the grid search"});
        EVENT_CUT_WRITE:  cut_write_search(word, k == 0, {what, " change in a cell write"});
        EVENT_WEIGHT:     weight_write(word, {what, " WEIGHT_DATA write"});
        EVENT_COMPLETE:   complete_update(word, {what, " complete update"});
        default:          fail($sformatf("%s: unknown event word 0x%08h", what, word));
      endcase
      if (int'(word[7:0]) != EVENT_CUT_WRITE && int'(word[31:24]) != updates_done)
        fail($sformatf("%s: %0d updates, model %0d", what, updates_done, word[31:24]));
      $display("INFO: %0.1f ns: %s done", $realtime, what);
    end
  endtask

  // ---------------------------------------------------------------- watchdog
  initial begin
    real limit_ms;
    limit_ms = 8.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1ms);
    fail($sformatf("watchdog: run still going after %0.1f ms", limit_ms));
    finish_bench();
  end

  // ---------------------------------------------------------------- run
  initial begin
    errors       = 0;
    reported     = 0;
    plan         = 1'b0;
    updates_done = 0;
    data_mem     = '{default: 'x};
    $readmemh("tests/update_cut/update_cut.hex", data_mem);
    if ($isunknown(data_mem[D_TOTAL]) || data_mem[D_TOTAL] == 0 || data_mem[D_TOTAL] > DATA_WORDS ||
        $isunknown(data_mem[data_mem[D_TOTAL] - 1])) begin
      fail("model data tests/update_cut/update_cut.hex not read whole");
      finish_bench();
    end
    cells  = int'(data_mem[D_CELLS]);
    probes = int'(data_mem[D_PROBE_COUNT]);
    if (cells < 48 || cells > MAX_CELLS || cells != 16 * int'(data_mem[D_LANES])) begin
      fail($sformatf("model data gives %0d cells", cells));
      finish_bench();
    end

    if (!$value$plusargs("test=%s", test)) test = "flag";
    case (test)
      "flag":      run_script(int'(data_mem[D_FLAG_BASE]), int'(data_mem[D_FLAG_COUNT]));
      "cut_write": run_script(int'(data_mem[D_CUT_BASE]), int'(data_mem[D_CUT_COUNT]));
      default:     fail({"unknown test ", test});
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
      $fatal(1, "update cut bench: %0d errors", errors);
    end
  endtask

endmodule
