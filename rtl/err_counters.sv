// Error counters, thresholds and interrupt status, with the core side of the
// register handshake. A request is taken once its synchronized level is seen
// with the acknowledge low. The held address and data are sampled in that
// cycle, the address is decoded in the next one, and the access is made in
// the third, which raises the acknowledge with the read data. The acknowledge
// drops when the request level does.
module err_counters
  import flitrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // one-cycle events
  input  logic                event_crc_fail,
  input  logic                event_corrected,
  input  logic                event_uncorrectable,
  input  logic                event_retry,
  input  logic                event_cancel,
  input  logic                event_seq_drop,
  input  logic                event_protocol,
  input  logic                framing_error,
  input  logic [SEQ_BITS-1:0] expected_seq,
  input  logic                discard_mode,

  // from reg_port (reg_clk flops)
  input  logic                request_level,
  input  logic [7:0]          address_hold,
  input  logic                write_hold,
  input  logic [15:0]         wdata_hold,

  // to reg_port (clk flops)
  output logic                acknowledge_level,
  output logic                irq_level,
  output logic [31:0]         rdata_hold
);

  localparam int COUNTERS = 7;
  localparam logic [31:0] ID_VALUE = 32'h464C_5258;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_EXPECTED_SEQ = 8'h0C;
  localparam logic [7:0] ADDRESS_COUNTER = 8'h10;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h30;

  logic                     request_seen;
  logic                     take;
  logic                     decode_pending;
  logic                     access_pending;
  logic                     capture_clk;
  logic [7:0]               access_address;
  logic                     access_write;
  logic [15:0]              access_wdata;
  logic                     write_strobe;
  logic                     rdata_clk;
  logic [31:0]              read_value;

  logic [COUNTERS-1:0]      increment;
  logic                     protocol_pending;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][15:0] threshold;
  logic [COUNTERS-1:0]      counter_select;
  logic [COUNTERS-1:0]      threshold_select;
  logic                     irq_enable_select;
  logic                     irq_status_select;
  logic                     select_clk;
  logic [COUNTERS-1:0]      counter_write;
  logic [COUNTERS-1:0]      threshold_write;
  logic [COUNTERS-1:0]      reached;
  logic [6:0]               irq_enable;
  logic [6:0]               irq_status;
  logic [6:0]               irq_enable_next;
  logic [6:0]               irq_status_next;

  // request crossing
  sync_2ff u_request_sync (
    .clk     (clk),
    .data_in (request_level),
    .data_out(request_seen)
  );

  assign take = rst_n & request_seen & ~acknowledge_level & ~decode_pending & ~access_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_pending <= 1'b0;
      access_pending <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      decode_pending <= take;
      access_pending <= decode_pending;
      if (access_pending) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= address_hold;
    access_write <= write_hold;
    access_wdata <= wdata_hold;
  end

  // address decode, registered ahead of the access
  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (decode_pending),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_select[index] <= access_address == ADDRESS_COUNTER + 8'(4 * index);
      threshold_select[index] <= access_address == ADDRESS_THRESHOLD + 8'(4 * index);
    end
    irq_enable_select <= access_address == ADDRESS_IRQ_ENABLE;
    irq_status_select <= access_address == ADDRESS_IRQ_STATUS;
  end

  assign write_strobe = access_pending & access_write;
  assign counter_write = {COUNTERS{write_strobe}} & counter_select;
  assign threshold_write = {COUNTERS{write_strobe}} & threshold_select;

  // Framing and descriptor errors share the protocol counter, so one of two
  // that coincide is carried over to the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_pending <= 1'b0;
    end else begin
      protocol_pending <= (event_protocol & framing_error)
                        | (protocol_pending & (event_protocol | framing_error));
    end
  end

  assign increment = {event_protocol | framing_error | protocol_pending,
                      event_seq_drop,
                      event_cancel,
                      event_retry,
                      event_uncorrectable,
                      event_corrected,
                      event_crc_fail};

  // counters and thresholds
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [15:0] base;
    logic        saturated;
    logic        counter_clk;
    logic        threshold_clk;
    logic [15:0] counter_value;
    logic [15:0] threshold_value;

    assign base = counter_write[index] ? access_wdata : counter[index];
    assign saturated = base == 16'hFFFF;

    // The threshold side of the compare comes from registers only, which
    // keeps the incrementer off the path to IRQ_STATUS.
    assign reached[index] = increment[index] && (threshold[index] != 16'd0)
                            && (base == threshold[index] - 16'd1);

    clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (~rst_n | counter_write[index] | increment[index]),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter_value <= 16'd0;
      end else if (increment[index] && !saturated) begin
        counter_value <= base + 16'd1;
      end else begin
        counter_value <= base;
      end
    end

    assign counter[index] = counter_value;

    clock_gate u_threshold_gate (
      .clk        (clk),
      .enable     (~rst_n | threshold_write[index]),
      .test_enable(scan_en),
      .gated_clk  (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        threshold_value <= 16'd0;
      end else begin
        threshold_value <= access_wdata;
      end
    end

    assign threshold[index] = threshold_value;
  end

  // interrupt
  always_comb begin
    irq_enable_next = irq_enable;
    irq_status_next = irq_status;
    if (write_strobe && irq_enable_select) begin
      irq_enable_next = access_wdata[6:0];
    end
    if (write_strobe && irq_status_select) begin
      irq_status_next = irq_status & ~access_wdata[6:0];
    end
    irq_status_next = irq_status_next | reached;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 7'd0;
      irq_status <= 7'd0;
      irq_level <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq_level <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_IRQ_ENABLE: read_value[6:0] = irq_enable;
      ADDRESS_IRQ_STATUS: read_value[6:0] = irq_status;
      ADDRESS_EXPECTED_SEQ: read_value = {15'd0, discard_mode, 6'd0, expected_seq};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_address == ADDRESS_COUNTER + 8'(4 * index)) begin
            read_value[15:0] = counter[index];
          end
          if (access_address == ADDRESS_THRESHOLD + 8'(4 * index)) begin
            read_value[15:0] = threshold[index];
          end
        end
      end
    endcase
  end

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (access_pending),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_hold <= read_value;
  end

endmodule
