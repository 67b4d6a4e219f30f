// Scan shift of a flitrx netlist: a pattern through every chain, checked at scan_out
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_BITS = 300;
  localparam int FLAT_BITS = 64;
  localparam int PATTERN_BITS = RANDOM_BITS + 2 * FLAT_BITS;
  localparam int MAX_LENGTH = 8192;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks shift at 100 MHz
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  flitrx dut (
    .clk(clk),
    .rst_n(1'b1),
    .phy_valid(1'b0),
    .phy_start(1'b0),
    .phy_data(512'b0),
    .io_valid(),
    .io_ready(1'b0),
    .io_data(),
    .io_keep(),
    .io_seq(),
    .io_committed(),
    .io_status_valid(),
    .io_status_seq(),
    .io_status_cancel(),
    .cache_valid(),
    .cache_ready(1'b0),
    .cache_data(),
    .cache_keep(),
    .cache_seq(),
    .cache_committed(),
    .cache_status_valid(),
    .cache_status_seq(),
    .cache_status_cancel(),
    .mem_valid(),
    .mem_ready(1'b0),
    .mem_data(),
    .mem_keep(),
    .mem_seq(),
    .mem_committed(),
    .mem_status_valid(),
    .mem_status_seq(),
    .mem_status_cancel(),
    .tx_retry_valid(),
    .tx_retry_seq(),
    .tx_credit_io_slots(),
    .tx_credit_io_flits(),
    .tx_credit_cache_slots(),
    .tx_credit_cache_flits(),
    .tx_credit_mem_slots(),
    .tx_credit_mem_flits(),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .reg_irq(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths [CHAINS];
  logic sent [CHAINS][PATTERN_BITS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [15:0] lfsr [CHAINS];

  // Chain lengths from the flow's chain file, one "chain instance" line per flop
  task automatic read_chains();
    string path;
    string name;
    int file;
    int chain;
    int lines;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $finish;
    end
    lines = 0;
    while ($fscanf(file, "%d %s\n", chain, name) == 2) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("scan_shift: FAIL chain %0d out of range in %s", chain, path);
        $finish;
      end
      lengths[chain]++;
      lines++;
    end
    if (!$feof(file)) begin
      $display("scan_shift: FAIL unparsed line after %0d lines of %s", lines, path);
      $finish;
    end
    $fclose(file);
  endtask

  // Pattern bit n of a chain: a 16-bit LFSR, then zeros, then ones
  function automatic logic pattern_bit(int chain, int n);
    if (n < RANDOM_BITS) begin
      return lfsr[chain][0];
    end
    return n >= RANDOM_BITS + FLAT_BITS;
  endfunction

  int longest;
  int cycles;
  int failed;
  int length;
  logic expected;
  string polarity;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("scan_shift: FAIL longest chain %0d flops", longest);
      $finish;
    end
    cycles = longest + PATTERN_BITS + 4;

    // Sample scan_out, then drive the next bit, at each falling edge. A bit driven at falling edge n
    // is at scan_out at falling edge n + length, inverted when the length is odd.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = lengths[chain];
        if (length > 0 && n >= length && n - length < PATTERN_BITS) begin
          expected = sent[chain][n - length] ^ length[0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = n - length;
            end
            errors[chain]++;
          end
        end
        if (n < PATTERN_BITS) begin
          sent[chain][n] = pattern_bit(chain, n);
          scan_in[chain] <= sent[chain][n];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        end else begin
          scan_in[chain] <= 1'b0;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = lengths[chain][0] ? "inverting" : "not inverting";
      if (lengths[chain] == 0) begin
        failed++;
        $display("scan_shift: FAIL chain %0d has no flops in the chain file", chain);
      end else if (errors[chain] != 0) begin
        failed++;
        $display("scan_shift: FAIL chain %0d (%0d flops, %s): %0d of %0d bits wrong, first at bit %0d",
                 chain, lengths[chain], polarity, errors[chain], PATTERN_BITS,
                 first_error[chain]);
      end else begin
        $display("scan_shift: PASS chain %0d (%0d flops, %s): %0d bits returned", chain, lengths[chain], polarity,
                 PATTERN_BITS);
      end
    end
    $display("scan_shift: %0d of %0d chains failed after %0d shift cycles", failed, CHAINS, cycles);
    if (failed == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
