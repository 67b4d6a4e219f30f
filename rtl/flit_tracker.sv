// Invalidation tracker of the flit receive layer.
// Every half gets one release decision, at L+2 on the live path or at L+6 when it goes through
// the replay path four cycles late, and halves are released in arrival order against the
// expected sequence number. Each flit is then decided at F+3 and F+4 from the live CRC results,
// the releases, the locator and the corrected-half checks: commit, cancel with a rewind of half 0,
// or retry with discard mode until the awaited number comes back. A flit cut short after its
// half 0 takes the same decision slots and is retried like an uncorrectable one.
// A status decides one arrival, so it carries the arrival's flit slot (its tag), and every
// released half carries the tag of the arrival that released it: a status of number E given to
// an arrival ahead of E, or to an uncorrectable one, then leaves alone what a later arrival of E
// released.
module flit_tracker
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 live_half_valid,
  input  logic                 live_half_index,
  input  logic [3:0]           live_flit_slot,
  input  logic [SEQ_BITS-1:0]  live_even_seq,
  input  logic                 live_crc_ok,
  input  logic [SEQ_BITS-1:0]  live_seq,
  input  logic [DESC_BITS-1:0] live_desc,

  input  logic                 replay_half_valid,
  input  logic                 replay_half_index,
  input  logic [3:0]           replay_flit_slot,
  input  logic [SEQ_BITS-1:0]  replay_seq,
  input  logic [DESC_BITS-1:0] replay_desc,

  input  logic                 fec_valid,
  input  logic [3:0]           fec_flit_slot,
  input  logic                 fec_error,
  input  logic                 fec_uncorrectable,
  input  logic [1:0]           fec_touches_half,
  input  logic [1:0]           fec_recheck_ok,
  input  logic                 fec_desc_touched,
  input  logic                 fec_corrects_half0,

  input  logic                 flit_start_valid,
  input  logic [3:0]           flit_start_slot,

  output logic                 write_live_load,
  output logic                 write_replay_load,
  output logic                 write_replay_rewind,
  output logic                 write_cancel,
  output logic                 write_release,
  output logic                 write_release_replay,
  output logic                 write_checkpoint,
  output logic [SEQ_BITS-1:0]  write_release_seq,
  output logic [3:0]           write_release_tag,
  output logic                 write_release_match,   // write_release_tag equals status_next_tag

  output logic                 flit_done,
  output logic [SEQ_BITS-1:0]  flit_done_seq,
  output logic                 rewind_valid,
  output logic [SEQ_BITS-1:0]  rewind_seq,
  output logic                 status_valid,
  output logic [SEQ_BITS-1:0]  status_seq,
  output logic [3:0]           status_tag,
  output logic [3:0]           status_next_tag,
  output logic                 status_cancel,

  output logic                 tx_retry_valid,
  output logic [SEQ_BITS-1:0]  tx_retry_seq,

  output logic                 event_crc_fail,
  output logic                 event_corrected,
  output logic                 event_uncorrectable,
  output logic                 event_retry,
  output logic                 event_cancel,
  output logic                 event_seq_drop,
  output logic                 event_protocol,
  output logic [SEQ_BITS-1:0]  expected_seq,
  output logic                 discard_mode
);

  // sequence classes
  localparam logic [1:0] CLASS_MATCH = 2'd0;
  localparam logic [1:0] CLASS_COMMITTED = 2'd1;
  localparam logic [1:0] CLASS_AHEAD = 2'd2;
  localparam logic [1:0] CLASS_DROP = 2'd3;

  function automatic logic [1:0] classify(input logic [SEQ_BITS-1:0] seq,
                                          input logic [SEQ_BITS-1:0] expected,
                                          input logic discard,
                                          input logic committed);
    logic [SEQ_BITS-1:0] distance;
    distance = seq - expected;
    if (distance == '0) begin
      return committed ? CLASS_COMMITTED : CLASS_MATCH;
    end
    // Ahead in discard mode too: the replayed flit E itself was lost, and only a new retry
    // for E can restart the link.
    if (!distance[SEQ_BITS-1]) begin
      return CLASS_AHEAD;
    end
    return CLASS_DROP;
  endfunction

  function automatic logic descriptor_valid(input logic [DESC_BITS-1:0] desc);
    logic [1:0] a_channel;
    logic [2:0] a_length;
    logic [1:0] b_channel;
    logic [2:0] b_length;
    logic       zero_bits;
    logic       one_run;
    logic       two_runs;
    a_channel = desc[1:0];
    a_length = desc[4:2];
    b_channel = desc[9:8];
    b_length = desc[12:10];
    zero_bits = (desc[7:5] == 3'd0) && (desc[15:13] == 3'd0);
    one_run = (a_channel != CHANNEL_NONE) && (a_length != 3'd0) && (b_channel == CHANNEL_NONE) && (b_length == 3'd0);
    two_runs = (((a_channel == CHANNEL_CACHE) && (b_channel == CHANNEL_MEM)) || ((a_channel == CHANNEL_MEM) && (b_channel == CHANNEL_CACHE)))
               && (a_length != 3'd0) && (a_length <= 3'd4) && (b_length != 3'd0) && (b_length <= 3'd4)
               && ({1'b0, a_length} + {1'b0, b_length} <= 4'd7);
    return zero_bits && ((desc == '0) || one_run || two_runs);
  endfunction

  // tracker state
  logic [SEQ_BITS-1:0] expected;
  logic                discard;
  logic                committed_half0;
  logic [2:0]          replay_age;
  logic                cancel_armed;

  // per-flit table
  logic [FLIT_SLOTS-1:0]               table_live_ok0;
  logic [FLIT_SLOTS-1:0]               table_live_ok1;
  logic [FLIT_SLOTS-1:0]               table_decided0;
  logic [FLIT_SLOTS-1:0]               table_decided1;
  logic [FLIT_SLOTS-1:0]               table_released0;
  logic [FLIT_SLOTS-1:0][1:0]          table_class0;
  logic [FLIT_SLOTS-1:0][SEQ_BITS-1:0] table_seq0;
  logic [FLIT_SLOTS-1:0]               table_half1;

  // ---------------------------------------------------------------------------------------
  // Stage L1 (L+1): path and class

  logic       live_path_free;
  logic       behind_half0;
  logic       replay3_valid;
  logic       replay3_index;
  logic [1:0] live1_class;

  // A half 0 two cycles behind another half 0 follows a flit cut short, so it takes the
  // replay path like every half after the cut.
  assign behind_half0 = replay3_valid && !replay3_index && !live_half_index;
  assign live_path_free = (replay_age == 3'd7) && !behind_half0;
  assign write_live_load = live_half_valid && live_path_free;

  // E, discard mode and the committed flag only change here for a half on the replay path,
  // so the class is taken one cycle before the CRC result.
  assign live1_class = classify(live_even_seq, expected, discard, !live_half_index && committed_half0);

  logic       live2_valid;
  logic       live2_index;
  logic [3:0] live2_slot;
  logic       live2_on_live;
  logic [1:0] live2_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live2_valid <= 1'b0;
    end else begin
      live2_valid <= live_half_valid;
    end
    live2_index <= live_half_index;
    live2_slot <= live_flit_slot;
    live2_on_live <= live_path_free;
    live2_class <= live1_class;
  end

  // ---------------------------------------------------------------------------------------
  // Stage L2 (L+2): live release

  logic       live2_checked;
  logic       live_release;
  logic       live_ahead;
  logic       live_awaited;
  logic       live_fail_on_live;
  logic       live_desc_error;

  assign live2_checked = live2_valid && live2_on_live && live_crc_ok;
  assign live_release = live2_checked && (live2_class == CLASS_MATCH);
  assign live_ahead = live2_checked && (live2_class == CLASS_AHEAD);
  assign live_awaited = live2_checked && ((live2_class == CLASS_MATCH) || (live2_class == CLASS_COMMITTED));
  assign live_fail_on_live = live2_valid && live2_on_live && !live_crc_ok;
  assign live_desc_error = live_release && !descriptor_valid(live_desc);

  // replay delay line, L+3 to L+5
  logic       replay3_needed;
  logic       replay4_valid;
  logic       replay4_index;
  logic       replay4_needed;
  logic       replay5_valid;
  logic       replay5_index;
  logic       replay5_needed;
  logic [3:0] replay3_slot;
  logic [3:0] replay4_slot;
  logic [3:0] replay5_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay3_valid <= 1'b0;
      replay4_valid <= 1'b0;
      replay5_valid <= 1'b0;
    end else begin
      replay3_valid <= live2_valid;
      replay4_valid <= replay3_valid;
      replay5_valid <= replay4_valid;
    end
    replay3_index <= live2_index;
    replay3_slot <= live2_slot;
    replay3_needed <= !(live2_on_live && live_crc_ok);
    replay4_index <= replay3_index;
    replay4_slot <= replay3_slot;
    replay4_needed <= replay3_needed;
    replay5_index <= replay4_index;
    replay5_slot <= replay4_slot;
    replay5_needed <= replay4_needed;
  end

  // Cut flits. Half 1 comes exactly two cycles after half 0, so a half 0 in L+3 without half 1
  // on the live input belongs to a flit that framing cut short. It is decided at L+5 (its F+3),
  // a cycle that no locator result can take.
  logic cut3;
  logic cut4;
  logic cut5;
  logic cut_decide;

  assign cut3 = replay3_valid && !replay3_index && !(live_half_valid && live_half_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut4 <= 1'b0;
      cut5 <= 1'b0;
    end else begin
      cut4 <= cut3;
      cut5 <= cut4;
    end
  end

  assign cut_decide = cut5 && replay5_valid && !replay5_index;

  // ---------------------------------------------------------------------------------------
  // Stage F3 (F+3): cancel and class

  logic                cancel_now;
  logic [SEQ_BITS-1:0] fec_seq;
  logic [1:0]          fec_class;

  assign cancel_now = fec_valid && cancel_armed && fec_corrects_half0;
  assign write_cancel = cancel_now;

  // Half 0 is on the replay path in this cycle, corrected. E and the modes hold until F+4.
  // replay5_slot is the flit's slot for a locator result and for a cut alike.
  assign fec_seq = table_decided0[replay5_slot] ? table_seq0[replay5_slot] : replay_seq;
  assign fec_class = table_decided0[replay5_slot] ? table_class0[replay5_slot] : classify(replay_seq, expected, discard, committed_half0);

  logic                flit4_valid;
  logic                flit4_cut;
  logic                flit4_cancel;
  logic                flit4_uncorrectable;
  logic                flit4_error;
  logic [1:0]          flit4_touches;
  logic [3:0]          flit4_slot;
  logic                flit4_live_ok0;
  logic                flit4_live_ok1;
  logic                flit4_decided0;
  logic                flit4_decided1;
  logic                flit4_released0;
  logic [1:0]          flit4_class;
  logic                flit4_live_behind0;
  logic [SEQ_BITS-1:0] flit4_seq;
  logic                flit4_desc_touched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit4_valid <= 1'b0;
      flit4_cut <= 1'b0;
      flit4_cancel <= 1'b0;
    end else begin
      flit4_valid <= fec_valid || cut_decide;
      flit4_cut <= cut_decide;
      flit4_cancel <= cancel_now;
    end
    flit4_uncorrectable <= fec_uncorrectable;
    flit4_error <= fec_error;
    flit4_touches <= fec_touches_half;
    flit4_slot <= replay5_slot;
    flit4_live_ok0 <= table_live_ok0[replay5_slot];
    flit4_live_ok1 <= table_live_ok1[replay5_slot];
    flit4_decided0 <= table_decided0[replay5_slot];
    flit4_decided1 <= table_decided1[replay5_slot];
    flit4_released0 <= table_released0[replay5_slot];
    flit4_class <= fec_class;
    // A half 0 on the replay path is judged by the number it passed its CRC with, whatever the
    // locator makes of it. One released on the live path keeps its class, as E has moved on.
    flit4_live_behind0 <= table_decided0[replay5_slot] ? (table_class0[replay5_slot] == CLASS_DROP)
                          : (classify(table_seq0[replay5_slot], expected, discard, committed_half0) == CLASS_DROP);
    flit4_seq <= fec_seq;
    flit4_desc_touched <= fec_desc_touched;
  end

  // ---------------------------------------------------------------------------------------
  // Stage F4 (F+4): flit decision

  logic fec_active;
  logic checked0;
  logic checked1;
  logic class_awaited;
  logic both_live;
  logic flit_bad;
  logic flit_good;
  logic flit_dropped;
  logic need_replay0;
  logic need_replay1;
  logic flit_retry;
  logic replay_release0;
  logic drop_half0;

  // corrected-half checks
  assign fec_active = !flit4_live_ok0 || !flit4_live_ok1;
  assign checked0 = flit4_touches[0] ? fec_recheck_ok[0] : flit4_live_ok0;
  assign checked1 = flit4_touches[1] ? fec_recheck_ok[1] : flit4_live_ok1;
  assign class_awaited = (flit4_class == CLASS_MATCH) || (flit4_class == CLASS_COMMITTED);

  // The locator only counts for a flit with a failed half. A flit that is uncorrectable,
  // fails a check, needs a correction of half 0's run descriptor or shows lost flits asks
  // for E again whatever number it carries, and only a good flit with another number is
  // dropped.
  assign both_live = flit4_decided0 && flit4_decided1 && class_awaited;
  assign flit_bad = flit4_cut
                    || (!both_live && ((fec_active && (flit4_uncorrectable || flit4_desc_touched || !checked0 || !checked1))
                                       || (flit4_class == CLASS_AHEAD)));
  assign flit_good = !flit_bad && class_awaited;
  assign flit_dropped = !flit_bad && !class_awaited;
  assign need_replay0 = (!flit4_decided0 && (flit4_class == CLASS_MATCH)) || flit4_cancel;
  assign need_replay1 = !flit4_decided1;
  assign flit_retry = flit4_valid && flit_bad;
  assign replay_release0 = flit4_valid && flit_good && need_replay0;

  // A committed half 0 is not counted as dropped when it was replayed and the flit is bad. A
  // half 0 that passed its CRC behind E is counted whatever becomes of its flit, by the number
  // it passed with: a correction of a bad flit is not applied.
  assign drop_half0 = flit4_valid && (flit_dropped || ((flit4_class == CLASS_COMMITTED) && (flit_good || flit4_decided0))
                                      || (flit4_live_ok0 && flit4_live_behind0));

  // status to the read side at F+5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= flit4_valid && !flit_dropped;
    end
    status_seq <= flit_good ? flit4_seq : expected;
    status_tag <= flit4_slot;
    status_cancel <= flit4_cancel;
  end

  // rewind to the read side at F+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_valid <= 1'b0;
    end else begin
      rewind_valid <= cancel_now;
    end
    rewind_seq <= table_seq0[replay5_slot];
  end

  // ---------------------------------------------------------------------------------------
  // Stage F5 (F+5): retry

  logic                retry5_valid;
  logic [SEQ_BITS-1:0] retry5_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry5_valid <= 1'b0;
      tx_retry_valid <= 1'b0;
    end else begin
      retry5_valid <= flit_retry;
      tx_retry_valid <= retry5_valid;
    end
    retry5_seq <= expected;
    tx_retry_seq <= retry5_seq;
  end

  // ---------------------------------------------------------------------------------------
  // Stage R5 (L+5): replay load

  // Half 1 is replayed at F+5, the cycle after its flit's decision, so the decision reaches
  // the load through a register instead of the table. Half 0 is loaded at F+3, before its
  // decision. A released half 0 whose flit may still be cancelled is loaded at its checkpoint
  // on the armed cancel alone, and the cancel only gates its bank write, which keeps the
  // locator off the write crossbar's pointer and lane logic.
  logic half1_allowed;
  logic replay5_load0;
  logic replay5_load1;

  always_ff @(posedge clk) begin
    half1_allowed <= flit_good && need_replay1;
  end

  assign replay5_load0 = !replay5_index && (replay5_needed || cancel_armed);
  assign replay5_load1 = replay5_index && replay5_needed && half1_allowed;
  assign write_replay_load = replay5_valid && replay_half_valid && (replay5_load0 || replay5_load1);
  assign write_replay_rewind = replay5_valid && replay_half_valid && !replay5_index && !replay5_needed && cancel_armed;

  logic                 replay6_loaded;
  logic                 replay6_half1_due;
  logic                 replay6_half1;
  logic                 replay6_desc_invalid;
  logic [3:0]           replay6_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay6_loaded <= 1'b0;
      replay6_half1_due <= 1'b0;
    end else begin
      replay6_loaded <= write_replay_load;
      replay6_half1_due <= replay5_valid && replay5_index && replay5_needed;
    end
    replay6_half1 <= table_half1[replay5_slot];
    replay6_slot <= replay5_slot;
    replay6_desc_invalid <= !descriptor_valid(replay_desc);
  end

  // ---------------------------------------------------------------------------------------
  // Stage R6 (L+6): replay release

  logic replay_release1;
  logic replay_release;
  logic replay_desc_error;

  assign replay_release1 = replay6_half1_due && replay6_half1;
  assign replay_release = replay_release1 || replay_release0;
  assign replay_desc_error = replay_release && replay6_desc_invalid;

  assign write_release = live_release || replay_release;
  assign write_release_replay = replay_release;
  // The checkpoint is taken for every half 0 on the live path, released or not. Only a
  // released one can be cancelled, and the next half 0 comes after that flit's cancel.
  assign write_checkpoint = live2_valid && live2_on_live && !live2_index;
  assign write_release_seq = expected;
  // A replayed half is released after its flit's status, so it is committed at release and
  // its tag only names the arrival.
  // The tag is picked without the live CRC result, which arrives last: a half on the live path
  // in the class to be released is never in a cycle of a replay release.
  logic live_candidate;

  assign live_candidate = live2_valid && live2_on_live && (live2_class == CLASS_MATCH);
  assign write_release_tag = live_candidate ? live2_slot : (replay_release1 ? replay6_slot : flit4_slot);

  // The read side compares tags one cycle ahead, so the status tag of the next cycle and its
  // match with this release go out with the release.
  assign status_next_tag = flit4_slot;
  assign write_release_match = live_candidate ? (live2_slot == flit4_slot) : (!replay_release1 || (replay6_slot == flit4_slot));

  // ---------------------------------------------------------------------------------------
  // Tracker state

  logic advance;

  assign advance = (live_release && live2_index) || replay_release1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      committed_half0 <= 1'b0;
    end else if (advance) begin
      expected <= expected + 1'b1;
      committed_half0 <= 1'b0;
    end else if (flit_retry && flit4_released0 && !flit4_cancel) begin
      committed_half0 <= 1'b1;
    end
  end

  // A retry decided at F+4 wins over a live half that ends discard mode in the same cycle, and
  // the flit of that half then ends discard mode at its own F+4 if it is good.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (flit_retry || live_ahead) begin
      discard <= 1'b1;
    end else if (live_awaited || (flit4_valid && flit_good)) begin
      discard <= 1'b0;
    end
  end

  // The live path resumes only six cycles after the last replayed half's L, so that live
  // cycle A never meets a replay write. The missing half 1 of a cut flit counts as replayed,
  // so that a copy resent right behind the cut cannot release its half 1 before the cut's
  // status, which would commit it early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_age <= 3'd7;
    end else if ((live_half_valid && !live_path_free) || cut3) begin
      replay_age <= 3'd2;
    end else if (live_fail_on_live) begin
      replay_age <= 3'd3;
    end else if (replay_age != 3'd7) begin
      replay_age <= replay_age + 3'd1;
    end
  end

  // cancel candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_armed <= 1'b0;
    end else if (live2_valid && live2_index) begin
      cancel_armed <= live2_on_live && table_released0[live2_slot] && !live_crc_ok;
    end else if (fec_valid) begin
      cancel_armed <= 1'b0;
    end
  end

  // table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_live_ok0 <= '0;
      table_live_ok1 <= '0;
      table_decided0 <= '0;
      table_decided1 <= '0;
      table_released0 <= '0;
      table_half1 <= '0;
    end else begin
      if (flit_start_valid) begin
        table_live_ok0[flit_start_slot] <= 1'b0;
        table_live_ok1[flit_start_slot] <= 1'b0;
        table_decided0[flit_start_slot] <= 1'b0;
        table_decided1[flit_start_slot] <= 1'b0;
        table_released0[flit_start_slot] <= 1'b0;
        table_half1[flit_start_slot] <= 1'b0;
      end
      if (live2_valid && !live2_index) begin
        table_live_ok0[live2_slot] <= live_crc_ok;
        table_decided0[live2_slot] <= live2_checked;
        table_released0[live2_slot] <= live_release;
      end
      if (live2_valid && live2_index) begin
        table_live_ok1[live2_slot] <= live_crc_ok;
        table_decided1[live2_slot] <= live2_checked;
      end
      if (flit4_valid) begin
        table_half1[flit4_slot] <= flit_good && need_replay1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live2_valid && !live2_index) begin
      table_class0[live2_slot] <= live2_class;
      table_seq0[live2_slot] <= live_seq;
    end
  end

  // ---------------------------------------------------------------------------------------
  // flit_done, after the last piece

  logic [2:0]               done_valid;
  logic [2:0][SEQ_BITS-1:0] done_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= {done_valid[1:0], advance};
    end
    done_seq <= {done_seq[1:0], expected};
  end

  assign flit_done = done_valid[2];
  assign flit_done_seq = done_seq[2];

  // ---------------------------------------------------------------------------------------
  // Counter events

  logic drop_pending;
  logic valid_correction;

  assign valid_correction = flit4_error && !flit4_uncorrectable && !flit4_desc_touched && checked0 && checked1;

  // Descriptor errors only: the counters add the framing errors themselves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      event_protocol <= 1'b0;
      event_crc_fail <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_retry <= 1'b0;
      event_cancel <= 1'b0;
      event_seq_drop <= 1'b0;
    end else begin
      event_protocol <= live_desc_error || replay_desc_error;
      event_crc_fail <= live2_valid && !live_crc_ok;
      event_corrected <= flit4_valid && !flit4_cut && valid_correction && (flit4_class != CLASS_AHEAD);
      event_uncorrectable <= flit_retry;
      event_retry <= retry5_valid;
      event_cancel <= flit4_valid && flit4_cancel;
      drop_pending <= flit4_valid && flit_dropped;
      event_seq_drop <= drop_half0 || drop_pending;
    end
  end

  assign expected_seq = expected;
  assign discard_mode = discard;

  // ---------------------------------------------------------------------------------------
  // schedule checks

  assert property (@(posedge clk) disable iff (!rst_n) write_live_load |-> !write_replay_load);
  assert property (@(posedge clk) disable iff (!rst_n) replay5_valid |-> replay_half_valid);
  assert property (@(posedge clk) disable iff (!rst_n) replay5_valid |-> (replay_half_index == replay5_index) && (replay_flit_slot == replay5_slot));
  assert property (@(posedge clk) disable iff (!rst_n) fec_valid |-> replay5_valid && !replay5_index && (replay5_slot == fec_flit_slot));
  assert property (@(posedge clk) disable iff (!rst_n) replay_release0 |-> replay6_loaded && !replay6_half1_due);
  assert property (@(posedge clk) disable iff (!rst_n) replay_release1 |-> replay6_loaded);
  assert property (@(posedge clk) disable iff (!rst_n) !(live_release && replay_release));
  assert property (@(posedge clk) disable iff (!rst_n) !(live_candidate && replay_release));
  assert property (@(posedge clk) disable iff (!rst_n) cancel_now |-> write_replay_rewind);
  assert property (@(posedge clk) disable iff (!rst_n) !(fec_valid && cut_decide));
  assert property (@(posedge clk) disable iff (!rst_n) cut_decide |-> !cancel_armed);

endmodule
