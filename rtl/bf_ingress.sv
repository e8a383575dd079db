// ============================================================================
// bf_ingress.sv : west link, snapshot framing and window memory
// ============================================================================

module bf_ingress
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  links_open,
  input  logic                  flush,

  // west link
  input  logic                  chn_valid,
  input  logic                  chn_first,
  input  logic                  chn_chan,
  input  logic [31:0]           chn_data,
  output logic                  chn_ready,

  // beat stream
  output logic                  beat_valid,
  output logic                  beat_first,
  output logic [4:0]            beat_element,
  output logic [31:0]           beat_data,
  output logic                  beat_abort,
  output logic                  snap_begin,
  output logic                  snap_chan,
  output logic [3:0]            snap_slot,
  output logic                  snap_done,

  // slot ring
  output logic [4:0]            slots_pending,
  input  logic                  slot_release,
  input  logic [3:0]            read_slot,
  output logic                  read_slot_chan,
  output logic [STAMP_BITS-1:0] read_slot_stamp,

  // window read port
  input  logic                  window_read_en,
  input  logic [8:0]            window_read_addr,
  output logic [31:0]           window_read_data,

  // counters
  output logic [31:0]           snapshot_count,
  output logic [15:0]           frame_error_count
);

  // ---------------------------------------------------------------- framing
  logic       accept;
  logic       open;
  logic [4:0] element;
  logic       open_chan;
  logic [3:0] write_slot;
  logic       take_beat;
  logic       begin_snapshot;
  logic       end_snapshot;
  logic       frame_error;
  logic       drop_open;

  assign accept         = chn_valid & chn_ready;
  assign begin_snapshot = accept & chn_first;
  assign take_beat      = accept & (chn_first | open);
  assign end_snapshot   = take_beat & ~chn_first & (element == 5'd31);
  assign drop_open      = begin_snapshot & open;
  assign frame_error    = drop_open | (accept & ~chn_first & ~open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open       <= 1'b0;
      element    <= '0;
      open_chan  <= 1'b0;
      write_slot <= '0;
    end else if (flush) begin
      open       <= 1'b0;
      element    <= '0;
      write_slot <= '0;
    end else if (take_beat) begin
      open    <= ~end_snapshot;
      element <= chn_first ? 5'd1 : element + 5'd1;
      if (chn_first) begin
        open_chan <= chn_chan;
      end
      if (end_snapshot) begin
        write_slot <= write_slot + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------- beat register
  // The data half of the beat register only loads on an accepted beat, so
  // it sits behind its own clock gate.
  logic beat_clk;

  bf_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (take_beat),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first   <= chn_first;
    beat_element <= chn_first ? 5'd0 : element;
    beat_data    <= chn_data;
    snap_chan    <= chn_first ? chn_chan : open_chan;
    snap_slot    <= write_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_abort <= 1'b0;
      snap_begin <= 1'b0;
      snap_done  <= 1'b0;
    end else begin
      beat_valid <= take_beat & ~flush;
      beat_abort <= (drop_open & ~flush) | (flush & open);
      snap_begin <= begin_snapshot & ~flush;
      snap_done  <= end_snapshot & ~flush;
    end
  end

  // ---------------------------------------------------------------- slot occupancy
  // slots_used counts complete snapshots from the acceptance of their last
  // beat, one cycle ahead of slots_pending, so that chn_ready falls before
  // a seventeenth snapshot can start.
  logic [4:0] slots_used;
  logic [4:0] slots_used_next;

  always_comb begin
    slots_used_next = slots_used;
    if (end_snapshot) begin
      slots_used_next = slots_used_next + 5'd1;
    end
    if (slot_release) begin
      slots_used_next = slots_used_next - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used    <= '0;
      slots_pending <= '0;
      chn_ready     <= 1'b0;
    end else if (flush) begin
      slots_used    <= '0;
      slots_pending <= '0;
      chn_ready     <= 1'b0;
    end else begin
      slots_used    <= slots_used_next;
      slots_pending <= slots_pending + {4'd0, snap_done} - {4'd0, slot_release};
      chn_ready     <= links_open & (slots_used_next < 5'd16);
    end
  end

  // ---------------------------------------------------------------- time stamps
  logic [STAMP_BITS-1:0] stamp_count [2];
  logic                  slot_chan   [SLOTS];
  logic [STAMP_BITS-1:0] slot_stamp  [SLOTS];
  logic                  stamp_chan;

  assign stamp_chan = open_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_count[0] <= '0;
      stamp_count[1] <= '0;
    end else if (flush) begin
      stamp_count[0] <= '0;
      stamp_count[1] <= '0;
    end else if (end_snapshot) begin
      stamp_count[stamp_chan] <= stamp_count[stamp_chan] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_snapshot) begin
      slot_chan[write_slot]  <= chn_chan;
      slot_stamp[write_slot] <= stamp_count[chn_chan];
    end
  end

  assign read_slot_chan  = slot_chan[read_slot];
  assign read_slot_stamp = slot_stamp[read_slot];

  // ---------------------------------------------------------------- counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_count    <= '0;
      frame_error_count <= '0;
    end else begin
      if (end_snapshot) begin
        snapshot_count <= snapshot_count + 32'd1;
      end
      if (frame_error) begin
        frame_error_count <= frame_error_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- window memory
  /* verilator lint_off PINCONNECTEMPTY */
  bf_sram u_window (
    .clk    (clk),
    .en0    (beat_valid),
    .we0    (beat_valid),
    .addr0  ({snap_slot, beat_element}),
    .wdata0 (beat_data),
    .rdata0 (),
    .en1    (window_read_en),
    .addr1  (window_read_addr),
    .rdata1 (window_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
