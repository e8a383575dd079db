// ============================================================================
// first_sample_tb.sv : first beam sample latency around weight writes
// ============================================================================

module first_sample_tb;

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

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] COV_COUNT   = 12'h020;
  localparam logic [11:0] BEAM_SHIFT  = 12'h040;
  localparam logic [11:0] WEIGHT_ADDR = 12'h060;
  localparam logic [11:0] WEIGHT_DATA = 12'h064;
  localparam logic [11:0] UPDATES     = 12'h0A8;

  localparam logic [31:0] CTRL_VDE    = 32'h1;
  localparam logic [31:0] CTRL_RAW    = 32'h2;
  localparam logic [31:0] CTRL_ENGINE = 32'h4;

  localparam int SHIFT = 14;

  // First beam sample after the first beat, beats back to back, and the
  // one exception of a snapshot formed from the window (specification,
  // section 1.1)
  localparam int FIRST_BEAM_LIMIT = 44;
  localparam int WINDOW_LIMIT     = 82;
  localparam int WINDOW_OFFSETS   = 4;

  // Cycles per snapshot of each plan
  localparam int AIS_SPACING = 750;
  localparam int VDE_SPACING = 640;

  // Copies of core state, and configuration on its way in, lag by up to
  // 200 core cycles.
  localparam int CONFIG_LAG = 200;

  // A weight write waits at most 594 cycles for its grant, plus the
  // crossings to the core and back.
  localparam int WRITE_LIMIT = 1000;

  // The links open at most 700 cycles after rst_n ends or the partners
  // acknowledge a plan.
  localparam int OPEN_LIMIT = 5000;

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

  function automatic realtime core_period();
    return plan ? PERIOD_VDE : period_ais;
  endfunction

  function automatic int cycles_between(input realtime from, input realtime to);
    return int'((to - from) / core_period());
  endfunction

  // xorshift draws, so that the stimulus does not depend on the
  // simulator's seed
  function automatic int unsigned draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int draw_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = draw(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] draw_word(inout int unsigned state, input int limit);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'(draw_range(state, -limit, limit));
    q_part = 16'(draw_range(state, -limit, limit));
    return {i_part, q_part};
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
  bit          access_done = 1'b1;
  bit          access_error;
  bit          access_lost;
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
    while (apb_psel !== 1'b1 && !access_done) core_cycles(1);
    while (!access_done && cycles_between(setup_time, $realtime) < limit_cycles) core_cycles(1);
  endtask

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

  function automatic logic [31:0] model_beam(input int cell_index, input logic [31:0] snapshot [ELEMENTS]);
    logic [31:0] cell_weights [ELEMENTS];
    for (int e = 0; e < ELEMENTS; e++) cell_weights[e] = weights[cell_index][e];
    return beam_of(cell_weights, snapshot, SHIFT);
  endfunction

  // Cell of sample k of a snapshot: passes in order, lanes within a pass
  function automatic int cell_in_order(input int k);
    return (k % LANES) * PASSES + k / LANES;
  endfunction

  // ---------------------------------------------------------------- west beats
  // Entries of the channelizer queue: idle cycles, first, channel, data
  task automatic push_snapshot(input logic [31:0] snapshot [ELEMENTS], input logic channel, input int idle_before);
    for (int e = 0; e < ELEMENTS; e++)
      u_west.push({16'(e == 0 ? idle_before : 0), 14'h0, e == 0, channel, snapshot[e]});
  endtask

  task automatic wait_accepted(input int target, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (u_west.accepted < target && waited < limit_cycles) begin
      core_cycles(1);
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

  task automatic clear_words();
    u_east.words.delete();
    u_east.times.delete();
    samples.delete();
    sample_times.delete();
  endtask

  // Beam samples are kept; descriptors are not judged here.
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
      end else if (word[63:62] != 2'b01) fail($sformatf("%s: east word %016h", what, word));
    end
  endtask

  task automatic wait_samples(input int count, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    drain_east(what);
    while (samples.size() < count && waited < limit_cycles) begin
      core_cycles(1);
      waited++;
      drain_east(what);
    end
    if (samples.size() < count) begin
      fail($sformatf("%s: %0d beam samples within %0d cycles, %0d expected", what, samples.size(), limit_cycles,
                     count));
      finish_bench();
    end
  endtask

  task automatic wait_quiet(input int cycles, input string what);
    core_cycles(cycles);
    drain_east(what);
  endtask

  // ---------------------------------------------------------------- start and plans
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

  task automatic power_up();
    logic [31:0] id;
    #(RESET_LENGTH);
    rst_n   = 1'b1;
    presetn = 1'b1;
    core_cycles(4);
    u_west.enable = 1'b1;
    u_east.enable = 1'b1;
    wait_links_open(1'b0, "power-up");
    apb_read(ID, id);
    if (id[31:8] !== 24'h1BF001 || int'(id[7:0]) != LANES) begin
      fail($sformatf("ID reads 0x%08h, the bench is written for %0d lanes", id, LANES));
      finish_bench();
    end
    clear_weights();
  endtask

  task automatic change_to_vde(input logic [31:0] ctrl_bits);
    int changes;
    apb_write(CTRL, CTRL_VDE | ctrl_bits);
    plan = 1'b1;
    wait_links_open(1'b1, "change to VDE");
    core_cycles(100);
    changes = 0;
    while (u_east.words.size() > 0) begin
      logic [63:0] word;
      word = u_east.words.pop_front();
      if (word === 64'hA000_0000_0000_0000) changes++;
      else fail($sformatf("change to VDE: east word %016h", word));
    end
    if (changes != 1) fail($sformatf("change to VDE: %0d plan-change words to VDE", changes));
    clear_words();
  endtask

  // ---------------------------------------------------------------- tests: update_ais, update_vde
  // Snapshots at the plan's rate, beats back to back, while an engine
  // update runs and software writes single weight words. Every snapshot
  // starts with the sequencer idle, so each first sample must leave
  // within the limit. The update is started by a full bank and its end is
  // seen on apb_irq (IRQ_ENABLE[0]).
  localparam int          UPDATE_LIMIT   = 250000;
  localparam int          WRITE_GAP_LOW  = 500;
  localparam int          WRITE_GAP_HIGH = 3000;
  localparam int          TAIL_SNAPSHOTS = 3;
  localparam int          POLL_CYCLES    = 100;
  localparam int          MIN_MEASURED   = 20;
  localparam int unsigned TRAFFIC_SEED   = 32'h1BF0_0044;
  localparam int unsigned WRITE_SEED     = 32'h5EED_0750;

  // Snapshots of the traffic
  int      traffic_target;
  int      traffic_sent;
  bit      traffic_running;
  logic    traffic_channel [$];
  int      traffic_first_base;
  int      traffic_beat_base;

  bit      irq_seen;
  realtime irq_time;

  always @(posedge pclk) if (apb_irq === 1'b1 && !irq_seen) begin
    irq_seen = 1'b1;
    irq_time = $realtime;
  end

  // Keeps the next snapshot queued behind the current one, so that the
  // first beats come exactly spacing cycles apart.
  task automatic traffic(input int spacing, input int unsigned seed);
    logic [31:0] snapshot [ELEMENTS];
    int unsigned state;
    state = seed;
    traffic_running = 1'b1;
    while (traffic_target < 0 || traffic_sent < traffic_target) begin
      if (u_west.beats.size() < ELEMENTS) begin
        logic channel;
        channel = plan ? 1'b0 : 1'(traffic_sent % 2);
        for (int e = 0; e < ELEMENTS; e++) snapshot[e] = draw_word(state, 2000);
        push_snapshot(snapshot, channel, traffic_sent == 0 ? 1 : spacing - ELEMENTS);
        traffic_channel.push_back(channel);
        traffic_sent++;
      end
      core_cycles(1);
    end
    traffic_running = 1'b0;
  endtask

  task automatic run_update(input logic vde, input int cov_count, input string what);
    logic [31:0] ctrl_bits;
    logic [31:0] status;
    logic [31:0] value;
    int unsigned write_state;
    int spacing;
    int waited;
    int refused;
    int writes_issued;
    int writes_done;
    int pass0_writes;
    int measured;
    int during;
    int over;
    int worst;
    int worst_index;
    int window_like;
    realtime busy_time;
    realtime traffic_start;

    power_up();
    ctrl_bits = CTRL_RAW | CTRL_ENGINE;
    spacing   = vde ? VDE_SPACING : AIS_SPACING;
    if (vde) change_to_vde(CTRL_RAW);
    apb_write(COV_COUNT, 32'(cov_count));
    apb_write(BEAM_SHIFT, 32'(SHIFT));
    apb_write(IRQ_STATUS, 32'hF);
    apb_write(IRQ_ENABLE, 32'h1);
    apb_write(CTRL, (vde ? CTRL_VDE : 32'h0) | ctrl_bits);
    core_cycles(CONFIG_LAG + 100);
    drain_east(what);
    clear_words();
    irq_seen = 1'b0;
    if (apb_irq !== 1'b0) fail($sformatf("%s: apb_irq reads %b before the traffic", what, apb_irq));

    // traffic from the bank's first snapshot on
    traffic_target     = -1;
    traffic_sent       = 0;
    traffic_channel.delete();
    traffic_first_base = u_west.first_accept_time.size();
    traffic_beat_base  = u_west.accepted;
    refused            = u_west.refused_cycles;
    traffic_start      = $realtime;
    fork
      traffic(spacing, TRAFFIC_SEED ^ 32'(vde));
    join_none

    // the update starts once the bank holds cov_count snapshots
    waited = 0;
    do begin
      core_cycles(POLL_CYCLES);
      waited += POLL_CYCLES;
      apb_read(STATUS, status);
    end while (status[3] !== 1'b1 && !irq_seen && waited < (cov_count + 4) * spacing + 2000);
    if (status[3] !== 1'b1 && !irq_seen) begin
      fail($sformatf("%s: no engine update %0d cycles into the traffic, STATUS 0x%08h, COV_COUNT %0d", what,
                     waited, status, cov_count));
      finish_bench();
    end
    busy_time = $realtime;
    $display("INFO: %s: STATUS[3] set %0d cycles into the traffic, after %0d snapshots", what,
             cycles_between(traffic_start, busy_time), traffic_sent);

    // single weight words while the update runs
    write_state   = WRITE_SEED ^ 32'(vde);
    writes_issued = 0;
    writes_done   = 0;
    pass0_writes  = 0;
    while (!irq_seen && cycles_between(busy_time, $realtime) < UPDATE_LIMIT) begin
      int gap;
      int cell_index;
      int element;
      logic [31:0] word;
      gap        = draw_range(write_state, WRITE_GAP_LOW, WRITE_GAP_HIGH);
      cell_index = draw_range(write_state, 0, CELLS - 1);
      element    = draw_range(write_state, 0, ELEMENTS - 1);
      word       = draw_word(write_state, 30000);
      waited = 0;
      while (!irq_seen && waited < gap) begin
        core_cycles(1);
        waited++;
      end
      if (irq_seen) break;
      apb_write(WEIGHT_ADDR, (32'(cell_index) << 5) | 32'(element));
      if (irq_seen) break;
      start_access(1'b1, WEIGHT_DATA, word);
      writes_issued++;
      if (cell_index % PASSES == 0) pass0_writes++;
      wait_access(UPDATE_LIMIT);
      if (!access_done) break;
      if (access_error || access_lost)
        fail($sformatf("%s: WEIGHT_DATA write to cell %0d: pslverr %0d lost %0d", what, cell_index, access_error,
                       access_lost));
      if (!irq_seen) writes_done++;
    end
    if (!irq_seen) begin
      fail($sformatf("%s: engine update not complete %0d cycles after STATUS[3] was seen, apb_irq low", what,
                     cycles_between(busy_time, $realtime)));
      finish_bench();
    end
    $display("INFO: %s: apb_irq high %0d cycles after STATUS[3] was seen; %0d WEIGHT_DATA writes set up, %0d of them to cells of pass 0, %0d complete before it",
             what, cycles_between(busy_time, irq_time), writes_issued, pass0_writes, writes_done);

    // a few snapshots past the update's end, then the traffic stops
    traffic_target = traffic_sent + TAIL_SNAPSHOTS;
    if (!access_done) begin
      wait_access(UPDATE_LIMIT + 20000);
      if (!access_done) begin
        fail($sformatf("%s: WEIGHT_DATA write still not complete after the update", what));
        finish_bench();
      end
    end
    waited = 0;
    while (traffic_running && waited < (TAIL_SNAPSHOTS + 2) * spacing) begin
      core_cycles(1);
      waited++;
    end
    wait_accepted(traffic_beat_base + traffic_sent * ELEMENTS, 2 * spacing, what);
    wait_samples(traffic_sent * CELLS, 3000, what);
    wait_quiet(200, what);
    if (u_west.refused_cycles != refused)
      fail($sformatf("%s: chn_ready low in %0d cycles with a beat offered", what, u_west.refused_cycles - refused));

    apb_read(IRQ_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("%s: IRQ_STATUS reads 0x%08h after apb_irq, update done expected", what,
                                          value));
    apb_read(UPDATES, value);
    if (value === 32'd0 || $isunknown(value)) fail($sformatf("%s: UPDATES reads %0d after apb_irq", what, value));
    if (writes_issued == 0) fail($sformatf("%s: no WEIGHT_DATA write set up during the update", what));

    // one sample of every cell per snapshot, in beam order
    if (samples.size() != traffic_sent * CELLS)
      fail($sformatf("%s: %0d beam samples of %0d snapshots, %0d expected", what, samples.size(), traffic_sent,
                     traffic_sent * CELLS));
    measured    = 0;
    during      = 0;
    over        = 0;
    worst       = -1;
    worst_index = -1;
    window_like = 0;
    for (int s = 0; s < traffic_sent && (s + 1) * CELLS <= samples.size(); s++) begin
      realtime first_beat;
      int latency;
      bit order_ok;
      order_ok = 1'b1;
      for (int k = 0; k < CELLS; k++) begin
        logic [63:0] word;
        word = samples[s * CELLS + k];
        if (int'(word[60:53]) != cell_in_order(k) || word[61] !== traffic_channel[s]) order_ok = 1'b0;
      end
      if (!order_ok) begin
        fail($sformatf("%s: snapshot %0d: samples out of beam order, first %016h", what, s, samples[s * CELLS]));
        continue;
      end
      first_beat = u_west.first_accept_time[traffic_first_base + s];
      if (s > 0 && cycles_between(u_west.first_accept_time[traffic_first_base + s - 1], first_beat) != spacing)
        fail($sformatf("%s: snapshot %0d: first beat %0d cycles after the previous one, %0d planned", what, s,
                       cycles_between(u_west.first_accept_time[traffic_first_base + s - 1], first_beat), spacing));
      latency = cycles_between(first_beat, sample_times[s * CELLS]);
      measured++;
      if (first_beat >= busy_time && first_beat <= irq_time) during++;
      if (latency > worst) begin
        worst       = latency;
        worst_index = s;
      end
      if (latency > FIRST_BEAM_LIMIT) begin
        over++;
        if (latency <= WINDOW_LIMIT) window_like++;
        fail($sformatf("%s: snapshot %0d on channel %0d, first beat at %0.1f ns: first sample after %0d cycles, limit %0d",
                       what, s, traffic_channel[s], first_beat, latency, FIRST_BEAM_LIMIT));
      end
    end
    $display("FIGURE %s: %0d snapshots, %0d with the first beat during the update, %0d over %0d cycles, worst %0d cycles (snapshot %0d)",
             what, measured, during, over, FIRST_BEAM_LIMIT, worst, worst_index);
    if (over > 0)
      $display("INFO: %s: %0d of the %0d snapshots over the limit lie within %0d cycles", what, window_like, over,
               WINDOW_LIMIT);
    if (measured != traffic_sent)
      fail($sformatf("%s: %0d of %0d snapshots measured", what, measured, traffic_sent));
    if (during < MIN_MEASURED)
      fail($sformatf("%s: only %0d snapshots started during the update, at least %0d expected", what, during,
                     MIN_MEASURED));
  endtask

  // ---------------------------------------------------------------- test: hold_sweep
  // One weight word written with the sequencer idle, and a snapshot whose
  // first beat is placed d core cycles after the first core edge that
  // follows the write's setup phase, for every d of the sweep. The write
  // is always set up at one phase of pclk against the core clock, so its
  // grant falls at one offset. The sweep covers the crossing to the core,
  // the grant and the whole 36-cycle hold after it; the beam of the
  // written cell shows where the grant lies, from old weights before it
  // and new ones after it. A write to a cell of another pass never delays
  // a first sample. A write to a cell of pass 0 may send at most four
  // consecutive offsets to the window.
  localparam int SWEEP_FIRST   = 0;
  localparam int SWEEP_LAST    = 71;
  localparam int SWEEP_POINTS  = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int HOLD_CYCLES   = 36;
  localparam int OTHER_CELL    = 21;
  localparam int OTHER_ELEMENT = 9;
  localparam int PASS0_CELL    = 16;
  localparam int PASS0_ELEMENT = 0;
  localparam int PHASE_TRIES   = 2000;

  // Setup phases are placed at this phase of the core clock, in ps after
  // its rising edge; the first write of the sweep sets it.
  longint      phase_target;
  int unsigned sweep_state;

  function automatic longint to_ps(input realtime value);
    return longint'(value / 1ps);
  endfunction

  // Waits for the pclk edge before the one that will launch the setup
  // phase at the target phase, and returns the setup time and the first
  // core edge after it, in ps.
  task automatic align_setup(input string what, output longint setup_ps, output longint edge_ps);
    longint period_ps;
    longint half_ps;
    longint phase;
    longint count;
    int tries;
    period_ps = to_ps(period_ais);
    half_ps   = period_ps / 2;
    tries     = 0;
    forever begin
      @(posedge pclk);
      setup_ps = to_ps($realtime + PERIOD_PCLK + APB_DRIVE);
      count    = (setup_ps - half_ps) / period_ps;
      phase    = setup_ps - half_ps - count * period_ps;
      if (phase_target < 0 && phase > period_ps / 4 && phase < 3 * period_ps / 4) begin
        phase_target = phase;
        $display("INFO: every setup phase %0d ps after a rising edge of clk_ais", phase_target);
      end
      if (phase_target >= 0 && phase >= phase_target - 20 && phase <= phase_target + 20) break;
      tries++;
      if (tries > PHASE_TRIES) begin
        fail($sformatf("%s: no pclk edge at phase %0d ps of the core clock in %0d tries", what, phase_target,
                       PHASE_TRIES));
        finish_bench();
      end
    end
    edge_ps = half_ps + (count + 1) * period_ps;
  endtask

  // One offset: the beam of the written cell in the snapshot, from old or
  // new weights, and the first sample's latency
  task automatic sweep_point(input int cell_index, input int element, input int offset, input string what,
                             output int latency, output bit on_new);
    logic [31:0] first_snapshot [ELEMENTS];
    logic [31:0] next_snapshot [ELEMENTS];
    logic [31:0] old_word;
    logic [31:0] word;
    logic [31:0] old_beam;
    logic [31:0] new_beam;
    longint setup_ps;
    longint edge_ps;
    longint start_ps;
    longint beat_ps;
    longint period_ps;
    int idle;
    int tries;
    string where;

    where     = $sformatf("%s, first beat %0d cycles after the setup phase", what, offset);
    period_ps = to_ps(period_ais);
    latency   = -1;
    on_new    = 1'b0;
    for (int e = 0; e < ELEMENTS; e++) begin
      first_snapshot[e] = draw_word(sweep_state, 1000);
      next_snapshot[e]  = draw_word(sweep_state, 1000);
    end
    old_word = weights[cell_index][element];
    old_beam = model_beam(cell_index, first_snapshot);
    tries    = 0;
    do begin
      word = draw_word(sweep_state, 30000);
      weights[cell_index][element] = word;
      new_beam = model_beam(cell_index, first_snapshot);
      tries++;
    end while ((new_beam == old_beam || word == old_word) && tries < 100);
    weights[cell_index][element] = old_word;
    if (new_beam == old_beam) begin
      fail({where, ": old and new weights give one beam"});
      return;
    end

    wait_quiet(300, where);
    clear_words();
    bounded_write(WEIGHT_ADDR, (32'(cell_index) << 5) | 32'(element), WRITE_LIMIT, where);

    // write and first beat at their planned edges
    align_setup(where, setup_ps, edge_ps);
    start_access(1'b1, WEIGHT_DATA, word);
    @(posedge clk_ais);
    #2ns;
    start_ps = to_ps($realtime - 2ns);
    beat_ps  = edge_ps + 64'(offset) * period_ps;
    idle     = int'((beat_ps - start_ps) / period_ps) - 1;
    if (idle < 1) begin
      fail($sformatf("%s: no room for the idle cycles (%0d)", where, idle));
      finish_bench();
    end
    push_snapshot(first_snapshot, 1'b0, idle);
    wait_access(WRITE_LIMIT);
    if (!access_done) begin
      fail($sformatf("%s: WEIGHT_DATA write not complete %0d cycles after its setup phase", where, WRITE_LIMIT));
      finish_bench();
    end
    if (access_error || access_lost)
      fail($sformatf("%s: WEIGHT_DATA write: pslverr %0d lost %0d", where, access_error, access_lost));
    if (to_ps(setup_time) != setup_ps)
      fail($sformatf("%s: setup phase at %0d ps, planned %0d ps", where, to_ps(setup_time), setup_ps));
    wait_samples(CELLS, 3000, where);
    if (to_ps(u_west.first_accept_time[u_west.first_accept_time.size() - 1]) != beat_ps)
      fail($sformatf("%s: first beat at %0d ps, planned %0d ps", where,
                     to_ps(u_west.first_accept_time[u_west.first_accept_time.size() - 1]), beat_ps));
    latency = cycles_between(u_west.first_accept_time[u_west.first_accept_time.size() - 1], sample_times[0]);

    // the written cell from old or new weights, every other cell exact
    for (int k = 0; k < CELLS; k++) begin
      int c;
      c = int'(samples[k][60:53]);
      if (c != cell_in_order(k)) begin
        fail($sformatf("%s: sample %0d is %016h, cell %0d expected", where, k, samples[k], cell_in_order(k)));
        continue;
      end
      if (c == cell_index) begin
        if (samples[k][31:0] === new_beam) on_new = 1'b1;
        else if (samples[k][31:0] !== old_beam)
          fail($sformatf("%s: cell %0d beam %08h, old weights give %08h and new %08h", where, c, samples[k][31:0],
                         old_beam, new_beam));
      end else if (samples[k][31:0] !== model_beam(c, first_snapshot))
        fail($sformatf("%s: cell %0d beam %08h, weights give %08h", where, c, samples[k][31:0],
                       model_beam(c, first_snapshot)));
    end

    // the next snapshot from the new weights
    weights[cell_index][element] = word;
    wait_quiet(100, where);
    clear_words();
    push_snapshot(next_snapshot, 1'b0, 1);
    wait_samples(CELLS, 3000, {where, ", next snapshot"});
    for (int k = 0; k < CELLS; k++) begin
      int c;
      c = int'(samples[k][60:53]);
      if (c != cell_in_order(k))
        fail($sformatf("%s, next snapshot: sample %0d is %016h, cell %0d expected", where, k, samples[k],
                       cell_in_order(k)));
      else if (samples[k][31:0] !== model_beam(c, next_snapshot))
        fail($sformatf("%s, next snapshot: cell %0d beam %08h, %s weights give %08h", where, c, samples[k][31:0],
                       c == cell_index ? "the new" : "its", model_beam(c, next_snapshot)));
    end
  endtask

  task automatic sweep_case(input int cell_index, input int element, input string what);
    int latency [SWEEP_POINTS];
    bit on_new [SWEEP_POINTS];
    bit pass0;
    int over;
    int first_over;
    int last_over;
    int last_old;
    int first_new;
    int worst;
    string over_list;
    string old_list;

    pass0 = cell_index % PASSES == 0;
    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
      sweep_point(cell_index, element, d, what, latency[d - SWEEP_FIRST], on_new[d - SWEEP_FIRST]);
      $display("INFO: %s, first beat %0d cycles after the setup phase: first sample after %0d cycles, cell %0d from the %s weights",
               what, d, latency[d - SWEEP_FIRST], cell_index, on_new[d - SWEEP_FIRST] ? "new" : "old");
    end

    over       = 0;
    first_over = -1;
    last_over  = -1;
    last_old   = -1;
    first_new  = -1;
    worst      = -1;
    over_list  = "";
    old_list   = "";
    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
      int i;
      i = d - SWEEP_FIRST;
      if (latency[i] > worst) worst = latency[i];
      if (!on_new[i]) begin
        last_old = d;
        old_list = {old_list, $sformatf(" %0d", d)};
      end else if (first_new < 0) first_new = d;
      if (latency[i] < 0 || latency[i] <= FIRST_BEAM_LIMIT) continue;
      over++;
      if (first_over < 0) first_over = d;
      last_over = d;
      over_list = {over_list, $sformatf(" %0d (%0d cycles)", d, latency[i])};
      if (!pass0)
        fail($sformatf("%s, first beat %0d cycles after the setup phase: first sample after %0d cycles while another pass is written, limit %0d",
                       what, d, latency[i], FIRST_BEAM_LIMIT));
      else if (latency[i] > WINDOW_LIMIT)
        fail($sformatf("%s, first beat %0d cycles after the setup phase: first sample after %0d cycles, over %0d even from the window",
                       what, d, latency[i], WINDOW_LIMIT));
      else if (!on_new[i])
        fail($sformatf("%s, first beat %0d cycles after the setup phase: first sample after %0d cycles, yet cell %0d is from the old weights",
                       what, d, latency[i], cell_index));
    end
    $display("FIGURE %s: offsets over %0d cycles:%s", what, FIRST_BEAM_LIMIT, over == 0 ? " none" : over_list);
    $display("FIGURE %s: worst first sample %0d cycles; cell %0d from the old weights at offsets%s", what, worst,
             cell_index, old_list == "" ? " none" : old_list);

    if (pass0 && over > WINDOW_OFFSETS)
      fail($sformatf("%s: %0d offsets with the first sample over %0d cycles, at most %0d allowed:%s", what, over,
                     FIRST_BEAM_LIMIT, WINDOW_OFFSETS, over_list));
    if (pass0 && over > 0 && last_over - first_over + 1 != over)
      fail($sformatf("%s: offsets over %0d cycles are not consecutive:%s", what, FIRST_BEAM_LIMIT, over_list));

    // The sweep must start before the grant and reach past the hold.
    if (last_old < 0 || on_new[0])
      fail($sformatf("%s: the written cell is on the new weights from the first offset, so the sweep starts after the grant",
                     what));
    else if (last_old + HOLD_CYCLES + 4 > SWEEP_LAST)
      fail($sformatf("%s: old weights up to offset %0d, so the sweep to %0d does not cover the %0d-cycle hold", what,
                     last_old, SWEEP_LAST, HOLD_CYCLES));
    if (first_new >= 0 && first_new <= last_old)
      $display("INFO: %s: new weights at offset %0d before old ones at offset %0d", what, first_new, last_old);
  endtask

  task automatic run_hold_sweep();
    logic [31:0] words [ELEMENTS];
    power_up();
    apb_write(CTRL, CTRL_RAW);
    apb_write(BEAM_SHIFT, 32'(SHIFT));
    core_cycles(CONFIG_LAG + 100);
    sweep_state  = 32'h0451_0036;
    phase_target = -1;

    // known weights in the cells of pass 0 and the other cell
    for (int lane = 0; lane <= LANES; lane++) begin
      int cell_index;
      cell_index = lane < LANES ? lane * PASSES : OTHER_CELL;
      bounded_write(WEIGHT_ADDR, 32'(cell_index) << 5, WRITE_LIMIT, "loading weights");
      for (int e = 0; e < ELEMENTS; e++) begin
        words[e] = draw_word(sweep_state, 30000);
        bounded_write(WEIGHT_DATA, words[e], WRITE_LIMIT, "loading weights");
        weights[cell_index][e] = words[e];
      end
    end

    sweep_case(OTHER_CELL, OTHER_ELEMENT, $sformatf("write to cell %0d of pass %0d", OTHER_CELL, OTHER_CELL % PASSES));
    sweep_case(PASS0_CELL, PASS0_ELEMENT, $sformatf("write to cell %0d of pass 0", PASS0_CELL));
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
    errors   = 0;
    reported = 0;
    plan     = 1'b0;
    irq_seen = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "update_ais";
    case (test)
      "update_ais": run_update(1'b0, 2, "AIS update");
      "update_vde": run_update(1'b1, 4, "VDE update");
      "hold_sweep": run_hold_sweep();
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
      $fatal(1, "first sample bench: %0d errors", errors);
    end
  endtask

endmodule
