// Assertions on tracker_table. They go through Yosys's own Verilog reader, because the RTL is
// read with --ignore-assertions: read_slang cannot take the tracker's concurrent assertions.
module tracker_table_check (
  input          clk,
  input          rst_n,
  input          phy_valid,
  input          phy_start,
  input  [511:0] phy_data,
  input  [511:0] shadow_read_data,
  input          live_crc_ok,
  input  [9:0]   live_even_seq,
  input  [9:0]   live_seq,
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

  wire same;
  wire same_always;

  tracker_table u_table (
    .clk (clk), .rst_n (rst_n), .phy_valid (phy_valid), .phy_start (phy_start), .phy_data (phy_data),
    .shadow_read_data (shadow_read_data), .live_crc_ok (live_crc_ok), .live_even_seq (live_even_seq),
    .live_seq (live_seq), .live_desc (live_desc), .replay_seq (replay_seq), .replay_desc (replay_desc),
    .fec_error (fec_error), .fec_uncorrectable (fec_uncorrectable), .fec_touches_half (fec_touches_half),
    .fec_recheck_ok (fec_recheck_ok), .fec_desc_touched (fec_desc_touched),
    .fec_corrects_half0 (fec_corrects_half0), .same (same), .same_always (same_always)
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
`ifdef STRICT
      assert (same_always);
`else
      assert (same);
`endif
    end
  end

endmodule
