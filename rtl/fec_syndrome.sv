// S0 and S1 of the three interleaved codes, accumulated over the four beats.
// Each beat is reduced per lane class (lane mod 3) with local powers
// alpha^(lane div 3), and the accumulators rotate one place per beat, so they
// end in code order after beat 3 (S1 is kept as alpha^-64 * S1). The beat
// trees give every syndrome as S = a*y + b over GF(16) (basis beta^i*y and
// beta^i, beta = alpha^17, y^16 = y+1), which yields the one-hot residues of
// log(S) mod 17, 5 and 3 without a 256-entry table: mod 17 from which line
// b = r*a (or a = 0) holds S, mod 5 and 3 from the norm S^17 through a
// 4-bit table.
module fec_syndrome
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [1:0]           beat_index,
  input  logic [3:0]           beat_slot,
  input  logic [BEAT_BITS-1:0] beat_data,

  // registered at the end of F+1
  output logic                 syndrome_valid,
  output logic [3:0]           syndrome_slot,
  output logic [2:0][7:0]      syndrome_s0,
  output logic [2:0][7:0]      syndrome_s1_scaled,

  // decoded from F+1 registers: per code {mod 17, mod 5, mod 3} of log(S0)
  // and log(S1), all zero for a zero syndrome
  output logic [2:0]           syndrome_s0_zero,
  output logic [2:0]           syndrome_s1_zero,
  output logic [2:0][24:0]     syndrome_s0_residue,
  output logic [2:0][24:0]     syndrome_s1_residue
);

  // GF(2^8), x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'd1;
    for (int step = 0; step < exponent % 255; step++) begin
      value = gf_multiply(value, 8'h02);
    end
    return value;
  endfunction

  // rows [bit] of one lane class over the beat
  function automatic logic [7:0][BEAT_BITS-1:0] s0_rows(input int lane_class);
    logic [7:0][BEAT_BITS-1:0] rows;
    rows = '0;
    for (int lane = lane_class; lane < 64; lane += 3) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index][8 * lane + bit_index] = 1'b1;
      end
    end
    return rows;
  endfunction

  function automatic logic [7:0][BEAT_BITS-1:0] s1_rows(input int lane_class);
    logic [7:0][BEAT_BITS-1:0] rows;
    logic [7:0] column;
    rows = '0;
    for (int lane = lane_class; lane < 64; lane += 3) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        column = gf_multiply(8'd1 << bit_index, alpha_power(lane / 3));
        for (int row = 0; row < 8; row++) begin
          rows[row][8 * lane + bit_index] = column[row];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [7:0] BETA = alpha_power(17);

  // y with y^16 = y + 1, so that y^2 + y = lambda lies in GF(16)
  function automatic logic [7:0] find_y();
    logic [7:0] power;
    for (int candidate = 2; candidate < 256; candidate++) begin
      power = 8'(candidate);
      for (int step = 0; step < 4; step++) begin
        power = gf_multiply(power, power);
      end
      if (power == (8'(candidate) ^ 8'd1)) begin
        return 8'(candidate);
      end
    end
    return 8'd0;
  endfunction

  localparam logic [7:0] Y = find_y();
  localparam logic [7:0] LAMBDA = gf_multiply(Y, Y) ^ Y;

  // coordinates 0-3 are a (basis beta^i * y), 4-7 are b (basis beta^i)
  function automatic logic [7:0][7:0] basis_table();
    logic [7:0][7:0] basis;
    logic [7:0] power;
    power = 8'd1;
    for (int index = 0; index < 4; index++) begin
      basis[index] = gf_multiply(power, Y);
      basis[4 + index] = power;
      power = gf_multiply(power, BETA);
    end
    return basis;
  endfunction

  localparam logic [7:0][7:0] BASIS = basis_table();

  function automatic logic [7:0] from_coordinates(input logic [7:0] coordinates);
    logic [7:0] value;
    value = '0;
    for (int index = 0; index < 8; index++) begin
      if (coordinates[index]) begin
        value = value ^ BASIS[index];
      end
    end
    return value;
  endfunction

  // row k: the bits of S whose XOR is coordinate k
  function automatic logic [7:0][7:0] coordinate_rows();
    logic [7:0][7:0] rows;
    logic [7:0] value;
    rows = '0;
    for (int coordinates = 0; coordinates < 256; coordinates++) begin
      value = from_coordinates(8'(coordinates));
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (value == (8'd1 << bit_index)) begin
          for (int index = 0; index < 8; index++) begin
            rows[index][bit_index] = coordinates[index];
          end
        end
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][7:0] COORDINATE_ROWS = coordinate_rows();

  // GF(16) element in b coordinates (only valid for x in GF(16))
  function automatic logic [3:0] subfield_coordinates(input logic [7:0] value);
    logic [3:0] result;
    for (int index = 0; index < 4; index++) begin
      result[index] = ^(value & COORDINATE_ROWS[4 + index]);
    end
    return result;
  endfunction

  // the beat trees read off coordinates directly
  function automatic logic [7:0][BEAT_BITS-1:0] coordinate_beat_rows(input logic [7:0][BEAT_BITS-1:0] rows);
    logic [7:0][BEAT_BITS-1:0] result;
    result = '0;
    for (int index = 0; index < 8; index++) begin
      for (int row = 0; row < 8; row++) begin
        if (COORDINATE_ROWS[index][row]) begin
          result[index] = result[index] ^ rows[row];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] subfield_value(input logic [3:0] coordinates);
    logic [7:0] value;
    logic [7:0] power;
    value = 8'd0;
    power = 8'd1;
    for (int index = 0; index < 4; index++) begin
      if (coordinates[index]) begin
        value = value ^ power;
      end
      power = gf_multiply(power, BETA);
    end
    return value;
  endfunction

  // coordinates of four points that span line r
  function automatic logic [15:0][3:0][7:0] line_generators();
    logic [15:0][3:0][7:0] generators;
    for (int line = 0; line < 16; line++) begin
      for (int index = 0; index < 4; index++) begin
        generators[line][index] = {subfield_coordinates(gf_multiply(subfield_value(4'(line)),
                                                                    subfield_value(4'(1 << index)))),
                                   4'(1 << index)};
      end
    end
    return generators;
  endfunction

  localparam logic [15:0][3:0][7:0] LINE_GENERATORS = line_generators();

  // Line r holds b = r*a and is tested by four independent functionals that
  // vanish on it, the lightest ones found.
  function automatic logic [15:0][3:0][7:0] line_rows();
    logic [15:0][3:0][7:0] rows;
    logic [255:0]          span;
    logic [255:0]          shifted;
    logic                  vanishes;
    int                    found;
    rows = '0;
    for (int line = 0; line < 16; line++) begin
      span = 256'd1;
      found = 0;
      for (int weight = 1; weight <= 8; weight++) begin
        for (int mask = 1; mask < 256; mask++) begin
          vanishes = $countones(8'(mask)) == weight;
          for (int index = 0; index < 4; index++) begin
            vanishes = vanishes && !(^(8'(mask) & LINE_GENERATORS[line][index]));
          end
          if (vanishes && found < 4 && !span[mask]) begin
            rows[line][found] = 8'(mask);
            shifted = '0;
            for (int member = 0; member < 256; member++) begin
              if (span[member]) begin
                shifted[member ^ mask] = 1'b1;
              end
            end
            span = span | shifted;
            found++;
          end
        end
      end
    end
    return rows;
  endfunction

  // log(y + r) mod 17 for the line of ratio r
  function automatic logic [15:0][4:0] line_residues();
    logic [15:0][4:0] residues;
    logic [7:0] ratio;
    logic [7:0] power;
    logic [7:0] target;
    for (int r = 0; r < 16; r++) begin
      ratio = 8'd0;
      power = 8'd1;
      for (int index = 0; index < 4; index++) begin
        if (r[index]) begin
          ratio = ratio ^ power;
        end
        power = gf_multiply(power, BETA);
      end
      target = Y ^ ratio;
      power = 8'd1;
      residues[r] = '0;
      for (int exponent = 0; exponent < 255; exponent++) begin
        if (power == target) begin
          residues[r] = 5'(exponent % 17);
        end
        power = gf_multiply(power, 8'h02);
      end
    end
    return residues;
  endfunction

  localparam logic [15:0][3:0][7:0] LINE_ROWS = line_rows();
  localparam logic [15:0][4:0] LINE_RESIDUE = line_residues();

  // norm b^2 + ab + lambda*a^2, products of the GF(16) basis
  function automatic logic [3:0][3:0][3:0] product_table();
    logic [3:0][3:0][3:0] products;
    logic [7:0] left;
    logic [7:0] right;
    left = 8'd1;
    for (int i = 0; i < 4; i++) begin
      right = 8'd1;
      for (int j = 0; j < 4; j++) begin
        products[i][j] = subfield_coordinates(gf_multiply(left, right));
        right = gf_multiply(right, BETA);
      end
      left = gf_multiply(left, BETA);
    end
    return products;
  endfunction

  function automatic logic [3:0][3:0] square_table(input logic [7:0] factor);
    logic [3:0][3:0] squares;
    logic [7:0] power;
    power = 8'd1;
    for (int i = 0; i < 4; i++) begin
      squares[i] = subfield_coordinates(gf_multiply(factor, gf_multiply(power, power)));
      power = gf_multiply(power, BETA);
    end
    return squares;
  endfunction

  localparam logic [3:0][3:0][3:0] PRODUCT = product_table();
  localparam logic [3:0][3:0] B_SQUARE = square_table(8'd1);
  localparam logic [3:0][3:0] A_SQUARE = square_table(LAMBDA);

  function automatic logic [3:0] norm(input logic [7:0] coordinates);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        result = result ^ ({4{coordinates[i] & coordinates[4 + j]}} & PRODUCT[i][j]);
      end
      result = result ^ ({4{coordinates[4 + i]}} & B_SQUARE[i]);
      result = result ^ ({4{coordinates[i]}} & A_SQUARE[i]);
    end
    return result;
  endfunction

  // log over beta of a norm, which equals log(S) mod 15
  function automatic logic [15:0][3:0] norm_log_table();
    logic [15:0][3:0] logs;
    logic [7:0] power;
    logs = '0;
    power = 8'd1;
    for (int exponent = 0; exponent < 15; exponent++) begin
      logs[subfield_coordinates(power)] = 4'(exponent);
      power = gf_multiply(power, BETA);
    end
    return logs;
  endfunction

  localparam logic [15:0][3:0] NORM_LOG = norm_log_table();

  function automatic logic [3:0] compress(input logic [7:0] value, input logic [7:0] mask);
    logic [3:0] result;
    int         position;
    result = '0;
    position = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (mask[bit_index]) begin
        if (position < 4) begin
          result[position] = value[bit_index];
        end
        position++;
      end
    end
    return result;
  endfunction

  // S != 0 on line r is tested on four coordinates that the line maps one to
  // one. Each line takes another set, which spreads the load of the test.
  function automatic logic [15:0][7:0] qualifier_rows();
    logic [15:0][7:0] rows;
    logic [15:0]      span;
    logic [15:0]      shifted;
    logic [3:0]       projected;
    int               count;
    for (int line = 0; line < 16; line++) begin
      rows[line] = 8'h0F;
      count = 0;
      for (int mask = 0; mask < 256; mask++) begin
        if ($countones(8'(mask)) == 4) begin
          span = 16'd1;
          for (int index = 0; index < 4; index++) begin
            projected = compress(LINE_GENERATORS[line][index], 8'(mask));
            shifted = '0;
            for (int member = 0; member < 16; member++) begin
              if (span[member]) begin
                shifted[member ^ int'(projected)] = 1'b1;
              end
            end
            span = span | shifted;
          end
          if (&span) begin
            if (count == 3 * line) begin
              rows[line] = 8'(mask);
            end
            count++;
          end
        end
      end
    end
    return rows;
  endfunction

  localparam logic [15:0][7:0] QUALIFIER_ROWS = qualifier_rows();

  // one-hot log(S) + offset mod 17, all zero for S = 0
  function automatic logic [16:0] line_residues_hot(input logic [7:0] coordinates, input int offset);
    logic [16:0] result;
    logic        on_line;
    result = '0;
    for (int r = 0; r < 16; r++) begin
      on_line = |(coordinates & QUALIFIER_ROWS[r]);
      for (int index = 0; index < 4; index++) begin
        on_line = on_line && !(^(LINE_ROWS[r][index] & coordinates));
      end
      result[(int'(LINE_RESIDUE[r]) + offset) % 17] = on_line;
    end
    result[offset % 17] = coordinates[3:0] == 4'd0 && coordinates[7:4] != 4'd0;
    return result;
  endfunction

  // one-hot {mod 5, mod 3} of log(S) + offset from the norm, all zero for S = 0
  function automatic logic [7:0] norm_residues_hot(input logic [3:0] norm_value, input int offset);
    logic [7:0] result;
    result = '0;
    for (int value = 1; value < 16; value++) begin
      result[3 + (int'(NORM_LOG[value]) + offset) % 5] |= norm_value == 4'(value);
      result[(int'(NORM_LOG[value]) + offset) % 3] |= norm_value == 4'(value);
    end
    return result;
  endfunction

  localparam logic [2:0][7:0][BEAT_BITS-1:0] S0_COORDINATE_ROWS = {
    coordinate_beat_rows(s0_rows(2)), coordinate_beat_rows(s0_rows(1)), coordinate_beat_rows(s0_rows(0))};
  localparam logic [2:0][7:0][BEAT_BITS-1:0] S1_COORDINATE_ROWS = {
    coordinate_beat_rows(s1_rows(2)), coordinate_beat_rows(s1_rows(1)), coordinate_beat_rows(s1_rows(0))};

  // From one beat to the next a code's first index moves on by 22 when it
  // sat in class 2 and by 21 otherwise
  localparam logic [7:0] ALPHA_MINUS_21 = alpha_power(255 - 21);
  localparam logic [7:0] ALPHA_MINUS_22 = alpha_power(255 - 22);

  logic [2:0][7:0] class_s0;
  logic [2:0][7:0] class_s1;
  logic [2:0][7:0] rotated_s0;
  logic [2:0][7:0] rotated_s1;
  logic [2:0][7:0] sum_s0;
  logic [2:0][16:0] residue_17_s0;
  logic [2:0][16:0] residue_17_s1;
  logic [2:0][3:0] norm_s0;
  logic [2:0][3:0] norm_s1;
  logic [2:0][7:0] sum_s1;
  logic [2:0][7:0] next_s0;
  logic [2:0][7:0] next_s1;
  logic            first_beat;
  logic            syndrome_clk;

  // per-class reduction, in coordinates
  always_comb begin
    for (int lane_class = 0; lane_class < 3; lane_class++) begin
      for (int index = 0; index < 8; index++) begin
        class_s0[lane_class][index] = ^(beat_data & S0_COORDINATE_ROWS[lane_class][index]);
        class_s1[lane_class][index] = ^(beat_data & S1_COORDINATE_ROWS[lane_class][index]);
      end
    end
  end

  // accumulators, one place on per beat
  always_comb begin
    rotated_s0[0] = syndrome_s0[1];
    rotated_s0[1] = syndrome_s0[2];
    rotated_s0[2] = syndrome_s0[0];
    rotated_s1[0] = gf_multiply(syndrome_s1_scaled[1], ALPHA_MINUS_21);
    rotated_s1[1] = gf_multiply(syndrome_s1_scaled[2], ALPHA_MINUS_21);
    rotated_s1[2] = gf_multiply(syndrome_s1_scaled[0], ALPHA_MINUS_22);
  end

  // The residues and zero flags take the sum without looking at beat_index.
  // They are only read after beat 3, which always follows beats 0 to 2 of the
  // same flit, and this keeps beat_index out of the deepest cone.
  always_comb begin
    for (int code = 0; code < 3; code++) begin
      for (int index = 0; index < 8; index++) begin
        sum_s0[code][index] = class_s0[code][index] ^ (^(rotated_s0[code] & COORDINATE_ROWS[index]));
        sum_s1[code][index] = class_s1[code][index] ^ (^(rotated_s1[code] & COORDINATE_ROWS[index]));
      end
    end
  end

  assign first_beat = beat_index == 2'd0;

  always_comb begin
    for (int code = 0; code < 3; code++) begin
      next_s0[code] = from_coordinates(class_s0[code]) ^ (rotated_s0[code] & {8{~first_beat}});
      next_s1[code] = from_coordinates(class_s1[code]) ^ (rotated_s1[code] & {8{~first_beat}});
    end
  end

  clock_gate u_syndrome_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_s0 <= next_s0;
    syndrome_s1_scaled <= next_s1;
    syndrome_slot <= beat_slot;
    for (int code = 0; code < 3; code++) begin
      syndrome_s0_zero[code] <= sum_s0[code] == 8'd0;
      syndrome_s1_zero[code] <= sum_s1[code] == 8'd0;
      residue_17_s0[code] <= line_residues_hot(sum_s0[code], 0);
      residue_17_s1[code] <= line_residues_hot(sum_s1[code], 64);
      norm_s0[code] <= norm(sum_s0[code]);
      norm_s1[code] <= norm(sum_s1[code]);
    end
  end

  // The 4-bit table of the norm is read after the register, because the cone
  // from the beat is the longest path of F+1 while the locator has room.
  always_comb begin
    for (int code = 0; code < 3; code++) begin
      syndrome_s0_residue[code] = {residue_17_s0[code], norm_residues_hot(norm_s0[code], 0)};
      syndrome_s1_residue[code] = {residue_17_s1[code], norm_residues_hot(norm_s1[code], 64)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= beat_valid & (beat_index == 2'd3);
    end
  end

endmodule
