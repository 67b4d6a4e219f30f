// chan_out against a copy whose alloc_commit ignores the cancel, under the same inputs
module chan_out_commit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         alloc_valid,
  input  logic         alloc_forward,
  input  logic [2:0]   alloc_count,
  input  logic [9:0]   alloc_seq,
  input  logic [3:0]   alloc_tag,
  input  logic         alloc_committed,
  input  logic         forward_rest,
  input  logic [255:0] forward_data,
  input  logic [255:0] forward_upper,
  input  logic [255:0] fill_data,
  input  logic         flit_status_valid,
  input  logic [9:0]   flit_status_seq,
  input  logic [3:0]   flit_status_tag,
  input  logic         flit_status_cancel,
  input  logic         ready
);

  logic         place_free [2];
  logic         valid [2];
  logic [255:0] data [2];
  logic [1:0]   keep [2];
  logic [9:0]   seq [2];
  logic         committed [2];
  logic         status_valid [2];
  logic [9:0]   status_seq [2];
  logic         status_cancel [2];

  chan_out #(.PORT_SLOTS(2)) u_real (
    .clk, .rst_n, .scan_en, .alloc_valid, .alloc_forward, .alloc_count, .alloc_seq, .alloc_tag, .alloc_committed,
    .place_free (place_free[0]), .forward_rest, .forward_data, .forward_upper, .fill_data,
    .flit_status_valid, .flit_status_seq, .flit_status_tag, .flit_status_cancel,
    .valid (valid[0]), .ready, .data (data[0]), .keep (keep[0]), .seq (seq[0]), .committed (committed[0]),
    .status_valid (status_valid[0]), .status_seq (status_seq[0]), .status_cancel (status_cancel[0])
  );

  chan_out_stuck #(.PORT_SLOTS(2)) u_stuck (
    .clk, .rst_n, .scan_en, .alloc_valid, .alloc_forward, .alloc_count, .alloc_seq, .alloc_tag, .alloc_committed,
    .place_free (place_free[1]), .forward_rest, .forward_data, .forward_upper, .fill_data,
    .flit_status_valid, .flit_status_seq, .flit_status_tag, .flit_status_cancel,
    .valid (valid[1]), .ready, .data (data[1]), .keep (keep[1]), .seq (seq[1]), .committed (committed[1]),
    .status_valid (status_valid[1]), .status_seq (status_seq[1]), .status_cancel (status_cancel[1])
  );

  // The scheduler sends the rest of a piece only in the cycle after the piece's own forward,
  // which loads the copy that the rest is taken from.
  logic forward_first;

  always_ff @(posedge clk) begin
    forward_first <= rst_n & alloc_valid & alloc_forward & ~forward_rest;
  end

  always_comb begin
    if (forward_rest) begin
      assume (forward_first && alloc_valid && alloc_forward);
    end
  end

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

  always_comb begin
    if (started) begin
      assert (place_free[0] == place_free[1]);
      assert (valid[0] == valid[1]);
      assert (keep[0] == keep[1]);
      assert (seq[0] == seq[1]);
      assert (status_valid[0] == status_valid[1]);
      assert (status_seq[0] == status_seq[1]);
      assert (status_cancel[0] == status_cancel[1]);
`ifdef STRICT
      assert (committed[0] == committed[1]);
      assert (!valid[0] || data[0] == data[1]);
`else
      assert (!valid[0] || committed[0] == committed[1]);
      assert (!valid[0] || data[0] == data[1]);
`endif
    end
  end

endmodule
