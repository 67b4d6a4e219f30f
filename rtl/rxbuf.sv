// Receive buffer of NUM_BANKS banks (instances u_bank[i].u_bank)
module rxbuf #(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic [NUM_BANKS-1:0]          bank_we,
  input  logic [NUM_BANKS-1:0][7:0]     bank_waddr,
  input  logic [NUM_BANKS-1:0][127:0]   bank_wdata,
  input  logic [NUM_BANKS-1:0]          bank_re,
  input  logic [NUM_BANKS-1:0][7:0]     bank_raddr,
  output logic [NUM_BANKS-1:0][127:0]   bank_rdata
);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : u_bank
    rxbuf_bank u_bank (
      .clk           (clk),
      .write_enable  (bank_we[bank]),
      .write_address (bank_waddr[bank]),
      .write_data    (bank_wdata[bank]),
      .read_enable   (bank_re[bank]),
      .read_address  (bank_raddr[bank]),
      .read_data     (bank_rdata[bank])
    );
  end

endmodule
