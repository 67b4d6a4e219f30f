// PHY input register and flit framing. Every accepted beat is captured with
// its beat index and the flit's shadow-queue slot, and the even beat of each
// half is copied to a hold register so that both beats of the half sit in
// registers in L+1. A start in the middle of a flit, or an idle cycle there,
// abandons the partial flit. Its slot is reused if only beat 0 came, and kept
// once half 0 is in, because the tracker still decides that flit. A beat
// without a start where beat 0 is expected is dropped. Both are counted as
// framing errors.
module rx_ingress
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 phy_valid,
  input  logic                 phy_start,
  input  logic [BEAT_BITS-1:0] phy_data,

  // input register, one beat a cycle
  output logic                 beat_valid,
  output logic [1:0]           beat_index,
  output logic [3:0]           beat_slot,
  output logic [BEAT_BITS-1:0] beat_data,

  // live half, cycle L+1 (seq and desc held through L+2)
  output logic                 live_half_valid,
  output logic                 live_half_index,
  output logic [3:0]           live_flit_slot,
  output logic [BEAT_BITS-1:0] live_beat_even,
  output logic [BEAT_BITS-1:0] live_beat_odd,
  output logic [SEQ_BITS-1:0]  live_seq,
  output logic [DESC_BITS-1:0] live_desc,
  output logic [DESC_BITS-1:0] live_desc_early,
  output logic                 live_desc_early_valid,

  // cycle F-2
  output logic                 flit_start_valid,
  output logic [3:0]           flit_start_slot,

  output logic                 framing_error
);

  logic [1:0]           expected_beat;
  logic [3:0]           flit_slot;
  logic                 mid_flit;
  logic                 accept;
  logic                 abandon;
  logic                 stray_beat;
  logic                 flit_end;
  logic                 cut_keeps_slot;
  logic [3:0]           start_slot;
  logic                 beat_clk;
  logic                 hold_clk;
  logic [BEAT_BITS-1:0] hold_data;

  // framing
  assign mid_flit = expected_beat != 2'd0;
  assign accept = rst_n & phy_valid & (phy_start | mid_flit);
  assign abandon = rst_n & mid_flit & (phy_start | ~phy_valid);
  assign stray_beat = rst_n & phy_valid & ~phy_start & ~mid_flit;
  assign flit_end = accept & ~phy_start & (expected_beat == 2'd3);
  assign cut_keeps_slot = abandon & expected_beat[1];
  // a start that cuts such a flit already takes the next slot
  assign start_slot = cut_keeps_slot ? flit_slot + 4'd1 : flit_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_beat <= 2'd0;
    end else if (accept) begin
      expected_beat <= phy_start ? 2'd1 : expected_beat + 2'd1;
    end else if (!phy_valid) begin
      expected_beat <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_slot <= 4'd0;
    end else if (flit_end || cut_keeps_slot) begin
      flit_slot <= flit_slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= abandon | stray_beat;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_index <= phy_start ? 2'd0 : expected_beat;
      beat_slot <= start_slot;
    end
  end

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= phy_data;
  end

  // hold register for the even beat
  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (beat_valid & ~beat_index[0]),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= beat_data;
  end

  // live half
  assign live_half_valid = beat_valid & beat_index[0];
  assign live_half_index = beat_index[1];
  assign live_flit_slot = beat_slot;
  assign live_beat_even = hold_data;
  assign live_beat_odd = beat_data;
  assign live_seq = hold_data[SEQ_BITS-1:0];
  assign live_desc = hold_data[31:16];
  assign live_desc_early = beat_data[31:16];
  assign live_desc_early_valid = beat_valid & ~beat_index[0];

  assign flit_start_valid = beat_valid & (beat_index == 2'd0);
  assign flit_start_slot = beat_slot;

endmodule
