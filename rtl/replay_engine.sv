// Replay path. Every beat is read back from the shadow queue in the cycle
// after its write and parked in an even or an odd hold register, so each half
// is presented again in L+5 with the locator's corrections XORed in. Half 0
// reaches L+5 in the cycle of its flit's fec_valid (F+3) and half 1 two
// cycles later, and that fixed spacing is how a replayed half finds its
// locator result. A corrected half's CRC is checked from its saved live
// remainder and the error bytes alone, in F+3, and the result is registered
// for the flit decision in F+4.
module replay_engine
  import flitrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // input register of rx_ingress
  input  logic                 beat_valid,
  input  logic [1:0]           beat_index,
  input  logic [3:0]           beat_slot,

  // shadow queue read port
  output logic                 shadow_read_enable,
  output logic [5:0]           shadow_read_row,
  input  logic [BEAT_BITS-1:0] shadow_read_data,

  // live half (L+1) and its remainder (L+2)
  input  logic                 live_half_valid,
  input  logic                 live_half_index,
  input  logic [3:0]           live_flit_slot,
  input  logic [15:0]          live_remainder,

  // locator, registered (F+3 onwards)
  input  logic                 fec_valid,
  input  logic [2:0][3:0]      fec_code_beat_hot,
  input  logic [2:0][127:0]    fec_code_half_byte_hot,
  input  logic [2:0][7:0]      fec_code_magnitude,

  // the locator's copies for the data masks
  input  logic                 fec_replay_valid,
  input  logic [2:0][3:0]      fec_write_beat_hot,
  input  logic [2:0][127:0]    fec_write_half_byte_hot,
  input  logic [2:0][7:0]      fec_write_magnitude,

  // replay half, cycle L+5
  output logic                 replay_half_valid,
  output logic                 replay_half_index,
  output logic [3:0]           replay_flit_slot,
  output logic [BEAT_BITS-1:0] replay_beat_even,
  output logic [BEAT_BITS-1:0] replay_beat_odd,
  output logic [SEQ_BITS-1:0]  replay_seq,
  output logic [DESC_BITS-1:0] replay_desc,

  // descriptor of the half replayed in the next cycle, corrected for half 1 only
  output logic [DESC_BITS-1:0] replay_desc_next,
  // a correction of this flit touches half 0's run descriptor (F+3)
  output logic                 fec_desc_touched,

  // corrected-half checks, registered at the end of F+3
  output logic [1:0]           fec_recheck_ok
);

  localparam logic [15:0] POLY = 16'h8BB7;

  function automatic logic [15:0] crc_double(input logic [15:0] value);
    return value[15] ? ((value << 1) ^ POLY) : (value << 1);
  endfunction

  // W(k): what an error of 1 in half byte k adds to the remainder
  function automatic logic [127:0][15:0] weight_table();
    logic [127:0][15:0] weights;
    logic [15:0] power;
    power = 16'h0001;
    for (int step = 0; step < 16; step++) begin
      power = crc_double(power);
    end
    for (int half_byte = 127; half_byte >= 0; half_byte--) begin
      if (half_byte == 4) begin
        weights[half_byte] = 16'h0001;
      end else if (half_byte == 5) begin
        weights[half_byte] = 16'h0100;
      end else if (half_byte >= 6 && half_byte <= 11) begin
        weights[half_byte] = 16'h0000;
      end else begin
        weights[half_byte] = power;
      end
      for (int step = 0; step < 8; step++) begin
        power = crc_double(power);
      end
    end
    return weights;
  endfunction

  localparam logic [127:0][15:0] WEIGHT = weight_table();

  // W(k) taken from the one-hot half byte by OR alone
  function automatic logic [15:0] byte_weight(input logic [127:0] half_byte_hot);
    logic [15:0] weight;
    weight = '0;
    for (int half_byte = 0; half_byte < 128; half_byte++) begin
      weight |= {16{half_byte_hot[half_byte]}} & WEIGHT[half_byte];
    end
    return weight;
  endfunction

  // x^k mod G for the product terms
  function automatic logic [22:0][15:0] power_table();
    logic [22:0][15:0] powers;
    powers[0] = 16'h0001;
    for (int exponent = 1; exponent < 23; exponent++) begin
      powers[exponent] = crc_double(powers[exponent - 1]);
    end
    return powers;
  endfunction

  localparam logic [22:0][15:0] POWER = power_table();

  // e(x) * W mod G as one flat XOR of product terms
  function automatic logic [15:0] error_crc(input logic [15:0] weight, input logic [7:0] magnitude);
    logic [15:0] product;
    product = 16'd0;
    for (int magnitude_bit = 0; magnitude_bit < 8; magnitude_bit++) begin
      for (int weight_bit = 0; weight_bit < 16; weight_bit++) begin
        product ^= {16{magnitude[magnitude_bit] & weight[weight_bit]}} & POWER[magnitude_bit + weight_bit];
      end
    end
    return product;
  endfunction

  logic                 read_enable_q;
  logic [5:0]           read_row_q;
  logic                 fetch_valid;
  logic                 fetch_odd;
  logic                 read_valid;
  logic                 read_odd;
  logic [BEAT_BITS-1:0] read_beat;
  logic [BEAT_BITS-1:0] even_beat;
  logic [BEAT_BITS-1:0] odd_beat;
  logic                 read_clk;
  logic                 even_clk;
  logic                 odd_clk;
  logic [4:1]           half_valid_delay;
  logic [4:1]           half_index_delay;
  logic [4:1][3:0]      flit_slot_delay;
  logic [1:0][15:0]     saved_remainder;
  logic [1:0]           saved_failed;
  logic [1:0][15:0]     corrected_remainder;
  logic [2:0][15:0]     code_error_crc;
  logic                 recheck_clk;
  logic                 flit_failed;
  logic                 correct_now;
  logic                 correct_d1;
  logic                 correct_d2;
  logic                 apply;
  logic [2:0][7:0]      even_magnitude;
  logic [2:0][7:0]      odd_magnitude;
  logic [BEAT_BITS-1:0] even_mask;
  logic [BEAT_BITS-1:0] odd_mask;

  // shadow read, one cycle behind the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_enable_q <= beat_valid;
      fetch_valid <= read_enable_q;
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= {beat_slot, beat_index};
    fetch_odd <= read_row_q[0];
    read_odd <= fetch_odd;
  end

  assign shadow_read_enable = read_enable_q;
  assign shadow_read_row = read_row_q;

  // read data register and the two hold registers
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (fetch_valid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_beat <= shadow_read_data;
  end

  clock_gate u_even_gate (
    .clk        (clk),
    .enable     (read_valid & ~read_odd),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_beat <= read_beat;
  end

  clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (read_valid & read_odd),
    .test_enable(scan_en),
    .gated_clk  (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_beat <= read_beat;
  end

  // half tags, L+2 to L+5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid_delay <= '0;
    end else begin
      half_valid_delay <= {half_valid_delay[3:1], live_half_valid};
    end
  end

  always_ff @(posedge clk) begin
    half_index_delay <= {half_index_delay[3:1], live_half_index};
    flit_slot_delay <= {flit_slot_delay[3:1], live_flit_slot};
  end

  assign replay_half_valid = half_valid_delay[4];
  assign replay_half_index = half_index_delay[4];
  assign replay_flit_slot = flit_slot_delay[4];

  // corrections
  // The FEC serves only a flit with a failed half. Both remainders of the flit are saved by F+3,
  // and the next flit's half 0 overwrites its own only at the end of F+4.
  assign flit_failed = |saved_failed;
  assign correct_now = fec_replay_valid & flit_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_d1 <= 1'b0;
      correct_d2 <= 1'b0;
    end else begin
      correct_d1 <= correct_now;
      correct_d2 <= correct_d1;
    end
  end

  assign apply = replay_half_index ? correct_d2 : correct_now;

  always_comb begin
    for (int code = 0; code < 3; code++) begin
      even_magnitude[code] = {8{apply & fec_write_beat_hot[code][{replay_half_index, 1'b0}]}}
                           & fec_write_magnitude[code];
      odd_magnitude[code] = {8{apply & fec_write_beat_hot[code][{replay_half_index, 1'b1}]}}
                          & fec_write_magnitude[code];
    end
  end

  // Lane j of beat b belongs to code (b + j) mod 3, so each lane has one
  // candidate code per half.
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      even_mask[8 * lane +: 8] =
          ({8{fec_write_half_byte_hot[lane % 3][lane]}} & even_magnitude[lane % 3])
        | ({8{fec_write_half_byte_hot[(lane + 2) % 3][lane]}} & even_magnitude[(lane + 2) % 3]);
      odd_mask[8 * lane +: 8] =
          ({8{fec_write_half_byte_hot[(lane + 1) % 3][64 + lane]}} & odd_magnitude[(lane + 1) % 3])
        | ({8{fec_write_half_byte_hot[lane % 3][64 + lane]}} & odd_magnitude[lane % 3]);
    end
  end

  // Half 1's corrections are known a cycle before its load, so its descriptor is corrected
  // and decoded ahead. Half 0 loads in the locator's own cycle and takes its descriptor as
  // received, which is why a correction there makes the flit ask for a retry.
  logic            apply_next;
  logic [2:0][7:0] next_magnitude;
  logic [15:0]     next_desc_mask;

  assign apply_next = half_index_delay[3] & correct_d1;

  always_comb begin
    for (int code = 0; code < 3; code++) begin
      next_magnitude[code] = {8{apply_next & fec_code_beat_hot[code][2]}} & fec_code_magnitude[code];
    end
  end

  assign next_desc_mask[7:0] = ({8{fec_code_half_byte_hot[2][2]}} & next_magnitude[2])
                             | ({8{fec_code_half_byte_hot[1][2]}} & next_magnitude[1]);
  assign next_desc_mask[15:8] = ({8{fec_code_half_byte_hot[0][3]}} & next_magnitude[0])
                              | ({8{fec_code_half_byte_hot[2][3]}} & next_magnitude[2]);
  assign replay_desc_next = even_beat[31:16] ^ next_desc_mask;

  assign fec_desc_touched = (fec_code_beat_hot[2][0] & fec_code_half_byte_hot[2][2] & (|fec_code_magnitude[2]))
                          | (fec_code_beat_hot[1][0] & fec_code_half_byte_hot[1][2] & (|fec_code_magnitude[1]))
                          | (fec_code_beat_hot[0][0] & fec_code_half_byte_hot[0][3] & (|fec_code_magnitude[0]))
                          | (fec_code_beat_hot[2][0] & fec_code_half_byte_hot[2][3] & (|fec_code_magnitude[2]));

  assign replay_beat_even = even_beat ^ even_mask;
  assign replay_beat_odd = odd_beat ^ odd_mask;
  assign replay_seq = replay_beat_even[SEQ_BITS-1:0];
  assign replay_desc = replay_beat_even[31:16];

  // remainders of the live halves, kept per half
  always_ff @(posedge clk) begin
    if (half_valid_delay[1]) begin
      saved_remainder[half_index_delay[1]] <= live_remainder;
      saved_failed[half_index_delay[1]] <= live_remainder != 16'd0;
    end
  end

  // corrected-half check: error CRCs folded into the remainders in F+3, result registered
  always_comb begin
    for (int code = 0; code < 3; code++) begin
      code_error_crc[code] = error_crc(byte_weight(fec_code_half_byte_hot[code]), fec_code_magnitude[code]);
    end
  end

  always_comb begin
    corrected_remainder = saved_remainder;
    for (int code = 0; code < 3; code++) begin
      if (fec_code_beat_hot[code][1:0] != 2'b00) begin
        corrected_remainder[0] = corrected_remainder[0] ^ code_error_crc[code];
      end
      if (fec_code_beat_hot[code][3:2] != 2'b00) begin
        corrected_remainder[1] = corrected_remainder[1] ^ code_error_crc[code];
      end
    end
  end

  clock_gate u_recheck_gate (
    .clk        (clk),
    .enable     (fec_valid),
    .test_enable(scan_en),
    .gated_clk  (recheck_clk)
  );

  always_ff @(posedge recheck_clk) begin
    fec_recheck_ok[0] <= corrected_remainder[0] == 16'd0;
    fec_recheck_ok[1] <= corrected_remainder[1] == 16'd0;
  end

endmodule
