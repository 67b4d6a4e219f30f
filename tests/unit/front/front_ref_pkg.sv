// Bit-level references for the front-end unit tests
package front_ref_pkg;

  // a flit is 256 bytes, byte i on bits 8i+7:8i; half h is bits 1024h+1023:1024h

  // CRC-16 0x8BB7, one message bit at a time, bytes 4 to 11 read as zero
  function automatic logic [15:0] crc16_serial(input logic [1023:0] half);
    logic [15:0] crc;
    logic [7:0]  message_byte;
    logic        feedback;
    crc = 16'd0;
    for (int k = 0; k < 128; k++) begin
      message_byte = (k >= 4 && k <= 11) ? 8'd0 : half[8 * k +: 8];
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ message_byte[bit_index];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h8BB7;
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] half_remainder(input logic [1023:0] half);
    return crc16_serial(half) ^ half[47:32];
  endfunction

  // GF(2^8) with 0x11D, shift and add
  function automatic logic [7:0] gf_mul(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ({shifted[6:0], 1'b0} ^ 8'h1D) : {shifted[6:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(input logic [7:0] base, input int exponent);
    logic [7:0] value;
    value = 8'd1;
    for (int step = 0; step < exponent; step++) begin
      value = gf_mul(value, base);
    end
    return value;
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] value);
    return gf_pow(value, 254);
  endfunction

  // log by search, -1 for zero
  function automatic int gf_log(input logic [7:0] value);
    logic [7:0] power;
    power = 8'd1;
    for (int exponent = 0; exponent < 255; exponent++) begin
      if (power == value) begin
        return exponent;
      end
      power = gf_mul(power, 8'h02);
    end
    return -1;
  endfunction

  function automatic int code_length(input int code);
    return (code == 0) ? 86 : 85;
  endfunction

  // syndromes straight from the definition
  function automatic logic [47:0] syndromes(input logic [2047:0] flit);
    logic [2:0][7:0] s0;
    logic [2:0][7:0] s1;
    s0 = '0;
    s1 = '0;
    for (int i = 0; i < 256; i++) begin
      s0[i % 3] = s0[i % 3] ^ flit[8 * i +: 8];
      s1[i % 3] = s1[i % 3] ^ gf_mul(gf_pow(8'h02, i / 3), flit[8 * i +: 8]);
    end
    return {s1, s0};
  endfunction

  // CRCs with the FEC field at zero, then the six check bytes
  function automatic logic [2047:0] encode_flit(input logic [2047:0] raw);
    logic [2047:0] flit;
    logic [47:0]   syndrome_pair;
    logic [7:0]    d0;
    logic [7:0]    d1;
    logic [7:0]    first;
    logic [7:0]    second;
    int            first_byte;
    int            second_byte;
    flit = raw;
    for (int h = 0; h < 2; h++) begin
      flit[1024 * h + 48 +: 48] = '0;
      flit[1024 * h + 32 +: 16] = crc16_serial(flit[1024 * h +: 1024]);
    end
    syndrome_pair = syndromes(flit);
    for (int code = 0; code < 3; code++) begin
      first_byte = (code == 2) ? 134 : (code == 0) ? 135 : 136;
      second_byte = first_byte + 3;
      d0 = syndrome_pair[8 * code +: 8];
      d1 = syndrome_pair[24 + 8 * code +: 8];
      first = gf_mul(d1 ^ gf_mul(gf_pow(8'h02, second_byte / 3), d0),
                     gf_inv(gf_pow(8'h02, first_byte / 3) ^ gf_pow(8'h02, second_byte / 3)));
      second = d0 ^ first;
      flit[8 * first_byte +: 8] = first;
      flit[8 * second_byte +: 8] = second;
    end
    return flit;
  endfunction

  // decode of one code: {uncorrectable, correct, flit byte}
  function automatic logic [9:0] decode_code(input logic [7:0] s0, input logic [7:0] s1, input int code);
    int p;
    if (s0 == 8'd0 && s1 == 8'd0) begin
      return 10'd0;
    end
    if (s0 == 8'd0 || s1 == 8'd0) begin
      return {2'b10, 8'd0};
    end
    p = gf_log(gf_mul(s1, gf_inv(s0)));
    if (p >= code_length(code)) begin
      return {2'b10, 8'd0};
    end
    return {2'b01, 8'(3 * p + code)};
  endfunction

  function automatic logic [2047:0] random_flit(input logic [9:0] sequence_number);
    logic [2047:0] flit;
    for (int word = 0; word < 64; word++) begin
      flit[32 * word +: 32] = $urandom;
    end
    for (int h = 0; h < 2; h++) begin
      flit[1024 * h +: 16] = {6'd0, sequence_number};
    end
    return encode_flit(flit);
  endfunction

endpackage
