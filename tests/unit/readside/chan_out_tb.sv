// Directed cases of chan_out that the read-side bench reaches too rarely
`timescale 1ns/10ps

module chan_out_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         alloc_valid;
  logic         alloc_forward;
  logic [2:0]   alloc_count;
  logic [9:0]   alloc_seq;
  logic [3:0]   alloc_tag;
  logic         alloc_committed;
  logic         place_free;
  logic [255:0] forward_data;
  logic [255:0] fill_data;
  logic         flit_status_valid;
  logic [9:0]   flit_status_seq;
  logic [3:0]   flit_status_tag;
  logic         flit_status_cancel;
  logic         valid;
  logic         ready;
  logic [255:0] data;
  logic [1:0]   keep;
  logic [9:0]   seq;
  logic         committed;
  logic         status_valid;
  logic [9:0]   status_seq;
  logic         status_cancel;

  int unsigned errors = 0;

  always #0.5 clk = ~clk;

  chan_out #(.PORT_SLOTS(2)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .alloc_valid        (alloc_valid),
    .alloc_forward      (alloc_forward),
    .alloc_count        (alloc_count),
    .alloc_seq          (alloc_seq),
    .alloc_tag          (alloc_tag),
    .alloc_committed    (alloc_committed),
    .place_free         (place_free),
    .forward_rest       (1'b0),
    .forward_data       (forward_data),
    .forward_upper      ('0),
    .fill_data          (fill_data),
    .flit_status_valid  (flit_status_valid),
    .flit_status_seq    (flit_status_seq),
    .flit_status_tag    (flit_status_tag),
    .flit_status_cancel (flit_status_cancel),
    .valid              (valid),
    .ready              (ready),
    .data               (data),
    .keep               (keep),
    .seq                (seq),
    .committed          (committed),
    .status_valid       (status_valid),
    .status_seq         (status_seq),
    .status_cancel      (status_cancel)
  );

  task automatic idle();
    alloc_valid = 1'b0;
    alloc_forward = 1'b0;
    alloc_count = 3'd0;
    alloc_seq = '0;
    alloc_tag = '0;
    alloc_committed = 1'b0;
    forward_data = '0;
    fill_data = '0;
    flit_status_valid = 1'b0;
    flit_status_seq = '0;
    flit_status_tag = '0;
    flit_status_cancel = 1'b0;
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
    idle();
  endtask

  // drive, for the next edge, a forward of one arrival's transfer or a status
  task automatic forward(input logic [9:0] seq, input logic [3:0] tag, input logic [2:0] count,
                         input logic [31:0] word);
    alloc_valid = 1'b1;
    alloc_forward = 1'b1;
    alloc_count = count;
    alloc_seq = seq;
    alloc_tag = tag;
    forward_data = {8{word}};
  endtask

  task automatic status(input logic [9:0] seq, input logic [3:0] tag, input bit cancel);
    flit_status_valid = 1'b1;
    flit_status_seq = seq;
    flit_status_tag = tag;
    flit_status_cancel = cancel;
  endtask

  task automatic expect_output(input bit want_valid, input logic [255:0] want_data, input bit want_committed, input string what);
    if (valid !== want_valid || (want_valid && (data !== want_data || committed !== want_committed))) begin
      errors++;
      $display("ERROR %s: valid %0d data %h committed %0d", what, valid, data[31:0], committed);
    end
  endtask

  initial begin
    idle();
    ready = 1'b1;
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // a bank read is reserved in the head place and withdrawn by a cancel while its data
    // is still on the way; the reissued transfer is forwarded into the head in the status
    // cycle, and the old data arriving a cycle later must not replace it
    alloc_valid = 1'b1;
    alloc_count = 3'd2;
    alloc_seq = 10'd5;
    alloc_tag = 4'd1;
    tick();
    flit_status_valid = 1'b1;
    flit_status_seq = 10'd5;
    flit_status_tag = 4'd1;
    flit_status_cancel = 1'b1;
    alloc_valid = 1'b1;
    alloc_forward = 1'b1;
    alloc_count = 3'd2;
    alloc_seq = 10'd5;
    alloc_tag = 4'd1;
    alloc_committed = 1'b1;
    forward_data = {8{32'hF0F0_0001}};
    tick();
    ready = 1'b0;
    fill_data = {8{32'hDEAD_0005}};
    expect_output(1'b1, {8{32'hF0F0_0001}}, 1'b1, "reissue in the status cycle");
    tick();
    expect_output(1'b1, {8{32'hF0F0_0001}}, 1'b1, "reissue after the stale data");
    ready = 1'b1;
    tick();
    expect_output(1'b0, '0, 1'b0, "empty after the reissue");

    // a commit in the cycle of an allocation already marks the new transfer
    alloc_valid = 1'b1;
    alloc_forward = 1'b1;
    alloc_count = 3'd1;
    alloc_seq = 10'd6;
    alloc_tag = 4'd2;
    forward_data = {8{32'h0000_0006}};
    flit_status_valid = 1'b1;
    flit_status_seq = 10'd6;
    flit_status_tag = 4'd2;
    tick();
    expect_output(1'b1, {8{32'h0000_0006}}, 1'b1, "allocation in the commit cycle");
    tick();

    // the commit and the cancel of another arrival of the number leave two queued transfers
    // alone, and their own arrival's commit marks both
    ready = 1'b0;
    forward(10'd7, 4'd3, 3'd2, 32'h0000_0071);
    tick();
    forward(10'd7, 4'd3, 3'd2, 32'h0000_0072);
    tick();
    status(10'd7, 4'd9, 1'b0);
    tick();
    expect_output(1'b1, {8{32'h0000_0071}}, 1'b0, "commit of another arrival");
    status(10'd7, 4'd9, 1'b1);
    tick();
    expect_output(1'b1, {8{32'h0000_0071}}, 1'b0, "cancel of another arrival");
    status(10'd7, 4'd3, 1'b0);
    tick();
    expect_output(1'b1, {8{32'h0000_0071}}, 1'b1, "commit of its own arrival");
    ready = 1'b1;
    tick();
    expect_output(1'b1, {8{32'h0000_0072}}, 1'b1, "second transfer of the arrival");
    tick();
    expect_output(1'b0, '0, 1'b0, "empty after the queued transfers");

    // an allocation in the cycle of another arrival's cancel is taken and stays uncommitted
    ready = 1'b0;
    forward(10'd8, 4'd5, 3'd1, 32'h0000_0008);
    status(10'd8, 4'd6, 1'b1);
    tick();
    expect_output(1'b1, {8{32'h0000_0008}}, 1'b0, "allocation in another arrival's cancel cycle");
    status(10'd8, 4'd5, 1'b0);
    tick();
    expect_output(1'b1, {8{32'h0000_0008}}, 1'b1, "allocation after its own commit");
    ready = 1'b1;
    tick();
    expect_output(1'b0, '0, 1'b0, "empty after the allocation");

    if (errors == 0) begin
      $display("CHAN_OUT PASS");
    end else begin
      $display("CHAN_OUT FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
