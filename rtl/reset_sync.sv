// Reset synchronizer with a synchronous reset output
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // The kit's scan flops have no asynchronous reset, so the first flop
  // samples the raw reset like data. Assertion and release are both seen two
  // edges late, so the raw reset must be held for the minimum lengths of the
  // Agrimony-FlitRx interface, section Resets (16 clk, 4 reg_clk cycles).
  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
