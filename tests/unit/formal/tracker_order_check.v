// Assertions on tracker_order, read as for tracker_table_check
module tracker_order_check (
  input          clk,
  input          rst_n,
  input          phy_valid,
  input          phy_start,
  input  [511:0] phy_data,
  input  [511:0] shadow_read_data,
  input          live_crc_ok,
  input  [9:0]   start_seq,
  input  [15:0]  live_desc,
  input  [9:0]   replay_seq,
  input  [15:0]  replay_desc,
  input          fec_error,
  input          fec_uncorrectable,
  input  [1:0]   fec_touches_half,
  input  [1:0]   fec_recheck_ok,
  input          fec_desc_touched,
  input          fec_corrects_half0
);

  wire append_status_ok;
  wire release_order_ok;
  wire append_status_early;
  wire release_order_early;

  tracker_order u_order (
    .clk (clk), .rst_n (rst_n), .phy_valid (phy_valid), .phy_start (phy_start), .phy_data (phy_data),
    .shadow_read_data (shadow_read_data), .live_crc_ok (live_crc_ok), .start_seq (start_seq), .live_desc (live_desc),
    .replay_seq (replay_seq), .replay_desc (replay_desc),
    .fec_error (fec_error), .fec_uncorrectable (fec_uncorrectable), .fec_touches_half (fec_touches_half),
    .fec_recheck_ok (fec_recheck_ok), .fec_desc_touched (fec_desc_touched),
    .fec_corrects_half0 (fec_corrects_half0), .append_status_ok (append_status_ok), .release_order_ok (release_order_ok),
    .append_status_early (append_status_early), .release_order_early (release_order_early)
  );

  // reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @(*) begin
    if (started) begin
`ifdef EARLY_APPEND
      assert (append_status_early);
`elsif EARLY_RELEASE
      assert (release_order_early);
`else
      assert (append_status_ok);
      assert (release_order_ok);
`endif
    end
  end

endmodule
