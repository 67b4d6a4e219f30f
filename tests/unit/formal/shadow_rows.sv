// Shadow-queue rows: the write port of flitrx against the replay engine's read port
module shadow_rows
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phy_valid,
  input  logic                 phy_start,
  input  logic [BEAT_BITS-1:0] phy_data,
  input  logic [BEAT_BITS-1:0] shadow_read_data
);

  logic       beat_valid;
  logic [1:0] beat_index;
  logic [3:0] beat_slot;
  logic       shadow_read_enable;
  logic [5:0] shadow_read_row;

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
    .live_half_valid      (),
    .live_half_index      (),
    .live_flit_slot       (),
    .live_beat_even       (),
    .live_beat_odd        (),
    .live_seq             (),
    .live_desc            (),
    .live_desc_early      (),
    .live_desc_early_valid(),
    .flit_start_valid     (),
    .flit_start_slot      (),
    .framing_error        ()
  );

  replay_engine u_replay_engine (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .beat_valid             (beat_valid),
    .beat_index             (beat_index),
    .beat_slot              (beat_slot),
    .shadow_read_enable     (shadow_read_enable),
    .shadow_read_row        (shadow_read_row),
    .shadow_read_data       (shadow_read_data),
    .live_half_valid        (1'b0),
    .live_half_index        (1'b0),
    .live_flit_slot         (4'd0),
    .live_remainder         (16'd0),
    .fec_valid              (1'b0),
    .fec_code_beat_hot      ('0),
    .fec_code_half_byte_hot ('0),
    .fec_code_magnitude     ('0),
    .fec_replay_valid       (1'b0),
    .fec_write_beat_hot     ('0),
    .fec_write_half_byte_hot('0),
    .fec_write_magnitude    ('0),
    .replay_half_valid      (),
    .replay_half_index      (),
    .replay_flit_slot       (),
    .replay_beat_even       (),
    .replay_beat_odd        (),
    .replay_seq             (),
    .replay_desc            (),
    .replay_desc_next       (),
    .fec_desc_touched       (),
    .fec_recheck_ok         ()
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // A row is read in the cycle in which it is written only when both are beat 0 of one
  // slot, that is after a start where beat 1 was due.
  logic same_row;

  assign same_row = beat_valid && shadow_read_enable && ({beat_slot, beat_index} == shadow_read_row);

  always_comb begin
    if (started && rst_n) begin
`ifdef STRICT
      assert (!same_row);
`else
      assert (!same_row || beat_index == 2'd0);
`endif
    end
  end

endmodule
