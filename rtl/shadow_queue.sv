// Shadow queue: eight 64-bit macros side by side, one beat a row
module shadow_queue
  import flitrx_pkg::*;
(
  input  logic                 clk,

  // row = flit_slot*4 + beat
  input  logic                 write_enable,
  input  logic [5:0]           write_row,
  input  logic [BEAT_BITS-1:0] write_data,

  // data in the cycle after the read edge
  input  logic                 read_enable,
  input  logic [5:0]           read_row,
  output logic [BEAT_BITS-1:0] read_data
);

  for (genvar macro = 0; macro < BEAT_BITS / 64; macro++) begin : g_ram
    shadow_ram u_ram (
      .clk         (clk),
      .write_enable(write_enable),
      .write_row   (write_row),
      .write_data  (write_data[64 * macro +: 64]),
      .read_enable (read_enable),
      .read_row    (read_row),
      .read_data   (read_data[64 * macro +: 64])
    );
  end

endmodule
