// flit_tracker behind the real framing: releases against statuses
module tracker_order
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phy_valid,
  input  logic                 phy_start,
  input  logic [BEAT_BITS-1:0] phy_data,
  input  logic [BEAT_BITS-1:0] shadow_read_data,
  input  logic                 live_crc_ok,
  input  logic [SEQ_BITS-1:0]  start_seq,
  input  logic [DESC_BITS-1:0] live_desc,
  input  logic [SEQ_BITS-1:0]  replay_seq,
  input  logic [DESC_BITS-1:0] replay_desc,
  input  logic                 fec_error,
  input  logic                 fec_uncorrectable,
  input  logic [1:0]           fec_touches_half,
  input  logic [1:0]           fec_recheck_ok,
  input  logic                 fec_desc_touched,
  input  logic                 fec_corrects_half0,
  output logic                 append_status_ok,
  output logic                 release_order_ok,
  output logic                 append_status_early,
  output logic                 release_order_early
);

  // framing, locator timing and replay
  logic       live_half_valid;
  logic       live_half_index;
  logic [3:0] live_flit_slot;
  logic       flit_start_valid;
  logic [3:0] flit_start_slot;
  logic       fec_valid;
  logic [3:0] fec_flit_slot;
  logic       replay_half_valid;
  logic       replay_half_index;
  logic [3:0] replay_flit_slot;

  tracker_front u_front (
    .clk              (clk),
    .rst_n            (rst_n),
    .phy_valid        (phy_valid),
    .phy_start        (phy_start),
    .phy_data         (phy_data),
    .shadow_read_data (shadow_read_data),
    .live_half_valid  (live_half_valid),
    .live_half_index  (live_half_index),
    .live_flit_slot   (live_flit_slot),
    .flit_start_valid (flit_start_valid),
    .flit_start_slot  (flit_start_slot),
    .fec_valid        (fec_valid),
    .fec_flit_slot    (fec_flit_slot),
    .replay_half_valid(replay_half_valid),
    .replay_half_index(replay_half_index),
    .replay_flit_slot (replay_flit_slot)
  );

  // Both halves carry the flit's number, taken with its start: the even beat of a half is on
  // the live inputs in L+1, before the next start can change it, and held through L+2.
  logic [SEQ_BITS-1:0] live_even_seq;
  logic [SEQ_BITS-1:0] live_seq;

  always_ff @(posedge clk) begin
    if (phy_valid && phy_start) begin
      live_even_seq <= start_seq;
    end
    live_seq <= live_even_seq;
  end

  logic                write_release;
  logic                write_release_replay;
  logic [SEQ_BITS-1:0] write_release_seq;
  logic [3:0]          write_release_tag;
  logic                status_valid;
  logic [SEQ_BITS-1:0] status_seq;
  logic [3:0]          status_tag;
  logic                status_cancel;

  flit_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .live_half_valid      (live_half_valid),
    .live_half_index      (live_half_index),
    .live_flit_slot       (live_flit_slot),
    .live_even_seq        (live_even_seq),
    .live_crc_ok          (live_crc_ok),
    .live_seq             (live_seq),
    .live_desc            (live_desc),
    .replay_half_valid    (replay_half_valid),
    .replay_half_index    (replay_half_index),
    .replay_flit_slot     (replay_flit_slot),
    .replay_seq           (replay_seq),
    .replay_desc          (replay_desc),
    .fec_valid            (fec_valid),
    .fec_flit_slot        (fec_flit_slot),
    .fec_error            (fec_error),
    .fec_uncorrectable    (fec_uncorrectable),
    .fec_touches_half     (fec_touches_half),
    .fec_recheck_ok       (fec_recheck_ok),
    .fec_desc_touched     (fec_desc_touched),
    .fec_corrects_half0   (fec_corrects_half0),
    .flit_start_valid     (flit_start_valid),
    .flit_start_slot      (flit_start_slot),
    .write_live_load      (),
    .write_replay_load    (),
    .write_replay_rewind  (),
    .write_cancel         (),
    .write_release        (write_release),
    .write_release_replay (write_release_replay),
    .write_checkpoint     (),
    .write_release_seq    (write_release_seq),
    .write_release_tag    (write_release_tag),
    .flit_done            (),
    .flit_done_seq        (),
    .rewind_valid         (),
    .rewind_seq           (),
    .status_valid         (status_valid),
    .status_seq           (status_seq),
    .status_tag           (status_tag),
    .status_cancel        (status_cancel),
    .tx_retry_valid       (),
    .tx_retry_seq         (),
    .event_crc_fail       (),
    .event_corrected      (),
    .event_uncorrectable  (),
    .event_retry          (),
    .event_cancel         (),
    .event_seq_drop       (),
    .event_protocol       (),
    .expected_seq         (),
    .discard_mode         ()
  );

  // A half 1 released on the live path (L+2 of half 1, one cycle after it is on the live
  // inputs) has its pieces announced from the next cycle, and the commit of its arrival, with
  // the release's number and tag, must follow exactly two cycles after the first announcement.
  logic                live2_half1;
  logic [2:0]          append_age;
  logic [2:0][SEQ_BITS-1:0] append_seq;
  logic [2:0][3:0]     append_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live2_half1 <= 1'b0;
      append_age <= '0;
    end else begin
      live2_half1 <= live_half_valid & live_half_index;
      append_age <= {append_age[1:0], write_release & ~write_release_replay & live2_half1};
    end
    append_seq <= {append_seq[1:0], write_release_seq};
    append_tag <= {append_tag[1:0], write_release_tag};
  end

  assign append_status_ok = !append_age[2]
                            || (status_valid && !status_cancel && status_seq == append_seq[2] && status_tag == append_tag[2]);
  assign append_status_early = !append_age[1]
                               || (status_valid && !status_cancel && status_seq == append_seq[1] && status_tag == append_tag[1]);

  // A half released on the live path is announced as uncommitted, and the status of its
  // arrival (number and tag) is due no later than the cycle after the next release of another
  // number, when that release's first piece is announced. A replayed half is announced as
  // committed.
  logic                pending;
  logic [SEQ_BITS-1:0] pending_seq;
  logic [3:0]          pending_tag;
  logic                due;
  logic [SEQ_BITS-1:0] due_seq;
  logic [3:0]          due_tag;
  logic                pending_status;

  assign pending_status = status_valid && status_seq == pending_seq && status_tag == pending_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      due <= 1'b0;
    end else begin
      due <= pending && write_release && (write_release_seq != pending_seq) && !pending_status;
      if (write_release && !write_release_replay) begin
        pending <= 1'b1;
      end else if (pending_status) begin
        pending <= 1'b0;
      end
    end
    if (write_release && !write_release_replay) begin
      pending_seq <= write_release_seq;
      pending_tag <= write_release_tag;
    end
    due_seq <= pending_seq;
    due_tag <= pending_tag;
  end

  assign release_order_ok = !due || (status_valid && status_seq == due_seq && status_tag == due_tag);
  assign release_order_early = !(pending && write_release && (write_release_seq != pending_seq) && !pending_status);

endmodule
