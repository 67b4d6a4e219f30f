// Receive buffer bank around one fakeram_256x128, the write winning the port
module rxbuf_bank (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic       enable;
  logic [7:0] address;

  assign enable = write_enable | read_enable;
  assign address = write_enable ? write_address : read_address;

  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
