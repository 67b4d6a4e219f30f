// Live CRC-16 of each half. Stage 1 reduces the beat in the input register to
// its own 16-bit contribution, computed as if it were the half's odd beat
// (bytes 4 to 11 count only when the beat is odd). In the next cycle the even
// beat's contribution is moved up by x^512 and the received CRC field is
// added, so stage 2 in L+2 only XORs two registers into the remainder.
module crc_check
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_odd,

  // cycle L+2, from stage-2 registers, not registered
  output logic [15:0]          live_remainder,
  output logic                 live_crc_ok
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // x^n mod G
  function automatic logic [15:0] power_of_x(input int exponent);
    logic [15:0] value;
    value = 16'h0001;
    for (int step = 0; step < exponent; step++) begin
      value = value[15] ? ((value << 1) ^ POLY) : (value << 1);
    end
    return value;
  endfunction

  // row m: the beat bits that feed bit m of x^16 * beat(x) mod G
  function automatic logic [15:0][BEAT_BITS-1:0] beat_rows();
    logic [15:0][BEAT_BITS-1:0] rows;
    logic [15:0] value;
    value = power_of_x(16);
    for (int position = BEAT_BITS - 1; position >= 0; position--) begin
      for (int row = 0; row < 16; row++) begin
        rows[row][8 * (position / 8) + 7 - (position % 8)] = value[row];
      end
      value = value[15] ? ((value << 1) ^ POLY) : (value << 1);
    end
    return rows;
  endfunction

  // row m: the remainder bits that feed bit m of x^512 * r(x) mod G
  function automatic logic [15:0][15:0] shift_rows();
    logic [15:0][15:0] rows;
    logic [15:0] value;
    for (int column = 0; column < 16; column++) begin
      value = power_of_x(BEAT_BITS + column);
      for (int row = 0; row < 16; row++) begin
        rows[row][column] = value[row];
      end
    end
    return rows;
  endfunction

  localparam logic [15:0][BEAT_BITS-1:0] BEAT_ROWS = beat_rows();
  localparam logic [15:0][15:0] SHIFT_ROWS = shift_rows();

  // half bytes 4 to 11 are outside the CRC
  localparam logic [BEAT_BITS-1:0] UNCOVERED = {{(BEAT_BITS - 96){1'b0}}, {64{1'b1}}, 32'd0};

  logic [15:0]          always_part;
  logic [15:0]          odd_part;
  logic [15:0]          beat_crc;
  logic [15:0]          beat_crc_q;
  logic [15:0]          field_q;
  logic [15:0]          even_shifted;
  logic [15:0]          even_part_q;

  // stage 1
  // Bytes 4 to 11 get their own trees and beat_odd gates only their sums, so
  // the select, which fans out across the block, meets just the last XOR.
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      always_part[row] = ^(beat_data & BEAT_ROWS[row] & ~UNCOVERED);
      odd_part[row] = ^(beat_data & BEAT_ROWS[row] & UNCOVERED);
    end
  end

  assign beat_crc = always_part ^ ({16{beat_odd}} & odd_part);

  always_ff @(posedge clk) begin
    beat_crc_q <= beat_crc;
    field_q <= beat_data[47:32];
  end

  // even beat moved up by x^512, received CRC added
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      even_shifted[row] = ^(beat_crc_q & SHIFT_ROWS[row]);
    end
  end

  always_ff @(posedge clk) begin
    even_part_q <= even_shifted ^ field_q;
  end

  // stage 2
  assign live_remainder = beat_crc_q ^ even_part_q;
  assign live_crc_ok = live_remainder == 16'd0;

endmodule
