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

  // ---------------------------------------------------------------- input register
  // The west link is captured before any framing, so the beat register of
  // the stream is this register and the framing below works on its contents.
  logic        accept;
  logic        input_valid;
  logic        input_first;
  logic        input_chan;
  logic [31:0] input_data;
  logic        input_clk;

  assign accept = chn_valid & chn_ready;

  bf_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_first <= chn_first;
    input_chan  <= chn_chan;
    input_data  <= chn_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept & ~flush;
    end
  end

  // ---------------------------------------------------------------- framing
  logic       open;
  logic [4:0] element;
  logic       open_chan;
  logic [3:0] write_slot;
  logic       take_beat;
  logic       begin_snapshot;
  logic       end_snapshot;
  logic       frame_error;
  logic       drop_open;
  logic       open_next;
  logic [4:0] element_next;

  assign begin_snapshot = input_valid & input_first;
  assign take_beat      = input_valid & (input_first | open);
  assign end_snapshot   = take_beat & ~input_first & (element == 5'd31);
  assign drop_open      = begin_snapshot & open;
  assign frame_error    = drop_open | (input_valid & ~input_first & ~open);
  assign open_next      = take_beat ? ~end_snapshot : open;
  assign element_next   = take_beat ? (input_first ? 5'd1 : element + 5'd1) : element;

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
    end else begin
      open    <= open_next;
      element <= element_next;
      if (begin_snapshot) begin
        open_chan <= input_chan;
      end
      if (end_snapshot) begin
        write_slot <= write_slot + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------- beat stream
  // A flush drops the beat accepted with it at the input register. An open
  // snapshot cut by the flush is aborted in the cycle after.
  logic flush_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_abort <= 1'b0;
    end else begin
      flush_abort <= flush & open_next;
    end
  end

  assign beat_valid   = take_beat;
  assign beat_first   = input_first;
  assign beat_element = input_first ? 5'd0 : element;
  assign beat_data    = input_data;
  assign beat_abort   = drop_open | flush_abort;
  assign snap_begin   = begin_snapshot;
  assign snap_chan    = input_first ? input_chan : open_chan;
  assign snap_slot    = write_slot;
  assign snap_done    = end_snapshot;

  // ---------------------------------------------------------------- slot occupancy
  // slots_used counts complete snapshots from the framing of their last beat.
  // The beat accepted in the same cycle is not framed yet, so chn_ready also
  // falls when the fifteenth complete snapshot would be followed by the last
  // beat of the open one.
  logic [4:0] slots_used;
  logic [4:0] slots_used_next;
  logic       last_beat_due;
  logic       slot_freed;

  // A release reaches slots_used one cycle late, away from the pass logic
  // of the sequencer. chn_ready then rises one cycle later on a full ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_freed <= 1'b0;
    end else begin
      slot_freed <= slot_release & ~flush;
    end
  end

  always_comb begin
    slots_used_next = slots_used;
    if (end_snapshot) begin
      slots_used_next = slots_used_next + 5'd1;
    end
    if (slot_freed) begin
      slots_used_next = slots_used_next - 5'd1;
    end
  end

  assign last_beat_due = open_next & (element_next == 5'd31);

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
      slots_pending <= slots_pending + {4'd0, end_snapshot} - {4'd0, slot_release};
      chn_ready     <= links_open & ((slots_used_next < 5'd15) | ((slots_used_next == 5'd15) & ~last_beat_due));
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
    end else begin
      if (end_snapshot & ~stamp_chan) begin
        stamp_count[0] <= stamp_count[0] + 1'b1;
      end
      if (end_snapshot & stamp_chan) begin
        stamp_count[1] <= stamp_count[1] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_snapshot) begin
      slot_chan[write_slot]  <= input_chan;
      slot_stamp[write_slot] <= stamp_count[input_chan];
    end
  end

  // The slot that starts in this cycle is written only at its end, so its
  // entry is forwarded to a bypass pass that begins with it.
  logic forward;

  assign forward         = begin_snapshot & (read_slot == write_slot);
  assign read_slot_chan  = forward ? input_chan : slot_chan[read_slot];
  assign read_slot_stamp = forward ? stamp_count[input_chan] : slot_stamp[read_slot];

  // ---------------------------------------------------------------- counters
  logic snapshot_low_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_low_full <= 1'b0;
      snapshot_count    <= '0;
      frame_error_count <= '0;
    end else begin
      if (end_snapshot) begin
        snapshot_count[15:0] <= snapshot_count[15:0] + 16'd1;
        snapshot_low_full    <= snapshot_count[15:0] == 16'hfffe;
        if (snapshot_low_full) begin
          snapshot_count[31:16] <= snapshot_count[31:16] + 16'd1;
        end
      end
      if (frame_error) begin
        frame_error_count <= frame_error_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- window memory
  /* verilator lint_off PINCONNECTEMPTY */
  bf_sram u_window (
    .clk     (clk),
    .test_en (test_en),
    .en0     (beat_valid),
    .we0     (beat_valid),
    .addr0   ({snap_slot, beat_element}),
    .wdata0  (beat_data),
    .rdata0  (),
    .en1     (window_read_en),
    .addr1   (window_read_addr),
    .rdata1  (window_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
