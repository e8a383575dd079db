// ============================================================================
// mode_switch_tb.sv : mid-stream plan switches, clock phases and beams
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

// The leg enables and the memory instances keep their RTL names in the
// flattened netlist.
`ifdef NETLIST
`define AIS_ON_PROBE dut.\u_clkrst.u_plan_mux.a_on
`define VDE_ON_PROBE dut.\u_clkrst.u_plan_mux.b_on
`define WEIGHTS_0 dut.\u_sequencer.g_lane[0].u_lane.u_weights.u_macro
`define WEIGHTS_1 dut.\u_sequencer.g_lane[1].u_lane.u_weights.u_macro
`define WEIGHTS_2 dut.\u_sequencer.g_lane[2].u_lane.u_weights.u_macro
`define BURST_STATES dut.\u_burst.u_state.u_macro
`else
`define AIS_ON_PROBE dut.u_clkrst.u_plan_mux.a_on
`define VDE_ON_PROBE dut.u_clkrst.u_plan_mux.b_on
`define WEIGHTS_0 dut.u_sequencer.g_lane[0].u_lane.u_weights.u_macro
`define WEIGHTS_1 dut.u_sequencer.g_lane[1].u_lane.u_weights.u_macro
`define WEIGHTS_2 dut.u_sequencer.g_lane[2].u_lane.u_weights.u_macro
`define BURST_STATES dut.u_burst.u_state.u_macro
`endif

module mode_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_VDE  = 9.765ns;
  localparam realtime PERIOD_PCLK = 20.0ns;
  localparam realtime RESET_MIN   = 100.0ns;
  localparam int      ELEMENTS    = 32;

  // The weight memories are probed by name, three lanes of them.
  localparam int      PROBED_LANES = 3;

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] GRID_ORIGIN  = 12'h028;
  localparam logic [11:0] BURST_FLOOR  = 12'h048;
  localparam logic [11:0] NOISE_INIT   = 12'h04C;
  localparam logic [11:0] WEIGHT_ADDR  = 12'h060;
  localparam logic [11:0] WEIGHT_DATA  = 12'h064;
  localparam logic [11:0] CLUSTERS     = 12'h090;
  localparam logic [11:0] UPDATES      = 12'h0A8;
  localparam logic [11:0] FRAME_ERRORS = 12'h0AC;

  localparam logic [31:0] CTRL_RAW    = 32'h2;
  localparam logic [31:0] CTRL_ENGINE = 32'h4;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_AIS  = 1;
  localparam int SOURCE_VDE  = 2;

  // Edges of the new clock are numbered from 0. The links reopen for the
  // first beat on edge 644, and the plan-change word is offered by edge 700.
  localparam int REOPEN_EDGE    = 644;
  localparam int PLAN_WORD_EDGE = 700;

  // ---------------------------------------------------------------- model data
  // Directory words of the generated file, then the lists it points to.
  localparam int DATA_WORDS  = 1 << 15;
  localparam int D_LANES     = 0;
  localparam int D_CELLS     = 1;
  localparam int D_POOL      = 2;
  localparam int D_BANK      = 3;
  localparam int D_REG_BASE  = 4;
  localparam int D_REG_COUNT = 5;
  localparam int D_POOL_BASE = 6;
  localparam int D_WEIGHTS   = 7;
  localparam int D_BEAMS     = 8;
  localparam int D_CLUSTERS  = 9;
  localparam int D_TOTAL     = 10;
  localparam int D_REWRITTEN = 11;
  localparam int D_SETS      = 12;
  localparam int D_CUT_GRID  = 13;
  localparam int D_GRID      = 14;

  localparam int SET_LOADED    = 0;
  localparam int SET_REWRITTEN = 1;
  localparam int SET_ENGINE    = 2;
  localparam int SET_CUT       = 3;
  localparam int SETS          = 4;

  logic [31:0] data_mem [0:DATA_WORDS-1];
  int          cells;
  int          pool_size;
  int          bank_size;

  function automatic logic [31:0] pool_word(input int snapshot, input int element);
    return data_mem[data_mem[D_POOL_BASE] + snapshot * ELEMENTS + element];
  endfunction

  function automatic logic [31:0] weight_word(input int set, input int beam_cell, input int element);
    return data_mem[data_mem[D_WEIGHTS] + (set * cells + beam_cell) * ELEMENTS + element];
  endfunction

  // Every epoch starts with the engine's bank snapshots, so an update on
  // the first bank of any epoch gives the weights of the engine set. The
  // rest of the pool is taken from an offset that moves with the epoch.
  function automatic int pool_of(input int epoch, input int index);
    if (index < bank_size) return index;
    return bank_size + (index - bank_size + 5 * epoch) % (pool_size - bank_size);
  endfunction

  // ---------------------------------------------------------------- switch points
  // Fourteen switches alternate between VDE and AIS. The seed orders twelve
  // units: six plain switches that take every pair of west and east points
  // once, one with WEIGHT_DATA writes in flight, one during an engine
  // update, two pairs in which the switch back is requested while the first
  // switch settles, before or after its new clock starts, one that stops
  // the clock inside an engine cell write, and one with a burst descriptor
  // held on the east link.
  localparam int SWITCHES = 14;
  localparam int UNITS    = 12;

  localparam int KIND_PLAIN      = 0;
  localparam int KIND_WEIGHT     = 1;
  localparam int KIND_ENGINE     = 2;
  localparam int KIND_FIRST      = 3;
  localparam int KIND_RETURN     = 4;
  localparam int KIND_CUT        = 5;
  localparam int KIND_DESCRIPTOR = 6;

  localparam int WEST_IDLE = 0;
  localparam int WEST_MID  = 1;

  localparam int EAST_HELD   = 0;
  localparam int EAST_STREAM = 1;
  localparam int EAST_BUSY   = 2;

  localparam int ENGINE_SEARCH  = 0;
  localparam int ENGINE_WRITING = 1;
  localparam int ENGINE_DONE    = 2;

  localparam int RETURN_BEFORE_CLOCK = 0;
  localparam int RETURN_AFTER_CLOCK  = 1;

  int seed;
  int unsigned draw_state;
  int kinds          [SWITCHES];
  int west_points    [SWITCHES];
  int east_points    [SWITCHES];
  int mid_beats      [SWITCHES];
  int return_modes   [SWITCHES];
  int return_offsets [SWITCHES];
  int engine_state;
  int engine_delay;
  int rewritten_cell;
  int cut_cells;
  int cut_offset;

  // The engine update's timing on this bank, in core cycles from the busy
  // flag, as the RTL gives it: the first cell is written after the search,
  // the last one shortly before the end.
  localparam int ENGINE_FIRST_WRITE = 34500;
  localparam int ENGINE_LAST_WRITE  = 51200;
  localparam int ENGINE_END         = 51300;

  function automatic logic switch_plan_of(input int number);
    return (number % 2) == 0;
  endfunction

  function automatic int draw(input int low, input int high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + int'(draw_state % (high - low + 1));
  endfunction

  function automatic string kind_name(input int number);
    case (kinds[number])
      KIND_PLAIN:  return "plain";
      KIND_WEIGHT: return "weight";
      KIND_ENGINE: return "engine";
      KIND_FIRST:  return "first";
      KIND_CUT:    return "cut";
      KIND_DESCRIPTOR: return "descriptor";
      default:     return "return";
    endcase
  endfunction

  function automatic string west_name(input int number);
    if (kinds[number] == KIND_RETURN) return "reopen";
    if (kinds[number] == KIND_DESCRIPTOR) return "any";
    if (kinds[number] == KIND_CUT) return "paused";
    return west_points[number] == WEST_IDLE ? "idle" : $sformatf("mid%0d", mid_beats[number]);
  endfunction

  function automatic string east_name(input int number);
    if (kinds[number] == KIND_RETURN) return "any";
    if (kinds[number] == KIND_DESCRIPTOR) return "descriptor";
    if (kinds[number] == KIND_CUT) return "drained";
    return east_points[number] == EAST_HELD ? "held" : east_points[number] == EAST_STREAM ? "stream" : "busy";
  endfunction

  task automatic draw_points();
    int units [UNITS];
    int combos [6];
    int number;
    int plain;
    draw_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (draw_state == 0) draw_state = 32'h1234_5678;
    repeat (8) void'(draw(0, 1));

    // units in seed order: 0 to 5 plain, 6 weight, 7 engine, 8 and 9 pairs,
    // 10 cut, 11 descriptor
    for (int k = 0; k < UNITS; k++) units[k] = k;
    for (int k = UNITS - 1; k > 0; k--) begin
      int other;
      int held;
      other        = draw(0, k);
      held         = units[k];
      units[k]     = units[other];
      units[other] = held;
    end
    // The rewrite goes before the update, so that its cell still holds
    // the loaded weights above the rewritten elements.
    for (int k = 0; k < UNITS; k++) for (int j = k + 1; j < UNITS; j++)
      if (units[k] == 7 && units[j] == 6) begin
        units[k] = 6;
        units[j] = 7;
      end
    for (int k = 0; k < 6; k++) combos[k] = k;
    for (int k = 5; k > 0; k--) begin
      int other;
      int held;
      other         = draw(0, k);
      held          = combos[k];
      combos[k]     = combos[other];
      combos[other] = held;
    end

    number = 0;
    plain  = 0;
    foreach (units[k]) begin
      return_modes[number]   = 0;
      return_offsets[number] = 0;
      mid_beats[number]      = draw(2, 16);
      if (units[k] < 6) begin
        kinds[number]       = KIND_PLAIN;
        west_points[number] = combos[plain] / 3;
        east_points[number] = combos[plain] % 3;
        plain++;
      end else if (units[k] >= 10) begin
        kinds[number]       = units[k] == 10 ? KIND_CUT : KIND_DESCRIPTOR;
        west_points[number] = WEST_IDLE;
        east_points[number] = units[k] == 10 ? EAST_STREAM : EAST_HELD;
      end else begin
        kinds[number]       = units[k] == 6 ? KIND_WEIGHT : units[k] == 7 ? KIND_ENGINE : KIND_FIRST;
        west_points[number] = draw(0, 1);
        east_points[number] = units[k] >= 8 ? draw(EAST_STREAM, EAST_BUSY) : draw(EAST_HELD, EAST_BUSY);
      end
      if (units[k] == 8 || units[k] == 9) begin
        number++;
        kinds[number]          = KIND_RETURN;
        west_points[number]    = WEST_IDLE;
        east_points[number]    = EAST_STREAM;
        mid_beats[number]      = 0;
        return_modes[number]   = units[k] == 8 ? RETURN_BEFORE_CLOCK : RETURN_AFTER_CLOCK;
        return_offsets[number] = units[k] == 8 ? draw(0, 40) : draw(0, 560);
      end
      number++;
    end

    engine_state = draw(ENGINE_SEARCH, ENGINE_DONE);
    case (engine_state)
      ENGINE_SEARCH:  engine_delay = draw(200, ENGINE_FIRST_WRITE - 2500);
      ENGINE_WRITING: engine_delay = draw(ENGINE_FIRST_WRITE, ENGINE_LAST_WRITE - 2500);
      default:        engine_delay = draw(ENGINE_END + 500, ENGINE_END + 3000);
    endcase
    rewritten_cell = draw(0, cells - 1);
    cut_cells      = draw(1, 40);
    cut_offset     = draw(0, 12);
    void'($value$plusargs("engine_delay=%d", engine_delay));
    void'($value$plusargs("cut_offset=%d", cut_offset));

    $display("FIGURE seed %0d", seed);
    for (int k = 0; k < SWITCHES; k++)
      $display("FIGURE point %0d %s %s west %s east %s%s", k, switch_plan_of(k) ? "to_vde" : "to_ais", kind_name(k),
               west_name(k), east_name(k), kinds[k] != KIND_RETURN ? "" :
               $sformatf(" requested %0d %s", return_offsets[k],
                         return_modes[k] == RETURN_BEFORE_CLOCK ? "cycles after the close" : "edges after the new clock"));
    $display("FIGURE engine %s, delay %0d cycles after busy; rewritten cell %0d",
             engine_state == ENGINE_SEARCH ? "search" : engine_state == ENGINE_WRITING ? "writing" : "done",
             engine_delay, rewritten_cell);
    $display("FIGURE cut after %0d cells of the update, %0d edges into a cell write", cut_cells, cut_offset);
  endtask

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

  // Phases are kept for each switch from its close to its reopen, when the
  // clock changes, and apart for the time outside switches.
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
  int      snapshot_beats;
  int      epoch_snapshots [2];

  // link states are {chn_valid, chn_ready, dmd_valid, dmd_ready}
  logic [3:0]  links_before;

  // Switch k is the k-th close of the links, so requests, closes and
  // reopens are matched by number even while two switches overlap.
  int          requested;
  int          closes;
  bit          links_closed;
  bit          east_watch;
  int          east_switch;
  bit          word_held;
  logic [63:0] held_word;
  realtime     request_time       [SWITCHES];
  realtime     close_time         [SWITCHES];
  realtime     reopen_time        [SWITCHES];
  int          target_source      [SWITCHES];
  bit          started            [SWITCHES];
  bit          reopened           [SWITCHES];
  bit          resumed            [SWITCHES];
  int          edge_count         [SWITCHES];
  int          request_beats      [SWITCHES];
  logic [3:0]  request_links      [SWITCHES];
  int          request_edge       [SWITCHES];
  int          close_beats        [SWITCHES];
  logic [3:0]  last_open_links    [SWITCHES];
  logic [3:0]  close_links        [SWITCHES];
  int          words_after_close  [SWITCHES];
  int          complete_snapshots [SWITCHES][2];
  int          plan_word_cycles   [SWITCHES];
  int          reopen_cycles      [SWITCHES];
  int          resume_cycles      [SWITCHES];
  int          bursts_open        [SWITCHES];
  logic [63:0] close_word         [SWITCHES];
  int          states_not_cleared [SWITCHES];
  bit          offer_pending;
  logic [63:0] offer_word;
  int          offers_across      [SWITCHES];

  initial begin
    core_beats         = 0;
    core_words         = 0;
    counting           = 1'b0;
    snapshot_beats     = 0;
    epoch_snapshots    = '{0, 0};
    links_before       = '0;
    requested          = 0;
    closes             = 0;
    links_closed       = 1'b0;
    east_watch         = 1'b0;
    east_switch        = 0;
    word_held          = 1'b0;
    target_source      = '{default: SOURCE_NONE};
    started            = '{default: 1'b0};
    reopened           = '{default: 1'b0};
    resumed            = '{default: 1'b0};
    edge_count         = '{default: 0};
    request_edge       = '{default: -1};
    close_beats        = '{default: -1};
    words_after_close  = '{default: 0};
    complete_snapshots = '{default: '{0, 0}};
    plan_word_cycles   = '{default: -1};
    reopen_cycles      = '{default: -1};
    resume_cycles      = '{default: -1};
    bursts_open        = '{default: -1};
    states_not_cleared = '{default: -1};
    offer_pending      = 1'b0;
    offers_across      = '{default: 0};
  end

  // ---------------------------------------------------------------- memory probes
  function automatic logic [31:0] weight_memory(input int beam_cell, input int element);
    logic [8:0] address;
    address = 9'((beam_cell % 16) * ELEMENTS + element);
    case (beam_cell / 16)
      0:       return `WEIGHTS_0.memory[address];
      1:       return `WEIGHTS_1.memory[address];
      default: return `WEIGHTS_2.memory[address];
    endcase
  endfunction

  function automatic logic [31:0] state_memory(input int chan, input int beam_cell);
    return `BURST_STATES.memory[9'(chan * cells + beam_cell)];
  endfunction

  function automatic int open_states();
    int count;
    count = 0;
    for (int chan = 0; chan < 2; chan++)
      for (int c = 0; c < cells; c++) if (state_memory(chan, c) [13] === 1'b1) count++;
    return count;
  endfunction

  // Every state of both channels must hold the new plan's NOISE_INIT field
  // and zero elsewhere once the links reopen.
  logic [9:0] noise_init [2];

  function automatic int states_left(input logic plan);
    int count;
    count = 0;
    for (int chan = 0; chan < 2; chan++)
      for (int c = 0; c < cells; c++) if (state_memory(chan, c) !== {22'h0, noise_init[plan]}) count++;
    return count;
  endfunction

  // Port 0 writes of the weight memories, taken at the falling edge on which
  // the memory stores the word.
  int      cells_written;
  int      last_write_cell;
  int      last_write_element;
  int      last_write_edge;
  int      cell_starts;

  initial begin
    cells_written      = 0;
    last_write_cell    = -1;
    last_write_element = -1;
    last_write_edge    = -1;
    cell_starts        = 0;
  end

  task automatic weight_written(input int lane, input logic [8:0] address);
    last_write_cell    = lane * 16 + int'(address[8:5]);
    last_write_element = int'(address[4:0]);
    last_write_edge    = (closes > 0 && started[closes - 1] && !resumed[closes - 1]) ? edge_count[closes - 1] : -1;
    if (address[4:0] == 5'd31) cells_written++;
    if (address[4:0] == 5'd0) cell_starts++;
  endtask

  always @(negedge `WEIGHTS_0.clk0) if (`WEIGHTS_0.select0 === 1'b1 && `WEIGHTS_0.write0 === 1'b1)
    weight_written(0, `WEIGHTS_0.address0);
  always @(negedge `WEIGHTS_1.clk0) if (`WEIGHTS_1.select0 === 1'b1 && `WEIGHTS_1.write0 === 1'b1)
    weight_written(1, `WEIGHTS_1.address0);
  always @(negedge `WEIGHTS_2.clk0) if (`WEIGHTS_2.select0 === 1'b1 && `WEIGHTS_2.write0 === 1'b1)
    weight_written(2, `WEIGHTS_2.address0);

  // The probe rises in the same time step as the leg that drives it.
  always @(core_edge) if (counting) begin
    int source;
    logic [3:0] links;
    if (ais_rise == $realtime) source = SOURCE_AIS;
    else if (vde_rise == $realtime) source = SOURCE_VDE;
    else begin
      source = SOURCE_NONE;
      fail("core clock edge that neither leg made");
    end
    links = {core_edge.chn_valid, core_edge.chn_ready, core_edge.dmd_valid, core_edge.dmd_ready};

    if ($isunknown(links)) fail("link handshake unknown at a core clock edge");
    if (core_edge.chn_valid === 1'b1 && core_edge.chn_ready === 1'b1) begin
      core_beats++;
      snapshot_beats = core_edge.chn_first ? 1 : snapshot_beats + 1;
      if (snapshot_beats == ELEMENTS) epoch_snapshots[core_edge.chn_chan]++;
    end
    if (core_edge.dmd_valid === 1'b1 && core_edge.dmd_ready === 1'b1) core_words++;

    // a word once offered stays, unchanged, until it is taken
    if (offer_pending && (core_edge.dmd_valid !== 1'b1 || core_edge.dmd_data !== offer_word))
      fail($sformatf("east word %016h offered and not taken, then valid %b word %016h: changed before it was taken",
                     offer_word, core_edge.dmd_valid, core_edge.dmd_data));
    if (offer_pending && closes > 0 && !reopened[closes - 1] && started[closes - 1] && edge_count[closes - 1] == 0)
      offers_across[closes - 1]++;
    offer_pending = core_edge.dmd_valid === 1'b1 && core_edge.dmd_ready !== 1'b1;
    offer_word    = core_edge.dmd_data;

    // Edges of each switch's new clock are counted from its first one,
    // through a later switch too, until the switch's beams resume.
    for (int k = 0; k < closes; k++) if (!resumed[k]) begin
      if (started[k]) edge_count[k]++;
      else if (source == target_source[k]) started[k] = 1'b1;
    end

    // links close: the first edge after a request with chn_ready low
    if (requested > closes && !links_closed && core_edge.chn_ready === 1'b0) begin
      int k;
      k                     = closes;
      closes                = k + 1;
      links_closed          = 1'b1;
      east_watch            = 1'b1;
      east_switch           = k;
      close_time[k]         = $realtime;
      close_beats[k]        = snapshot_beats;
      last_open_links[k]    = links_before;
      close_links[k]        = links;
      complete_snapshots[k] = epoch_snapshots;
      epoch_snapshots       = '{0, 0};
      word_held             = core_edge.dmd_valid;
      held_word             = core_edge.dmd_data;
      close_word[k]         = core_edge.dmd_data;
      target_source[k]      = switch_plan_of(k) ? SOURCE_VDE : SOURCE_AIS;
      window                = k + 1;
      bursts_open[k]        = open_states();
    end

    // Once the links are closed, only the word offered at the close may be
    // taken, and then nothing is offered up to the plan-change word.
    if (east_watch && core_edge.dmd_valid === 1'b1) begin
      if (word_held && core_edge.dmd_data === held_word) begin
        if (core_edge.dmd_ready === 1'b1) begin
          words_after_close[east_switch]++;
          word_held = 1'b0;
        end
      end else if (core_edge.dmd_data[63:62] === 2'b10 && core_edge.dmd_data[61] === switch_plan_of(east_switch)) begin
        if (word_held)
          fail($sformatf("switch %0d: plan-change word offered before the held word was taken", east_switch));
        plan_word_cycles[east_switch] = started[east_switch] ? edge_count[east_switch] : -1;
        east_watch                    = 1'b0;
      end else begin
        fail($sformatf("switch %0d: word %016h offered after the links closed", east_switch, core_edge.dmd_data));
      end
    end

    // no beat between the close and the reopen on the new clock
    if (links_closed && core_edge.chn_ready === 1'b1) begin
      int k;
      k = closes - 1;
      if (!started[k]) fail($sformatf("switch %0d: chn_ready rose before the new clock", k));
      else reopen_cycles[k] = edge_count[k];
      reopen_time[k] = $realtime;
      reopened[k]    = 1'b1;
      states_not_cleared[k] = states_left(switch_plan_of(k));
      links_closed   = 1'b0;
      window         = WINDOW_RUN;
      if (core_edge.chn_valid !== 1'b1) snapshot_beats = 0;
    end

    // beams resume: the first sample taken after a switch's reopen
    if (core_edge.dmd_valid === 1'b1 && core_edge.dmd_ready === 1'b1 && core_edge.dmd_data[63:62] === 2'b00)
      for (int k = 0; k < closes; k++) if (reopened[k] && !resumed[k]) begin
        resume_cycles[k] = edge_count[k];
        resumed[k]       = 1'b1;
      end
    links_before = links;
  end

  // ---------------------------------------------------------------- snapshot feed
  // Snapshots of the model's pool at the nominal spacing of the plan the
  // channelizer runs on, channels alternating in AIS from channel 0. Each
  // partner switch starts a new epoch at the first snapshot of its list.
  bit feeding;
  int feed_epoch;
  int feed_index;

  initial begin
    feeding    = 1'b0;
    feed_epoch = 0;
    feed_index = 0;
  end

  task automatic push_snapshot();
    int spacing;
    int snapshot;
    logic chan;
    spacing  = u_west.on_vde ? 640 : 750;
    chan     = u_west.on_vde ? 1'b0 : 1'(feed_index % 2);
    snapshot = pool_of(feed_epoch, feed_index);
    for (int e = 0; e < ELEMENTS; e++)
      u_west.push({16'(e == 0 ? spacing - ELEMENTS : 0), 14'h0, e == 0, chan, pool_word(snapshot, e)});
    feed_index++;
  endtask

  initial forever begin
    @(posedge clk_ais);
    if (u_west.switches != feed_epoch) begin
      feed_epoch = u_west.switches;
      feed_index = 0;
    end
    if (feeding && !u_west.changing && u_west.beats.size() < 2 * ELEMENTS) push_snapshot();
  end

  // ---------------------------------------------------------------- weights over APB
  // WEIGHT_ADDR steps the element only, so each cell starts with its own
  // address write.
  task automatic write_cell(input int beam_cell, input int set, input int count, input bit corrupt);
    apb_write(WEIGHT_ADDR, 32'(beam_cell << 5));
    for (int e = 0; e < count; e++) begin
      logic [31:0] word;
      word = weight_word(set, beam_cell, e);
      if (corrupt && e == 3) word ^= 32'h0100_0000;
      apb_write(WEIGHT_DATA, word);
    end
  endtask

  // The rewrite of one cell runs from the request through the switch.
  realtime rewrite_start;
  realtime rewrite_end;
  int      rewrite_switch;

  initial rewrite_switch = -1;

  // ---------------------------------------------------------------- engine
  int      engine_switch;
  bit      engine_busy_at_point;
  int      updates_after;
  int      clusters_after;
  realtime engine_busy_time;

  initial begin
    engine_switch        = -1;
    engine_busy_at_point = 1'b0;
    updates_after        = -1;
  end

`ifndef NETLIST
  // Engine progress, from the RTL only, to place the switch in the update.
  int      engine_cells;
  realtime engine_first_write;
  realtime engine_last_write;
  realtime engine_rise;

  initial begin
    engine_cells       = 0;
    engine_first_write = 0;
    engine_last_write  = 0;
    engine_rise        = 0;
  end

  always @(posedge dut.u_engine.engine_busy) engine_rise = $realtime;

  always @(posedge dut.clk_core) begin
    if (dut.u_engine.weight_write && !dut.u_engine.writer_command && dut.u_engine.weight_element == 5'd31) begin
      if (engine_cells == 0) engine_first_write = $realtime;
      engine_last_write = $realtime;
      engine_cells++;
    end
    if (dut.flush) begin
      $display("INFO: %0.1f ns: flush with the engine in state %0d, writer %0d, %0d cells written, busy %0d",
               $realtime, dut.u_engine.state, dut.u_engine.writer_state, engine_cells, dut.u_engine.engine_busy);
      $display("TRACE flush %0d", dut.u_engine.engine_busy);
    end
  end
`endif

  // The cut update is stopped once a drawn number of its cells are written:
  // the acknowledge of the east partner is held at the old plan after the
  // close, and let go a drawn number of core edges after the next cell write
  // starts, so that the old clock stops inside that write.
  int      cut_switch;
  int      cut_base;
  realtime cut_release_time;
  int      cut_write_cell;
  int      cut_write_element;
  int      cut_write_edge;
  int      cut_cells_before;
  int      cut_updates [2];
  logic    held_ack;

  initial begin
    cut_switch        = -1;
    cut_write_cell    = -1;
    cut_write_element = -1;
    cut_write_edge    = -1;
  end

  task automatic cut_wait(input int number, input logic plan_now);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      ais_cycles(50);
      waited += 50;
      apb_read(STATUS, status);
    end while (status[3] !== 1'b1 && waited < 20000);
    if (status[3] !== 1'b1) fail($sformatf("switch %0d: no engine update within %0d cycles", number, waited));
    cut_base = cells_written;
    apb_read(UPDATES, status);
    cut_updates[0] = int'(status[15:0]);
    apb_write(CTRL, CTRL_RAW | 32'(plan_now));
    waited = 0;
    while (cells_written - cut_base < cut_cells && waited < 400000) begin
      @(posedge clk_ais);
      waited++;
    end
    if (cells_written - cut_base < cut_cells)
      fail($sformatf("switch %0d: %0d cells written by the update, %0d drawn", number, cells_written - cut_base,
                     cut_cells));
    held_ack = ~switch_plan_of(number);
    force dmd_plan_ack = held_ack;
  endtask

  task automatic cut_release(input int number);
    int waited;
    int starts;
    waited = 0;
    while ((closes <= number || u_east.changing || u_east.switches <= number) && waited < 20000) begin
      @(posedge clk_ais);
      waited++;
    end
    starts = cell_starts;
    waited = 0;
    while (cell_starts == starts && waited < 40000) begin
      @(posedge clk_probe);
      waited++;
    end
    if (cell_starts == starts) fail($sformatf("switch %0d: no cell write started while the clock was held", number));
    cut_cells_before = cells_written - cut_base;
    repeat (cut_offset) @(posedge clk_probe);
    cut_release_time = $realtime;
    release dmd_plan_ack;
  endtask

  task automatic engine_wait(input int number, input logic plan_now);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      ais_cycles(50);
      waited += 50;
      apb_read(STATUS, status);
    end while (status[3] !== 1'b1 && waited < 20000);
    if (status[3] !== 1'b1) fail($sformatf("switch %0d: no engine update within %0d cycles", number, waited));
    engine_busy_time = $realtime;

    // no update on a later bank, so the weights stay those of this one
    apb_write(CTRL, CTRL_RAW | 32'(plan_now));
    repeat (engine_delay) @(posedge clk_probe);
    apb_read(STATUS, status);
    engine_busy_at_point = status[3];
  endtask

  // ---------------------------------------------------------------- plan switch
  int epoch_first [SWITCHES + 1];

  task automatic wait_core_beats(input int beats);
    do begin
      @(core_edge);
      #1ns;
    end while (snapshot_beats != beats);
  endtask

  function automatic logic [31:0] ctrl_of(input int number);
    logic engine;
    engine = number + 1 < SWITCHES && (kinds[number + 1] == KIND_ENGINE || kinds[number + 1] == KIND_CUT);
    return CTRL_RAW | (engine ? CTRL_ENGINE : 32'h0) | 32'(switch_plan_of(number));
  endfunction

  task automatic record_request(input int number);
    requested             = number + 1;
    request_time[number]  = $realtime;
    request_beats[number] = snapshot_beats;
    request_links[number] = {chn_valid, chn_ready, dmd_valid, dmd_ready};
  endtask

  // Reaches the switch's west and east point with the east link stalled,
  // then requests the switch. The stall ends 400 cycles after the write.
  task automatic request_at_point(input int number);
    int west_point;
    int east_point;
    int snapshots;
    int waited;
    west_point = west_points[number];
    east_point = east_points[number];

    // The weight writer takes a cell only while the sequencer is idle or
    // two passes away from it, and after a close the stalled egress queue
    // keeps the sequencer busy. So the cut switch is requested with the feed
    // paused and every beam taken, and the feed resumes after the close.
    if (kinds[number] == KIND_CUT) begin
      feeding = 1'b0;
      while (u_west.beats.size() > 0 || chn_valid === 1'b1) @(posedge clk_ais);
      ais_cycles(1000);
      record_request(number);
      apb_write(CTRL, ctrl_of(number));
      fork
        begin
          while (closes <= number) @(posedge clk_ais);
          feeding = 1'b1;
        end
      join_none
      return;
    end

    // the egress queue fills behind the stalled east link for a whole
    // snapshot, from its first beat
    snapshots = u_west.accepted_first;
    while (!(u_west.accepted_first > snapshots)) @(posedge clk_ais);
    u_east.stall = 1'b1;
    snapshots    = u_west.accepted_first;
    while (!(u_west.accepted_first > snapshots)) @(posedge clk_ais);
    waited = 0;
    if (kinds[number] == KIND_DESCRIPTOR) begin
      // words are taken one at a time until a descriptor is offered
      force u_east.dmd_ready = 1'b0;
      @(posedge clk_probe);
      #2ns;
      while (!(dmd_valid === 1'b1 && dmd_data[63:62] === 2'b01) && waited < 8000) begin
        if (dmd_valid === 1'b1) force u_east.dmd_ready = 1'b1;
        @(posedge clk_probe);
        #2ns;
        force u_east.dmd_ready = 1'b0;
        waited++;
      end
      if (dmd_data[63:62] !== 2'b01) fail($sformatf("switch %0d: no descriptor offered within %0d cycles", number, waited));
    end else if (west_point == WEST_IDLE) begin
      // after its last beat, with a word held
      wait_core_beats(ELEMENTS);
      ais_cycles(12);
      while (dmd_valid !== 1'b1 && waited < 2000) begin
        @(posedge clk_ais);
        waited++;
      end
    end else begin
      // after a drawn beat, with the next one offered
      wait_core_beats(mid_beats[number]);
      #1ns;
      if (chn_valid !== 1'b1)
        fail($sformatf("switch %0d: no beat offered after beat %0d", number, mid_beats[number]));
    end
    if (dmd_valid !== 1'b1) fail($sformatf("switch %0d: no word offered to stall", number));

    record_request(number);
    if (east_point == EAST_BUSY) u_east.busy_percent = 50;
    if (east_point != EAST_HELD) u_east.stall = 1'b0;
    apb_write(CTRL, ctrl_of(number));
    fork
      begin
        ais_cycles(400);
        if (east_point == EAST_HELD && dmd_valid !== 1'b1)
          fail($sformatf("switch %0d: no word held on the stalled east link", number));
        release u_east.dmd_ready;
        u_east.stall        = 1'b0;
        u_east.busy_percent = 0;
      end
    join_none
  endtask

  // The switch back is requested while the first switch settles: a drawn
  // number of cycles after its close, or of edges after its new clock starts.
  task automatic request_return(input int number);
    int first;
    first = number - 1;
    while (closes <= first) @(posedge clk_ais);
    if (return_modes[number] == RETURN_BEFORE_CLOCK) begin
      ais_cycles(return_offsets[number]);
    end else begin
      while (!started[first]) @(posedge clk_ais);
      while (edge_count[first] < return_offsets[number] && !reopened[first]) @(posedge clk_probe);
    end
    request_edge[number] = started[first] ? edge_count[first] : -1;
    record_request(number);
    apb_write(CTRL, ctrl_of(number));
  endtask

  task automatic switch_plan(input int number);
    logic plan;
    int last;
    int snapshots;
    int waited;
    logic [31:0] status;
    plan = switch_plan_of(number);
    last = kinds[number] == KIND_FIRST ? number + 1 : number;

    // start of the point: eight snapshots on, or a drawn time into the update
    if (kinds[number] == KIND_ENGINE) begin
      engine_switch = number;
      engine_wait(number, ~plan);
    end else if (kinds[number] == KIND_CUT) begin
      cut_switch = number;
      cut_wait(number, ~plan);
    end else begin
      snapshots = u_west.accepted_first;
      while (!(u_west.accepted_first >= snapshots + 8)) @(posedge clk_ais);
    end
    request_at_point(number);

    // one cell rewritten from the request through the switch
    if (kinds[number] == KIND_WEIGHT) begin
      rewrite_switch = number;
      rewrite_start  = $realtime;
      write_cell(rewritten_cell, SET_REWRITTEN, int'(data_mem[D_REWRITTEN]), 1'b0);
      rewrite_end = $realtime;
    end
    if (kinds[number] == KIND_FIRST) request_return(number + 1);
    if (kinds[number] == KIND_CUT) cut_release(number);

    // partners change their clocks, then the beams resume
    waited = 0;
    while ((chn_plan_ack !== switch_plan_of(last) || dmd_plan_ack !== switch_plan_of(last) || u_west.changing ||
            u_east.changing || closes <= last) && waited < 40000) begin
      @(posedge clk_ais);
      waited++;
    end
    if (waited >= 40000) fail($sformatf("switch %0d: partners never acknowledged", last));
    for (int k = number; k <= last; k++) epoch_first[k + 1] = u_west.accepted_first;

    waited = 0;
    while (!resumed[last] && waited < 3 * resume_limit) begin
      @(posedge clk_ais);
      waited++;
    end
    apb_read(STATUS, status);
    if (status[0] !== switch_plan_of(last) || status[1] !== 1'b0 || status[2] !== 1'b1)
      fail($sformatf("switch %0d: STATUS 0x%08h after the switch", last, status));

    // The reference model judges STATUS[6], update cut. The read follows
    // the reopen, more than 200 core cycles after the flush, so the copy
    // holds the core's flag. A pair gets one read, after its second switch.
    for (int k = number; k <= last; k++) $display("TRACE status %0d %0d %08h", k, last, status);
    if (kinds[number] == KIND_ENGINE) begin
      apb_read(UPDATES, status);
      updates_after = int'(status[15:0]);
      apb_read(CLUSTERS, status);
      clusters_after = int'(status[2:0]);
    end
    if (kinds[number] == KIND_WEIGHT && (!reopened[number] || rewrite_end > reopen_time[number]))
      fail($sformatf("switch %0d: WEIGHT_DATA writes still running at the reopen", number));
    if (kinds[number] == KIND_CUT) begin
      apb_read(UPDATES, status);
      cut_updates[1]    = int'(status[15:0]);
      cut_write_cell    = last_write_cell;
      cut_write_element = last_write_element;
      cut_write_edge    = last_write_edge;
    end

    // weights held from the next epoch on, and the grid of the next update
    for (int k = number; k <= last; k++) dump_weights(k + 1);
    if (kinds[number] == KIND_CUT) apb_write(GRID_ORIGIN, data_mem[D_GRID]);
    if (last + 1 < SWITCHES && kinds[last + 1] == KIND_CUT) apb_write(GRID_ORIGIN, data_mem[D_CUT_GRID]);

    for (int k = number; k <= last; k++) check_switch(k);
  endtask

  task automatic check_switch(input int number);
    string name;
    int west_point;
    int east_point;
    name       = switch_plan_of(number) ? "to_vde" : "to_ais";
    west_point = west_points[number];
    east_point = east_points[number];

    // the point must be the one asked for
    if (close_beats[number] < 0) fail($sformatf("switch %0d: the links never closed", number));
    else if (kinds[number] == KIND_RETURN) begin
      if (request_time[number] <= close_time[number - 1] || request_time[number] >= reopen_time[number - 1])
        fail($sformatf("switch %0d: requested at %0.1f ns, not between the close and reopen of switch %0d",
                       number, request_time[number], number - 1));
      else if (return_modes[number] == RETURN_BEFORE_CLOCK && request_edge[number] >= 0)
        fail($sformatf("switch %0d: requested on edge %0d of the new clock, not before it", number,
                       request_edge[number]));
      else if (return_modes[number] == RETURN_AFTER_CLOCK && request_edge[number] < 0)
        fail($sformatf("switch %0d: requested before the new clock, not after it", number));
    end else if (kinds[number] == KIND_DESCRIPTOR) begin
      if (close_links[number][1:0] !== 2'b10 || close_word[number][63:62] !== 2'b01)
        fail($sformatf("switch %0d: east valid %b ready %b word %016h at the close, not a held descriptor", number,
                       close_links[number][1], close_links[number][0], close_word[number]));
    end else if (west_point == WEST_MID && (close_beats[number] >= ELEMENTS || close_links[number][3] !== 1'b1))
      fail($sformatf("switch %0d: links closed after beat %0d, chn_valid %b, not inside a snapshot", number,
                     close_beats[number], close_links[number][3]));
    else if (west_point == WEST_IDLE && close_beats[number] != ELEMENTS)
      fail($sformatf("switch %0d: links closed after beat %0d, not after the last", number, close_beats[number]));
    if (kinds[number] != KIND_RETURN && kinds[number] != KIND_DESCRIPTOR && kinds[number] != KIND_CUT) case (east_point)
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
    if (kinds[number] == KIND_ENGINE && engine_state != ENGINE_DONE && (engine_busy_at_point !== 1'b1 || updates_after != 0))
      fail($sformatf("switch %0d: engine update over before the request, busy %0d, %0d updates", number,
                     engine_busy_at_point, updates_after));
    if (kinds[number] == KIND_ENGINE && engine_state == ENGINE_DONE && (engine_busy_at_point !== 1'b0 || updates_after != 1))
      fail($sformatf("switch %0d: engine update not over before the request, busy %0d, %0d updates", number,
                     engine_busy_at_point, updates_after));
    if (kinds[number] == KIND_ENGINE && updates_after == 1 && clusters_after != int'(data_mem[D_CLUSTERS]))
      fail($sformatf("switch %0d: CLUSTER_COUNT %0d after the update, engine model %0d", number, clusters_after,
                     data_mem[D_CLUSTERS]));

    if (kinds[number] != KIND_RETURN && bursts_open[number] < 1)
      fail($sformatf("switch %0d: no burst open at the close", number));
    if (kinds[number] == KIND_CUT && cut_updates[1] != cut_updates[0])
      fail($sformatf("switch %0d: UPDATES %0d after the cut update, %0d while it ran", number, cut_updates[1],
                     cut_updates[0]));
    if (kinds[number] == KIND_CUT && (cut_write_cell < 0 || cut_write_element == ELEMENTS - 1))
      fail($sformatf("switch %0d: last weight write before the reopen to cell %0d element %0d, not inside a cell", number,
                     cut_write_cell, cut_write_element));

    // outcome from the plan change rules
    if (states_not_cleared[number] != 0)
      fail($sformatf("switch %0d: %0d burst states differ from the new plan's initial state at the reopen", number,
                     states_not_cleared[number]));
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

    $display("FIGURE switch %0d %s %s west %s east %s: request after beat %0d links %b, close after beat %0d links %b, last open %b",
             number, name, kind_name(number), west_name(number), east_name(number), request_beats[number],
             request_links[number], close_beats[number], close_links[number], last_open_links[number]);
    $display("FIGURE switch %0d %s phases high %0.3f low %0.3f, stop %0.3f between highs of %0.3f and %0.3f",
             number, name, window_high[number + 1], window_low[number + 1], window_stop[number + 1],
             stop_before[number + 1], stop_after[number + 1]);
    $display("FIGURE switch %0d %s words after close %0d, plan word %0d, reopen %0d, resume %0d, complete snapshots %0d %0d",
             number, name, words_after_close[number], plan_word_cycles[number], reopen_cycles[number],
             resume_cycles[number], complete_snapshots[number][0], complete_snapshots[number][1]);
    if (kinds[number] == KIND_RETURN)
      $display("FIGURE switch %0d %s requested %0.0f ns after the close of switch %0d, on edge %0d of its clock, closed %0.0f ns after its reopen",
               number, name, request_time[number] - close_time[number - 1], number - 1, request_edge[number],
               close_time[number] - reopen_time[number - 1]);
    if (kinds[number] == KIND_WEIGHT)
      $display("FIGURE switch %0d %s rewrite of cell %0d from %0.0f to %0.0f ns after the request, reopen %0.0f ns after it",
               number, name, rewritten_cell, rewrite_start - request_time[number], rewrite_end - request_time[number],
               reopen_time[number] - request_time[number]);
    $display("FIGURE switch %0d %s bursts open at the close %0d, word offered at the close %016h (valid %b), words waiting on the new clock %0d",
             number, name, bursts_open[number], close_word[number], close_links[number][1], offers_across[number]);
    if (kinds[number] == KIND_CUT)
      $display("FIGURE switch %0d %s cut after %0d cells, clock released %0d edges into the next write at %0.1f ns, last write cell %0d element %0d on new edge %0d, updates %0d and %0d",
               number, name, cut_cells_before, cut_offset, cut_release_time, cut_write_cell, cut_write_element,
               cut_write_edge, cut_updates[0], cut_updates[1]);
    if (kinds[number] == KIND_ENGINE)
      $display("FIGURE switch %0d %s request %0.0f ns after the busy flag, busy %0d before the point, updates %0d and clusters %0d after",
               number, name, request_time[number] - engine_busy_time, engine_busy_at_point, updates_after,
               clusters_after);
  endtask

  // ---------------------------------------------------------------- word checks
  // Plan words split the east stream into epochs. A word of an earlier
  // epoch comes from a snapshot complete when the links closed, so its stamp
  // is below the count of those, and the snapshot cut by the close gives
  // none. The words themselves, the weights each cell holds and the burst
  // states are judged against the reference model from the trace below.
  task automatic dump_weights(input int epoch);
    for (int c = 0; c < cells; c++) begin
      string line;
      line = "";
      for (int e = 0; e < ELEMENTS; e++) line = {line, $sformatf(" %08h", weight_memory(c, e))};
      $display("TRACE weights %0d %0d%s", epoch, c, line);
    end
  endtask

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
      $display("TRACE word %016h", word);
      if ($isunknown(word)) fail($sformatf("east word %0d has unknown bits: %016h", k, word));
      else if (word === previous) fail($sformatf("east word %0d taken twice: %016h", k, word));
      else if (word[63:62] == 2'b10) begin
        if (word !== {2'b10, switch_plan_of(plan_words), 61'h0})
          fail($sformatf("plan-change descriptor %0d reads %016h", plan_words, word));
        if (epoch < SWITCHES)
          $display("FIGURE epoch %0d last stamps %0d %0d of complete snapshots %0d %0d", epoch, last_stamp[0],
                   last_stamp[1], complete_snapshots[epoch][0], complete_snapshots[epoch][1]);
        plan_words++;
        epoch++;
        last_stamp = '{-1, -1};
      end else if (word[63:62] == 2'b11) begin
        fail($sformatf("east word of kind 11: %016h", word));
      end else begin
        if (epoch < SWITCHES && int'(word[51:32]) >= complete_snapshots[epoch][word[61]])
          fail($sformatf("east word %0d: stamp %0d of channel %0d, but %0d snapshots were complete at close %0d",
                         k, word[51:32], word[61], complete_snapshots[epoch][word[61]], epoch));
        if (word[63:62] == 2'b00) begin
          if (int'(word[51:32]) < last_stamp[word[61]])
            fail($sformatf("east word %0d: stamp %0d of channel %0d after %0d", k, word[51:32], word[61],
                           last_stamp[word[61]]));
          last_stamp[word[61]] = int'(word[51:32]);
          if (epoch == SWITCHES) last_samples++;
        end
      end
      previous = word;
    end

    if (plan_words != SWITCHES) fail($sformatf("%0d plan-change descriptors, expected %0d", plan_words, SWITCHES));
    for (int number = 0; number <= SWITCHES; number++)
      $display("TRACE epoch %0d snapshots %0d complete %0d %0d", number,
               (number < SWITCHES ? epoch_first[number + 1] : u_west.accepted_first) - epoch_first[number],
               number < SWITCHES ? complete_snapshots[number][0] : -1,
               number < SWITCHES ? complete_snapshots[number][1] : -1);
    $display("FIGURE last_epoch_samples %0d", last_samples);
    if (last_samples != cells * (u_west.accepted_first - epoch_first[SWITCHES]))
      fail($sformatf("%0d samples after the last switch, expected %0d", last_samples,
                     cells * (u_west.accepted_first - epoch_first[SWITCHES])));
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    real limit_ms;
    limit_ms = 20.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1ms);
    fail($sformatf("watchdog: run still going after %0.1f ms", limit_ms));
    finish_bench();
  end

  initial begin
    logic [31:0] data;
    string path;
    int waited;
    int noise_offset;
    errors       = 0;
    reported     = 0;
    resume_limit = 4000;
    void'($value$plusargs("resume_limit=%d", resume_limit));
    min_phase = 4.34;
    void'($value$plusargs("min_phase_ns=%f", min_phase));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // model data
    path = "tests/cases/mode_switch_bursts.hex";
    void'($value$plusargs("data=%s", path));
    data_mem = '{default: 'x};
    $readmemh(path, data_mem);
    if ($isunknown(data_mem[D_TOTAL]) || data_mem[D_TOTAL] == 0 || data_mem[D_TOTAL] > DATA_WORDS ||
        $isunknown(data_mem[data_mem[D_TOTAL] - 1]) || data_mem[D_SETS] != SETS) begin
      fail({"model data ", path, " not read whole"});
      finish_bench();
    end
    cells     = int'(data_mem[D_CELLS]);
    pool_size = int'(data_mem[D_POOL]);
    bank_size = int'(data_mem[D_BANK]);
    $display("TRACE data %s", path);
    if ($test$plusargs("corrupt_beam")) $display("TRACE fault corrupt_beam");
    if ($test$plusargs("wrong_partial")) $display("TRACE fault wrong_partial");
    noise_init = '{10'h0, 10'h0};
    for (int k = 0; k < int'(data_mem[D_REG_COUNT]); k++)
      if (data_mem[data_mem[D_REG_BASE] + 2 * k] == 32'(NOISE_INIT)) begin
        noise_init[0] = data_mem[data_mem[D_REG_BASE] + 2 * k + 1][9:0];
        noise_init[1] = data_mem[data_mem[D_REG_BASE] + 2 * k + 1][25:16];
      end
    if ($value$plusargs("noise_init_offset=%d", noise_offset)) begin
      noise_init[0] += 10'(noise_offset);
      noise_init[1] += 10'(noise_offset);
      $display("INFO: burst states expected with NOISE_INIT %0d higher", noise_offset);
    end
    draw_points();
    for (int k = 0; k < SWITCHES; k++) $display("TRACE switch %0d %s", k, kind_name(k));
    if (int'(data_mem[D_LANES]) != PROBED_LANES)
      fail($sformatf("model data has %0d lanes, the memory probes cover %0d", data_mem[D_LANES], PROBED_LANES));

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

    // lane count in ID against the model data
    apb_read(ID, data);
    if (data[31:8] !== 24'h1BF001 || data[7:0] !== data_mem[D_LANES][7:0])
      fail($sformatf("ID reads 0x%08h, the model data has %0d lanes", data, data_mem[D_LANES]));

    // registers and weights of the model, then the stream
    for (int k = 0; k < int'(data_mem[D_REG_COUNT]); k++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = 12'(data_mem[data_mem[D_REG_BASE] + 2 * k]);
      value   = data_mem[data_mem[D_REG_BASE] + 2 * k + 1];
      if (address == BURST_FLOOR && $value$plusargs("burst_floor=%d", value))
        $display("INFO: BURST_FLOOR written as %0d", value);
      apb_write(address, value);
    end
    for (int c = 0; c < cells; c++) write_cell(c, SET_LOADED, ELEMENTS, $test$plusargs("corrupt_weight") && c == 7);
    if ($test$plusargs("corrupt_weight")) $display("INFO: weight of cell 7 element 3 written corrupted");
    if (kinds[0] == KIND_CUT) apb_write(GRID_ORIGIN, data_mem[D_CUT_GRID]);
    apb_write(CTRL, kinds[0] == KIND_ENGINE || kinds[0] == KIND_CUT ? CTRL_RAW | CTRL_ENGINE : CTRL_RAW);
    ais_cycles(300);
    dump_weights(0);
    epoch_first[0] = u_west.accepted_first;
    feeding = 1'b1;

    for (int number = 0; number < SWITCHES; number++)
      if (kinds[number] != KIND_RETURN) switch_plan(number);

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

  // ---------------------------------------------------------------- faults
  // A held word changed for one core cycle after the first close with a
  // word offered.
  logic [63:0] changed_word;

  initial if ($test$plusargs("change_held")) begin
    int k;
    k = 0;
    forever begin
      @(posedge clk_probe);
      if (closes > k) begin
        if (close_links[k][1] === 1'b1 && kinds[k] != KIND_RETURN) break;
        k++;
      end
    end
    repeat (2) @(posedge clk_probe);
    #1ns;
    changed_word = dmd_data ^ 64'h1;
    force dmd_data = changed_word;
    $display("INFO: %0.1f ns: held word changed to %016h for one core cycle", $realtime, changed_word);
    @(posedge clk_probe);
    #1ns;
    release dmd_data;
  end

`ifndef NETLIST
  // One descriptor lost at the egress input after the first reopen.
  initial if ($test$plusargs("drop_descriptor")) begin
    while (!reopened[0]) @(posedge clk_probe);
    do @(negedge clk_probe); while (dut.u_egress.descriptor_valid !== 1'b1);
    force dut.u_egress.descriptor_valid = 1'b0;
    $display("INFO: %0.1f ns: descriptor %016h dropped at the egress", $realtime, dut.u_egress.descriptor_word);
    @(negedge clk_probe);
    release dut.u_egress.descriptor_valid;
  end
`endif

  task automatic finish_bench();
    counting    = 1'b0;
    phase_watch = 1'b0;
    check_words();
    $display("TRACE engine %0d %s", engine_switch,
             engine_state == ENGINE_SEARCH ? "search" : engine_state == ENGINE_WRITING ? "writing" : "done");
    $display("TRACE rewrite %0d %0d %0d", rewrite_switch, rewritten_cell, data_mem[D_REWRITTEN]);
    $display("TRACE cut %0d %0d %0d", cut_switch, cut_write_cell, cut_write_element);
    $display("FIGURE west_beats_partner %0d", u_west.accepted);
    $display("FIGURE west_beats_core %0d", core_beats);
    $display("FIGURE east_words_partner %0d", u_east.taken);
    $display("FIGURE east_words_core %0d", core_words);
    $display("FIGURE shortest_high_ns %0.3f", shortest_high);
    $display("FIGURE shortest_low_ns %0.3f", shortest_low);
    $display("FIGURE phases_running_ns shortest high %0.3f low %0.3f, longest low %0.3f",
             window_high[WINDOW_RUN], window_low[WINDOW_RUN], window_stop[WINDOW_RUN]);
    $display("FIGURE leg_enable_changes ais_on %0d vde_on %0d", enable_changes[0], enable_changes[1]);
`ifndef NETLIST
    $display("INFO: engine busy at %0.1f ns, first cell written %0.0f ns later, last %0.0f ns, %0d cells",
             engine_rise, engine_first_write - engine_rise, engine_last_write - engine_rise, engine_cells);
`endif
    // AIS on after reset, then each leg off and on once per switch pair
    if (enable_changes[0] < SWITCHES + 1 || enable_changes[1] < SWITCHES)
      fail($sformatf("leg enables changed %0d and %0d times, the probes see too few",
                     enable_changes[0], enable_changes[1]));
    if (u_west.accepted != core_beats)
      fail($sformatf("west link: partner sent %0d beats, core took %0d", u_west.accepted, core_beats));
    if (u_east.taken != core_words)
      fail($sformatf("east link: partner took %0d words, core gave %0d", u_east.taken, core_words));
    errors += u_east.errors + u_apb.errors;
    $display("FIGURE seed %0d errors %0d", seed, errors);
    if (errors == 0) $display("BENCH CHECKS PASS");
    else begin
      $display("BENCH CHECKS FAIL: %0d errors", errors);
      $fatal(1, "mode switch test failed");
    end
    $finish;
  endtask

endmodule
