// ============================================================================
// bf_tb_west.sv : channelizer model on the west link
// ============================================================================

module bf_tb_west (
  input  logic        clk_ais,
  input  logic        clk_vde,
  input  logic        chn_ready,
  input  logic        chn_plan,
  output logic        chn_valid,
  output logic        chn_first,
  output logic        chn_chan,
  output logic [31:0] chn_data,
  output logic        chn_plan_ack
);

  localparam realtime DRIVE_DELAY = 1.0ns;

  // Queue entry: [63:48] idle cycles before the beat, [33] first, [32] channel, [31:0] data.
  logic [63:0] beats [$];

  logic        ready_seen;
  logic        plan_seen;
  bit          on_vde;
  bit          changing;
  int          idle;
  int          switch_delay;
  int          ack_delay;
  bit          ack_first;

  // counters and times read by the testbench
  int          accepted;
  int          accepted_first;
  int          refused_cycles;
  realtime     first_accept_time [$];
  realtime     switch_time;
  int          switches;
  bit          enable;

  initial begin
    chn_valid      = 1'b0;
    chn_first      = 1'b0;
    chn_chan       = 1'b0;
    chn_data       = '0;
    chn_plan_ack   = 1'b0;
    on_vde         = 1'b0;
    changing       = 1'b0;
    idle           = 0;
    accepted       = 0;
    accepted_first = 0;
    refused_cycles = 0;
    switches       = 0;
    switch_time    = 0;
    switch_delay   = 20;
    ack_delay      = 8;
    ack_first      = 1'b0;
    enable         = 1'b0;
  end

  // ---------------------------------------------------------------- sampling
  always @(negedge clk_ais) if (!on_vde) begin
    ready_seen <= chn_ready;
    plan_seen  <= chn_plan;
  end

  always @(negedge clk_vde) if (on_vde) begin
    ready_seen <= chn_ready;
    plan_seen  <= chn_plan;
  end

  // ---------------------------------------------------------------- beats
  task automatic step();
    if (chn_valid && ready_seen === 1'b1) begin
      accepted++;
      if (chn_first) begin
        accepted_first++;
        first_accept_time.push_back($realtime);
      end
      void'(beats.pop_front());
      idle = beats.size() > 0 ? int'(beats[0][63:48]) : 0;
    end else if (chn_valid) begin
      refused_cycles++;
    end else if (idle > 0) begin
      idle--;
    end

    if (enable && !changing && plan_seen !== 1'bx && plan_seen !== chn_plan_ack) fork
      change_plan(plan_seen);
    join_none

    #(DRIVE_DELAY);
    if (enable && !changing && beats.size() > 0 && idle == 0) begin
      chn_valid = 1'b1;
      chn_first = beats[0][33];
      chn_chan  = beats[0][32];
      chn_data  = beats[0][31:0];
    end else begin
      chn_valid = 1'b0;
    end
  endtask

  always @(posedge clk_ais) if (!on_vde) step();
  always @(posedge clk_vde) if (on_vde) step();

  // ---------------------------------------------------------------- plan change
  // The channelizer abandons its queue, runs a while on the old clock, moves
  // to the new clock and only then acknowledges. With ack_first it is faulty
  // for negative tests: it acknowledges at once and goes on sending on the
  // old clock until it moves.
  task automatic change_plan(input logic plan);
    if (ack_first) begin
      #(DRIVE_DELAY);
      chn_plan_ack = plan;
    end else begin
      changing = 1'b1;
      beats.delete();
      idle = 0;
    end
    repeat (switch_delay) begin
      if (on_vde) @(posedge clk_vde);
      else @(posedge clk_ais);
    end
    on_vde      = plan;
    switch_time = $realtime;
    switches++;
    repeat (ack_delay) begin
      if (on_vde) @(posedge clk_vde);
      else @(posedge clk_ais);
    end
    #(DRIVE_DELAY);
    chn_plan_ack = plan;
    changing     = 1'b0;
  endtask

  task automatic push(input logic [63:0] entry);
    if (beats.size() == 0 && !chn_valid) idle = int'(entry[63:48]);
    beats.push_back(entry);
  endtask

  task automatic flush();
    beats.delete();
    idle = 0;
  endtask

  // reset together with the core, back on AIS with its VDE clock stopped
  task automatic reset_to_ais();
    on_vde       = 1'b0;
    changing     = 1'b0;
    chn_plan_ack = 1'b0;
  endtask

endmodule
