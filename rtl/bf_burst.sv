// ============================================================================
// bf_burst.sv : per-cell burst detector with state memory
// ============================================================================

module bf_burst
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  flush,
  input  logic                  clear_start,
  input  logic                  plan,
  input  logic                  cfg_raw,
  input  logic [2:0]            cfg_rise_shift,
  input  logic [2:0]            cfg_noise_shift,
  input  logic [2:0]            cfg_hangover,
  input  logic [9:0]            cfg_burst_floor,
  input  logic [9:0]            cfg_noise_init_ais,
  input  logic [9:0]            cfg_noise_init_vde,
  input  logic [CELLS-1:0]      weights_valid,
  input  logic                  pass_notice,
  input  logic [3:0]            pass_notice_pass,
  input  logic                  pass_notice_chan,
  input  logic                  beam_valid,
  input  logic [7:0]            beam_cell,
  input  logic                  beam_chan,
  input  logic [STAMP_BITS-1:0] beam_stamp,
  input  logic [31:0]           beam_data,
  output logic                  pass_done,
  output logic                  sample_valid,
  output logic [63:0]           sample_word,
  output logic                  descriptor_valid,
  output logic [63:0]           descriptor_word,
  output logic [31:0]           descriptor_count,
  output logic                  states_cleared
);

  // ---------------------------------------------------------------- sizes
  localparam int          STATE_WORDS   = 2 * CELLS;
  localparam logic [8:0]  CHANNEL_BASE  = 9'(CELLS);
  localparam logic [8:0]  LAST_ADDRESS  = 9'(STATE_WORDS - 1);
  localparam int          LANE_BITS     = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // ---------------------------------------------------------------- state word
  typedef struct packed {
    logic [9:0] phase;
    logic [7:0] doppler;
    logic       open;
    logic [2:0] hangover;
    logic [9:0] noise;
  } state_t;

  // ---------------------------------------------------------------- state memory
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] unused_port0_data;

  bf_sram u_state (
    .clk     (clk),
    .test_en (test_en),
    .en0     (write_enable),
    .we0     (write_enable),
    .addr0   (write_address),
    .wdata0  (write_data),
    .rdata0  (unused_port0_data),
    .en1     (read_enable),
    .addr1   (read_address),
    .rdata1  (read_data)
  );

  // ---------------------------------------------------------------- prefetch
  // Two banks of LANES words each, so that a pass can be fetched while the
  // beams of the one before it are still being taken. Each bank is tagged
  // with the channel and pass that it holds. Read data returns two cycles
  // after the address, through the macro and its capture register.
  logic                 fetch_active;
  logic [LANE_BITS-1:0] fetch_lane;
  logic                 fetch_bank;
  logic                 next_bank;
  logic [1:0]           return_valid;
  logic [LANE_BITS-1:0] return_lane [2];
  logic [1:0]           return_bank;
  logic                 upper_bank_valid;
  logic [4:0]           bank_tag [2];
  logic [31:0]          bank_words [2][LANES];

  assign read_enable = fetch_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_lane   <= '0;
      fetch_bank   <= 1'b0;
      next_bank    <= 1'b0;
      read_address <= '0;
      return_valid   <= '0;
      return_lane[0] <= '0;
      return_lane[1] <= '0;
      return_bank    <= '0;
      upper_bank_valid <= 1'b0;
      bank_tag[0]    <= '0;
      bank_tag[1]  <= '0;
    end else if (flush) begin
      fetch_active <= 1'b0;
      return_valid <= '0;
      upper_bank_valid <= 1'b0;
    end else begin
      return_valid   <= {return_valid[0], fetch_active};
      return_lane[0] <= fetch_lane;
      return_lane[1] <= return_lane[0];
      return_bank    <= {return_bank[0], fetch_bank};
      if (pass_notice) begin
        fetch_active           <= 1'b1;
        fetch_lane             <= '0;
        fetch_bank             <= next_bank;
        next_bank              <= ~next_bank;
        read_address           <= (pass_notice_chan ? CHANNEL_BASE : 9'd0) + 9'(pass_notice_pass);
        upper_bank_valid       <= upper_bank_valid || next_bank;
        bank_tag[next_bank]    <= {pass_notice_chan, pass_notice_pass};
      end else if (fetch_active) begin
        fetch_lane   <= fetch_lane + 1'b1;
        read_address <= read_address + 9'(CELLS_PER_LANE);
        if (fetch_lane == LAST_LANE) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[1]) begin
      bank_words[return_bank[1]][return_lane[1]] <= read_data;
    end
  end

  // ---------------------------------------------------------------- stage 1: beam and its state
  // A beam takes the bank fetched for its own pass. Two passes of one
  // channel and pass index can be fetched one after the other, a cut bypass
  // pass 0 and the next pass 0 of its channel; both banks then carry the
  // same tag, and the later fetch holds the words that the earlier pass's
  // beams wrote back, since the sequencer sends the later notice only once
  // those beams have settled.
  logic                 latest_bank;
  logic [1:0]           tag_match;
  logic                 beam_bank;
  logic [LANE_BITS-1:0] beam_lane;

  assign latest_bank  = ~next_bank;
  assign tag_match[0] = bank_tag[0] == {beam_chan, beam_cell[3:0]};
  assign tag_match[1] = upper_bank_valid && (bank_tag[1] == {beam_chan, beam_cell[3:0]});
  assign beam_bank    = tag_match[1] && !(tag_match[0] && !latest_bank);
  assign beam_lane = beam_cell[4+:LANE_BITS];

  logic                  s1_valid;
  logic                  s1_last;
  logic                  s1_chan;
  logic [7:0]            s1_cell;
  logic [STAMP_BITS-1:0] s1_stamp;
  logic [31:0]           s1_data;
  state_t                s1_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= beam_valid && !flush;
      s1_last  <= beam_lane == LAST_LANE;
    end
  end

  always_ff @(posedge clk) begin
    s1_chan  <= beam_chan;
    s1_cell  <= beam_cell;
    s1_stamp <= beam_stamp;
    s1_data  <= beam_data;
    s1_state <= bank_words[beam_bank][beam_lane];
  end

  // ---------------------------------------------------------------- energy and phase
  logic [9:0] energy;
  logic [9:0] phase;

  bf_burst_energy u_energy (
    .clk      (clk),
    .sample_i (s1_data[31:16]),
    .sample_q (s1_data[15:0]),
    .energy   (energy)
  );

  bf_burst_phase u_phase (
    .clk      (clk),
    .sample_i (s1_data[31:16]),
    .sample_q (s1_data[15:0]),
    .phase    (phase)
  );

  // ---------------------------------------------------------------- stage 2: threshold
  logic                  s2_valid;
  logic                  s2_last;
  logic                  s2_chan;
  logic [7:0]            s2_cell;
  logic [STAMP_BITS-1:0] s2_stamp;
  logic [31:0]           s2_data;
  state_t                s2_state;
  logic [16:0]           s2_threshold;
  logic [2:0]            s2_noise_shift;
  logic [2:0]            s2_hangover;
  logic                  s2_weights_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !flush;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_chan          <= s1_chan;
    s2_cell          <= s1_cell;
    s2_stamp         <= s1_stamp;
    s2_data          <= s1_data;
    s2_state         <= s1_state;
    // Every field of BURST_CTRL is taken in the cycle that forms the
    // threshold, so that each beam is decided with one value.
    s2_threshold     <= 17'(s1_state.noise) << cfg_rise_shift;
    s2_noise_shift   <= cfg_noise_shift;
    s2_hangover      <= cfg_hangover;
    s2_weights_valid <= weights_valid[s1_cell[$clog2(CELLS)-1:0]];
  end

  // ---------------------------------------------------------------- stage 3: decision and sample
  logic                  s3_valid;
  logic                  s3_last;
  logic                  s3_chan;
  logic [7:0]            s3_cell;
  logic [STAMP_BITS-1:0] s3_stamp;
  logic [31:0]           s3_data;
  state_t                s3_state;
  logic [16:0]           s3_threshold;
  logic [2:0]            s3_noise_shift;
  logic [2:0]            s3_hangover;
  logic                  s3_weights_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_last  <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !flush;
      s3_last  <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    s3_chan          <= s2_chan;
    s3_cell          <= s2_cell;
    s3_stamp         <= s2_stamp;
    s3_data          <= s2_data;
    s3_state         <= s2_state;
    s3_threshold     <= s2_threshold;
    s3_noise_shift   <= s2_noise_shift;
    s3_hangover      <= s2_hangover;
    s3_weights_valid <= s2_weights_valid;
  end

  logic               above;
  logic               opening;
  logic               closing;
  logic               open_next;
  logic [2:0]         hangover_next;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [10:0] noise_step;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]         noise_sum;
  logic [9:0]         noise_next;

  assign above = 17'(energy) > s3_threshold;

  // The smoothed noise lies between the old noise and the energy, both
  // 0 to 1023, so the clamp of the rule never acts and is left out.
  assign noise_step = (signed'({1'b0, energy}) - signed'({1'b0, s3_state.noise})) >>> s3_noise_shift;
  assign noise_sum  = s3_state.noise + noise_step[9:0];

  always_comb begin
    opening       = 1'b0;
    closing       = 1'b0;
    open_next     = s3_state.open;
    hangover_next = s3_state.hangover;
    noise_next    = s3_state.noise;
    if (s3_state.open) begin
      if (above) begin
        hangover_next = s3_hangover;
      end else if (s3_state.hangover == 3'd0) begin
        closing   = 1'b1;
        open_next = 1'b0;
      end else begin
        hangover_next = s3_state.hangover - 3'd1;
      end
    end else if (s3_weights_valid && above && energy >= cfg_burst_floor) begin
      opening       = 1'b1;
      open_next     = 1'b1;
      hangover_next = s3_hangover;
    end else begin
      noise_next = noise_sum;
    end
  end

  // ---------------------------------------------------------------- sample
  assign sample_valid = s3_valid && !flush && (open_next || cfg_raw);
  assign sample_word  = {KIND_SAMPLE, s3_chan, s3_cell, open_next, s3_stamp, s3_data};

  // ---------------------------------------------------------------- stages 4 to 9: wait for the phase
  typedef struct packed {
    logic                  last;
    logic                  chan;
    logic [7:0]            cell_index;
    logic [STAMP_BITS-1:0] stamp;
    logic [9:0]            energy;
    logic [9:0]            phase;
    logic [7:0]            doppler;
    logic                  was_open;
    logic                  open;
    logic [2:0]            hangover;
    logic [9:0]            noise;
    logic                  opening;
    logic                  closing;
  } pending_t;

  // The phase is ready six cycles after the decision.
  localparam int PHASE_WAIT = 6;

  logic [PHASE_WAIT-1:0] pending_valid;
  pending_t              pending [PHASE_WAIT];
  pending_t              decided;

  assign decided.last       = s3_last;
  assign decided.chan       = s3_chan;
  assign decided.cell_index = s3_cell;
  assign decided.stamp      = s3_stamp;
  assign decided.energy     = energy;
  assign decided.phase      = s3_state.phase;
  assign decided.doppler    = s3_state.doppler;
  assign decided.was_open   = s3_state.open;
  assign decided.open       = open_next;
  assign decided.hangover   = hangover_next;
  assign decided.noise      = noise_next;
  assign decided.opening    = opening;
  assign decided.closing    = closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else if (flush) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[PHASE_WAIT-2:0], s3_valid};
    end
  end

  always_ff @(posedge clk) begin
    pending[0] <= decided;
    for (int index = 1; index < PHASE_WAIT; index++) begin
      pending[index] <= pending[index - 1];
    end
  end

  // ---------------------------------------------------------------- Doppler and new state
  pending_t           finished;
  logic signed [9:0]  phase_step;
  logic signed [7:0]  doppler_step;
  logic signed [8:0]  doppler_error;
  logic signed [7:0]  smoothed;
  logic [7:0]         doppler_next;
  state_t             state_next;

  assign finished      = pending[PHASE_WAIT-1];
  assign phase_step    = signed'(phase - finished.phase);
  assign doppler_step  = (phase_step > 10'sd127)  ? 8'sd127  :
                         (phase_step < -10'sd128) ? -8'sd128 :
                         phase_step[7:0];
  assign doppler_error = 9'(doppler_step) - 9'(signed'(finished.doppler));
  assign smoothed      = signed'(finished.doppler) + 8'(doppler_error >>> 2);
  assign doppler_next  = finished.was_open ? smoothed : doppler_step;

  assign state_next.phase    = phase;
  assign state_next.doppler  = doppler_next;
  assign state_next.open     = finished.open;
  assign state_next.hangover = finished.hangover;
  assign state_next.noise    = finished.noise;

  // ---------------------------------------------------------------- state memory writes
  // Port 0 takes the write-back of each beam and the initialization after
  // clear_start. Both come from flops, in front of the macro pins. The
  // initial noise is taken once at clear_start and held for the whole clear.
  logic       clear_busy;
  logic [8:0] clear_address;
  logic [9:0] clear_noise;

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_noise <= plan ? cfg_noise_init_vde : cfg_noise_init_ais;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy     <= 1'b0;
      clear_address  <= '0;
      states_cleared <= 1'b0;
      write_enable   <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
    end else begin
      states_cleared <= !(clear_start || clear_busy);
      if (clear_start) begin
        clear_busy    <= 1'b1;
        clear_address <= '0;
        write_enable  <= 1'b0;
      end else if (clear_busy) begin
        clear_address <= clear_address + 9'd1;
        write_enable  <= 1'b1;
        write_address <= clear_address;
        write_data    <= {22'd0, clear_noise};
        if (clear_address == LAST_ADDRESS) begin
          clear_busy <= 1'b0;
        end
      end else begin
        write_enable  <= pending_valid[PHASE_WAIT-1] && !flush;
        write_address <= (finished.chan ? CHANNEL_BASE : 9'd0) + 9'(finished.cell_index);
        write_data    <= state_next;
      end
    end
  end

  // ---------------------------------------------------------------- descriptor
  logic                  descriptor_last;
  logic                  descriptor_chan;
  logic [7:0]            descriptor_cell;
  logic                  descriptor_start;
  logic [STAMP_BITS-1:0] descriptor_stamp;
  logic [7:0]            descriptor_doppler;
  logic [9:0]            descriptor_noise;
  logic [9:0]            descriptor_energy;

  // The counter carries from byte to byte through registered flags, each
  // set while its byte is all ones.
  logic [2:0] descriptor_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid    <= 1'b0;
      descriptor_last     <= 1'b0;
      pass_done           <= 1'b0;
      descriptor_count    <= '0;
      descriptor_full     <= '0;
    end else begin
      descriptor_valid <= pending_valid[PHASE_WAIT-1] && !flush && (finished.opening || finished.closing);
      descriptor_last  <= pending_valid[PHASE_WAIT-1] && !flush && finished.last;
      pass_done        <= descriptor_last && !flush;
      if (descriptor_valid) begin
        descriptor_count[7:0] <= descriptor_count[7:0] + 8'd1;
        descriptor_full[0]    <= descriptor_count[7:0] == 8'hfe;
        if (descriptor_full[0]) begin
          descriptor_count[15:8] <= descriptor_count[15:8] + 8'd1;
          descriptor_full[1]     <= descriptor_count[15:8] == 8'hfe;
        end
        if (&descriptor_full[1:0]) begin
          descriptor_count[23:16] <= descriptor_count[23:16] + 8'd1;
          descriptor_full[2]      <= descriptor_count[23:16] == 8'hfe;
        end
        if (&descriptor_full[2:0]) begin
          descriptor_count[31:24] <= descriptor_count[31:24] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    descriptor_chan    <= finished.chan;
    descriptor_cell    <= finished.cell_index;
    descriptor_start   <= finished.opening;
    descriptor_stamp   <= finished.stamp;
    descriptor_doppler <= doppler_next;
    descriptor_noise   <= finished.noise;
    descriptor_energy  <= finished.energy;
  end

  assign descriptor_word = {KIND_DESCRIPTOR, descriptor_chan, descriptor_cell, descriptor_start, descriptor_stamp,
                            descriptor_doppler, 4'd0, descriptor_noise, descriptor_energy};

endmodule
