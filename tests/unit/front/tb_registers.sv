// Register port and counters across both clocks and both resets
module tb_registers;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        raw_rst_n = 1'b0;
  logic        raw_reg_rst_n = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;

  logic [6:0]  events = '0;
  logic        framing_error = 1'b0;
  logic [9:0]  expected_seq = '0;
  logic        discard_mode = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        request_level;
  logic [7:0]  address_hold;
  logic        write_hold;
  logic [15:0] wdata_hold;
  logic        acknowledge_level;
  logic        irq_level;
  logic [31:0] rdata_hold;

  int          errors = 0;
  int          checks = 0;
  int          max_ack_cycles = 0;
  bit          break_check;

  always #0.5 clk = ~clk;

  initial begin
    #200us;
    $fatal(1, "FAIL tb_registers: time-out");
  end
  // about 250 MHz, drifting against clk
  always #1.97 reg_clk = ~reg_clk;

  reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .sync_rst_n(rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .raw_rst_n (raw_reg_rst_n),
    .sync_rst_n(reg_rst_n)
  );

  reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .request_level    (request_level),
    .address_hold     (address_hold),
    .write_hold       (write_hold),
    .wdata_hold       (wdata_hold),
    .acknowledge_level(acknowledge_level),
    .irq_level        (irq_level),
    .rdata_hold       (rdata_hold)
  );

  err_counters u_err_counters (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .event_crc_fail     (events[0]),
    .event_corrected    (events[1]),
    .event_uncorrectable(events[2]),
    .event_retry        (events[3]),
    .event_cancel       (events[4]),
    .event_seq_drop     (events[5]),
    .event_protocol     (events[6]),
    .framing_error      (framing_error),
    .expected_seq       (expected_seq),
    .discard_mode       (discard_mode),
    .request_level      (request_level),
    .address_hold       (address_hold),
    .write_hold         (write_hold),
    .wdata_hold         (wdata_hold),
    .acknowledge_level  (acknowledge_level),
    .irq_level          (irq_level),
    .rdata_hold         (rdata_hold)
  );

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (break_check && checks == 5) begin
      expected = ~expected;
    end
    if (actual !== expected) begin
      errors++;
      $display("%0t: %s read %h, expected %h", $time, name, actual, expected);
    end
  endtask

  // four-phase requester
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (!reg_ack) begin
      @(posedge reg_clk);
      #0.1;
      waited++;
      if (waited > 200) begin
        errors++;
        $display("%0t: no acknowledge", $time);
        break;
      end
    end
    if (waited > max_ack_cycles) begin
      max_ack_cycles = waited;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #0.1;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_check(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    check(name, value, expected);
  endtask

  task automatic pulse(input int counter, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
      events[counter] = 1'b1;
      @(posedge clk);
      #0.1;
      events[counter] = 1'b0;
      repeat ($urandom % 3) @(posedge clk);
    end
  endtask

  // raise an event in the clk cycle in which the core makes the access
  task automatic pulse_with_access(input int counter);
    do begin
      @(posedge clk);
      #0.1;
    end while (!u_err_counters.access_pending);
    events[counter] = 1'b1;
    @(posedge clk);
    #0.1;
    events[counter] = 1'b0;
  endtask

  localparam logic [7:0] IRQ_ENABLE = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;

  function automatic logic [7:0] counter_address(input int counter);
    return 8'(8'h10 + 4 * counter);
  endfunction

  function automatic logic [7:0] threshold_address(input int counter);
    return 8'(8'h30 + 4 * counter);
  endfunction

  initial begin
    logic [31:0] value;
    int          irq_cycles;
    break_check = $test$plusargs("break");
    repeat (20) @(posedge clk);
    raw_rst_n = 1'b1;
    raw_reg_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    // register map
    read_check("ID", 8'h00, 32'h464C_5258);
    write_register(8'h00, 32'h0);
    read_check("ID after a write", 8'h00, 32'h464C_5258);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check("IRQ_ENABLE", IRQ_ENABLE, 32'h0000_007F);
    write_register(IRQ_ENABLE, 32'h0);
    expected_seq = 10'h2A5;
    discard_mode = 1'b1;
    read_check("EXPECTED_SEQ", 8'h0C, 32'h0001_02A5);
    for (int counter = 0; counter < 7; counter++) begin
      write_register(counter_address(counter), 32'hABCD_0000 | 32'(counter + 1));
      write_register(threshold_address(counter), 32'h1234_0000 | 32'(counter + 9));
    end
    for (int counter = 0; counter < 7; counter++) begin
      read_check("counter", counter_address(counter), 32'(counter + 1));
      read_check("threshold", threshold_address(counter), 32'(counter + 9));
    end
    for (int index = 0; index < 5; index++) begin
      logic [7:0] address;
      address = (index == 0) ? 8'h2C : (index == 1) ? 8'h4C : (index == 2) ? 8'h50
              : (index == 3) ? 8'h11 : 8'hFC;
      write_register(address, 32'hFFFF_FFFF);
      read_check("unmapped", address, 32'h0);
    end
    read_check("counter 0 untouched", counter_address(0), 32'd1);

    // counting, one counter at a time
    for (int counter = 0; counter < 7; counter++) begin
      write_register(threshold_address(counter), 32'd0);
      write_register(counter_address(counter), 32'd0);
      pulse(counter, 5 + counter);
      read_check("count", counter_address(counter), 32'(5 + counter));
    end

    // framing and descriptor errors, also in the same cycle, followed by
    // a single event or a quiet cycle
    write_register(counter_address(6), 32'd0);
    for (int trial = 0; trial < 30; trial++) begin
      @(posedge clk);
      #0.1;
      events[6] = trial % 3 != 2;
      framing_error = trial % 3 == 0;
    end
    @(posedge clk);
    #0.1;
    events[6] = 1'b0;
    framing_error = 1'b0;
    repeat (3) @(posedge clk);
    read_check("protocol, both sources", counter_address(6), 32'd30);

    // saturation
    write_register(counter_address(2), 32'h0000_FFFE);
    pulse(2, 3);
    read_check("saturated", counter_address(2), 32'h0000_FFFF);

    // threshold, interrupt and its latency in reg_clk cycles
    write_register(IRQ_STATUS, 32'h7F);
    write_register(counter_address(4), 32'd3);
    write_register(threshold_address(4), 32'd5);
    write_register(IRQ_ENABLE, 32'h10);
    pulse(4, 1);
    read_check("below threshold", IRQ_STATUS, 32'h0);
    fork
      pulse(4, 1);
      begin
        irq_cycles = 0;
        while (!irq_level && irq_cycles < 40) begin
          @(posedge clk);
          irq_cycles++;
        end
        irq_cycles = 0;
        while (!reg_irq && irq_cycles < 10) begin
          @(posedge reg_clk);
          #0.1;
          irq_cycles++;
        end
      end
    join
    check("reg_irq after irq_level, reg_clk cycles", 32'(irq_cycles >= 2 && irq_cycles <= 3), 32'd1);
    read_check("threshold reached", IRQ_STATUS, 32'h10);
    pulse(4, 1);
    write_register(IRQ_STATUS, 32'h10);
    read_check("cleared", IRQ_STATUS, 32'h0);
    repeat (4) @(posedge reg_clk);
    check("reg_irq low", 32'(reg_irq), 32'd0);

    // saturating counter reaching 0xFFFF
    write_register(counter_address(5), 32'h0000_FFFE);
    write_register(threshold_address(5), 32'h0000_FFFF);
    pulse(5, 2);
    read_check("threshold 0xFFFF", IRQ_STATUS, 32'h20);
    write_register(IRQ_STATUS, 32'h20);

    // collision: counter write and an increment
    fork
      write_register(counter_address(1), 32'd100);
      pulse_with_access(1);
    join
    read_check("write plus increment", counter_address(1), 32'd101);

    // collision: clear and reach on the same bit
    write_register(counter_address(3), 32'd6);
    write_register(threshold_address(3), 32'd7);
    fork
      write_register(IRQ_STATUS, 32'h08);
      pulse_with_access(3);
    join
    read_check("clear and reach", IRQ_STATUS, 32'h08);
    write_register(IRQ_STATUS, 32'h08);
    read_check("cleared after", IRQ_STATUS, 32'h0);

    // collision: threshold write and an increment that reaches the old one
    write_register(counter_address(0), 32'd9);
    write_register(threshold_address(0), 32'd10);
    fork
      write_register(threshold_address(0), 32'd20);
      pulse_with_access(0);
    join
    read_check("old threshold compared", IRQ_STATUS, 32'h01);
    write_register(IRQ_STATUS, 32'h01);
    fork
      write_register(threshold_address(0), 32'd11);
      pulse_with_access(0);
    join
    read_check("new threshold not compared", IRQ_STATUS, 32'h0);
    read_check("counter after", counter_address(0), 32'd11);

    // a request made during the core reset is served after it
    @(posedge clk);
    raw_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    fork
      read_check("ID after core reset", 8'h00, 32'h464C_5258);
      begin
        repeat (30) @(posedge clk);
        check("no acknowledge during the core reset", 32'(reg_ack), 32'd0);
        raw_rst_n = 1'b1;
      end
    join
    read_check("counter cleared by core reset", counter_address(1), 32'd0);
    read_check("threshold cleared by core reset", threshold_address(3), 32'd0);

    // a register reset after the core took a write: the write completes
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = counter_address(3);
    reg_wdata = 32'h77;
    wait (u_err_counters.access_pending);
    @(posedge reg_clk);
    raw_reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.1;
    check("reg_ack in register reset", 32'(reg_ack), 32'd0);
    raw_reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #0.1;
    check("reg_ack after register reset", 32'(reg_ack), 32'd0);
    read_check("write taken before the register reset", counter_address(3), 32'h77);

    // a request already high when the register reset ends is taken
    @(posedge reg_clk);
    raw_reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    fork
      read_check("request across the register reset", 8'h0C, 32'h0001_02A5);
      begin
        repeat (6) @(posedge reg_clk);
        raw_reg_rst_n = 1'b1;
      end
    join

    if (errors == 0 && checks >= 50) begin
      $display("PASS tb_registers: %0d checks, acknowledge within %0d reg_clk cycles", checks,
               max_ack_cycles);
    end else begin
      $fatal(1, "FAIL tb_registers: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
