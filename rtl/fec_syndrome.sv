// S0 and S1 of the three interleaved codes, accumulated over the four beats.
// Each beat is reduced per lane class (lane mod 3) with local powers
// alpha^(lane div 3). A code's class moves by one every beat, so the
// accumulators rotate one place per beat and end in code order after beat 3.
// S1 is kept normalized to the current beat, which makes the output
// alpha^-64 * S1. The logs of both syndromes are looked up here as one-hot
// residues mod 17, 5 and 3 (255 = 17*5*3), so the locator starts from registers.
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

  // per code {mod 17, mod 5, mod 3} of log(S0) and log(S1), all zero for a
  // zero syndrome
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

  // one-hot residues {mod 17, mod 5, mod 3} of log(x) + offset
  function automatic logic [255:0][24:0] residue_table(input int offset);
    logic [255:0][24:0] table_value;
    logic [7:0] power;
    int         exponent;
    table_value = '0;
    power = 8'd1;
    for (int log_value = 0; log_value < 255; log_value++) begin
      exponent = (log_value + offset) % 255;
      table_value[power][8 + exponent % 17] = 1'b1;
      table_value[power][3 + exponent % 5] = 1'b1;
      table_value[power][exponent % 3] = 1'b1;
      power = gf_multiply(power, 8'h02);
    end
    return table_value;
  endfunction

  localparam logic [255:0][24:0] S0_RESIDUE = residue_table(0);
  localparam logic [255:0][24:0] S1_RESIDUE = residue_table(64);

  localparam logic [2:0][7:0][BEAT_BITS-1:0] S0_ROWS = {s0_rows(2), s0_rows(1), s0_rows(0)};
  localparam logic [2:0][7:0][BEAT_BITS-1:0] S1_ROWS = {s1_rows(2), s1_rows(1), s1_rows(0)};

  // From one beat to the next a code's first index moves on by 22 when it
  // sat in class 2 and by 21 otherwise
  localparam logic [7:0] ALPHA_MINUS_21 = alpha_power(255 - 21);
  localparam logic [7:0] ALPHA_MINUS_22 = alpha_power(255 - 22);

  logic [2:0][7:0] class_s0;
  logic [2:0][7:0] class_s1;
  logic [2:0][7:0] rotated_s0;
  logic [2:0][7:0] rotated_s1;
  logic [2:0][7:0] next_s0;
  logic [2:0][7:0] next_s1;
  logic            syndrome_clk;

  // per-class reduction
  always_comb begin
    for (int lane_class = 0; lane_class < 3; lane_class++) begin
      for (int row = 0; row < 8; row++) begin
        class_s0[lane_class][row] = ^(beat_data & S0_ROWS[lane_class][row]);
        class_s1[lane_class][row] = ^(beat_data & S1_ROWS[lane_class][row]);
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

  clock_gate u_syndrome_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (syndrome_clk)
  );

  always_comb begin
    for (int code = 0; code < 3; code++) begin
      next_s0[code] = (beat_index == 2'd0) ? class_s0[code] : rotated_s0[code] ^ class_s0[code];
      next_s1[code] = (beat_index == 2'd0) ? class_s1[code] : rotated_s1[code] ^ class_s1[code];
    end
  end

  always_ff @(posedge syndrome_clk) begin
    syndrome_s0 <= next_s0;
    syndrome_s1_scaled <= next_s1;
    syndrome_slot <= beat_slot;
    for (int code = 0; code < 3; code++) begin
      syndrome_s0_zero[code] <= next_s0[code] == 8'd0;
      syndrome_s1_zero[code] <= next_s1[code] == 8'd0;
      syndrome_s0_residue[code] <= S0_RESIDUE[next_s0[code]];
      syndrome_s1_residue[code] <= S1_RESIDUE[next_s1[code]];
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
