// Register port in the reg_clk domain. A request is passed to the core as a
// level, with address and data held behind it, and only once the core's
// acknowledge has been seen low, so a new access never meets the tail of the
// previous one, even after a reg_clk reset. reg_ack is raised with the read
// data when the core's acknowledge is seen, and lowered once the core has
// seen the request drop.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // every writable field lies in bits 15:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // to err_counters (reg_clk flops)
  output logic        request_level,
  output logic [7:0]  address_hold,
  output logic        write_hold,
  output logic [15:0] wdata_hold,

  // from err_counters (clk flops)
  input  logic        acknowledge_level,
  input  logic        irq_level,
  input  logic [31:0] rdata_hold
);

  logic acknowledge_seen;
  logic irq_seen;
  logic start;
  logic finish;
  logic hold_clk;
  logic rdata_clk;

  // crossings from clk
  sync_2ff u_acknowledge_sync (
    .clk     (reg_clk),
    .data_in (acknowledge_level),
    .data_out(acknowledge_seen)
  );

  sync_2ff u_irq_sync (
    .clk     (reg_clk),
    .data_in (irq_level),
    .data_out(irq_seen)
  );

  // handshake
  assign start = reg_rst_n & reg_req & ~request_level & ~reg_ack & ~acknowledge_seen;
  assign finish = request_level & acknowledge_seen & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!request_level && !acknowledge_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk        (reg_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    address_hold <= reg_addr;
    write_hold <= reg_write;
    wdata_hold <= reg_wdata[15:0];
  end

  clock_gate u_rdata_gate (
    .clk        (reg_clk),
    .enable     (~reg_rst_n | finish),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

  // interrupt
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_seen;
    end
  end

endmodule
