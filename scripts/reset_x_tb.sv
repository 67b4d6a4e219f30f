// Four-state reset of a flitrx netlist: no control output is X or Z once the resets have acted
`timescale 1ns/1ps
module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 400;
  localparam int READ_AT = 60;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;

  logic io_valid;
  logic [255:0] io_data;
  logic [1:0] io_keep;
  logic [9:0] io_seq;
  logic io_committed;
  logic io_status_valid;
  logic [9:0] io_status_seq;
  logic io_status_cancel;
  logic cache_valid;
  logic [255:0] cache_data;
  logic [1:0] cache_keep;
  logic [9:0] cache_seq;
  logic cache_committed;
  logic cache_status_valid;
  logic [9:0] cache_status_seq;
  logic cache_status_cancel;
  logic mem_valid;
  logic [511:0] mem_data;
  logic [3:0] mem_keep;
  logic [9:0] mem_seq;
  logic mem_committed;
  logic mem_status_valid;
  logic [9:0] mem_status_seq;
  logic mem_status_cancel;
  logic tx_retry_valid;
  logic [9:0] tx_retry_seq;
  logic [2:0] tx_credit_io_slots;
  logic tx_credit_io_flits;
  logic [2:0] tx_credit_cache_slots;
  logic tx_credit_cache_flits;
  logic [2:0] tx_credit_mem_slots;
  logic tx_credit_mem_flits;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [15:0] scan_out;

  always #0.5 clk = ~clk;
  always #2 reg_clk = ~reg_clk;

  flitrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .phy_valid(1'b0),
    .phy_start(1'b0),
    .phy_data(512'b0),
    .io_valid(io_valid),
    .io_ready(1'b1),
    .io_data(io_data),
    .io_keep(io_keep),
    .io_seq(io_seq),
    .io_committed(io_committed),
    .io_status_valid(io_status_valid),
    .io_status_seq(io_status_seq),
    .io_status_cancel(io_status_cancel),
    .cache_valid(cache_valid),
    .cache_ready(1'b1),
    .cache_data(cache_data),
    .cache_keep(cache_keep),
    .cache_seq(cache_seq),
    .cache_committed(cache_committed),
    .cache_status_valid(cache_status_valid),
    .cache_status_seq(cache_status_seq),
    .cache_status_cancel(cache_status_cancel),
    .mem_valid(mem_valid),
    .mem_ready(1'b1),
    .mem_data(mem_data),
    .mem_keep(mem_keep),
    .mem_seq(mem_seq),
    .mem_committed(mem_committed),
    .mem_status_valid(mem_status_valid),
    .mem_status_seq(mem_status_seq),
    .mem_status_cancel(mem_status_cancel),
    .tx_retry_valid(tx_retry_valid),
    .tx_retry_seq(tx_retry_seq),
    .tx_credit_io_slots(tx_credit_io_slots),
    .tx_credit_io_flits(tx_credit_io_flits),
    .tx_credit_cache_slots(tx_credit_cache_slots),
    .tx_credit_cache_flits(tx_credit_cache_flits),
    .tx_credit_mem_slots(tx_credit_mem_slots),
    .tx_credit_mem_flits(tx_credit_mem_flits),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(8'h00),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checked = 0;
  int acks = 0;

  task automatic judge(string name, logic [511:0] value, int width, int cycle, string domain);
    logic [511:0] mask;
    mask = {512{1'b1}} >> (512 - width);
    if ($isunknown(value & mask)) begin
      if (errors < 20) begin
        $display("reset_x: FAIL %s is unknown (%0h) in %s cycle %0d after its reset", name, value & mask, domain, cycle);
      end
      errors++;
    end
    checked++;
  endtask

  // Core domain, sampled before each rising edge once rst_n has been low for its minimum length
  int core_cycle = -1;
  always @(negedge clk) begin
    if (core_cycle >= 0) begin
      judge("io_valid", io_valid, 1, core_cycle, "clk");
      judge("cache_valid", cache_valid, 1, core_cycle, "clk");
      judge("mem_valid", mem_valid, 1, core_cycle, "clk");
      judge("io_status_valid", io_status_valid, 1, core_cycle, "clk");
      judge("cache_status_valid", cache_status_valid, 1, core_cycle, "clk");
      judge("mem_status_valid", mem_status_valid, 1, core_cycle, "clk");
      judge("tx_retry_valid", tx_retry_valid, 1, core_cycle, "clk");
      judge("tx_credit_io_slots", tx_credit_io_slots, 3, core_cycle, "clk");
      judge("tx_credit_io_flits", tx_credit_io_flits, 1, core_cycle, "clk");
      judge("tx_credit_cache_slots", tx_credit_cache_slots, 3, core_cycle, "clk");
      judge("tx_credit_cache_flits", tx_credit_cache_flits, 1, core_cycle, "clk");
      judge("tx_credit_mem_slots", tx_credit_mem_slots, 3, core_cycle, "clk");
      judge("tx_credit_mem_flits", tx_credit_mem_flits, 1, core_cycle, "clk");

      // data only while its valid is high
      if (io_valid === 1'b1) begin
        judge("io_keep", io_keep, 2, core_cycle, "clk");
        judge("io_seq", io_seq, 10, core_cycle, "clk");
        judge("io_committed", io_committed, 1, core_cycle, "clk");
      end
      if (cache_valid === 1'b1) begin
        judge("cache_keep", cache_keep, 2, core_cycle, "clk");
        judge("cache_seq", cache_seq, 10, core_cycle, "clk");
        judge("cache_committed", cache_committed, 1, core_cycle, "clk");
      end
      if (mem_valid === 1'b1) begin
        judge("mem_keep", mem_keep, 4, core_cycle, "clk");
        judge("mem_seq", mem_seq, 10, core_cycle, "clk");
        judge("mem_committed", mem_committed, 1, core_cycle, "clk");
      end
      if (io_status_valid === 1'b1) begin
        judge("io_status_seq", io_status_seq, 10, core_cycle, "clk");
        judge("io_status_cancel", io_status_cancel, 1, core_cycle, "clk");
      end
      if (cache_status_valid === 1'b1) begin
        judge("cache_status_seq", cache_status_seq, 10, core_cycle, "clk");
        judge("cache_status_cancel", cache_status_cancel, 1, core_cycle, "clk");
      end
      if (mem_status_valid === 1'b1) begin
        judge("mem_status_seq", mem_status_seq, 10, core_cycle, "clk");
        judge("mem_status_cancel", mem_status_cancel, 1, core_cycle, "clk");
      end
      if (tx_retry_valid === 1'b1) begin
        judge("tx_retry_seq", tx_retry_seq, 10, core_cycle, "clk");
      end
    end
  end

  // Register domain, likewise once reg_rst_n has been low for its minimum length
  int register_cycle = -1;
  always @(negedge reg_clk) begin
    if (register_cycle >= 0) begin
      judge("reg_ack", reg_ack, 1, register_cycle, "reg_clk");
      judge("reg_irq", reg_irq, 1, register_cycle, "reg_clk");
      if (reg_ack === 1'b1) begin
        judge("reg_rdata", reg_rdata, 32, register_cycle, "reg_clk");
        acks++;
      end
    end
  end

  // Both resets from time zero, each released after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    core_cycle = 0;
    repeat (CORE_CYCLES) begin
      @(posedge clk);
      core_cycle++;
    end
    $display("reset_x: %0d output samples judged, %0d with reg_ack high", checked, acks);
    if (acks == 0) begin
      $display("reset_x: FAIL the register read was never acknowledged");
      errors++;
    end
    $display("reset_x: %0d X or Z samples", errors);
    if (errors == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL");
    end
    $finish;
  end

  initial begin
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    register_cycle = 0;
    forever begin
      @(posedge reg_clk);
      register_cycle++;
    end
  end

  // One read of ID, so that reg_ack and reg_rdata are seen high
  initial begin
    wait (register_cycle == 2);
    repeat (READ_AT / 4) @(posedge reg_clk);
    #1 reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    #1 reg_req = 1'b0;
  end

endmodule
