// Smoke run of the whole top: one clean flit through every unit
`timescale 1ns/1ps

module tb_top_smoke;

  localparam int START = 40;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         phy_valid = 1'b0;
  logic         phy_start = 1'b0;
  logic [511:0] phy_data = '0;

  always #0.5 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  logic         io_valid;
  logic [255:0] io_data;
  logic [1:0]   io_keep;
  logic [9:0]   io_seq;
  logic         io_committed;
  logic         io_status_valid;
  logic [9:0]   io_status_seq;
  logic         io_status_cancel;
  logic         cache_valid;
  logic [255:0] cache_data;
  logic [1:0]   cache_keep;
  logic [9:0]   cache_seq;
  logic         cache_committed;
  logic         cache_status_valid;
  logic [9:0]   cache_status_seq;
  logic         cache_status_cancel;
  logic         mem_valid;
  logic [511:0] mem_data;
  logic [3:0]   mem_keep;
  logic [9:0]   mem_seq;
  logic         mem_committed;
  logic         mem_status_valid;
  logic [9:0]   mem_status_seq;
  logic         mem_status_cancel;
  logic         tx_retry_valid;
  logic [9:0]   tx_retry_seq;
  logic [2:0]   tx_credit_io_slots;
  logic         tx_credit_io_flits;
  logic [2:0]   tx_credit_cache_slots;
  logic         tx_credit_cache_flits;
  logic [2:0]   tx_credit_mem_slots;
  logic         tx_credit_mem_flits;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [15:0]  scan_out;

  flitrx dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .phy_valid             (phy_valid),
    .phy_start             (phy_start),
    .phy_data              (phy_data),
    .io_valid              (io_valid),
    .io_ready              (1'b1),
    .io_data               (io_data),
    .io_keep               (io_keep),
    .io_seq                (io_seq),
    .io_committed          (io_committed),
    .io_status_valid       (io_status_valid),
    .io_status_seq         (io_status_seq),
    .io_status_cancel      (io_status_cancel),
    .cache_valid           (cache_valid),
    .cache_ready           (1'b1),
    .cache_data            (cache_data),
    .cache_keep            (cache_keep),
    .cache_seq             (cache_seq),
    .cache_committed       (cache_committed),
    .cache_status_valid    (cache_status_valid),
    .cache_status_seq      (cache_status_seq),
    .cache_status_cancel   (cache_status_cancel),
    .mem_valid             (mem_valid),
    .mem_ready             (1'b1),
    .mem_data              (mem_data),
    .mem_keep              (mem_keep),
    .mem_seq               (mem_seq),
    .mem_committed         (mem_committed),
    .mem_status_valid      (mem_status_valid),
    .mem_status_seq        (mem_status_seq),
    .mem_status_cancel     (mem_status_cancel),
    .tx_retry_valid        (tx_retry_valid),
    .tx_retry_seq          (tx_retry_seq),
    .tx_credit_io_slots    (tx_credit_io_slots),
    .tx_credit_io_flits    (tx_credit_io_flits),
    .tx_credit_cache_slots (tx_credit_cache_slots),
    .tx_credit_cache_flits (tx_credit_cache_flits),
    .tx_credit_mem_slots   (tx_credit_mem_slots),
    .tx_credit_mem_flits   (tx_credit_mem_flits),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .reg_req               (1'b0),
    .reg_write             (1'b0),
    .reg_addr              (8'h00),
    .reg_wdata             (32'h0),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_irq               (reg_irq),
    .scan_en               (1'b0),
    .scan_in               (16'h0),
    .scan_out              (scan_out)
  );

  // ---------------------------------------------------------------------------------------
  // Flit encoder: CRC-16 0x8BB7 per half, three interleaved GF(2^8) codes

  function automatic logic [7:0] gf_multiply(logic [7:0] left, logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = left;
    for (int index = 0; index < 8; index++) begin
      if (right[index]) product = product ^ shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(int exponent);
    logic [7:0] value;
    value = 8'd1;
    for (int index = 0; index < exponent; index++) value = gf_multiply(value, 8'h02);
    return value;
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] value);
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_multiply(value, 8'(candidate)) == 8'd1) return 8'(candidate);
    end
    return 8'd0;
  endfunction

  function automatic logic [15:0] crc16(logic [7:0] bytes [128]);
    logic [15:0] crc;
    logic [7:0]  data;
    crc = 16'd0;
    for (int index = 0; index < 128; index++) begin
      data = (index >= 4 && index <= 11) ? 8'd0 : bytes[index];
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        crc = ((crc[15] ^ data[bit_index]) != 1'b0) ? ((crc << 1) ^ 16'h8BB7) : (crc << 1);
      end
    end
    return crc;
  endfunction

  logic [7:0] flit [256];
  logic [7:0] truth_slots [3][64][16];
  int         truth_count [3];

  task automatic build_flit(int seq);
    logic [7:0] half [128];
    logic [15:0] crc;
    logic [7:0] sum0;
    logic [7:0] sum1;
    logic [7:0] first;
    int positions [3][2];
    int q1;
    int q2;
    for (int index = 0; index < 256; index++) flit[index] = 8'(($urandom % 255) + 1);

    // half 0: CXL.io run of 3; half 1: CXL.cache 2 then CXL.mem 3
    for (int h = 0; h < 2; h++) begin
      flit[128 * h + 0] = 8'(seq);
      flit[128 * h + 1] = 8'(seq >> 8) & 8'h03;
      for (int index = 4; index < 16; index++) flit[128 * h + index] = 8'd0;
    end
    flit[2] = {3'b000, 3'd3, 2'd1};
    flit[3] = 8'h00;
    flit[128 + 2] = {3'b000, 3'd2, 2'd2};
    flit[128 + 3] = {3'b000, 3'd3, 2'd3};
    for (int slot = 4; slot < 8; slot++) begin
      for (int index = 0; index < 16; index++) flit[16 * slot + index] = 8'd0;
    end
    for (int slot = 6; slot < 8; slot++) begin
      for (int index = 0; index < 16; index++) flit[128 + 16 * slot + index] = 8'd0;
    end
    for (int h = 0; h < 2; h++) begin
      for (int index = 0; index < 128; index++) half[index] = flit[128 * h + index];
      crc = crc16(half);
      flit[128 * h + 4] = crc[7:0];
      flit[128 * h + 5] = crc[15:8];
    end

    // check bytes: code 0 at 135 and 138, code 1 at 136 and 139, code 2 at 134 and 137
    positions[0][0] = 135;
    positions[0][1] = 138;
    positions[1][0] = 136;
    positions[1][1] = 139;
    positions[2][0] = 134;
    positions[2][1] = 137;
    for (int code = 0; code < 3; code++) begin
      sum0 = 8'd0;
      sum1 = 8'd0;
      for (int index = code; index < 256; index += 3) begin
        sum0 = sum0 ^ flit[index];
        sum1 = sum1 ^ gf_multiply(gf_power(index / 3), flit[index]);
      end
      q1 = positions[code][0] / 3;
      q2 = positions[code][1] / 3;
      first = gf_multiply(sum1 ^ gf_multiply(gf_power(q2), sum0), gf_inverse(gf_power(q1) ^ gf_power(q2)));
      flit[positions[code][0]] = first;
      flit[positions[code][1]] = sum0 ^ first;
    end

    for (int channel = 0; channel < 3; channel++) truth_count[channel] = 0;
    for (int slot = 1; slot <= 3; slot++) add_truth(0, slot);
    for (int slot = 1; slot <= 2; slot++) add_truth(1, 8 + slot);
    for (int slot = 3; slot <= 5; slot++) add_truth(2, 8 + slot);
  endtask

  task automatic add_truth(int channel, int flit_slot);
    for (int index = 0; index < 16; index++) truth_slots[channel][truth_count[channel]][index] = flit[16 * flit_slot + index];
    truth_count[channel]++;
  endtask

  // ---------------------------------------------------------------------------------------
  // Monitor

  int cycle;
  int errors;
  int received [3];
  int first_slot [3];
  int status_cycle [3];
  int status_count;
  int credit_slots [3];
  int credit_flits [3];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic take(int channel, logic [511:0] data, logic [3:0] keep, logic [9:0] seq, logic committed, int width);
    logic [7:0] byte_value;
    for (int slot = 0; slot < width; slot++) begin
      if (keep[slot]) begin
        if (received[channel] == 0) first_slot[channel] = cycle;
        for (int index = 0; index < 16; index++) begin
          byte_value = data[128 * slot + 8 * index +: 8];
          if (received[channel] >= truth_count[channel] || byte_value != truth_slots[channel][received[channel]][index]) begin
            $display("ERROR cycle %0d: channel %0d slot %0d byte %0d", cycle, channel, received[channel], index);
            errors++;
            break;
          end
        end
        received[channel]++;
      end
    end
    if (seq != 10'd0) begin
      $display("ERROR cycle %0d: channel %0d seq %0d", cycle, channel, seq);
      errors++;
    end
    $display("cycle %0d: channel %0d transfer keep %b committed %0d", cycle, channel, keep, committed);
  endtask

  always @(negedge clk) begin
    if (io_valid) take(0, {256'd0, io_data}, {2'b00, io_keep}, io_seq, io_committed, 2);
    if (cache_valid) take(1, {256'd0, cache_data}, {2'b00, cache_keep}, cache_seq, cache_committed, 2);
    if (mem_valid) take(2, mem_data, mem_keep, mem_seq, mem_committed, 4);
    if (io_status_valid) begin
      status_cycle[0] = cycle;
      status_count++;
    end
    if (cache_status_valid) begin
      status_cycle[1] = cycle;
      status_count++;
    end
    if (mem_status_valid) begin
      status_cycle[2] = cycle;
      status_count++;
    end
    if ((io_status_valid && (io_status_cancel || io_status_seq != 0)) || (cache_status_valid && (cache_status_cancel || cache_status_seq != 0))
        || (mem_status_valid && (mem_status_cancel || mem_status_seq != 0))) begin
      $display("ERROR cycle %0d: status is not a commit of flit 0", cycle);
      errors++;
    end
    if (tx_retry_valid) begin
      $display("ERROR cycle %0d: retry request", cycle);
      errors++;
    end
    credit_slots[0] += int'(tx_credit_io_slots);
    credit_slots[1] += int'(tx_credit_cache_slots);
    credit_slots[2] += int'(tx_credit_mem_slots);
    credit_flits[0] += int'(tx_credit_io_flits);
    credit_flits[1] += int'(tx_credit_cache_flits);
    credit_flits[2] += int'(tx_credit_mem_flits);
    if ((^{io_valid, cache_valid, mem_valid, io_status_valid, cache_status_valid, mem_status_valid, tx_retry_valid}) === 1'bx) begin
      $display("ERROR cycle %0d: X on a valid output", cycle);
      errors++;
    end
  end

  initial begin
    int f;
    cycle = 0;
    errors = 0;
    status_count = 0;
    for (int channel = 0; channel < 3; channel++) begin
      received[channel] = 0;
      first_slot[channel] = -1;
      status_cycle[channel] = -1;
      credit_slots[channel] = 0;
      credit_flits[channel] = 0;
    end
    build_flit(0);

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    while (cycle < START) @(posedge clk);

    // four beats, beat b on the pins in cycle START + b
    // inputs change a little after the edge, as a registered source would drive them
    for (int beat = 0; beat < 4; beat++) begin
      #0.1;
      phy_valid = 1'b1;
      phy_start = (beat == 0);
      for (int index = 0; index < 64; index++) phy_data[8 * index +: 8] = flit[64 * beat + index];
      f = cycle;
      @(posedge clk);
    end
    #0.1;
    phy_valid = 1'b0;
    phy_start = 1'b0;

    repeat (600) @(posedge clk);

    $display("first slot: io at F+%0d, cache at F+%0d, mem at F+%0d (L = F-2 for io, F for the others, mem is run B)",
             first_slot[0] - f, first_slot[1] - f, first_slot[2] - f);
    $display("status at F+%0d, F+%0d, F+%0d", status_cycle[0] - f, status_cycle[1] - f, status_cycle[2] - f);
    $display("credits returned: slots %0d %0d %0d, flits %0d %0d %0d", credit_slots[0], credit_slots[1], credit_slots[2],
             credit_flits[0], credit_flits[1], credit_flits[2]);
    for (int channel = 0; channel < 3; channel++) begin
      if (received[channel] != truth_count[channel]) begin
        $display("ERROR: channel %0d delivered %0d slots, expected %0d", channel, received[channel], truth_count[channel]);
        errors++;
      end
    end
    // run B of half 1 (CXL.mem) is written in cycle B, so its forward comes one cycle later
    if (first_slot[0] - f != 2 || first_slot[1] - f != 4 || first_slot[2] - f != 5) begin
      $display("ERROR: first slots not at L+4 (L+5 for run B)");
      errors++;
    end
    if (status_count != 3 || status_cycle[0] - f != 6 || status_cycle[1] - f != 6 || status_cycle[2] - f != 6) begin
      $display("ERROR: statuses not at F+6 on all three channels");
      errors++;
    end
    if (credit_slots[0] != 1020 + 3 || credit_slots[1] != 1020 + 2 || credit_slots[2] != 2044 + 3
        || credit_flits[0] != 65 || credit_flits[1] != 65 || credit_flits[2] != 65) begin
      $display("ERROR: credits differ from the initial advertisement plus this flit");
      errors++;
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
