// shadow_queue write and read, with the project's macro model
module tb_shadow_queue;

  logic         clk = 1'b0;
  logic         write_enable = 1'b0;
  logic [5:0]   write_row = '0;
  logic [511:0] write_data = '0;
  logic         read_enable = 1'b0;
  logic [5:0]   read_row = '0;
  logic [511:0] read_data;

  logic [511:0] contents [64];
  logic [511:0] expected_data;
  logic         expect_read = 1'b0;
  int           errors = 0;
  int           reads = 0;
  int           same_row = 0;
  bit           break_check;

  always #0.5 clk = ~clk;

  shadow_queue u_dut (
    .clk         (clk),
    .write_enable(write_enable),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data)
  );

  // data in the cycle after the read edge
  always @(negedge clk) begin
    if (expect_read) begin
      reads++;
      if (read_data !== expected_data) begin
        errors++;
        if (errors < 5) begin
          $display("%0t: read %h, expected %h", $time, read_data[63:0], expected_data[63:0]);
        end
      end
    end
  end

  initial begin
    break_check = $test$plusargs("break");
    // fill every row
    for (int row = 0; row < 64; row++) begin
      @(posedge clk);
      #0.1;
      write_enable = 1'b1;
      write_row = 6'(row);
      write_data = {16{$urandom}};
      contents[row] = write_data;
    end
    @(posedge clk);
    #0.1;
    write_enable = 1'b0;

    // random reads and writes, some to the row being read
    for (int trial = 0; trial < 3000; trial++) begin
      @(posedge clk);
      #0.1;
      expect_read = read_enable;
      expected_data = contents[read_row];
      if (break_check && trial >= 1000) begin
        expected_data[7] = ~expected_data[7];
      end
      // writes land at this edge, after the read above sampled the old word
      if (write_enable) begin
        contents[write_row] = write_data;
      end
      read_enable = $urandom % 4 != 0;
      read_row = 6'($urandom);
      write_enable = $urandom % 2;
      write_row = ($urandom % 4 == 0) ? read_row : 6'($urandom);
      write_data = {16{$urandom}};
      same_row += read_enable && write_enable && write_row == read_row;
    end
    @(posedge clk);
    #0.1;
    read_enable = 1'b0;
    write_enable = 1'b0;
    repeat (2) @(posedge clk);

    if (errors == 0 && reads > 2000 && same_row > 200) begin
      $display("PASS tb_shadow_queue: %0d reads, %0d with a write to the same row", reads, same_row);
    end else begin
      $fatal(1, "FAIL tb_shadow_queue: %0d errors in %0d reads", errors, reads);
    end
    $finish;
  end

endmodule
