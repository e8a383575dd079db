// ============================================================================
// mode_switch_tb.sv : mid-stream plan switches, clock phases and transfers
// ============================================================================

// The clock is probed at the core multiplexer output. Synthesis keeps the
// merge cell under a flattened name, so NETLIST moves the probe to its
// output pin; CLOCK_PROBE overrides both for a netlist kept in hierarchy.
`ifndef CLOCK_PROBE
`ifdef NETLIST
`define CLOCK_PROBE dut.\u_clkrst.u_plan_mux.u_merge .X
`else
`define CLOCK_PROBE dut.u_clkrst.clk_core
`endif
`endif

// The leg enables keep their RTL names in the flattened netlist.
`ifdef NETLIST
`define AIS_ON_PROBE dut.\u_clkrst.u_plan_mux.a_on
`define VDE_ON_PROBE dut.\u_clkrst.u_plan_mux.b_on
`else
`define AIS_ON_PROBE dut.u_clkrst.u_plan_mux.a_on
`define VDE_ON_PROBE dut.u_clkrst.u_plan_mux.b_on
`endif

module mode_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE  = 9.765ns;
  localparam realtime PERIOD_PCLK = 20.0ns;
  localparam realtime RESET_MIN   = 100.0ns;
  localparam int      ELEMENTS    = 32;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;

  localparam logic [11:0] FRAME_ERRORS = 12'h0AC;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_AIS  = 1;
  localparam int SOURCE_VDE  = 2;

  // Edges of the new clock are numbered from 0. The links reopen for the
  // first beat on edge 644, and the plan-change word is offered by edge 700.
  localparam int REOPEN_EDGE    = 644;
  localparam int PLAN_WORD_EDGE = 700;

  // ---------------------------------------------------------------- switch points
  // Switches alternate between VDE and AIS, so each point is taken in both
  // directions. The first two are requested after the last beat of a
  // snapshot; the others after beat MID_BEAT, with the next beat offered.
  // On the east link a word is held by a stall, or the link streams with
  // dmd_ready high, or dmd_ready toggles at random.
  localparam int SWITCHES = 8;
  localparam int MID_BEAT = 13;

  localparam int WEST_IDLE = 0;
  localparam int WEST_MID  = 1;

  localparam int EAST_HELD   = 0;
  localparam int EAST_STREAM = 1;
  localparam int EAST_BUSY   = 2;

  function automatic logic switch_plan_of(input int number);
    return (number % 2) == 0;
  endfunction

  function automatic int west_point_of(input int number);
    return number < 2 ? WEST_IDLE : WEST_MID;
  endfunction

  function automatic int east_point_of(input int number);
    return number < 4 ? EAST_HELD : number < 6 ? EAST_STREAM : EAST_BUSY;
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
  int errors;
  int reported;
  int resume_limit;
  real min_phase;

  int cells;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) $display("ERROR: %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  task automatic ais_cycles(input int count);
    repeat (count) @(posedge clk_ais);
  endtask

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

  // ---------------------------------------------------------------- clock probe
  wire clk_probe = `CLOCK_PROBE;

  // Phases are also kept for each switch, from the CTRL write to the
  // STATUS read that ends it, and apart for the time outside switches.
  localparam int WINDOW_RUN = 0;
  localparam int WINDOWS    = SWITCHES + 1;

  realtime ais_rise;
  realtime vde_rise;
  realtime last_edge;
  realtime shortest_high;
  realtime shortest_low;
  realtime window_high [WINDOWS];
  realtime window_low  [WINDOWS];
  realtime window_stop [WINDOWS];
  realtime stop_before [WINDOWS];
  realtime stop_after  [WINDOWS];
  realtime last_high;
  bit      after_stop;
  int      window;
  bit      phase_watch;
  bit      edge_seen;

  initial begin
    ais_rise      = -1.0;
    vde_rise      = -1.0;
    shortest_high = 1.0e9;
    shortest_low  = 1.0e9;
    window_high   = '{default: 1.0e9};
    window_low    = '{default: 1.0e9};
    window_stop   = '{default: 0.0};
    stop_before   = '{default: 0.0};
    stop_after    = '{default: 0.0};
    last_high     = 0.0;
    after_stop    = 1'b0;
    window        = WINDOW_RUN;
    phase_watch   = 1'b0;
    edge_seen     = 1'b0;
  end

  always @(posedge clk_ais) ais_rise = $realtime;
  always @(posedge clk_vde) vde_rise = $realtime;

  // Every phase is timed from one probe edge to the next; the stretched
  // low phase of a switch is timed like any other.
  always @(clk_probe) if (phase_watch) begin
    if (clk_probe !== 1'b0 && clk_probe !== 1'b1) fail("core clock unknown at the multiplexer output");
    else begin
      if (edge_seen) begin
        realtime width;
        width = $realtime - last_edge;
        if (clk_probe === 1'b0 && width < shortest_high) shortest_high = width;
        if (clk_probe === 1'b1 && width < shortest_low) shortest_low = width;
        if (clk_probe === 1'b0 && width < window_high[window]) window_high[window] = width;
        if (clk_probe === 1'b1 && width < window_low[window]) window_low[window] = width;

        // the longest low phase of a window and the high phases around it
        if (clk_probe === 1'b0) begin
          if (after_stop) stop_after[window] = width;
          after_stop = 1'b0;
          last_high  = width;
        end else if (width > window_stop[window]) begin
          window_stop[window] = width;
          stop_before[window] = last_high;
          after_stop          = 1'b1;
        end
        if (width < min_phase * 1.0ns - 0.0005ns)
          fail($sformatf("%s phase of %0.3f ns at the core clock, limit %0.3f ns", clk_probe ? "low" : "high",
                         width, min_phase));
      end
      edge_seen = 1'b1;
      last_edge = $realtime;
    end
  end

  // ---------------------------------------------------------------- leg enables at the status synchronizers
  // Each leg enable leaves a flop on its raw leg clock and is taken by the
  // control unit's synchronizer at the leaves of the core tree, with no hold
  // check. That holds because an enable rises only while the core clock is
  // stopped and falls only on the last edge of its own leg, and because no
  // other core edge comes within one clk_ais period of the change, which
  // covers the insertion delay before it and the bounded wire after it.
  wire ais_on = `AIS_ON_PROBE;
  wire vde_on = `VDE_ON_PROBE;

  realtime core_rise;
  realtime core_rise_before;
  realtime enable_time [2];
  bit      enable_rose [2];
  real     enable_quiet;
  int      enable_changes [2];

  initial begin
    core_rise        = -1.0e9;
    core_rise_before = -1.0e9;
    enable_time      = '{-1.0e9, -1.0e9};
    enable_rose      = '{1'b0, 1'b0};
    enable_changes   = '{0, 0};
  end

  // Either the enable or the probe can move first within the time step of
  // a leg edge, so each side looks for the other at the same time.
  task automatic enable_changed(input int leg, input logic value);
    string name;
    realtime earlier;
    name = leg ? "vde_on" : "ais_on";
    if (value !== 1'b0 && value !== 1'b1) begin
      fail($sformatf("%s unknown", name));
      return;
    end
    enable_time[leg] = $realtime;
    enable_rose[leg] = value;
    enable_changes[leg]++;
    earlier = (core_rise == $realtime) ? core_rise_before : core_rise;
    enable_rises_while_stopped: assert (!(value && core_rise == $realtime))
      else fail($sformatf("%s rose on a core clock edge, seen at the enable", name));
    enable_quiet_before: assert ($realtime - earlier >= enable_quiet * 1.0ns - 0.0005ns)
      else fail($sformatf("%s changed %0.3f ns after a core clock edge, limit %0.3f ns", name,
                          $realtime - earlier, enable_quiet));
  endtask

  always @(ais_on) if (rst_n === 1'b1) enable_changed(0, ais_on);
  always @(vde_on) if (rst_n === 1'b1) enable_changed(1, vde_on);

  always @(posedge clk_probe) if (rst_n === 1'b1) begin
    for (int leg = 0; leg < 2; leg++) begin
      string name;
      name = leg ? "vde_on" : "ais_on";
      if (enable_time[leg] == $realtime) begin
        enable_rises_while_stopped_edge: assert (!enable_rose[leg])
          else fail($sformatf("%s rose on a core clock edge, seen at the edge", name));
      end else begin
        enable_quiet_after: assert ($realtime - enable_time[leg] >= enable_quiet * 1.0ns - 0.0005ns)
          else fail($sformatf("core clock edge %0.3f ns after %s changed, limit %0.3f ns",
                              $realtime - enable_time[leg], name, enable_quiet));
      end
    end
    core_rise_before = core_rise;
    core_rise        = $realtime;
  end

  // ---------------------------------------------------------------- transfers seen by the core
  // Port values are taken before the edge, as the core's registers take them.
  clocking core_edge @(posedge clk_probe);
    input #1step chn_valid, chn_first, chn_chan, chn_ready, dmd_valid, dmd_ready, dmd_data;
  endclocking

  int      core_beats;
  int      core_words;
  bit      counting;
  int      target_source;
  int      new_edges;
  bit      resume_open;
  int      snapshot_beats;
  int      epoch_snapshots [2];

  // link states are {chn_valid, chn_ready, dmd_valid, dmd_ready}
  logic [3:0]  links_before;

  // the switch in progress and what each switch gave
  int          current;
  bit          close_watch;
  bit          closed;
  bit          east_watch;
  bit          word_held;
  logic [63:0] held_word;
  int          request_beats      [SWITCHES];
  logic [3:0]  request_links      [SWITCHES];
  int          close_beats        [SWITCHES];
  logic [3:0]  last_open_links    [SWITCHES];
  logic [3:0]  close_links        [SWITCHES];
  int          words_after_close  [SWITCHES];
  int          complete_snapshots [SWITCHES][2];
  int          plan_word_cycles   [SWITCHES];
  int          reopen_cycles      [SWITCHES];
  int          resume_cycles      [SWITCHES];

  initial begin
    core_beats         = 0;
    core_words         = 0;
    counting           = 1'b0;
    target_source      = SOURCE_NONE;
    new_edges          = 0;
    resume_open        = 1'b0;
    snapshot_beats     = 0;
    epoch_snapshots    = '{0, 0};
    links_before       = '0;
    current            = -1;
    close_watch        = 1'b0;
    closed             = 1'b0;
    east_watch         = 1'b0;
    word_held          = 1'b0;
    close_beats        = '{default: -1};
    words_after_close  = '{default: 0};
    complete_snapshots = '{default: '{0, 0}};
    plan_word_cycles   = '{default: -1};
    reopen_cycles      = '{default: -1};
    resume_cycles      = '{default: -1};
  end

  // The probe rises in the same time step as the leg that drives it.
  always @(core_edge) if (counting) begin
    int source;
    int edge_number;
    logic [3:0] links;
    if (ais_rise == $realtime) source = SOURCE_AIS;
    else if (vde_rise == $realtime) source = SOURCE_VDE;
    else begin
      source = SOURCE_NONE;
      fail("core clock edge that neither leg made");
    end
    edge_number = (resume_open && source == target_source) ? new_edges : -1;
    links = {core_edge.chn_valid, core_edge.chn_ready, core_edge.dmd_valid, core_edge.dmd_ready};

    if ($isunknown(links)) fail("link handshake unknown at a core clock edge");
    if (core_edge.chn_valid === 1'b1 && core_edge.chn_ready === 1'b1) begin
      core_beats++;
      snapshot_beats = core_edge.chn_first ? 1 : snapshot_beats + 1;
      if (snapshot_beats == ELEMENTS) epoch_snapshots[core_edge.chn_chan]++;
    end
    if (core_edge.dmd_valid === 1'b1 && core_edge.dmd_ready === 1'b1) core_words++;

    // links close: the first edge after the CTRL write with chn_ready low
    if (close_watch && core_edge.chn_ready === 1'b0) begin
      close_watch                 = 1'b0;
      closed                      = 1'b1;
      east_watch                  = 1'b1;
      close_beats[current]        = snapshot_beats;
      last_open_links[current]    = links_before;
      close_links[current]        = links;
      complete_snapshots[current] = epoch_snapshots;
      epoch_snapshots             = '{0, 0};
      word_held                   = core_edge.dmd_valid;
      held_word                   = core_edge.dmd_data;
    end

    // Once the links are closed, only the word offered at the close may be
    // taken, and then nothing is offered up to the plan-change word.
    if (east_watch && core_edge.dmd_valid === 1'b1) begin
      if (core_edge.dmd_data[63:62] === 2'b10) begin
        if (word_held) fail($sformatf("switch %0d: plan-change word offered before the held word was taken", current));
        plan_word_cycles[current] = edge_number;
        east_watch                = 1'b0;
      end else if (!word_held || core_edge.dmd_data !== held_word) begin
        fail($sformatf("switch %0d: word %016h offered after the links closed", current, core_edge.dmd_data));
      end else if (core_edge.dmd_ready === 1'b1) begin
        words_after_close[current]++;
        word_held = 1'b0;
      end
    end

    // no beat between the close and the reopen on the new clock
    if (closed && core_edge.chn_ready === 1'b1) begin
      if (edge_number < 0) fail($sformatf("switch %0d: chn_ready rose before the new clock", current));
      else reopen_cycles[current] = edge_number;
      closed = 1'b0;
    end

    if (edge_number >= 0) begin
      if (core_edge.dmd_valid === 1'b1 && core_edge.dmd_ready === 1'b1 && core_edge.dmd_data[63:62] === 2'b00) begin
        resume_cycles[current] = edge_number;
        resume_open            = 1'b0;
      end
      new_edges++;
    end
    links_before = links;
  end

  // ---------------------------------------------------------------- snapshot feed
  // Whole snapshots of noise at the nominal spacing of the plan the
  // channelizer runs on, channels alternating in AIS.
  bit feeding;
  bit next_chan;

  initial begin
    feeding   = 1'b0;
    next_chan = 1'b0;
  end

  task automatic push_snapshot();
    int spacing;
    logic chan;
    spacing = u_west.on_vde ? 640 : 750;
    chan    = u_west.on_vde ? 1'b0 : next_chan;
    for (int e = 0; e < ELEMENTS; e++) begin
      logic [15:0] i;
      logic [15:0] q;
      i = 16'($urandom_range(4095)) - 16'd2048;
      q = 16'($urandom_range(4095)) - 16'd2048;
      u_west.push({16'(e == 0 ? spacing - ELEMENTS : 0), 14'h0, e == 0, chan, i, q});
    end
    if (!u_west.on_vde) next_chan = ~next_chan;
  endtask

  initial forever begin
    @(posedge clk_ais);
    if (feeding && !u_west.changing && u_west.beats.size() < 2 * ELEMENTS) push_snapshot();
  end

  // ---------------------------------------------------------------- plan switch
  int epoch_first [SWITCHES + 1];

  task automatic wait_core_beats(input int beats);
    do begin
      @(core_edge);
      #1ns;
    end while (snapshot_beats != beats);
  endtask

  task automatic switch_plan(input int number);
    logic plan;
    int west_point;
    int east_point;
    int snapshots;
    int waited;
    string name;
    logic [31:0] status;
    plan       = switch_plan_of(number);
    west_point = west_point_of(number);
    east_point = east_point_of(number);
    name       = plan ? "to_vde" : "to_ais";

    snapshots = u_west.accepted_first;
    while (!(u_west.accepted_first >= snapshots + 5)) @(posedge clk_ais);
    u_east.stall = 1'b1;
    waited = 0;
    if (west_point == WEST_IDLE) begin
      // after the last beat, with a word held on the stalled east link
      ais_cycles(12);
      while (dmd_valid !== 1'b1 && waited < 2000) begin
        @(posedge clk_ais);
        waited++;
      end
    end else begin
      // after beat MID_BEAT of the next snapshot, the egress queue filled
      // behind the stalled east link for a whole snapshot
      snapshots = u_west.accepted_first;
      while (!(u_west.accepted_first > snapshots)) @(posedge clk_ais);
      wait_core_beats(MID_BEAT);
      #1ns;
      if (chn_valid !== 1'b1) fail($sformatf("switch %0d: no beat offered after beat %0d", number, MID_BEAT));
    end
    if (dmd_valid !== 1'b1) fail($sformatf("switch %0d: no word offered to stall", number));

    current       = number;
    target_source = plan ? SOURCE_VDE : SOURCE_AIS;
    new_edges     = 0;
    resume_open   = 1'b1;
    window        = number + 1;
    request_beats[number] = snapshot_beats;
    request_links[number] = {chn_valid, chn_ready, dmd_valid, dmd_ready};
    if (east_point == EAST_BUSY) u_east.busy_percent = 50;
    if (east_point != EAST_HELD) u_east.stall = 1'b0;
    close_watch = 1'b1;
    apb_write(CTRL, {30'h0, 1'b1, plan});
    ais_cycles(400);
    if (east_point == EAST_HELD && dmd_valid !== 1'b1)
      fail($sformatf("switch %0d: no word held on the stalled east link", number));
    u_east.stall        = 1'b0;
    u_east.busy_percent = 0;

    // partners change their clocks, then the beams resume
    waited = 0;
    while ((chn_plan_ack !== plan || dmd_plan_ack !== plan || u_west.changing || u_east.changing)
           && waited < 20000) begin
      @(posedge clk_ais);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("switch %0d: partners never acknowledged", number));
    epoch_first[number + 1] = u_west.accepted_first;

    waited = 0;
    while (resume_open && waited < 3 * resume_limit) begin
      @(posedge clk_ais);
      waited++;
    end
    apb_read(STATUS, status);
    if (status[0] !== plan || status[1] !== 1'b0 || status[2] !== 1'b1)
      fail($sformatf("switch %0d: STATUS 0x%08h after the switch", number, status));
    window = WINDOW_RUN;

    // the point must be the one asked for
    if (close_beats[number] < 0) fail($sformatf("switch %0d: the links never closed", number));
    else if (west_point == WEST_MID && (close_beats[number] >= ELEMENTS || close_links[number][3] !== 1'b1))
      fail($sformatf("switch %0d: links closed after beat %0d, chn_valid %b, not inside a snapshot", number,
                     close_beats[number], close_links[number][3]));
    else if (west_point == WEST_IDLE && close_beats[number] != ELEMENTS)
      fail($sformatf("switch %0d: links closed after beat %0d, not after the last", number, close_beats[number]));
    case (east_point)
      EAST_HELD:
        if (close_links[number][1:0] !== 2'b10)
          fail($sformatf("switch %0d: east valid %b ready %b at the close, not a held word", number,
                         close_links[number][1], close_links[number][0]));
      EAST_STREAM:
        if (last_open_links[number][1:0] !== 2'b11)
          fail($sformatf("switch %0d: east valid %b ready %b in the last open cycle, not streaming", number,
                         last_open_links[number][1], last_open_links[number][0]));
      default:
        if (last_open_links[number][1] !== 1'b1)
          fail($sformatf("switch %0d: no word offered in the last open cycle", number));
    endcase

    // outcome from the plan change rules
    if (words_after_close[number] != int'(close_links[number][1]))
      fail($sformatf("switch %0d: %0d words taken after the links closed, %0d offered at the close", number,
                     words_after_close[number], close_links[number][1]));
    if (plan_word_cycles[number] < 0 || plan_word_cycles[number] > PLAN_WORD_EDGE)
      fail($sformatf("switch %0d: plan-change word offered on edge %0d of the new clock, limit %0d", number,
                     plan_word_cycles[number], PLAN_WORD_EDGE));
    if (reopen_cycles[number] != REOPEN_EDGE)
      fail($sformatf("switch %0d: first beat could be taken on edge %0d of the new clock, expected %0d", number,
                     reopen_cycles[number], REOPEN_EDGE));
    if (resume_cycles[number] < 0) fail($sformatf("switch %0d: no beam within %0d cycles", number, 3 * resume_limit));
    else if (resume_cycles[number] > resume_limit)
      fail($sformatf("switch %0d: beams resumed %0d cycles after the first new edge, limit %0d", number,
                     resume_cycles[number], resume_limit));

    $display("FIGURE switch %0d %s west %s east %s: request after beat %0d links %b, close after beat %0d links %b, last open %b",
             number, name, west_point == WEST_IDLE ? "idle" : "mid", east_point == EAST_HELD ? "held" :
             east_point == EAST_STREAM ? "stream" : "busy", request_beats[number], request_links[number],
             close_beats[number], close_links[number], last_open_links[number]);
    $display("FIGURE switch %0d %s phases high %0.3f low %0.3f, stop %0.3f between highs of %0.3f and %0.3f",
             number, name, window_high[number + 1], window_low[number + 1], window_stop[number + 1],
             stop_before[number + 1], stop_after[number + 1]);
    $display("FIGURE switch %0d %s words after close %0d, plan word %0d, reopen %0d, resume %0d, complete snapshots %0d %0d",
             number, name, words_after_close[number], plan_word_cycles[number], reopen_cycles[number],
             resume_cycles[number], complete_snapshots[number][0], complete_snapshots[number][1]);
  endtask

  // ---------------------------------------------------------------- word checks
  // Plan words split the east stream into epochs. Samples of one channel
  // never go back in time stamp within an epoch, no word is taken twice in a
  // row, and every snapshot of the last epoch gives every beam. A sample of
  // an earlier epoch comes from a snapshot complete when the links closed,
  // so its stamp is below the count of those; the snapshot cut by the close
  // gives none.
  task automatic check_words();
    int epoch;
    int plan_words;
    int last_samples;
    int last_stamp [2];
    logic [63:0] previous;
    epoch        = 0;
    plan_words   = 0;
    last_samples = 0;
    previous     = 'x;
    last_stamp   = '{-1, -1};
    foreach (u_east.words[k]) begin
      logic [63:0] word;
      word = u_east.words[k];
      if ($isunknown(word)) fail($sformatf("east word %0d has unknown bits: %016h", k, word));
      else if (word === previous) fail($sformatf("east word %0d taken twice: %016h", k, word));
      else case (word[63:62])
        2'b10: begin
          if (word !== {2'b10, switch_plan_of(plan_words), 61'h0})
            fail($sformatf("plan-change descriptor %0d reads %016h", plan_words, word));
          if (epoch < SWITCHES)
            $display("FIGURE epoch %0d last stamps %0d %0d of complete snapshots %0d %0d", epoch, last_stamp[0],
                     last_stamp[1], complete_snapshots[epoch][0], complete_snapshots[epoch][1]);
          plan_words++;
          epoch++;
          last_stamp = '{-1, -1};
        end
        2'b00: begin
          if (int'(word[51:32]) < last_stamp[word[61]])
            fail($sformatf("east word %0d: stamp %0d of channel %0d after %0d", k, word[51:32], word[61],
                           last_stamp[word[61]]));
          if (epoch < SWITCHES && int'(word[51:32]) >= complete_snapshots[epoch][word[61]])
            fail($sformatf("east word %0d: stamp %0d of channel %0d, but %0d snapshots were complete at close %0d",
                           k, word[51:32], word[61], complete_snapshots[epoch][word[61]], epoch));
          last_stamp[word[61]] = int'(word[51:32]);
          if (epoch == SWITCHES) last_samples++;
        end
        2'b01: fail($sformatf("descriptor %016h with no weights loaded", word));
        default: fail($sformatf("east word of kind 11: %016h", word));
      endcase
      previous = word;
    end
    if (plan_words != SWITCHES) fail($sformatf("%0d plan-change descriptors, expected %0d", plan_words, SWITCHES));
    for (int number = 0; number < SWITCHES; number++)
      $display("FIGURE epoch %0d snapshots %0d", number, epoch_first[number + 1] - epoch_first[number]);
    $display("FIGURE epoch %0d snapshots %0d", SWITCHES, u_west.accepted_first - epoch_first[SWITCHES]);
    $display("FIGURE last_epoch_samples %0d", last_samples);
    if (last_samples != cells * (u_west.accepted_first - epoch_first[SWITCHES]))
      fail($sformatf("%0d samples after the last switch, expected %0d", last_samples,
                     cells * (u_west.accepted_first - epoch_first[SWITCHES])));
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    real limit_ms;
    limit_ms = 5.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1ms);
    fail($sformatf("watchdog: run still going after %0.1f ms", limit_ms));
    finish_bench();
  end

  initial begin
    logic [31:0] data;
    int waited;
    errors       = 0;
    reported     = 0;
    resume_limit = 4000;
    void'($value$plusargs("resume_limit=%d", resume_limit));
    min_phase = 4.34;
    void'($value$plusargs("min_phase_ns=%f", min_phase));
    // partners are set after their own start values
    #(RESET_MIN);
    enable_quiet = period_ns;
    void'($value$plusargs("enable_quiet_ns=%f", enable_quiet));
    u_west.switch_delay = 37;
    u_west.ack_delay    = 11;
    u_east.switch_delay = 5;
    u_east.ack_delay    = 60;

    // faulty partners: acknowledge at once, change clocks after the links reopen
    if ($test$plusargs("ack_first")) begin
      u_west.ack_first    = 1'b1;
      u_east.ack_first    = 1'b1;
      u_west.switch_delay = 1500;
      u_east.switch_delay = 1500;
      $display("INFO: partners acknowledge 1500 cycles before they change their clocks");
    end

`ifndef NETLIST
    // Faulty leg gates. A plain AND with no latch passes the edge on which
    // its enable rises, after the enable. A VDE gate stuck open passes every
    // edge, ahead of the enable that rises on it.
    if ($test$plusargs("gate_without_latch")) begin
      force dut.u_clkrst.u_plan_mux.gated_a = clk_ais & dut.u_clkrst.u_plan_mux.a_on;
      force dut.u_clkrst.u_plan_mux.gated_b = clk_vde & dut.u_clkrst.u_plan_mux.b_on;
      $display("INFO: leg gates without their latch");
    end
    if ($test$plusargs("vde_gate_open")) begin
      force dut.u_clkrst.u_plan_mux.gated_b = clk_vde;
      $display("INFO: VDE leg gate stuck open");
    end
`endif

    rst_n   = 1'b1;
    presetn = 1'b1;
    ais_cycles(4);
    phase_watch   = 1'b1;
    counting      = 1'b1;
    u_west.enable = 1'b1;
    u_east.enable = 1'b1;

    waited = 0;
    do begin
      ais_cycles(100);
      apb_read(STATUS, data);
      waited += 100;
    end while (data[2] !== 1'b1 && waited < 3000);
    if (data[2] !== 1'b1) fail("links never opened after reset");

    // beams per snapshot from the lane count in ID
    apb_read(ID, data);
    cells = 16 * int'(data[7:0]);
    if (data[31:8] !== 24'h1BF001 || cells < 48 || cells > 144) fail($sformatf("ID reads 0x%08h", data));

    apb_write(CTRL, 32'h2);
    ais_cycles(300);
    epoch_first[0] = u_west.accepted_first;
    feeding = 1'b1;

    for (int number = 0; number < SWITCHES; number++) switch_plan(number);

    while (!(u_west.accepted_first >= epoch_first[SWITCHES] + 6)) @(posedge clk_ais);
    feeding = 1'b0;
    waited  = 0;
    while ((u_west.beats.size() > 0 || chn_valid) && waited < 20000) begin
      @(posedge clk_ais);
      waited++;
    end
    ais_cycles(3000);

    apb_read(IRQ_STATUS, data);
    if (data[2] !== 1'b1) fail("IRQ_STATUS[2] not set after the switches");
    if (data[3] !== 1'b0) fail("IRQ_STATUS[3] set: a framing error");

    // a snapshot cut by a plan change is dropped, not counted as a framing error
    apb_read(FRAME_ERRORS, data);
    $display("FIGURE frame_errors %0d", data);
    if (data !== 32'h0) fail($sformatf("FRAME_ERRORS reads %0d after the switches", data));
    finish_bench();
  end

  task automatic finish_bench();
    counting    = 1'b0;
    phase_watch = 1'b0;
    check_words();
    $display("FIGURE west_beats_partner %0d", u_west.accepted);
    $display("FIGURE west_beats_core %0d", core_beats);
    $display("FIGURE east_words_partner %0d", u_east.taken);
    $display("FIGURE east_words_core %0d", core_words);
    $display("FIGURE shortest_high_ns %0.3f", shortest_high);
    $display("FIGURE shortest_low_ns %0.3f", shortest_low);
    $display("FIGURE phases_running_ns shortest high %0.3f low %0.3f, longest low %0.3f",
             window_high[WINDOW_RUN], window_low[WINDOW_RUN], window_stop[WINDOW_RUN]);
    $display("FIGURE leg_enable_changes ais_on %0d vde_on %0d", enable_changes[0], enable_changes[1]);
    // AIS on after reset, then each leg off and on once per switch pair
    if (enable_changes[0] < SWITCHES + 1 || enable_changes[1] < SWITCHES)
      fail($sformatf("leg enables changed %0d and %0d times, the probes see too few",
                     enable_changes[0], enable_changes[1]));
    if (u_west.accepted != core_beats)
      fail($sformatf("west link: partner sent %0d beats, core took %0d", u_west.accepted, core_beats));
    if (u_east.taken != core_words)
      fail($sformatf("east link: partner took %0d words, core gave %0d", u_east.taken, core_words));
    errors += u_east.errors + u_apb.errors;
    if (errors == 0) $display("MODE SWITCH PASS");
    else begin
      $display("MODE SWITCH FAIL: %0d errors", errors);
      $fatal(1, "mode switch test failed");
    end
    $finish;
  endtask

endmodule
