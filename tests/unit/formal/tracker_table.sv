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

  // framing
  logic       beat_valid;
  logic [1:0] beat_index;
  logic [3:0] beat_slot;
  logic       live_half_valid;
  logic       live_half_index;
  logic [3:0] live_flit_slot;
  logic       flit_start_valid;
  logic [3:0] flit_start_slot;

  rx_ingress u_rx_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .phy_valid            (phy_valid),
    .phy_start            (phy_start),
    .phy_data             (phy_data),
    .beat_valid           (beat_valid),
    .beat_index           (beat_index),
    .beat_slot            (beat_slot),
    .beat_data            (),
    .live_half_valid      (live_half_valid),
    .live_half_index      (live_half_index),
    .live_flit_slot       (live_flit_slot),
    .live_beat_even       (),
    .live_beat_odd        (),
    .live_seq             (),
    .live_desc            (),
    .live_desc_early      (),
    .live_desc_early_valid(),
    .flit_start_valid     (flit_start_valid),
    .flit_start_slot      (flit_start_slot),
    .framing_error        ()
  );

  // locator timing: beat 3 in F+1, syndromes in F+2, result in F+3, as fec_syndrome and
  // fec_locator register them; the result's contents are free inputs
  logic       syndrome_valid;
  logic [3:0] syndrome_slot;
  logic       fec_valid;
  logic [3:0] fec_flit_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      fec_valid <= 1'b0;
    end else begin
      syndrome_valid <= beat_valid & (beat_index == 2'd3);
      fec_valid <= syndrome_valid;
    end
    if (beat_valid) begin
      syndrome_slot <= beat_slot;
    end
    if (syndrome_valid | ~rst_n) begin
      fec_flit_slot <= syndrome_slot;
    end
  end

  // replay timing
  logic       replay_half_valid;
  logic       replay_half_index;
  logic [3:0] replay_flit_slot;

  replay_engine u_replay_engine (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .beat_valid             (beat_valid),
    .beat_index             (beat_index),
    .beat_slot              (beat_slot),
    .shadow_read_enable     (),
    .shadow_read_row        (),
    .shadow_read_data       (shadow_read_data),
    .live_half_valid        (live_half_valid),
    .live_half_index        (live_half_index),
    .live_flit_slot         (live_flit_slot),
    .live_remainder         (16'd0),
    .fec_valid              (fec_valid),
    .fec_code_beat_hot      ('0),
    .fec_code_half_byte_hot ('0),
    .fec_code_magnitude     ('0),
    .fec_replay_valid       (fec_valid),
    .fec_write_beat_hot     ('0),
    .fec_write_half_byte_hot('0),
    .fec_write_magnitude    ('0),
    .replay_half_valid      (replay_half_valid),
    .replay_half_index      (replay_half_index),
    .replay_flit_slot       (replay_flit_slot),
    .replay_beat_even       (),
    .replay_beat_odd        (),
    .replay_seq             (),
    .replay_desc            (),
    .replay_desc_next       (),
    .fec_desc_touched       (),
    .fec_recheck_ok         ()
  );

  // both trackers, outputs packed side by side
  localparam int OUT_BITS = 8 + 5 * SEQ_BITS + 4 + 7;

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
    logic                flit_done;
    logic [SEQ_BITS-1:0] flit_done_seq;
    logic                rewind_valid;
    logic [SEQ_BITS-1:0] rewind_seq;
    logic                status_cancel;
    logic                tx_retry_valid;
    logic [SEQ_BITS-1:0] tx_retry_seq;
    logic [6:0]          events;
    logic [SEQ_BITS-1:0] expected_seq;
    logic                discard_mode;

    if (copy == 0) begin : gen_real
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
        .write_live_load      (write_live_load),
        .write_replay_load    (write_replay_load),
        .write_replay_rewind  (write_replay_rewind),
        .write_cancel         (write_cancel),
        .write_release        (write_release),
        .write_release_replay (write_release_replay),
        .write_checkpoint     (write_checkpoint),
        .write_release_seq    (write_release_seq),
        .flit_done            (flit_done),
        .flit_done_seq        (flit_done_seq),
        .rewind_valid         (rewind_valid),
        .rewind_seq           (rewind_seq),
        .status_valid         (status_valid[copy]),
        .status_seq           (status_seq[copy]),
        .status_cancel        (status_cancel),
        .tx_retry_valid       (tx_retry_valid),
        .tx_retry_seq         (tx_retry_seq),
        .event_crc_fail       (events[0]),
        .event_corrected      (events[1]),
        .event_uncorrectable  (events[2]),
        .event_retry          (events[3]),
        .event_cancel         (events[4]),
        .event_seq_drop       (events[5]),
        .event_protocol       (events[6]),
        .expected_seq         (expected_seq),
        .discard_mode         (discard_mode)
      );
    end else begin : gen_stuck
      flit_tracker_stuck u_tracker (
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
        .write_live_load      (write_live_load),
        .write_replay_load    (write_replay_load),
        .write_replay_rewind  (write_replay_rewind),
        .write_cancel         (write_cancel),
        .write_release        (write_release),
        .write_release_replay (write_release_replay),
        .write_checkpoint     (write_checkpoint),
        .write_release_seq    (write_release_seq),
        .flit_done            (flit_done),
        .flit_done_seq        (flit_done_seq),
        .rewind_valid         (rewind_valid),
        .rewind_seq           (rewind_seq),
        .status_valid         (status_valid[copy]),
        .status_seq           (status_seq[copy]),
        .status_cancel        (status_cancel),
        .tx_retry_valid       (tx_retry_valid),
        .tx_retry_seq         (tx_retry_seq),
        .event_crc_fail       (events[0]),
        .event_corrected      (events[1]),
        .event_uncorrectable  (events[2]),
        .event_retry          (events[3]),
        .event_cancel         (events[4]),
        .event_seq_drop       (events[5]),
        .event_protocol       (events[6]),
        .expected_seq         (expected_seq),
        .discard_mode         (discard_mode)
      );
    end

    assign outputs[copy] = {write_live_load, write_replay_load, write_replay_rewind, write_cancel,
                            write_release, write_release_replay, write_checkpoint, flit_done,
                            write_release_seq, flit_done_seq, rewind_seq, rewind_valid,
                            tx_retry_seq, tx_retry_valid, expected_seq, discard_mode, status_cancel,
                            events};
  end

  // every output but status_seq, which only counts with status_valid
  assign same = (outputs[0] == outputs[1]) && (status_valid[0] == status_valid[1])
                && (!status_valid[0] || status_seq[0] == status_seq[1]);
  assign same_always = same && (status_seq[0] == status_seq[1]);

endmodule
