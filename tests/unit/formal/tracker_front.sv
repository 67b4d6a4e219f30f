// The tracker's inputs from the real framing and replay engine, with the locator's timing modelled
module tracker_front
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phy_valid,
  input  logic                 phy_start,
  input  logic [BEAT_BITS-1:0] phy_data,
  input  logic [BEAT_BITS-1:0] shadow_read_data,
  output logic                 live_half_valid,
  output logic                 live_half_index,
  output logic [3:0]           live_flit_slot,
  output logic                 flit_start_valid,
  output logic [3:0]           flit_start_slot,
  output logic                 fec_valid,
  output logic [3:0]           fec_flit_slot,
  output logic                 replay_half_valid,
  output logic                 replay_half_index,
  output logic [3:0]           replay_flit_slot
);

  // framing
  logic       beat_valid;
  logic [1:0] beat_index;
  logic [3:0] beat_slot;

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

endmodule
