// ============================================================================
// bf_sequencer.sv : beam passes, sample spine and lane array
// ============================================================================

module bf_sequencer
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  flush,
  input  logic                  clear_start,
  input  logic                  clear_weights,
  input  logic [4:0]            cfg_beam_shift,

  // beat stream
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic [4:0]            beat_element,
  input  logic [31:0]           beat_data,
  input  logic                  beat_abort,
  input  logic                  snap_begin,
  input  logic                  snap_chan,
  input  logic [3:0]            snap_slot,
  input  logic                  snap_done,

  // slot ring and window
  input  logic [4:0]            slots_pending,
  output logic                  slot_release,
  output logic [3:0]            read_slot,
  input  logic                  read_slot_chan,
  input  logic [STAMP_BITS-1:0] read_slot_stamp,
  output logic                  window_read_en,
  output logic [8:0]            window_read_addr,
  input  logic [31:0]           window_read_data,

  // passes and beams
  input  logic                  pass_credit,
  output logic                  pass_start,
  output logic                  pass_notice,
  output logic [3:0]            pass_notice_pass,
  output logic                  pass_notice_chan,
  output logic                  beam_valid,
  output logic [7:0]            beam_cell,
  output logic                  beam_chan,
  output logic [STAMP_BITS-1:0] beam_stamp,
  output logic [31:0]           beam_data,

  // weight writes
  input  logic                  weight_request,
  input  logic [3:0]            weight_request_index,
  output logic                  weight_grant,
  input  logic                  weight_write,
  input  logic [7:0]            weight_cell,
  input  logic [4:0]            weight_element,
  input  logic [31:0]           weight_data,
  output logic                  weights_cleared
);

  localparam int GROUPS      = (LANES + 2) / 3;
  localparam int HOLD_CYCLES = 36;

  // ---------------------------------------------------------------- state
  logic       run;
  logic       bypass;
  logic       fill;
  logic       issue;
  logic [3:0] pass;
  logic [4:0] element;
  logic [3:0] slot;
  logic [4:0] next_element;
  logic       predict_ok;
  logic [5:0] hold;
  logic [3:0] hold_index;
  logic       passed_over;
  logic       granted;
  logic       yielded;
  logic       yielded_cut;
  logic       yield_now;
  logic       clearing;
  logic       clear_due;
  logic [9:0] clear_count;

  logic       window_valid_d1;
  logic       window_first_d1;
  logic       window_last_d1;
  logic [8:0] window_weight_d1;
  logic       window_valid_d2;
  logic       window_first_d2;
  logic       window_last_d2;

  // ---------------------------------------------------------------- element prediction
  // The weight address of a bypass sample must leave before the beat reaches
  // the ingress register, so it follows the element that the bypass pass
  // expects next. Without a bypass pass the next beat taken can only be a
  // first beat, so element 0 is read, also while a snapshot formed from the
  // window is still arriving.
  logic [4:0] element_expected;

  always_comb begin
    if (bypass) begin
      element_expected = beat_valid ? beat_element + 5'd1 : next_element;
    end else begin
      element_expected = {4'd0, snap_begin};
    end
  end

  // ---------------------------------------------------------------- pass decisions
  logic       last_issue;
  logic       snapshot_ends;
  logic       more_passes;
  logic       snapshot_waiting;
  logic       issuer_free;
  logic       quiet;
  logic       bypass_clear;
  logic       predict_clear;
  logic       take_bypass;
  logic       window_go;
  logic       yield_waiting;
  logic [3:0] go_pass;
  logic       bypass_feed;
  logic       bypass_last;
  logic       fill_last;
  logic       predict;

  assign last_issue       = issue & (element == 5'd31);
  assign snapshot_ends    = last_issue & (pass == 4'd15);
  assign more_passes      = run & ~snapshot_ends;
  assign snapshot_waiting = slots_pending > {4'd0, snapshot_ends};
  assign issuer_free      = ~issue | last_issue;
  assign quiet            = (hold == '0) & ~clearing & ~flush;

  // A write granted outside a pass start reaches the weight memories five
  // cycles after its grant, element 0 first, one word a cycle. A bypass
  // pass 0 reads element e one cycle after taking beat e, never sooner
  // than one a cycle, and reads only cells of pass 0. It may therefore
  // start during the hold of a write to a cell of another pass, and during
  // that of a write to a cell of pass 0 once 32 or fewer hold cycles are
  // left, since its reads then follow every word of the write. The
  // predicted read of element 0 leads the bypass by one cycle.
  assign bypass_clear  = (hold == '0) | (hold_index != 4'd0) | (hold <= 6'd32);
  assign predict_clear = (hold == '0) | (hold_index != 4'd0) | (hold <= 6'd33);

  // A bypass pass 0 never gives way while the beats come back to back, so
  // a bypass starts while a weight request waits only if no bypass has
  // started since that request reached the sequencer. Else snapshots cut
  // by framing errors, each bypassed at once, could hold off a write to a
  // cell of pass 0 for good.
  assign take_bypass = snap_begin & ~run & ~fill & ~issue & ~window_valid_d1 & bypass_clear & ~clearing & ~flush
                     & (slots_pending == '0) & pass_credit & predict_ok & (snap_slot == slot)
                     & ~(weight_request & ~granted & passed_over);

  // A pass 0 given up to a weight write already holds its notice and
  // credit, and is formed again once its snapshot is complete.
  assign yield_waiting = yielded & (yielded_cut | (slots_pending == '0));

  assign window_go = issuer_free & ~bypass & ~fill & quiet & (pass_credit | yielded) & ~yield_waiting
                   & ~take_bypass & (more_passes | snapshot_waiting);

  assign go_pass = more_passes ? (last_issue ? pass + 4'd1 : pass) : 4'd0;

  assign bypass_feed = (bypass & ~beat_abort & beat_valid) | take_bypass;
  assign bypass_last = bypass & ~beat_abort & beat_valid & snap_done;
  assign fill_last   = fill & (element == 5'd31);

  assign predict = ~run & ~fill & ~issue & ~window_valid_d1 & predict_clear & ~clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      bypass       <= 1'b0;
      fill         <= 1'b0;
      issue        <= 1'b0;
      pass         <= '0;
      element      <= '0;
      slot         <= '0;
      next_element <= '0;
      predict_ok   <= 1'b0;
      yielded      <= 1'b0;
      yielded_cut  <= 1'b0;
    end else if (flush) begin
      run          <= 1'b0;
      bypass       <= 1'b0;
      fill         <= 1'b0;
      issue        <= 1'b0;
      pass         <= '0;
      element      <= '0;
      slot         <= '0;
      next_element <= '0;
      predict_ok   <= 1'b0;
      yielded      <= 1'b0;
      yielded_cut  <= 1'b0;
    end else begin
      next_element <= element_expected;
      predict_ok   <= predict & (element_expected == '0);

      // window passes
      if (window_go) begin
        issue   <= 1'b1;
        run     <= 1'b1;
        element <= '0;
        pass    <= go_pass;
      end else if (issue) begin
        element <= element + 5'd1;
        yielded <= 1'b0;
        if (last_issue) begin
          issue <= 1'b0;
          if (pass == 4'd15) begin
            run  <= 1'b0;
            pass <= '0;
          end else begin
            pass <= pass + 4'd1;
          end
        end
      end

      if (snapshot_ends) begin
        slot <= slot + 4'd1;
      end

      // pass 0 from the beats
      if (take_bypass) begin
        bypass <= 1'b1;
        run    <= 1'b1;
        pass   <= '0;
      end else if (yield_now) begin
        bypass  <= 1'b0;
        yielded <= 1'b1;
        element <= next_element;
      end else if (bypass & beat_abort) begin
        // Complete the cut pass with zero samples, so that its notice,
        // credit and beams stay paired downstream.
        bypass  <= 1'b0;
        fill    <= 1'b1;
        element <= next_element;
      end else if (bypass_last) begin
        bypass <= 1'b0;
        pass   <= 4'd1;
      end else if (yielded & ~yielded_cut & beat_abort) begin
        yielded_cut <= 1'b1;
      end else if (yielded_cut & quiet) begin
        // The ring drops a cut snapshot, so a given-up pass is completed
        // with zero samples from the element at which it stopped. The fill
        // waits for the hold, since its reads may meet the granted writes.
        yielded     <= 1'b0;
        yielded_cut <= 1'b0;
        fill        <= 1'b1;
      end

      if (fill) begin
        element <= element + 5'd1;
        if (fill_last) begin
          fill <= 1'b0;
          run  <= 1'b0;
          pass <= '0;
        end
      end
    end
  end

  assign slot_release     = snapshot_ends;
  assign read_slot        = slot;
  assign window_read_en   = issue;
  assign window_read_addr = {slot, element};

  // ---------------------------------------------------------------- window read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_d1 <= 1'b0;
      window_valid_d2 <= 1'b0;
    end else if (flush) begin
      window_valid_d1 <= 1'b0;
      window_valid_d2 <= 1'b0;
    end else begin
      window_valid_d1 <= issue;
      window_valid_d2 <= window_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    window_first_d1  <= element == 5'd0;
    window_last_d1   <= element == 5'd31;
    window_weight_d1 <= {pass, element};
    window_first_d2  <= window_first_d1;
    window_last_d2   <= window_last_d1;
  end

  // ---------------------------------------------------------------- pass bookkeeping
  logic                  meta_load;
  logic [3:0]            meta_pass;
  logic                  meta_chan;
  logic [STAMP_BITS-1:0] meta_stamp;
  logic                  beam_load;
  logic [3:0]            beam_pass;
  logic                  notice;

  assign meta_load = take_bypass | (issue & (element == 5'd0) & ~yielded);
  assign beam_load = bypass_last | fill_last | last_issue;

  always_ff @(posedge clk) begin
    if (meta_load) begin
      meta_pass  <= take_bypass ? 4'd0 : pass;
      meta_chan  <= take_bypass ? snap_chan : read_slot_chan;
      meta_stamp <= read_slot_stamp;
    end
    if (beam_load) begin
      beam_pass  <= meta_pass;
      beam_chan  <= meta_chan;
      beam_stamp <= meta_stamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice <= 1'b0;
    end else begin
      notice <= meta_load & ~flush;
    end
  end

  // ---------------------------------------------------------------- notice hold
  // A cut bypass pass can be followed at once by the next snapshot of its
  // channel, whose pass 0 reads the same state words. Its notice is held
  // until the burst detector has written them back, so the prefetch never
  // reads a word ahead of its update. The notice may leave 19 cycles after
  // the last element of the earlier pass: window read 2, spine and lanes 7,
  // burst write-back 10.
  localparam int SETTLE_CYCLES = 18;

  logic [4:0] settle;
  logic       settling;
  logic       notice_held;
  logic       notice_blocked;

  assign notice_blocked = settling & ({meta_chan, meta_pass} == {beam_chan, beam_pass});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle      <= '0;
      settling    <= 1'b0;
      notice_held <= 1'b0;
    end else if (flush) begin
      settle      <= '0;
      settling    <= 1'b0;
      notice_held <= 1'b0;
    end else begin
      if (beam_load) begin
        settle   <= 5'(SETTLE_CYCLES);
        settling <= 1'b1;
      end else if (settling) begin
        settle   <= settle - 5'd1;
        settling <= settle != 5'd1;
      end
      notice_held <= (notice | notice_held) & notice_blocked;
    end
  end

  assign pass_start       = notice;
  assign pass_notice      = (notice | notice_held) & ~notice_blocked;
  assign pass_notice_pass = meta_pass;
  assign pass_notice_chan = meta_chan;

  // ---------------------------------------------------------------- weight window grant
  logic       grant_now;
  logic       grant_at_pass;
  logic       grant_idle;
  logic       grant_open;
  logic       beams_clear;
  logic       pass_begins;
  logic [3:0] begin_pass;

  // The burst detector reads a cell's valid bit about ten cycles after the
  // lanes read its weights, so a cell of the pass that ended last is not
  // granted until that pass has settled.
  assign beams_clear = ~settling | (weight_request_index != beam_pass);

  assign pass_begins   = take_bypass | window_go;
  assign begin_pass    = take_bypass ? 4'd0 : go_pass;
  assign grant_open    = weight_request & ~granted & ~clearing & ~clear_due & ~flush;
  assign grant_at_pass = pass_begins & (begin_pass == weight_request_index + 4'd2);
  assign grant_idle    = ~pass_begins & ~bypass & ~fill & ~issue & ~window_valid_d1 & quiet & beams_clear;
  assign yield_now     = grant_open & bypass & ~beat_valid & beams_clear;
  assign grant_now     = grant_open & (grant_at_pass | grant_idle | yield_now);

  // With no pass reading weights, between passes or idle, the engine is
  // granted at once, and passes and predicted reads wait until its writes
  // have left the spine. A bypass pass 0 waiting for a beat gives way to a
  // request in the same way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted      <= 1'b0;
      weight_grant <= 1'b0;
      hold         <= '0;
      hold_index   <= '0;
      passed_over  <= 1'b0;
    end else if (flush) begin
      granted      <= 1'b0;
      weight_grant <= 1'b0;
      hold         <= '0;
      hold_index   <= '0;
      passed_over  <= 1'b0;
    end else begin
      weight_grant <= grant_now;
      if (grant_now) begin
        granted <= 1'b1;
      end else if (~weight_request) begin
        granted <= 1'b0;
      end
      if (grant_open & (grant_idle | yield_now)) begin
        hold       <= 6'(HOLD_CYCLES);
        hold_index <= weight_request_index;
      end else if (hold != '0) begin
        hold <= hold - 6'd1;
      end
      if (grant_now | ~weight_request | granted) begin
        passed_over <= 1'b0;
      end else if (take_bypass) begin
        passed_over <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- weight clear
  logic clear_write;

  assign clear_write = clearing & ~clear_count[9];

  // A write that reaches the sequencer after rst_n waits until the clear
  // that follows it has ended, so that the clear never overwrites it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_due <= 1'b1;
    end else if (clear_start & clear_weights) begin
      clear_due <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing        <= 1'b0;
      clear_count     <= '0;
      weights_cleared <= 1'b0;
    end else begin
      if (clear_start & clear_weights) begin
        clearing    <= 1'b1;
        clear_count <= '0;
      end else if (clearing) begin
        clear_count <= clear_count + 10'd1;
        if (clear_count == 10'd515) begin
          clearing <= 1'b0;
        end
      end
      weights_cleared <= ~(clear_start & clear_weights) & ~(clearing & (clear_count != 10'd515));
    end
  end

  // ---------------------------------------------------------------- spine head
  logic        sample_valid_s0;
  logic        sample_first_s0;
  logic        sample_last_s0;
  logic [31:0] sample_data_s0;
  logic        read_en_a0;
  logic [8:0]  read_addr_a0;
  logic        write_valid_w0;
  logic        write_all_w0;
  logic [3:0]  write_lane_w0;
  logic [8:0]  write_addr_w0;
  logic [31:0] write_data_w0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_s0 <= 1'b0;
      write_valid_w0  <= 1'b0;
    end else begin
      sample_valid_s0 <= ~flush & (bypass_feed | fill | window_valid_d2);
      write_valid_w0  <= clear_write | weight_write;
    end
  end

  // The source is chosen by registered state only, and the beat is taken
  // whenever neither a window read nor a fill is due. The sample is
  // qualified by sample_valid_s0, which the decode of the beat still sets.
  always_ff @(posedge clk) begin
    if (window_valid_d2) begin
      sample_first_s0 <= window_first_d2;
      sample_last_s0  <= window_last_d2;
      sample_data_s0  <= window_read_data;
    end else if (fill) begin
      sample_first_s0 <= 1'b0;
      sample_last_s0  <= fill_last;
      sample_data_s0  <= '0;
    end else begin
      sample_first_s0 <= beat_first;
      sample_last_s0  <= snap_done;
      sample_data_s0  <= beat_data;
    end
    write_all_w0  <= clear_write;
    write_lane_w0 <= weight_cell[7:4];
    write_addr_w0 <= clear_write ? clear_count[8:0] : {weight_cell[3:0], weight_element};
    write_data_w0 <= clear_write ? '0 : weight_data;
  end

  // The weight read leads its sample by two cycles. Window passes take the
  // address of the issued read; otherwise it is the predicted bypass element.
  assign read_en_a0   = window_valid_d1 | bypass | fill | predict;
  assign read_addr_a0 = window_valid_d1 ? window_weight_d1 : {4'd0, fill ? element : element_expected};

  // ---------------------------------------------------------------- broadcast spine
  // Each group register drives at most three lanes. The copies carry
  // dont_touch so that synthesis keeps them apart.
  (* dont_touch = "true" *) logic        sample_valid_s1 [GROUPS];
  (* dont_touch = "true" *) logic        sample_first_s1 [GROUPS];
  (* dont_touch = "true" *) logic        sample_last_s1  [GROUPS];
  (* dont_touch = "true" *) logic [31:0] sample_data_s1  [GROUPS];
  (* dont_touch = "true" *) logic        read_en_a1      [GROUPS];
  (* dont_touch = "true" *) logic [8:0]  read_addr_a1    [GROUPS];
  (* dont_touch = "true" *) logic        write_valid_w1  [GROUPS];
  (* dont_touch = "true" *) logic        write_all_w1    [GROUPS];
  (* dont_touch = "true" *) logic [3:0]  write_lane_w1   [GROUPS];
  (* dont_touch = "true" *) logic [8:0]  write_addr_w1   [GROUPS];
  (* dont_touch = "true" *) logic [31:0] write_data_w1   [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_valid_s1[g] <= 1'b0;
        read_en_a1[g]      <= 1'b0;
        write_valid_w1[g]  <= 1'b0;
      end else begin
        sample_valid_s1[g] <= sample_valid_s0 & ~flush;
        read_en_a1[g]      <= read_en_a0;
        write_valid_w1[g]  <= write_valid_w0;
      end
    end

    always_ff @(posedge clk) begin
      sample_first_s1[g] <= sample_first_s0;
      sample_last_s1[g]  <= sample_last_s0;
      sample_data_s1[g]  <= sample_data_s0;
      read_addr_a1[g]    <= read_addr_a0;
      write_all_w1[g]    <= write_all_w0;
      write_lane_w1[g]   <= write_lane_w0;
      write_addr_w1[g]   <= write_addr_w0;
      write_data_w1[g]   <= write_data_w0;
    end
  end

  // ---------------------------------------------------------------- lanes
  logic        gather_valid [LANES+1];
  logic [31:0] gather_data  [LANES+1];

  assign gather_valid[LANES] = 1'b0;
  assign gather_data[LANES]  = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bf_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_en            (test_en),
      .flush              (flush),
      .beam_shift         (cfg_beam_shift),
      .sample_valid       (sample_valid_s1[lane / 3]),
      .sample_first       (sample_first_s1[lane / 3]),
      .sample_last        (sample_last_s1[lane / 3]),
      .sample_data        (sample_data_s1[lane / 3]),
      .read_en            (read_en_a1[lane / 3]),
      .read_addr          (read_addr_a1[lane / 3]),
      .write_valid        (write_valid_w1[lane / 3]),
      .write_all          (write_all_w1[lane / 3]),
      .write_lane         (write_lane_w1[lane / 3]),
      .write_addr         (write_addr_w1[lane / 3]),
      .write_data         (write_data_w1[lane / 3]),
      .gather_in_valid    (gather_valid[lane + 1]),
      .gather_in_data     (gather_data[lane + 1]),
      .gather_valid       (gather_valid[lane]),
      .gather_data        (gather_data[lane])
    );
  end

  // ---------------------------------------------------------------- beam output
  logic [3:0] beam_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_lane <= '0;
    end else if (flush) begin
      beam_lane <= '0;
    end else if (gather_valid[0]) begin
      beam_lane <= (beam_lane == 4'(LANES - 1)) ? 4'd0 : beam_lane + 4'd1;
    end
  end

  assign beam_valid = gather_valid[0];
  assign beam_data  = gather_data[0];
  assign beam_cell  = {beam_lane, beam_pass};

endmodule
