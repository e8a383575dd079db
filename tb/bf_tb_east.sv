// ============================================================================
// bf_tb_east.sv : demodulator model on the east link
// ============================================================================

module bf_tb_east (
  input  logic        clk_ais,
  input  logic        clk_vde,
  input  logic        dmd_valid,
  input  logic [63:0] dmd_data,
  input  logic        dmd_plan,
  output logic        dmd_ready,
  output logic        dmd_plan_ack
);

  localparam realtime DRIVE_DELAY = 1.0ns;

  logic        valid_seen;
  logic [63:0] data_seen;
  logic        plan_seen;
  bit          on_vde;
  bit          changing;

  // controls set by the testbench
  bit          enable;
  bit          stall;
  int          busy_percent;
  bit          hold_check;
  int          switch_delay;
  int          ack_delay;
  bit          ack_first;

  // words taken, with their times
  logic [63:0] words [$];
  realtime     times [$];
  int          taken;
  int          errors;
  realtime     switch_time;
  int          switches;

  bit          offered;
  logic [63:0] offered_word;

  initial begin
    dmd_ready    = 1'b0;
    dmd_plan_ack = 1'b0;
    on_vde       = 1'b0;
    changing     = 1'b0;
    enable       = 1'b0;
    stall        = 1'b0;
    busy_percent = 0;
    hold_check   = 1'b1;
    switch_delay = 12;
    ack_first    = 1'b0;
    ack_delay    = 30;
    taken        = 0;
    errors       = 0;
    switches     = 0;
    switch_time  = 0;
    offered      = 1'b0;
  end

  // ---------------------------------------------------------------- sampling
  always @(negedge clk_ais) if (!on_vde) begin
    valid_seen <= dmd_valid;
    data_seen  <= dmd_data;
    plan_seen  <= dmd_plan;
  end

  always @(negedge clk_vde) if (on_vde) begin
    valid_seen <= dmd_valid;
    data_seen  <= dmd_data;
    plan_seen  <= dmd_plan;
  end

  // ---------------------------------------------------------------- words
  task automatic step();
    if (enable && valid_seen !== 1'b0 && valid_seen !== 1'b1) begin
      $display("ERROR: dmd_valid unknown at %t", $realtime);
      errors++;
    end

    // a word offered and not taken must stay, unchanged
    if (enable && hold_check && offered) begin
      if (valid_seen !== 1'b1 || data_seen !== offered_word) begin
        $display("ERROR: offered word %016h withdrawn or changed to %b/%016h at %t",
                 offered_word, valid_seen, data_seen, $realtime);
        errors++;
      end
    end

    offered = 1'b0;
    if (enable && valid_seen === 1'b1) begin
      if (dmd_ready) begin
        words.push_back(data_seen);
        times.push_back($realtime);
        taken++;
      end else begin
        offered      = 1'b1;
        offered_word = data_seen;
      end
    end

    if (enable && !changing && plan_seen !== 1'bx && plan_seen !== dmd_plan_ack) fork
      change_plan(plan_seen);
    join_none

    #(DRIVE_DELAY);
    dmd_ready = enable && !stall && ($urandom_range(99) >= busy_percent);
  endtask

  always @(posedge clk_ais) if (!on_vde) step();
  always @(posedge clk_vde) if (on_vde) step();

  // ---------------------------------------------------------------- plan change
  // With ack_first the demodulator is faulty for negative tests: it
  // acknowledges at once and goes on taking words on the old clock.
  task automatic change_plan(input logic plan);
    if (ack_first) begin
      #(DRIVE_DELAY);
      dmd_plan_ack = plan;
    end else begin
      changing = 1'b1;
    end
    repeat (switch_delay) begin
      if (on_vde) @(posedge clk_vde);
      else @(posedge clk_ais);
    end
    offered     = 1'b0;
    on_vde      = plan;
    switch_time = $realtime;
    switches++;
    repeat (ack_delay) begin
      if (on_vde) @(posedge clk_vde);
      else @(posedge clk_ais);
    end
    #(DRIVE_DELAY);
    dmd_plan_ack = plan;
    changing     = 1'b0;
  endtask

  // reset together with the core, back on AIS with its VDE clock stopped
  task automatic reset_to_ais();
    on_vde       = 1'b0;
    changing     = 1'b0;
    dmd_plan_ack = 1'b0;
  endtask

endmodule
