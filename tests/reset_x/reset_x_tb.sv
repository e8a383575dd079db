// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- constants
  localparam realtime PERIOD_AIS  = 8.680ns;
  localparam realtime PERIOD_VDE  = 9.765ns;
  localparam realtime PERIOD_PCLK = 20.0ns;
  localparam realtime RESET_MIN   = 100.0ns;
  localparam int      ELEMENTS    = 32;

  localparam logic [11:0] ID     = 12'h000;
  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  // ---------------------------------------------------------------- clocks
  logic clk_ais  = 1'b0;
  logic clk_vde  = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n    = 1'bx;
  logic presetn  = 1'bx;

  initial forever #(PERIOD_AIS / 2.0) clk_ais = ~clk_ais;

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

  // ---------------------------------------------------------------- checks
  int errors;
  int reported;
  int core_checks;
  int apb_checks;
  bit watch;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) $display("ERROR: %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  initial begin
    errors      = 0;
    reported    = 0;
    core_checks = 0;
    apb_checks  = 0;
    watch       = 1'b0;
  end

  // Core outputs are read mid-cycle of the running core clock (AIS after
  // reset), APB outputs mid-cycle of pclk.
  always @(negedge clk_ais) if (watch) begin
    core_checks++;
    if ($isunknown(chn_ready)) fail("chn_ready unknown");
    if ($isunknown(chn_plan)) fail("chn_plan unknown");
    if ($isunknown(dmd_valid)) fail("dmd_valid unknown");
    if ($isunknown(dmd_plan)) fail("dmd_plan unknown");
    if (dmd_valid === 1'b1 && $isunknown(dmd_data)) fail($sformatf("dmd_data %016h unknown while valid", dmd_data));
  end

  always @(negedge pclk) if (watch) begin
    apb_checks++;
    if ($isunknown(apb_pready)) fail("apb_pready unknown");
    if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
    if ($isunknown(apb_irq)) fail("apb_irq unknown");
  end

  // ---------------------------------------------------------------- run
  task automatic push_snapshot(input logic chan);
    for (int e = 0; e < ELEMENTS; e++) begin
      logic [15:0] i;
      logic [15:0] q;
      i = 16'($urandom_range(65535));
      q = 16'($urandom_range(65535));
      u_west.push({16'(e == 0 ? 200 : 0), 14'h0, e == 0, chan, i, q});
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit lost;
    int waited;
    int samples;
    int cells;

    // Both resets start unknown, as at power-up; +skip_reset leaves them
    // high from the start, which must fail.
    #5ns;
    if ($test$plusargs("skip_reset")) begin
      $display("INFO: no reset pulse");
      rst_n   = 1'b1;
      presetn = 1'b1;
    end else begin
      rst_n   = 1'b0;
      presetn = 1'b0;
      #(RESET_MIN);
      rst_n   = 1'b1;
      presetn = 1'b1;
    end

    // memory clear and configuration transfer
    repeat (4) @(posedge clk_ais);
    u_west.enable = 1'b1;
    u_east.enable = 1'b1;
    waited = 0;
    while (chn_ready !== 1'b1 && waited < 1000) begin
      @(posedge clk_ais);
      waited++;
    end
    if (chn_ready !== 1'b1) fail("chn_ready not high 1000 cycles after reset");
    else $display("FIGURE links_open_cycles %0d", waited + 4);
    watch = 1'b1;

    // raw mode, so that every beam of the cleared weights leaves as a word
    u_apb.access(1'b1, CTRL, 32'h2, unused, error, lost);
    if (error || lost) fail("CTRL write failed");
    repeat (300) @(posedge clk_ais);
    push_snapshot(1'b0);
    push_snapshot(1'b1);
    push_snapshot(1'b0);
    repeat (3000) @(posedge clk_ais);
    u_apb.access(1'b0, STATUS, 32'h0, data, error, lost);
    if (error || lost || $isunknown(data)) fail($sformatf("STATUS read 0x%08h, pslverr %0d", data, error));

    // beams per snapshot from the lane count in ID, once the APB port answers
    cells = 48;
    if (!(error || lost)) begin
      u_apb.access(1'b0, ID, 32'h0, data, error, lost);
      cells = 16 * int'(data[7:0]);
      if (error || lost || data[31:8] !== 24'h1BF001 || $isunknown(data) || cells < 48 || cells > 144) begin
        fail($sformatf("ID read 0x%08h, pslverr %0d", data, error));
        cells = 48;
      end
    end

    samples = 0;
    foreach (u_east.words[k]) if (u_east.words[k][63:62] === 2'b00) samples++;
    $display("FIGURE east_samples %0d", samples);
    $display("FIGURE core_checks %0d", core_checks);
    $display("FIGURE apb_checks %0d", apb_checks);
    if (samples != 3 * cells) fail($sformatf("%0d beam samples, expected %0d", samples, 3 * cells));
    errors += u_east.errors + u_apb.errors;
    if (errors == 0) $display("RESET X PASS");
    else begin
      $display("RESET X FAIL: %0d errors", errors);
      $fatal(1, "four-state reset test failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog: run still going after 1 ms");
    $display("RESET X FAIL: %0d errors", errors);
    $fatal(1, "four-state reset test timed out");
  end

endmodule
