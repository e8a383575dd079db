// ============================================================================
// illampu_bf_tb.sv : self-checking top-level testbench of Illampu-BF
// ============================================================================

module illampu_bf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE  = 9.765ns;
  localparam realtime PERIOD_PCLK = 20.0ns;
  localparam realtime RESET_MIN   = 100.0ns;
  localparam int      CASE_WORDS  = 1 << 17;
  localparam int      MAX_CELLS   = 144;

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] COV_COUNT      = 12'h020;
  localparam logic [11:0] COV_SHIFT      = 12'h024;
  localparam logic [11:0] GRID_ORIGIN    = 12'h028;
  localparam logic [11:0] GRID_PITCH     = 12'h02C;
  localparam logic [11:0] DETECT_LEVEL   = 12'h030;
  localparam logic [11:0] MERGE_LIMIT    = 12'h034;
  localparam logic [11:0] RESIDUAL_FLOOR = 12'h038;
  localparam logic [11:0] NEWTON_LIMIT   = 12'h03C;
  localparam logic [11:0] BEAM_SHIFT     = 12'h040;
  localparam logic [11:0] BURST_CTRL     = 12'h044;
  localparam logic [11:0] BURST_FLOOR    = 12'h048;
  localparam logic [11:0] NOISE_INIT     = 12'h04C;
  localparam logic [11:0] WEIGHT_ADDR    = 12'h060;
  localparam logic [11:0] WEIGHT_DATA    = 12'h064;
  localparam logic [11:0] DEBUG_ADDR     = 12'h068;
  localparam logic [11:0] DEBUG_DATA_RE  = 12'h06C;
  localparam logic [11:0] DEBUG_DATA_IM  = 12'h070;
  localparam logic [11:0] CLUSTER_0      = 12'h080;
  localparam logic [11:0] CLUSTER_COUNT  = 12'h090;
  localparam logic [11:0] SNAPSHOTS      = 12'h0A0;
  localparam logic [11:0] SKIPS          = 12'h0A4;
  localparam logic [11:0] UPDATES        = 12'h0A8;
  localparam logic [11:0] FRAME_ERRORS   = 12'h0AC;
  localparam logic [11:0] DESCRIPTORS    = 12'h0B0;

  // segment table fields
  localparam int F_BEAT        = 0;
  localparam int F_BEAT_COUNT  = 1;
  localparam int F_SAMPLE      = 2;
  localparam int F_SAMPLE_CNT  = 3;
  localparam int F_DESC        = 4;
  localparam int F_DESC_COUNT  = 5;
  localparam int F_REG         = 6;
  localparam int F_REG_COUNT   = 7;
  localparam int F_WEIGHT      = 8;
  localparam int F_WEIGHT_CNT  = 9;
  localparam int F_COV         = 10;
  localparam int F_COV_COUNT   = 11;
  localparam int F_EXTRA       = 12;
  localparam int F_EXTRA_COUNT = 13;
  localparam int F_FLAGS       = 14;

  localparam int COMPLETE   = 1;
  localparam int PLAN_START = 2;
  localparam int PLAN_VALUE = 4;

  localparam int MODE_COMPARE = 0;
  localparam int MODE_CAPTURE = 1;
  localparam int MODE_SILENT  = 2;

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

  // clk_vde can be stopped in its low phase, as a partner held in reset does
  bit vde_stopped = 1'b0;

  initial begin
    #1.37ns;
    forever begin
      #(PERIOD_VDE / 2.0);
      if (clk_vde || !vde_stopped) clk_vde = ~clk_vde;
    end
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
  logic [63:0] case_mem [0:CASE_WORDS-1];
  int          cells;
  string       test;
  int          errors;
  int          reported;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) $display("ERROR: %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  function automatic int field(input int segment, input int index);
    return int'(case_mem[case_mem[1] + 16 * segment + index]);
  endfunction

  // Directory words 10 to 13 give LANES and the reset values of ID,
  // GRID_ORIGIN and GRID_PITCH that the cases were made for.
  localparam int D_LANES       = 10;
  localparam int D_ID          = 11;
  localparam int D_GRID_ORIGIN = 12;
  localparam int D_GRID_PITCH  = 13;

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, ".hex"}, case_mem);
    if (case_mem[0] === 'x || case_mem[0] == 0) fail({"case file tests/cases/", name, ".hex not read"});
    cells = 16 * int'(case_mem[D_LANES]);
    if (cells < 48 || cells > MAX_CELLS) begin
      fail($sformatf("case file gives LANES %0d", case_mem[D_LANES]));
      cells = 48;
    end
  endtask

  task automatic ais_cycles(input int count);
    repeat (count) @(posedge clk_ais);
  endtask

  function automatic int cycles_between(input realtime from, input realtime to, input realtime period);
    // int'() already rounds to nearest, so no half is added
    return int'((to - from) / period);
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

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  // A WEIGHT_DATA or DEBUG_ADDR write refused while the core starts up is
  // tried again; one that completes without error must have acted.
  task automatic apb_command(input logic [11:0] address, input logic [31:0] data, output bit refused);
    logic [31:0] unused;
    bit error;
    bit lost;
    u_apb.access(1'b1, address, data, unused, error, lost);
    refused = error || lost;
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int limit_cycles, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(address, data);
      if ((data & mask) === value) break;
      if ($realtime - start > limit_cycles * period_ais) begin
        fail($sformatf("%s: register 0x%03h still 0x%08h after %0d cycles", what, address, data, limit_cycles));
        break;
      end
      ais_cycles(200);
    end
  endtask

  // ---------------------------------------------------------------- case helpers
  task automatic apply_registers(input int segment);
    for (int k = 0; k < field(segment, F_REG_COUNT); k++) begin
      logic [63:0] entry;
      entry = case_mem[field(segment, F_REG) + k];
      apb_write(entry[43:32], entry[31:0]);
    end
  endtask

  task automatic write_weight(input logic [12:0] address, input logic [31:0] data, inout logic [13:0] next);
    bit refused;
    int tries;
    tries = 0;
    do begin
      if ({1'b0, address} !== next) apb_write(WEIGHT_ADDR, {19'h0, address});
      apb_command(WEIGHT_DATA, data, refused);
      next = refused ? 14'h3FFF : {1'b0, address[12:5], address[4:0] + 5'd1};
      tries++;
      if (refused) ais_cycles(100);
    end while (refused && tries < 20);
    if (refused) fail($sformatf("WEIGHT_DATA write to 0x%04h refused %0d times", address, tries));
  endtask

  task automatic load_weights(input int segment);
    logic [13:0] next;
    next = 14'h3FFF;
    for (int k = 0; k < field(segment, F_WEIGHT_CNT); k++) begin
      logic [63:0] entry;
      entry = case_mem[field(segment, F_WEIGHT) + k];
      write_weight(entry[44:32], entry[31:0], next);
    end
  endtask

  task automatic push_beats(input int segment, input int times = 1);
    repeat (times) begin
      for (int k = 0; k < field(segment, F_BEAT_COUNT); k++)
        u_west.push(case_mem[field(segment, F_BEAT) + k]);
    end
  endtask

  task automatic wait_west_done(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while ((u_west.beats.size() > 0 || chn_valid) && waited < limit_cycles) begin
      @(posedge clk_ais);
      waited++;
    end
    if (waited >= limit_cycles) fail($sformatf("%s: %0d beats still waiting on the west link", what, u_west.beats.size()));
  endtask

  // ---------------------------------------------------------------- east checker
  int          mode;
  int          segment_now;
  int          sample_ptr;
  int          sample_end;
  int          desc_ptr;
  int          desc_end;
  int          segment_flags;
  int          pending_segment;
  logic        pending_plan;
  int          plan_words;
  realtime     plan_word_time [$];
  realtime     first_sample_time;
  bit          first_sample_seen;
  realtime     last_beam_time [$];
  logic [63:0] captured [0:MAX_CELLS-1];
  int          captured_count [0:MAX_CELLS-1];
  int          captured_samples;
  int          captured_descriptors;
  int          words_seen;
  int          samples_received;
  bit          after_plan;
  realtime     first_sample_of_segment;

  initial begin
    mode                 = MODE_SILENT;
    segment_now          = -1;
    pending_segment      = -1;
    plan_words           = 0;
    first_sample_seen    = 1'b0;
    captured_samples     = 0;
    captured_descriptors = 0;
    words_seen           = 0;
    samples_received     = 0;
    after_plan           = 1'b0;
    sample_ptr           = 0;
    sample_end           = 0;
    desc_ptr             = 0;
    desc_end             = 0;
  end

  task automatic segment_compare(input int segment);
    drain();
    segment_start(segment);
  endtask

  // Also called while draining, so it must not drain again.
  task automatic segment_start(input int segment);
    segment_now   = segment;
    sample_ptr    = field(segment, F_SAMPLE);
    sample_end    = sample_ptr + field(segment, F_SAMPLE_CNT);
    desc_ptr      = field(segment, F_DESC);
    desc_end      = desc_ptr + field(segment, F_DESC_COUNT);
    segment_flags = field(segment, F_FLAGS);
    mode          = MODE_COMPARE;
    $display("INFO: %0.1f ns: segment %0d", $realtime, segment);
  endtask

  // The next segment starts with the plan-change descriptor.
  task automatic segment_after_plan(input int segment);
    drain();
    pending_segment = segment;
    pending_plan    = (field(segment, F_FLAGS) & PLAN_VALUE) != 0;
  endtask

  task automatic segment_done(input string what);
    drain();
    if (mode == MODE_COMPARE && (segment_flags & COMPLETE)) begin
      if (sample_ptr != sample_end)
        fail($sformatf("%s: %0d of %0d sample words arrived", what,
                       sample_end - field(segment_now, F_SAMPLE_CNT) == 0 ? sample_ptr :
                       sample_ptr - field(segment_now, F_SAMPLE), field(segment_now, F_SAMPLE_CNT)));
      if (desc_ptr != desc_end)
        fail($sformatf("%s: %0d of %0d descriptors arrived", what,
                       desc_ptr - field(segment_now, F_DESC), field(segment_now, F_DESC_COUNT)));
    end
    if (pending_segment >= 0) fail($sformatf("%s: plan-change descriptor never arrived", what));
  endtask

  task automatic capture_start();
    drain();
    mode = MODE_CAPTURE;
    for (int c = 0; c < MAX_CELLS; c++) begin
      captured[c]       = '0;
      captured_count[c] = 0;
    end
    captured_samples     = 0;
    captured_descriptors = 0;
  endtask

  task automatic silent_start();
    drain();
    mode = MODE_SILENT;
  endtask

  task automatic check_word(input logic [63:0] word, input realtime when);
    words_seen++;
    // A sample or descriptor with unknown fields still takes its place in the
    // comparison, so that one bad word does not shift every later one.
    if ($isunknown(word)) begin
      fail($sformatf("east word with unknown bits %016h ([63:32] %b)", word, word[63:32]));
      if ($isunknown(word[63:62]) || mode != MODE_COMPARE) return;
    end

    if (word[63:62] == 2'b10) begin
      plan_words++;
      plan_word_time.push_back(when);
      after_plan = 1'b1;
      if (pending_segment < 0) fail($sformatf("unexpected plan-change descriptor %016h", word));
      else begin
        if (word !== {2'b10, pending_plan, 61'h0})
          fail($sformatf("plan-change descriptor %016h, expected plan %0d", word, pending_plan));
        segment_start(pending_segment);
        pending_segment = -1;
      end
      return;
    end

    if (word[63:62] == 2'b11) begin
      fail($sformatf("east word of kind 11: %016h", word));
      return;
    end

    if (word[63:62] == 2'b00) begin
      samples_received++;
      if (after_plan) begin
        after_plan              = 1'b0;
        first_sample_of_segment = when;
      end
      if (!first_sample_seen) begin
        first_sample_seen = 1'b1;
        first_sample_time = when;
      end
      if (word[60:53] == 8'(cells - 1)) last_beam_time.push_back(when);
    end

    case (mode)
      MODE_SILENT: fail($sformatf("east word %016h where none is expected", word));
      MODE_CAPTURE: begin
        if (word[63:62] == 2'b00) begin
          captured[word[60:53]] = word;
          captured_count[word[60:53]]++;
          captured_samples++;
        end else begin
          captured_descriptors++;
        end
      end
      default: begin
        if (word[63:62] == 2'b00) begin
          if (sample_ptr >= sample_end) fail($sformatf("extra sample word %016h", word));
          else begin
            if (word !== case_mem[sample_ptr])
              fail($sformatf("sample word %0d: %016h, expected %016h", sample_ptr - field(segment_now, F_SAMPLE),
                             word, case_mem[sample_ptr]));
            sample_ptr++;
          end
        end else begin
          if (desc_ptr >= desc_end) fail($sformatf("extra descriptor %016h", word));
          else begin
            if (word !== case_mem[desc_ptr])
              fail($sformatf("descriptor %0d: %016h, expected %016h", desc_ptr - field(segment_now, F_DESC),
                             word, case_mem[desc_ptr]));
            desc_ptr++;
          end
        end
      end
    endcase
  endtask

  task automatic drain();
    while (u_east.words.size() > 0) begin
      logic [63:0] word;
      realtime     when;
      word = u_east.words.pop_front();
      when = u_east.times.pop_front();
      check_word(word, when);
    end
  endtask

  always @(posedge clk_ais) drain();

  // Samples of closed bursts are not sent, so the last expected word can
  // come before the last beam; the settling time covers a full window.
  task automatic wait_samples(input int limit_cycles, input string what, input int settle = 2500);
    int waited;
    waited = 0;
    while ((sample_ptr < sample_end || desc_ptr < desc_end || pending_segment >= 0) && waited < limit_cycles) begin
      @(posedge clk_ais);
      waited++;
    end
    ais_cycles(settle);
    segment_done(what);
  endtask

  // ---------------------------------------------------------------- reset checks
  // While rst_n is low no port may take a transfer: chn_ready and dmd_valid
  // are read at every falling edge of both link clocks.
  bit      rst_watch;
  realtime rst_n_fell;

  always @(negedge rst_n) rst_n_fell = $realtime;

  always @(negedge clk_ais) if (rst_watch && !rst_n && $realtime > rst_n_fell + 0.5ns) begin
    if (chn_ready !== 1'b0) fail("chn_ready not low during rst_n");
    if (dmd_valid !== 1'b0) fail("dmd_valid not low during rst_n");
  end

  always @(negedge pclk) if (rst_watch && !presetn) begin
    if (apb_pready !== 1'b0) fail("apb_pready not low during presetn");
  end

  initial begin
    rst_watch  = 1'b0;
    rst_n_fell = 0;
  end

  // After every rst_n, chn_ready stays low while the memories are cleared.
  localparam int CLEAR_CYCLES = 512;

  realtime rst_n_rose;
  bit      ready_watch = 1'b0;

  always @(posedge rst_n) begin
    rst_n_rose  = $realtime;
    ready_watch = 1'b1;
  end

  always @(negedge clk_ais) if (ready_watch && rst_n && chn_ready === 1'b1) begin
    ready_watch = 1'b0;
    if (cycles_between(rst_n_rose, $realtime, period_ais) < CLEAR_CYCLES)
      fail($sformatf("chn_ready rose %0d cycles after rst_n, before the %0d-cycle memory clear",
                     cycles_between(rst_n_rose, $realtime, period_ais), CLEAR_CYCLES));
  end

  task automatic pulse_rst_n(input realtime length);
    #0.3ns;
    rst_n = 1'b0;
    u_east.hold_check = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input realtime length);
    #0.3ns;
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------- start
  task automatic start_bench();
    errors   = 0;
    reported = 0;
    #(RESET_MIN);
    rst_n   = 1'b1;
    presetn = 1'b1;
    ais_cycles(4);
    rst_watch          = 1'b1;
    u_west.enable      = 1'b1;
    u_east.enable      = 1'b1;
    u_east.hold_check  = 1'b1;
    silent_start();
  endtask

  task automatic wait_links_open(input int limit_cycles, input string what);
    logic [31:0] status;
    apb_poll(STATUS, 32'h0000_0024, 32'h0000_0004, limit_cycles, what);
  endtask

  // ---------------------------------------------------------------- run: workload
  // Snapshots back to back in raw mode with every weight loaded; the first
  // snapshot also gives the first-beam latency.
  task automatic run_workload();
    int count;
    int sustained;
    int worst;
    load_case("workload");
    wait_links_open(2000, "workload start");
    apply_registers(0);
    load_weights(0);
    ais_cycles(300);
    segment_compare(0);
    $display("FIGURE stream_start_ns %0d", int'($realtime));
    push_beats(0);
    wait_west_done(200000, "workload");
    wait_samples(20000, "workload", 0);
    $display("FIGURE stream_end_ns %0d", int'($realtime));

    if (u_west.first_accept_time.size() > 0 && first_sample_seen)
      $display("FIGURE first_beam_cycles %0d",
               cycles_between(u_west.first_accept_time[0], first_sample_time, period_ais));
    else fail("no first-beam figure");

    count = last_beam_time.size();
    if (count >= 8) begin
      worst = 0;
      for (int k = 4; k < count; k++)
        worst = cycles_between(last_beam_time[k - 1], last_beam_time[k], period_ais) > worst ?
                cycles_between(last_beam_time[k - 1], last_beam_time[k], period_ais) : worst;
      // mean interval, rounded up, allowing for the error of real time
      sustained = int'($ceil((last_beam_time[count - 1] - last_beam_time[3]) / period_ais / (count - 4) - 0.001));
      $display("FIGURE snapshot_cycles %0d", sustained);
      $display("INFO: worst interval between last beams %0d cycles", worst);
    end else fail("too few snapshots for the throughput figure");
  endtask

  // ---------------------------------------------------------------- run: ais
  // Two interleaved channels at the nominal spacing with gapped beats, then
  // raw mode back to back with a long stall of the east link.
  task automatic run_ais();
    int refused;
    logic [31:0] data;
    load_case("ais");
    wait_links_open(2000, "ais start");
    apply_registers(0);
    load_weights(0);
    ais_cycles(300);
    segment_compare(0);
    push_beats(0);
    wait_west_done(40000, "ais gapped");
    wait_samples(4000, "ais gapped");
    ais_cycles(600);
    apb_expect(SKIPS, 0);
    apb_expect(SNAPSHOTS, 20);
    apb_expect(FRAME_ERRORS, 0);

    apply_registers(1);
    ais_cycles(300);
    segment_compare(1);
    push_beats(1);
    while (!(sample_ptr >= field(1, F_SAMPLE) + 200)) @(posedge clk_ais);
    u_east.stall = 1'b1;
    refused = u_west.refused_cycles;
    ais_cycles(3000);
    if (!dmd_valid) fail("no word offered during the east stall");
    if (u_west.refused_cycles - refused < 1000)
      fail($sformatf("east stall reached chn_ready for only %0d cycles", u_west.refused_cycles - refused));
    u_east.stall = 1'b0;
    wait_west_done(40000, "ais stall");
    wait_samples(20000, "ais stall");
    ais_cycles(600);
    apb_expect(SNAPSHOTS, 44);
    apb_read(SKIPS, data);
    if (data == 0) fail("SKIPS stayed 0 with snapshots back to back");
    apb_expect(IRQ_STATUS, 32'h2, 32'h2);
  endtask

  // ---------------------------------------------------------------- run: vde_gaps
  // A plan change to VDE with idle links, then beats every 20 cycles.
  task automatic wait_partners(input logic plan, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while ((chn_plan_ack !== plan || dmd_plan_ack !== plan || u_west.changing || u_east.changing)
           && waited < limit_cycles) begin
      @(posedge clk_ais);
      waited++;
    end
    if (waited >= limit_cycles) fail($sformatf("%s: partners never saw plan %0d", what, plan));
  endtask

  task automatic run_vde_gaps();
    load_case("vde_gaps");
    wait_links_open(2000, "vde start");
    segment_after_plan(0);
    apply_registers(0);
    wait_partners(1'b1, 5000, "vde");
    load_weights(0);
    ais_cycles(300);
    push_beats(0);
    wait_west_done(40000, "vde gapped");
    wait_samples(4000, "vde gapped");
    ais_cycles(600);
    apb_expect(SKIPS, 0);
    apb_expect(SNAPSHOTS, 16);
    apb_expect(STATUS, 32'h5, 32'h2F);
    apb_expect(IRQ_STATUS, 32'h4, 32'hF);
    if (plan_words != 1) fail($sformatf("%0d plan-change descriptors", plan_words));
    reset_on_vde();
  endtask

  // rst_n on VDE with clk_vde stopped from its start: only the reset of the
  // VDE leg can close that leg, so AIS must run and the links open again.
  // CTRL[0] is cleared during the reset to keep the core on AIS after it.
  task automatic reset_on_vde();
    realtime asserted;
    realtime released;
    @(negedge clk_vde);
    vde_stopped = 1'b1;
    #1ns;
    rst_n = 1'b0;
    asserted = $realtime;
    u_east.hold_check = 1'b0;
    u_west.reset_to_ais();
    u_east.reset_to_ais();
    apb_write(CTRL, 32'h0);
    if ($realtime - asserted < RESET_MIN) #(RESET_MIN - ($realtime - asserted));
    rst_n = 1'b1;
    released = $realtime;
    ais_cycles(2);
    u_east.hold_check = 1'b1;
    while (chn_ready !== 1'b1 && $realtime - released < 2000 * period_ais) @(posedge clk_ais);
    if (chn_ready !== 1'b1) fail("rst_n on VDE with clk_vde stopped: chn_ready still low after 2000 AIS cycles");
    else if (cycles_between(released, $realtime, period_ais) > 700)
      fail($sformatf("rst_n on VDE with clk_vde stopped: chn_ready rose %0d cycles after rst_n",
                     cycles_between(released, $realtime, period_ais)));
    apb_poll(STATUS, 32'h2F, 32'h04, 1000, "rst_n on VDE with clk_vde stopped");
    apb_expect(SNAPSHOTS, 0);
    vde_stopped = 1'b0;
    ais_cycles(100);
    apb_expect(STATUS, 32'h04, 32'h2F);
  endtask

  // ---------------------------------------------------------------- run: plan_change
  // Both directions mid-stream, with the east link stalled when the change
  // is requested, and partners that change their clocks late.
  int resume_worst;

  task automatic plan_switch(input int segment, input logic plan, input int after_snapshots);
    int accepted;
    int first_old;
    realtime partner_switch;
    accepted = u_west.accepted_first;
    while (!(u_west.accepted_first >= accepted + after_snapshots)) @(posedge clk_ais);
    u_east.stall = 1'b1;
    segment_after_plan(segment);
    apply_registers(segment);
    ais_cycles(400);
    u_east.stall = 1'b0;
    wait_partners(plan, 8000, "plan change");
    partner_switch = u_west.switch_time < u_east.switch_time ? u_west.switch_time : u_east.switch_time;
    accepted = u_west.accepted;
    first_old = samples_received;
    push_beats(segment);
    while (!(samples_received > first_old || $realtime - partner_switch > 8000 * PERIOD_VDE)) @(posedge clk_ais);
    if (samples_received > first_old) begin
      int cycles;
      cycles = cycles_between(partner_switch, first_sample_of_segment, plan ? PERIOD_VDE : period_ais);
      $display("INFO: plan %0d: beams resume %0d cycles after the partners' first new clock edge", plan, cycles);
      if (cycles > resume_worst) resume_worst = cycles;
    end else fail($sformatf("no beam after the change to plan %0d", plan));
  endtask

  task automatic run_plan_change();
    load_case("plan_change");
    resume_worst = 0;
    wait_links_open(2000, "plan start");
    apply_registers(0);
    load_weights(0);
    ais_cycles(300);
    segment_compare(0);
    u_west.switch_delay = 37;
    u_west.ack_delay    = 11;
    u_east.switch_delay = 5;
    u_east.ack_delay    = 60;
    push_beats(0);
    plan_switch(1, 1'b1, 5);
    plan_switch(2, 1'b0, 4);
    wait_west_done(40000, "plan change");
    wait_samples(20000, "plan change back to AIS");
    if (u_west.accepted_first < 5 + 4 + 6) fail("too few snapshots were taken");
    if (plan_words != 2) fail($sformatf("%0d plan-change descriptors, expected 2", plan_words));
    $display("FIGURE resume_cycles %0d", resume_worst);
  endtask

  // ---------------------------------------------------------------- run: reset
  task automatic run_reset();
    logic [31:0] data;
    bit refused;
    bit error;
    bit lost;
    realtime released;
    int first_after;
    logic [63:0] entry;
    load_case("reset");
    wait_links_open(2000, "reset start");

    // presetn alone in mid-traffic; the first access follows at once
    apply_registers(0);
    load_weights(0);
    ais_cycles(300);
    segment_compare(0);
    push_beats(0);
    while (!(u_west.accepted_first >= 4)) @(posedge clk_ais);
    pulse_presetn(RESET_MIN);
    u_apb.access(1'b1, DETECT_LEVEL, 32'h0000_0055, data, error, lost);
    if (error || lost) fail("first access after presetn failed");
    apb_expect(DETECT_LEVEL, 32'h0000_0055);
    apb_expect(GRID_ORIGIN, case_mem[D_GRID_ORIGIN][31:0]);
    apb_expect(CTRL, 32'h0);
    apb_expect(BEAM_SHIFT, 32'hF);
    wait_west_done(40000, "presetn traffic");
    wait_samples(4000, "presetn traffic");

    // rst_n alone in mid-traffic; a beat is offered in the first cycle after
    apply_registers(1);
    ais_cycles(300);
    segment_compare(1);
    u_east.busy_percent = 30;
    push_beats(1);
    while (!(u_west.accepted_first >= 4 && sample_ptr >= field(1, F_SAMPLE) + 200)) @(posedge clk_ais);
    @(negedge clk_ais);
    #1ns;
    rst_n = 1'b0;
    u_east.hold_check = 1'b0;
    u_west.flush();
    #(RESET_MIN);
    drain();
    segment_compare(2);
    first_after = u_west.accepted_first;
    push_beats(2);
    rst_n = 1'b1;
    released = $realtime;
    ais_cycles(2);
    u_east.hold_check = 1'b1;
    while (!(u_west.accepted > 0 && u_west.accepted_first > first_after || $realtime - released > 2000 * period_ais)) @(posedge clk_ais);
    if (u_west.accepted_first == first_after) fail("no beat taken after rst_n");
    else if (cycles_between(released, u_west.first_accept_time[first_after], period_ais) > 700)
      fail($sformatf("chn_ready rose %0d cycles after rst_n",
                     cycles_between(released, u_west.first_accept_time[first_after], period_ais)));
    else $display("INFO: first beat taken %0d cycles after rst_n",
                  cycles_between(released, u_west.first_accept_time[first_after], period_ais));
    wait_west_done(40000, "after rst_n");
    u_east.busy_percent = 0;
    wait_samples(6000, "after rst_n");
    apb_expect(CTRL, 32'h2);
    apb_expect(BEAM_SHIFT, 32'd14);
    apb_expect(SNAPSHOTS, 3);

    // no weights after rst_n: no word in burst mode at any energy
    apply_registers(3);
    ais_cycles(300);
    segment_compare(3);
    push_beats(3);
    wait_west_done(40000, "no weights");
    ais_cycles(1500);
    wait_samples(10, "no weights");
    apb_expect(DESCRIPTORS, 0);

    // long rst_n with accesses during it, and a weight write in the first cycle after
    @(negedge clk_ais);
    #1ns;
    rst_n = 1'b0;
    u_east.hold_check = 1'b0;
    #(3 * PERIOD_PCLK);
    apb_expect(STATUS, 32'h20, 32'h20);
    apb_expect(SNAPSHOTS, 0);
    apb_write(WEIGHT_ADDR, {19'h0, 8'(cells - 1), 5'd31});
    apb_command(WEIGHT_DATA, 32'h1234_5678, refused);
    if (!refused) fail("WEIGHT_DATA write during rst_n completed without pslverr");
    apb_expect(WEIGHT_ADDR, {19'h0, 8'(cells - 1), 5'd31});
    apb_command(DEBUG_ADDR, 32'h5, refused);
    if (!refused) fail("DEBUG_ADDR write during rst_n completed without pslverr");
    apply_registers(4);
    apb_expect(BEAM_SHIFT, 32'd14);
    rst_n = 1'b1;
    entry = case_mem[field(4, F_EXTRA)];
    apb_command(WEIGHT_DATA, entry[31:0], refused);
    if (refused) begin
      $display("INFO: WEIGHT_DATA write in the first cycle after rst_n refused, written again");
      ais_cycles(800);
      apb_write(WEIGHT_ADDR, {19'h0, entry[44:32]});
      apb_write(WEIGHT_DATA, entry[31:0]);
    end
    u_east.hold_check = 1'b1;
    load_weights(4);
    ais_cycles(300);
    apb_expect(STATUS, 32'h0, 32'h20);
    segment_compare(4);
    push_beats(4);
    wait_west_done(40000, "after long rst_n");
    wait_samples(4000, "after long rst_n");
  endtask

  // ---------------------------------------------------------------- run: reset_offsets
  // Each reset, alone and together, at its minimum length and at a range of
  // offsets from a configuration write, from the write's first edge through
  // the transfer to the core and its acknowledge.
  int stamp_now;

  task automatic expect_one_snapshot(input logic [63:0] cell0, input int stamp, input string what);
    int waited;
    capture_start();
    push_beats(0);
    waited = 0;
    while (captured_samples < cells && waited < 3000) begin
      @(posedge clk_ais);
      waited++;
    end
    ais_cycles(100);
    drain();
    for (int c = 0; c < cells; c++) begin
      logic [63:0] expected;
      expected = c == 0 ? cell0 : {2'b00, 1'b0, 8'(c), 1'b0, 20'h0, 32'h0};
      expected[51:32] = 20'(stamp);
      if (captured_count[c] != 1 || captured[c] !== expected) begin
        fail($sformatf("%s: cell %0d taken %0d times, last %016h, expected %016h", what, c,
                       captured_count[c], captured[c], expected));
        break;
      end
    end
    if (captured_descriptors != 0) fail($sformatf("%s: %0d descriptors", what, captured_descriptors));
    silent_start();
  endtask

  task automatic load_cell0();
    load_weights(0);
  endtask

  task automatic run_reset_offsets();
    int shift_now;
    int shift_new;
    string what;
    logic [31:0] unused;
    bit error;
    bit lost;
    load_case("reset_offsets");
    wait_links_open(2000, "offsets start");
    apb_write(CTRL, 32'h2);
    load_cell0();
    ais_cycles(300);
    shift_now = 15;
    stamp_now = 0;
    for (int offset = 0; offset < 16; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        what = $sformatf("%s at %0.1f ns", kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both resets",
                         offset * 9.1);
        shift_new = shift_now == 13 ? 14 : 13;
        @(posedge pclk);
        #1ns;
        fork
          u_apb.access(1'b1, BEAM_SHIFT, shift_new, unused, error, lost);
          begin
            #(offset * 9.1ns);
            if (kind != 1) rst_n = 1'b0;
            if (kind != 0) presetn = 1'b0;
            u_east.hold_check = 1'b0;
            #(RESET_MIN);
            rst_n   = 1'b1;
            presetn = 1'b1;
          end
        join
        while (!(rst_n && presetn)) @(posedge clk_ais);
        ais_cycles(2);
        u_east.hold_check = 1'b1;
        if (kind == 0 && (error || lost)) fail({what, ": configuration write failed"});

        case (kind)
          0: begin
            apb_expect(BEAM_SHIFT, shift_new);
            apb_expect(CTRL, 32'h2);
            load_cell0();
            ais_cycles(200);
            expect_one_snapshot(case_mem[field(0, F_EXTRA) + shift_new - 13], 0, what);
            stamp_now = 1;
            shift_now = shift_new;
          end
          1: begin
            apb_expect(BEAM_SHIFT, 32'hF);
            apb_expect(CTRL, 32'h0);
            ais_cycles(250);
            silent_start();
            push_beats(0);
            ais_cycles(1200);
            drain();
            stamp_now++;
            apb_write(CTRL, 32'h2);
            ais_cycles(250);
            expect_one_snapshot(case_mem[field(0, F_EXTRA) + 2], stamp_now, {what, ", raw mode again"});
            stamp_now++;
            shift_now = 15;
          end
          default: begin
            apb_expect(BEAM_SHIFT, 32'hF);
            apb_expect(CTRL, 32'h0);
            apb_write(CTRL, 32'h2);
            load_cell0();
            ais_cycles(250);
            expect_one_snapshot(case_mem[field(0, F_EXTRA) + 2], 0, what);
            stamp_now = 1;
            shift_now = 15;
          end
        endcase
      end
    end
  endtask

  // ---------------------------------------------------------------- run: weight_stream
  // WEIGHT_DATA writes while every slot holds a snapshot, so passes run back
  // to back with no idle window. The grant must come at a pass start within
  // 546 cycles, and the crossings both ways get 10 pclk cycles. Every word is
  // written with its own value, so the workload's beams still hold.
  localparam int GRANT_CYCLES  = 546;
  localparam int CROSSING_PCLK = 10;

  task automatic run_weight_stream();
    int          writes;
    int          worst;
    int          index;
    bit          refused;
    realtime     start;
    realtime     limit;
    logic [63:0] entry;
    load_case("workload");
    wait_links_open(2000, "weight stream start");
    apply_registers(0);
    load_weights(0);
    ais_cycles(300);
    segment_compare(0);
    push_beats(0);
    while (!(u_west.accepted_first >= 4)) @(posedge clk_ais);

    limit  = GRANT_CYCLES * period_ais + CROSSING_PCLK * PERIOD_PCLK;
    writes = 0;
    worst  = 0;
    while (u_west.beats.size() > 0) begin
      index = (5 * writes * writes + 3 * writes + 3) % cells * 32 + (11 * writes) % 32;
      entry = case_mem[field(0, F_WEIGHT) + index];
      apb_write(WEIGHT_ADDR, {19'h0, entry[44:32]});
      repeat (writes % 8) @(posedge clk_ais);
      start = $realtime;
      apb_command(WEIGHT_DATA, entry[31:0], refused);
      if (refused) fail($sformatf("WEIGHT_DATA write %0d refused during the stream", writes));
      if (cycles_between(start, $realtime, period_ais) > worst) worst = cycles_between(start, $realtime, period_ais);
      if ($realtime - start > limit)
        fail($sformatf("WEIGHT_DATA write %0d to cell %0d took %0d cycles during back-to-back passes, limit %0d",
                       writes, index / 32, cycles_between(start, $realtime, period_ais),
                       cycles_between(0, limit, period_ais)));
      writes++;
    end
    if (writes < 4) fail($sformatf("only %0d weight writes during the stream", writes));
    $display("FIGURE weight_write_cycles %0d", worst);
    $display("INFO: %0d weight writes during the stream", writes);
    wait_west_done(200000, "weight stream");
    wait_samples(20000, "weight stream", 0);
  endtask

  // ---------------------------------------------------------------- run: apb
  task automatic run_apb();
    logic [11:0] undefined [13] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h05C, 12'h074, 12'h07C,
                                    12'h094, 12'h09C, 12'h0B4, 12'h100, 12'h400, 12'hFFC};
    logic [11:0] read_only [15] = '{ID, STATUS, DEBUG_DATA_RE, DEBUG_DATA_IM, 12'h080, 12'h084,
                                    12'h088, 12'h08C, CLUSTER_COUNT, SNAPSHOTS, SKIPS, UPDATES,
                                    FRAME_ERRORS, DESCRIPTORS, 12'h0A0};
    logic [11:0] readable [30] = '{ID, CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, COV_COUNT, COV_SHIFT,
                                   GRID_ORIGIN, GRID_PITCH, DETECT_LEVEL, MERGE_LIMIT, RESIDUAL_FLOOR,
                                   NEWTON_LIMIT, BEAM_SHIFT, BURST_CTRL, BURST_FLOOR, NOISE_INIT,
                                   WEIGHT_ADDR, DEBUG_ADDR, DEBUG_DATA_RE, DEBUG_DATA_IM, 12'h080,
                                   12'h084, 12'h088, 12'h08C, CLUSTER_COUNT, SNAPSHOTS, SKIPS,
                                   UPDATES, FRAME_ERRORS};
    logic [31:0] reset_value [30] = '{32'h0, 0, 32'h4, 0, 0, 32'h40, 32'h7, 32'h0,
                                      32'h0, 32'h0010_0000, 32'hE0, 32'h100, 32'h8, 32'hF,
                                      32'h323, 32'h4, 32'h0008_0008, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                      0, 0};
    logic [31:0] held [30];
    logic [31:0] data;
    bit error;
    bit lost;
    load_case("apb");
    reset_value[0] = case_mem[D_ID][31:0];
    reset_value[7] = case_mem[D_GRID_ORIGIN][31:0];
    reset_value[8] = case_mem[D_GRID_PITCH][31:0];
    wait_links_open(2000, "apb start");

    // reset values
    for (int k = 0; k < 30; k++) apb_expect(readable[k], reset_value[k]);
    apb_expect(DESCRIPTORS, 0);
    apb_expect(12'h003, case_mem[D_ID][31:0]);

    // fields and unused bits
    apb_write(COV_COUNT, 32'hFFFF_FC05);      apb_expect(COV_COUNT, 32'h5);
    apb_write(COV_COUNT, 32'h0);              apb_expect(COV_COUNT, 32'h1);
    apb_write(COV_SHIFT, 32'hFFFF_FFF9);      apb_expect(COV_SHIFT, 32'h9);
    apb_write(GRID_ORIGIN, 32'hA5A5_5A5A);    apb_expect(GRID_ORIGIN, 32'hA5A5_5A5A);
    apb_write(GRID_PITCH, 32'h1111_0F0F);     apb_expect(GRID_PITCH, 32'h1111_0F0F);
    apb_write(DETECT_LEVEL, 32'hFFFF_FFFF);   apb_expect(DETECT_LEVEL, 32'hFFFF_FFFF);
    apb_write(MERGE_LIMIT, 32'hFFFF_FF81);    apb_expect(MERGE_LIMIT, 32'h81);
    apb_write(RESIDUAL_FLOOR, 32'hFFFF_1234); apb_expect(RESIDUAL_FLOOR, 32'h1234);
    apb_write(NEWTON_LIMIT, 32'hFFFF_FFF3);   apb_expect(NEWTON_LIMIT, 32'h3);
    apb_write(BEAM_SHIFT, 32'hFFFF_FFF2);     apb_expect(BEAM_SHIFT, 32'h12);
    apb_write(BURST_CTRL, 32'hFFFF_FFFF);     apb_expect(BURST_CTRL, 32'h777);
    apb_write(BURST_FLOOR, 32'hFFFF_FFFF);    apb_expect(BURST_FLOOR, 32'h3FF);
    apb_write(NOISE_INIT, 32'hFFFF_FFFF);     apb_expect(NOISE_INIT, 32'h03FF_03FF);
    apb_write(IRQ_ENABLE, 32'hFFFF_FFF0);     apb_expect(IRQ_ENABLE, 32'h0);
    apb_write(WEIGHT_ADDR, 32'hFFFF_FFFF);    apb_expect(WEIGHT_ADDR, 32'h1FFF);
    apb_write(CTRL, 32'hFFFF_FFF8);           apb_expect(CTRL, 32'h0);
    for (int k = 1; k < 18; k++) if (readable[k] != STATUS) apb_write(readable[k], reset_value[k]);

    // undefined offsets and read-only registers
    for (int k = 0; k < 30; k++) apb_read(readable[k], held[k]);
    foreach (undefined[k]) begin
      u_apb.access(1'b0, undefined[k], 32'h0, data, error, lost);
      if (!error || data !== 32'h0) fail($sformatf("read of undefined 0x%03h: pslverr %0d data 0x%08h",
                                                    undefined[k], error, data));
      u_apb.access(1'b1, undefined[k], 32'hFFFF_FFFF, data, error, lost);
      if (!error) fail($sformatf("write to undefined 0x%03h completed without pslverr", undefined[k]));
    end
    foreach (read_only[k]) begin
      u_apb.access(1'b1, read_only[k], 32'hFFFF_FFFF, data, error, lost);
      if (!error) fail($sformatf("write to read-only 0x%03h completed without pslverr", read_only[k]));
    end
    ais_cycles(400);
    for (int k = 0; k < 30; k++) apb_expect(readable[k], held[k]);

    // framing errors, counters and the interrupt
    apply_registers(0);
    apb_write(IRQ_ENABLE, 32'h8);
    load_weights(0);
    ais_cycles(300);
    segment_compare(0);
    push_beats(0);
    wait_west_done(20000, "framing");
    wait_samples(4000, "framing");
    ais_cycles(400);
    apb_expect(FRAME_ERRORS, 3);
    apb_expect(SNAPSHOTS, 3);
    apb_expect(IRQ_STATUS, 32'h8);
    @(negedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low with IRQ_STATUS[3] enabled");
    apb_write(IRQ_STATUS, 32'h8);
    apb_expect(IRQ_STATUS, 32'h0);
    @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high after IRQ_STATUS was cleared");

    // burst opened by a cut pass, then snapshots back to back
    apply_registers(1);
    ais_cycles(300);
    segment_compare(1);
    push_beats(1);
    wait_west_done(20000, "cut burst");
    wait_samples(4000, "cut burst");
    apb_expect(FRAME_ERRORS, 4);
  endtask

  // ---------------------------------------------------------------- engine helpers
  localparam real PI            = 3.14159265358979;
  localparam real PROBE         = 16000.0;
  localparam real NULL_RATIO    = 0.0316228;
  localparam real GAIN_LOW      = 0.944;
  localparam real GAIN_HIGH     = 1.059;

  logic [31:0] cluster_word [4];
  logic [31:0] cluster_count_word;
  int          cluster_total;
  int          updates_done;

  function automatic real q15_real(input logic [15:0] value);
    return $itor($signed(value)) / 32768.0;
  endfunction

  // grid in use, read back after the registers of a segment are written
  logic [31:0] grid_origin;
  logic [31:0] grid_pitch;

  task automatic read_grid();
    apb_read(GRID_ORIGIN, grid_origin);
    apb_read(GRID_PITCH, grid_pitch);
  endtask

  function automatic real center_u(input int index);
    return q15_real(grid_origin[15:0]) + (index % 16) * q15_real(grid_pitch[15:0]);
  endfunction

  function automatic real center_v(input int index);
    return q15_real(grid_origin[31:16]) + (index / 16) * q15_real(grid_pitch[31:16]);
  endfunction

  task automatic read_clusters();
    logic [31:0] data;
    apb_read(CLUSTER_COUNT, data);
    cluster_count_word = data;
    cluster_total      = int'(data[2:0]);
    for (int k = 0; k < 4; k++) apb_read(CLUSTER_0 + 12'(4 * k), cluster_word[k]);
    for (int k = 0; k < cluster_total; k++)
      $display("INFO: cluster %0d at u %0.5f v %0.5f", k, q15_real(cluster_word[k][15:0]),
               q15_real(cluster_word[k][31:16]));
  endtask

  // extra: count, then one word per expected direction, [32] set where it
  // is an injected source held to 1/64 of the pitch, others to 1/16, then
  // the four CLUSTER words of the fixed-point engine.
  function automatic int expectation_words(input int segment, input int first);
    return 5 + int'(case_mem[field(segment, F_EXTRA) + first]);
  endfunction

  task automatic check_clusters(input int segment, input int first, input string what);
    int expected;
    bit used [4];
    expected = int'(case_mem[field(segment, F_EXTRA) + first]);
    if (cluster_total != expected) fail($sformatf("%s: %0d clusters, expected %0d", what, cluster_total, expected));
    for (int k = 0; k < 4; k++) used[k] = 1'b0;
    for (int k = 0; k < expected; k++) begin
      logic [63:0] entry;
      int limit_u;
      int limit_v;
      bit found;
      entry   = case_mem[field(segment, F_EXTRA) + first + 1 + k];
      limit_u = int'(grid_pitch[15:0]) / (entry[32] ? 64 : 16);
      limit_v = int'(grid_pitch[31:16]) / (entry[32] ? 64 : 16);
      found   = 1'b0;
      for (int j = 0; j < cluster_total && j < 4; j++) begin
        int du;
        int dv;
        du = $signed(cluster_word[j][15:0]) - $signed(entry[15:0]);
        dv = $signed(cluster_word[j][31:16]) - $signed(entry[31:16]);
        if (!used[j] && !found && du <= limit_u && du >= -limit_u && dv <= limit_v && dv >= -limit_v) begin
          used[j] = 1'b1;
          found   = 1'b1;
        end
      end
      if (!found) fail($sformatf("%s: no cluster within %s of u %0.5f v %0.5f", what,
                                 entry[32] ? "1/64 pitch" : "1/16 pitch",
                                 q15_real(entry[15:0]), q15_real(entry[31:16])));
    end

    // bit for bit against the fixed-point engine
    if (cluster_count_word !== 32'(expected))
      fail($sformatf("%s: CLUSTER_COUNT reads 0x%08h, engine model %0d", what, cluster_count_word, expected));
    for (int k = 0; k < 4; k++) begin
      logic [31:0] exact;
      exact = case_mem[field(segment, F_EXTRA) + first + 1 + expected + k][31:0];
      if (cluster_word[k] !== exact)
        fail($sformatf("%s: CLUSTER_%0d reads 0x%08h, engine model 0x%08h", what, k, cluster_word[k], exact));
    end
  endtask

  // Probe snapshots of one part of value 2 per element, read with
  // BEAM_SHIFT 1, give every beam as the plain sum of its weight parts, so
  // the written weights are compared with the engine model exactly.
  // Returns the number of probe snapshots sent.
  task automatic check_weights(input int segment, input int first, input string what, output int sent);
    int          base;
    int          wrong;
    logic [31:0] shift;
    base = field(segment, F_EXTRA) + first + expectation_words(segment, first);
    sent = int'(case_mem[base]);
    base++;
    apb_read(BEAM_SHIFT, shift);
    apb_write(BEAM_SHIFT, 32'd1);
    ais_cycles(300);
    wrong = 0;
    for (int p = 0; p < sent; p++) begin
      int waited;
      capture_start();
      for (int e = 0; e < 32; e++) u_west.push(case_mem[base + e]);
      waited = 0;
      while (captured_samples < cells && waited < 4000) begin
        @(posedge clk_ais);
        waited++;
      end
      ais_cycles(50);
      drain();
      if (captured_samples != cells) fail($sformatf("%s: %0d beams of weight probe %0d", what, captured_samples, p));
      for (int c = 0; c < cells; c++) begin
        if (captured[c][31:0] !== case_mem[base + 32 + c][31:0]) begin
          if (wrong < 4)
            fail($sformatf("%s: weight probe %0d, cell %0d beam %08h, engine model %08h", what, p, c,
                           captured[c][31:0], case_mem[base + 32 + c][31:0]));
          wrong++;
        end
      end
      base += 32 + cells;
    end
    if (wrong > 4) fail($sformatf("%s: %0d probe beams differ from the engine model in all", what, wrong));
    apb_write(BEAM_SHIFT, shift);
    ais_cycles(300);
  endtask

  task automatic debug_read(input logic [8:0] address, output logic [31:0] real_part, output logic [31:0] imag_part);
    bit refused;
    int tries;
    tries = 0;
    do begin
      apb_command(DEBUG_ADDR, {23'h0, address}, refused);
      tries++;
      if (refused) ais_cycles(50);
    end while (refused && tries < 20);
    if (refused) fail($sformatf("DEBUG_ADDR write of %0d refused", address));
    apb_read(DEBUG_DATA_RE, real_part);
    apb_read(DEBUG_DATA_IM, imag_part);
  endtask

  task automatic check_covariance(input int segment, input int bank, input string what);
    int base;
    int wrong;
    base  = field(segment, F_COV) + 1024 * bank;
    wrong = 0;
    for (int a = 0; a < 512; a++) begin
      logic [31:0] real_part;
      logic [31:0] imag_part;
      debug_read(9'(a), real_part, imag_part);
      if (real_part !== case_mem[base + a][31:0] || imag_part !== case_mem[base + 512 + a][31:0]) begin
        if (wrong < 4)
          fail($sformatf("%s: covariance word %0d reads %08h %08h, expected %08h %08h", what, a,
                         real_part, imag_part, case_mem[base + a][31:0], case_mem[base + 512 + a][31:0]));
        wrong++;
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d covariance words wrong in all", what, wrong));
  endtask

  // A plane wave of amplitude PROBE from (u, v), as the channelizer would
  // deliver it, 640 cycles from the start of the last snapshot.
  task automatic push_probe(input real u, input real v, input real amplitude);
    for (int e = 0; e < 32; e++) begin
      real angle;
      logic [15:0] i;
      logic [15:0] q;
      angle = PI * ((e % 8) * u + (e / 8) * v);
      i = 16'($rtoi(amplitude * $cos(angle) + (amplitude * $cos(angle) >= 0 ? 0.5 : -0.5)));
      q = 16'($rtoi(amplitude * $sin(angle) + (amplitude * $sin(angle) >= 0 ? 0.5 : -0.5)));
      u_west.push({16'(e == 0 ? 608 : 0), 14'h0, e == 0, 1'b0, i, q});
    end
  endtask

  task automatic capture_probe(input real u, input real v, input real amplitude, input string what);
    int waited;
    capture_start();
    push_probe(u, v, amplitude);
    waited = 0;
    while (captured_samples < cells && waited < 4000) begin
      @(posedge clk_ais);
      waited++;
    end
    ais_cycles(50);
    drain();
    if (captured_samples != cells) fail($sformatf("%s: %0d beams of a probe", what, captured_samples));
  endtask

  function automatic real magnitude(input logic [63:0] word);
    real i;
    real q;
    i = $itor($signed(word[31:16]));
    q = $itor($signed(word[15:0]));
    return $sqrt(i * i + q * q);
  endfunction

  // Nulls toward every reported cluster in every cell that is not its
  // nearest, and unity gain at the centers of cells far from all clusters.
  task automatic check_beams(input string what, input int earlier);
    int probes;
    logic [31:0] count;
    real pitch_u;
    real pitch_v;
    pitch_u = q15_real(grid_pitch[15:0]);
    pitch_v = q15_real(grid_pitch[31:16]);
    for (int k = 0; k < cluster_total && k < 4; k++) begin
      real u;
      real v;
      real position_u;
      real position_v;
      int  nearest_u;
      int  nearest_v;
      u = q15_real(cluster_word[k][15:0]);
      v = q15_real(cluster_word[k][31:16]);
      capture_probe(u, v, PROBE, what);
      position_u = (u - q15_real(grid_origin[15:0])) / pitch_u;
      position_v = (v - q15_real(grid_origin[31:16])) / pitch_v;
      nearest_u  = $rtoi(position_u + 0.5);
      nearest_v  = $rtoi(position_v + 0.5);
      for (int c = 0; c < cells; c++) begin
        real distance_u;
        real distance_v;
        distance_u = (c % 16) - position_u;
        distance_v = (c / 16) - position_v;
        if (distance_u < 0) distance_u = -distance_u;
        if (distance_v < 0) distance_v = -distance_v;
        // the nearest cell keeps its beam; one on a boundary may be either
        if (distance_u < 0.5 + 1.0 / 64 && distance_v < 0.5 + 1.0 / 64) continue;
        if (magnitude(captured[c]) > PROBE * NULL_RATIO + 2.0) begin
          fail($sformatf("%s: cell %0d gives %0.1f toward cluster %0d, limit %0.1f", what, c,
                         magnitude(captured[c]), k, PROBE * NULL_RATIO + 2.0));
          break;
        end
      end
    end
    probes = cluster_total;

    for (int c = 0; c < cells && probes < cluster_total + 3; c += cells / 4 + 1) begin
      bit far;
      far = 1'b1;
      for (int k = 0; k < cluster_total && k < 4; k++) begin
        real du;
        real dv;
        du = center_u(c) - q15_real(cluster_word[k][15:0]);
        dv = center_v(c) - q15_real(cluster_word[k][31:16]);
        if (du < 2 * pitch_u && du > -2 * pitch_u && dv < 2 * pitch_v && dv > -2 * pitch_v) far = 1'b0;
      end
      if (!far) continue;
      capture_probe(center_u(c), center_v(c), PROBE, what);
      if (magnitude(captured[c]) < GAIN_LOW * PROBE || magnitude(captured[c]) > GAIN_HIGH * PROBE)
        fail($sformatf("%s: cell %0d center gain %0.4f", what, c, magnitude(captured[c]) / PROBE));
      probes++;
    end

    // fill the accumulating bank so that the next update starts from an empty one
    apb_read(COV_COUNT, count);
    while ((probes + earlier) % int'(count) != 0) begin
      capture_probe(0.0, 0.0, 0.0, what);
      probes++;
    end
    silent_start();
    ais_cycles(1500);
  endtask

  task automatic engine_update(input int segment, input string what);
    int sent;
    apply_registers(segment);
    apb_write(CTRL, 32'h6);
    read_grid();
    ais_cycles(300);
    capture_start();
    push_beats(segment);
    wait_west_done(100000, what);
    updates_done++;
    apb_poll(UPDATES, 32'hFFFF, updates_done, 400000, what);
    apb_expect(IRQ_STATUS, 32'h1, 32'h1);
    apb_write(IRQ_STATUS, 32'h1);
    read_clusters();
    check_clusters(segment, 0, what);
    check_covariance(segment, 0, what);
    apb_write(CTRL, 32'h2);
    ais_cycles(300);
    check_weights(segment, 0, what, sent);
    check_beams(what, sent);
  endtask

  // ---------------------------------------------------------------- run: engine_clusters
  task automatic run_engine_clusters();
    load_case("engine_clusters");
    wait_links_open(2000, "engine start");
    updates_done = 0;
    engine_update(0, "no source");
    engine_update(1, "four sources");
    engine_update(2, "one source");
    apb_expect(SKIPS, 0);
  endtask

  // ---------------------------------------------------------------- run: engine_cases
  task automatic run_engine_cases();
    load_case("engine_cases");
    wait_links_open(2000, "engine start");
    updates_done = 0;
    engine_update(0, "strong source with sidelobes");
    engine_update(1, "source on a cell boundary");
    engine_update(2, "coincident sources");
    engine_update(3, "weak elements 0 and 1");
    apb_expect(SKIPS, 0);
  endtask

  // ---------------------------------------------------------------- run: engine_swap
  // One snapshot a bank: the update of the first must hold its bank, the
  // second bank takes exactly the next snapshot, and nothing after it.
  task automatic run_engine_swap();
    logic [31:0] data;
    load_case("engine_swap");
    wait_links_open(2000, "engine start");
    apply_registers(0);
    read_grid();
    ais_cycles(300);
    capture_start();
    push_beats(0);
    apb_poll(UPDATES, 32'hFFFF, 1, 400000, "first update");
    read_clusters();
    check_clusters(0, 0, "first update");
    apb_poll(UPDATES, 32'hFFFF, 2, 400000, "second update");
    read_clusters();
    check_clusters(0, expectation_words(0, 0), "second update");
    ais_cycles(20000);
    apb_expect(UPDATES, 2, 32'hFFFF);
    apb_expect(SKIPS, 0);
    apb_expect(SNAPSHOTS, 6);
    check_covariance(0, 1, "bank of the second update");
  endtask

  // ---------------------------------------------------------------- run: engine_fullscale
  task automatic run_engine_fullscale();
    load_case("engine_fullscale");
    wait_links_open(2000, "fullscale start");
    apply_registers(0);
    ais_cycles(300);
    silent_start();
    push_beats(0, int'(case_mem[field(0, F_EXTRA)]));
    wait_west_done(1000000, "full scale");
    ais_cycles(2000);
    check_covariance(0, 0, "full scale, largest count");
    apply_registers(1);
    ais_cycles(300);
    push_beats(1, int'(case_mem[field(1, F_EXTRA)]));
    wait_west_done(10000, "saturation");
    ais_cycles(2000);
    check_covariance(1, 0, "full scale, saturating shift");
    apb_expect(SKIPS, 0);
  endtask

  // ---------------------------------------------------------------- watchdog
  initial begin
    real limit_ms;
    limit_ms = 30.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1ms);
    fail($sformatf("watchdog: run still going after %0.1f ms", limit_ms));
    finish_bench();
  end

  // ---------------------------------------------------------------- runs
  initial begin
    start_bench();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    case (test)
      "workload":        run_workload();
      "ais":             run_ais();
      "vde_gaps":        run_vde_gaps();
      "plan_change":     run_plan_change();
      "reset":           run_reset();
      "reset_offsets":   run_reset_offsets();
      "apb":             run_apb();
      "weight_stream":   run_weight_stream();
      "engine_clusters":  run_engine_clusters();
      "engine_cases":     run_engine_cases();
      "engine_swap":      run_engine_swap();
      "engine_fullscale": run_engine_fullscale();
      default: fail({"unknown test ", test});
    endcase
    finish_bench();
  end

  task automatic finish_bench();
    drain();
    errors += u_east.errors + u_apb.errors;
    $display("INFO: test %s, %0d east words, %0d errors", test, words_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
