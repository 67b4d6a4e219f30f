// One shadow-queue macro, both ports on clk
module shadow_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data
);

  // The Liberty view gives wen_in and ren_in no function and the same
  // internal power with wen_in high or low, so it does not settle their
  // polarity. We drive both as active-high enables, as the pin names say, and
  // wmask_in as a per-bit write enable held at all ones.
  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_row),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_row),
    .rdata_out(read_data)
  );

endmodule
