// flit_tracker against a copy that writes table_live_ok1 in every cycle, behind the real framing
module tracker_table
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phy_valid,
  input  logic                 phy_start,
  input  logic [BEAT_BITS-1:0] phy_data,
  input  logic [BEAT_BITS-1:0] shadow_read_data,
  input  logic                 live_crc_ok,
  input  logic [SEQ_BITS-1:0]  live_even_seq,
  input  logic [SEQ_BITS-1:0]  live_seq,
  input  logic [DESC_BITS-1:0] live_desc,
  input  logic [SEQ_BITS-1:0]  replay_seq,
  input  logic [DESC_BITS-1:0] replay_desc,
  input  logic                 fec_error,
  input  logic                 fec_uncorrectable,
  input  logic [1:0]           fec_touches_half,
  input  logic [1:0]           fec_recheck_ok,
  input  logic                 fec_desc_touched,
  input  logic                 fec_corrects_half0,
  output logic                 same,
  output logic                 same_always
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

  // both trackers, outputs packed side by side
  localparam int OUT_BITS = 8 + 5 * SEQ_BITS + 3 * 4 + 5 + 7;

  logic [OUT_BITS-1:0] outputs [2];
  logic                status_valid [2];
  logic [SEQ_BITS-1:0] status_seq [2];

  for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
    logic                write_live_load;
    logic                write_replay_load;
    logic                write_replay_rewind;
    logic                write_cancel;
    logic                write_release;
    logic                write_release_replay;
    logic                write_checkpoint;
    logic [SEQ_BITS-1:0] write_release_seq;
    logic [3:0]          write_release_tag;
    logic                write_release_match;
    logic                flit_done;
    logic [SEQ_BITS-1:0] flit_done_seq;
    logic                rewind_valid;
    logic [SEQ_BITS-1:0] rewind_seq;
    logic [3:0]          status_tag;
    logic [3:0]          status_next_tag;
    logic                status_cancel;
    logic                tx_retry_valid;
    logic [SEQ_BITS-1:0] tx_retry_seq;
    logic [6:0]          events;
    logic [SEQ_BITS-1:0] expected_seq;
    logic                discard_mode;

    // the other ports by name, from the signals above and the harness's inputs
    if (copy == 0) begin : gen_real
      flit_tracker u_tracker (
        .*,
        .status_valid        (status_valid[copy]),
        .status_seq          (status_seq[copy]),
        .event_crc_fail      (events[0]),
        .event_corrected     (events[1]),
        .event_uncorrectable (events[2]),
        .event_retry         (events[3]),
        .event_cancel        (events[4]),
        .event_seq_drop      (events[5]),
        .event_protocol      (events[6])
      );
    end else begin : gen_stuck
      flit_tracker_stuck u_tracker (
        .*,
        .status_valid        (status_valid[copy]),
        .status_seq          (status_seq[copy]),
        .event_crc_fail      (events[0]),
        .event_corrected     (events[1]),
        .event_uncorrectable (events[2]),
        .event_retry         (events[3]),
        .event_cancel        (events[4]),
        .event_seq_drop      (events[5]),
        .event_protocol      (events[6])
      );
    end

    assign outputs[copy] = {write_live_load, write_replay_load, write_replay_rewind, write_cancel,
                            write_release, write_release_replay, write_checkpoint, flit_done,
                            write_release_seq, write_release_tag, write_release_match, flit_done_seq, rewind_seq, rewind_valid,
                            tx_retry_seq, tx_retry_valid, expected_seq, discard_mode, status_tag, status_next_tag, status_cancel,
                            events};
  end

  // every output but status_seq, which only counts with status_valid
  assign same = (outputs[0] == outputs[1]) && (status_valid[0] == status_valid[1])
                && (!status_valid[0] || status_seq[0] == status_seq[1]);
  assign same_always = same && (status_seq[0] == status_seq[1]);

endmodule
