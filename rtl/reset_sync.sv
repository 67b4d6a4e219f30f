// Reset synchronizer with a synchronous reset output
//
// The kit's scan flops have no asynchronous reset, so the first flop samples
// the raw reset like any data input and the second one resolves it. Both the
// assertion and the release are therefore seen two clock edges late, and a
// raw pulse shorter than a clock period can be missed. The raw reset must be
// held for the minimum lengths in the interface document (section Resets),
// 16 clk cycles for rst_n and 4 reg_clk cycles for reg_rst_n.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
