// Reference model of the Agrimony-FlitRx receive flit layer and of its link partners
package flitrx_model_pkg;

  typedef logic [2047:0] flit_bits_t;
  typedef logic [1023:0] half_bits_t;
  typedef logic [127:0] slot_bits_t;

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h8BB7;
  localparam int SEQ_MODULUS = 1024;

  // channel indices follow the descriptor codes
  localparam int CHANNEL_IO = 1;
  localparam int CHANNEL_CACHE = 2;
  localparam int CHANNEL_MEM = 3;

  // counters in register order
  localparam int COUNTER_CRC_FAIL = 0;
  localparam int COUNTER_CORRECTED = 1;
  localparam int COUNTER_UNCORRECTABLE = 2;
  localparam int COUNTER_RETRY = 3;
  localparam int COUNTER_CANCEL = 4;
  localparam int COUNTER_SEQ_DROP = 5;
  localparam int COUNTER_PROTOCOL = 6;
  localparam int COUNTERS = 7;

  // error patterns put on a transmission
  localparam int ERROR_NONE = 0;
  localparam int ERROR_HALF0 = 1;
  localparam int ERROR_HALF1 = 2;
  localparam int ERROR_BOTH = 3;
  localparam int ERROR_CHECK_BYTE = 4;
  localparam int ERROR_CRC_FIELD = 5;
  localparam int ERROR_CONTROL = 6;
  localparam int ERROR_CANCEL = 7;
  localparam int ERROR_CANCEL_RECHECK = 8;
  localparam int ERROR_UNC_HALF1 = 9;
  localparam int ERROR_UNC_HALF0 = 10;
  localparam int ERROR_UNC_LOCATION = 11;
  localparam int ERROR_UNC_S1 = 12;
  localparam int ERROR_MISCORRECT = 13;
  localparam int ERROR_DESCRIPTOR = 14;
  localparam int ERROR_LOSE = 15;
  localparam int ERROR_UNC_TOUCH0 = 16;
  localparam int ERROR_UNC_CHECK_PAIR = 17;
  localparam int ERROR_CUT_BEAT2 = 18;
  localparam int ERROR_CUT_BEAT3 = 19;
  localparam int ERROR_CUT_BEAT1 = 20;
  localparam int ERROR_PATTERN = 21;
  localparam int ERROR_KINDS = 22;

  function automatic string error_name(int kind);
    case (kind)
      ERROR_NONE: return "none";
      ERROR_HALF0: return "half0";
      ERROR_HALF1: return "half1";
      ERROR_BOTH: return "both";
      ERROR_CHECK_BYTE: return "check_byte";
      ERROR_CRC_FIELD: return "crc_field";
      ERROR_CONTROL: return "control";
      ERROR_CANCEL: return "cancel";
      ERROR_CANCEL_RECHECK: return "cancel_recheck";
      ERROR_UNC_HALF1: return "unc_half1";
      ERROR_UNC_HALF0: return "unc_half0";
      ERROR_UNC_LOCATION: return "unc_location";
      ERROR_UNC_S1: return "unc_s1";
      ERROR_MISCORRECT: return "miscorrect";
      ERROR_DESCRIPTOR: return "descriptor";
      ERROR_LOSE: return "lose";
      ERROR_UNC_TOUCH0: return "unc_touch0";
      ERROR_UNC_CHECK_PAIR: return "unc_check_pair";
      ERROR_CUT_BEAT2: return "cut_beat2";
      ERROR_CUT_BEAT3: return "cut_beat3";
      ERROR_CUT_BEAT1: return "cut_beat1";
      ERROR_PATTERN: return "pattern";
      default: return "?";
    endcase
  endfunction

  function automatic string channel_name(int channel);
    case (channel)
      CHANNEL_IO: return "io";
      CHANNEL_CACHE: return "cache";
      CHANNEL_MEM: return "mem";
      default: return "none";
    endcase
  endfunction

  function automatic int port_slots(int channel);
    return (channel == CHANNEL_MEM) ? 4 : 2;
  endfunction

  // error reporting
  longint model_cycle;
  int unsigned error_count;
  int unsigned error_limit = 40;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR cycle %0d: %s", model_cycle, text);
    end
    if (error_count == error_limit + 1) begin
      $display("ERROR further errors are counted, not printed");
    end
  endfunction

  // xorshift generator, so that runs repeat on every simulator
  class model_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) ^ (64'(seed) << 29);
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int bound);
      logic [63:0] value = next();
      return int'(value % 64'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [7:0] nonzero_byte();
      return 8'(range(1, 255));
    endfunction

    function slot_bits_t slot();
      return {next(), next()};
    endfunction
  endclass

  // GF(2^8), x^8+x^4+x^3+x^2+1
  logic [7:0] gf_exp[0:511];
  int gf_log[0:255];

  function automatic logic [7:0] gf_times_alpha(logic [7:0] value);
    return value[7] ? ((value << 1) ^ 8'h1D) : (value << 1);
  endfunction

  function automatic void gf_setup();
    logic [7:0] value = 8'h01;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 255] = value;
      gf_log[value] = i;
      value = gf_times_alpha(value);
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = -1;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 0) begin
      return 8'h00;
    end
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  // shift-and-add product, for checking the tables
  function automatic logic [7:0] gf_mul_slow(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 0;
    logic [7:0] shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // CRC-16 of a half, bytes 4 to 11 taken as zero
  function automatic logic [15:0] crc16_half(half_bits_t half);
    logic [15:0] crc = 16'h0000;
    for (int k = 0; k < 128; k++) begin
      logic [7:0] data = (k >= 4 && k <= 11) ? 8'h00 : half[8*k +: 8];
      crc = crc ^ {data, 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[15] ? ((crc << 1) ^ CRC_POLYNOMIAL) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_field(half_bits_t half);
    return {half[47:40], half[39:32]};
  endfunction

  function automatic logic [15:0] crc_remainder(half_bits_t half);
    return crc16_half(half) ^ crc_field(half);
  endfunction

  // e(x) * w(x) mod G, e of 8 bits
  function automatic logic [15:0] crc_multiply(logic [7:0] magnitude, logic [15:0] weight);
    logic [15:0] product = 0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      product = product[15] ? ((product << 1) ^ CRC_POLYNOMIAL) : (product << 1);
      if (magnitude[bit_index]) begin
        product = product ^ weight;
      end
    end
    return product;
  endfunction

  // remainder change W(k) of a unit error in half byte k
  function automatic logic [15:0] crc_weight(int k);
    logic [15:0] weight = 16'h0001;
    int shifts;
    if (k >= 6 && k <= 11) begin
      return 16'h0000;
    end
    if (k == 4 || k == 5) begin
      return 16'(1) << (8 * (k - 4));
    end
    shifts = 8 * (127 - k) + 16;
    for (int i = 0; i < shifts; i++) begin
      weight = weight[15] ? ((weight << 1) ^ CRC_POLYNOMIAL) : (weight << 1);
    end
    return weight;
  endfunction

  // FEC syndromes, three interleaved codes
  function automatic int code_length(int code);
    return (code == 0) ? 86 : 85;
  endfunction

  function automatic void fec_syndromes(input flit_bits_t flit, output logic [2:0][7:0] s0,
                                        output logic [2:0][7:0] s1);
    s0 = '0;
    s1 = '0;
    for (int i = 0; i < 256; i++) begin
      logic [7:0] data = flit[8*i +: 8];
      s0[i % 3] = s0[i % 3] ^ data;
      s1[i % 3] = s1[i % 3] ^ gf_mul(data, gf_exp[i / 3]);
    end
  endfunction

  function automatic void check_bytes(input int code, output int first, output int second);
    case (code)
      0: begin first = 135; second = 138; end
      1: begin first = 136; second = 139; end
      default: begin first = 134; second = 137; end
    endcase
  endfunction

  function automatic flit_bits_t fec_encode(flit_bits_t flit);
    logic [2:0][7:0] s0;
    logic [2:0][7:0] s1;
    for (int i = 134; i <= 139; i++) begin
      flit[8*i +: 8] = 8'h00;
    end
    fec_syndromes(flit, s0, s1);
    for (int code = 0; code < 3; code++) begin
      int first;
      int second;
      logic [7:0] weight_first;
      logic [7:0] weight_second;
      logic [7:0] value_first;
      logic [7:0] value_second;
      check_bytes(code, first, second);
      weight_first = gf_exp[first / 3];
      weight_second = gf_exp[second / 3];
      value_second = gf_div(s1[code] ^ gf_mul(weight_first, s0[code]), weight_first ^ weight_second);
      value_first = s0[code] ^ value_second;
      flit[8*first +: 8] = value_first;
      flit[8*second +: 8] = value_second;
    end
    return flit;
  endfunction

  class fec_outcome;
    flit_bits_t corrected;
    bit uncorrectable;
    bit [1:0] touches;
    int located;
    int located_byte[3];
    logic [7:0] located_value[3];
    logic [2:0][7:0] s0;
    logic [2:0][7:0] s1;
  endclass

  function automatic fec_outcome fec_decode(flit_bits_t flit);
    fec_outcome outcome = new;
    outcome.corrected = flit;
    outcome.uncorrectable = 0;
    outcome.touches = 0;
    outcome.located = 0;
    fec_syndromes(flit, outcome.s0, outcome.s1);
    for (int code = 0; code < 3; code++) begin
      logic [7:0] s0 = outcome.s0[code];
      logic [7:0] s1 = outcome.s1[code];
      int position;
      int index;
      if (s0 == 0 && s1 == 0) begin
        continue;
      end
      if (s0 == 0 || s1 == 0) begin
        outcome.uncorrectable = 1;
        continue;
      end
      position = (gf_log[s1] - gf_log[s0] + 255) % 255;
      if (position >= code_length(code)) begin
        outcome.uncorrectable = 1;
        continue;
      end
      index = 3 * position + code;
      outcome.corrected[8*index +: 8] = outcome.corrected[8*index +: 8] ^ s0;
      outcome.touches[index / 128] = 1;
      outcome.located_byte[outcome.located] = index;
      outcome.located_value[outcome.located] = s0;
      outcome.located++;
    end
    return outcome;
  endfunction

  // control slot fields
  function automatic logic [9:0] half_seq(half_bits_t half);
    return {half[9:8], half[7:0]};
  endfunction

  function automatic logic [15:0] half_descriptor(half_bits_t half);
    return half[31:16];
  endfunction

  function automatic logic [15:0] make_descriptor(int channel_a, int length_a, int channel_b, int length_b);
    logic [15:0] value = 0;
    value[1:0] = 2'(channel_a);
    value[4:2] = 3'(length_a);
    value[9:8] = 2'(channel_b);
    value[12:10] = 3'(length_b);
    return value;
  endfunction

  function automatic bit descriptor_valid(input logic [15:0] value, output int channel[2], output int length[2]);
    channel[0] = int'(value[1:0]);
    length[0] = int'(value[4:2]);
    channel[1] = int'(value[9:8]);
    length[1] = int'(value[12:10]);
    if (value[7:5] != 0 || value[15:13] != 0) begin
      return 0;
    end
    if (channel[0] == 0 && length[0] == 0 && channel[1] == 0 && length[1] == 0) begin
      return 1;
    end
    if (channel[0] != 0 && length[0] >= 1 && channel[1] == 0 && length[1] == 0) begin
      return 1;
    end
    if (((channel[0] == CHANNEL_CACHE && channel[1] == CHANNEL_MEM) || (channel[0] == CHANNEL_MEM && channel[1] == CHANNEL_CACHE))
        && length[0] >= 1 && length[0] <= 4 && length[1] >= 1 && length[1] <= 4 && length[0] + length[1] <= 7) begin
      return 1;
    end
    return 0;
  endfunction

  // slots and credits that a descriptor spends, per channel
  function automatic int descriptor_slots(logic [15:0] value, int target);
    int channel[2];
    int length[2];
    int total = 0;
    if (!descriptor_valid(value, channel, length)) begin
      return 0;
    end
    for (int run = 0; run < 2; run++) begin
      if (channel[run] == target) begin
        total += length[run];
      end
    end
    return total;
  endfunction

  function automatic int descriptor_transfers(logic [15:0] value, int target);
    int channel[2];
    int length[2];
    int total = 0;
    if (!descriptor_valid(value, channel, length)) begin
      return 0;
    end
    for (int run = 0; run < 2; run++) begin
      if (channel[run] == target) begin
        total += (length[run] + port_slots(target) - 1) / port_slots(target);
      end
    end
    return total;
  endfunction

  function automatic flit_bits_t build_flit(logic [9:0] seq, logic [1:0][15:0] descriptor,
                                            logic [1:0][6:0][127:0] slots);
    flit_bits_t flit = '0;
    for (int h = 0; h < 2; h++) begin
      half_bits_t half = '0;
      logic [15:0] crc;
      half[7:0] = seq[7:0];
      half[9:8] = seq[9:8];
      half[31:16] = descriptor[h];
      for (int s = 1; s < 8; s++) begin
        half[128*s +: 128] = slots[h][s-1];
      end
      crc = crc16_half(half);
      half[39:32] = crc[7:0];
      half[47:40] = crc[15:8];
      flit[1024*h +: 1024] = half;
    end
    return fec_encode(flit);
  endfunction

  // the plan of one logical flit
  class flit_plan;
    logic [1:0][15:0] descriptor;
    int idle_before;
    longint start_at;
    int error_kind[3];
    int error_channel;
    flit_bits_t error_pattern;

    function new();
      descriptor = '0;
      idle_before = 0;
      start_at = 0;
      error_kind[0] = ERROR_NONE;
      error_kind[1] = ERROR_NONE;
      error_kind[2] = ERROR_NONE;
      error_channel = CHANNEL_IO;
      error_pattern = '0;
    endfunction

    function int slots(int channel);
      return descriptor_slots(descriptor[0], channel) + descriptor_slots(descriptor[1], channel);
    endfunction

    function int transfers(int channel);
      return descriptor_transfers(descriptor[0], channel) + descriptor_transfers(descriptor[1], channel);
    endfunction
  endclass

  // error patterns, each checked against the decoder before use
  class error_injector;
    model_random source;
    int tries;

    function new(model_random generator);
      source = generator;
    endfunction

    function int pick_byte(int half, int code, int low, int high);
      int k;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        k = source.range(low, high);
        if (code < 0 || ((128 * half + k) % 3) == code) begin
          return 128 * half + k;
        end
      end
      return 128 * half + low;
    endfunction

    function bit half_passes(flit_bits_t flit, int half);
      return crc_remainder(flit[1024*half +: 1024]) == 0;
    endfunction

    function bit recheck_passes(fec_outcome outcome, int half);
      return crc_remainder(outcome.corrected[1024*half +: 1024]) == 0;
    endfunction

    // two bytes of half 0 in two codes whose remainder changes cancel
    function bit undetected_pair(input flit_bits_t clean, output flit_bits_t damaged, output int third_code);
      for (int attempt = 0; attempt < 200; attempt++) begin
        int first = pick_byte(0, -1, 16, 127);
        int second = pick_byte(0, -1, 16, 127);
        logic [15:0] weight_first;
        logic [15:0] weight_second;
        int magnitude_of[int];
        if ((first % 3) == (second % 3)) begin
          continue;
        end
        weight_first = crc_weight(first);
        weight_second = crc_weight(second);
        for (int e = 1; e < 256; e++) begin
          magnitude_of[int'(crc_multiply(8'(e), weight_second))] = e;
        end
        for (int e = 1; e < 256; e++) begin
          int key = int'(crc_multiply(8'(e), weight_first));
          if (magnitude_of.exists(key)) begin
            damaged = clean;
            damaged[8*first +: 8] = damaged[8*first +: 8] ^ 8'(e);
            damaged[8*second +: 8] = damaged[8*second +: 8] ^ 8'(magnitude_of[key]);
            third_code = 3 - (first % 3) - (second % 3);
            if (half_passes(damaged, 0)) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    // two errors in one code of half h, as a function of the wanted decoder outcome
    function bit double_error(input flit_bits_t clean, input int half, input int code, input int want,
                              output flit_bits_t damaged);
      for (int attempt = 0; attempt < 4000; attempt++) begin
        int first = pick_byte(half, code, 16, 127);
        int second = pick_byte(half, code, 16, 127);
        logic [7:0] e1 = source.nonzero_byte();
        logic [7:0] e2 = source.nonzero_byte();
        fec_outcome outcome;
        int c = first % 3;
        if (first == second) begin
          continue;
        end
        // wanted outcome 0 gives S0 zero, 1 gives S1 zero, 2 a location past the code, 3 a miscorrection
        if (want == 0) begin
          e2 = e1;
        end else if (want == 1) begin
          e2 = gf_div(gf_mul(e1, gf_exp[first / 3]), gf_exp[second / 3]);
        end
        damaged = clean;
        damaged[8*first +: 8] = damaged[8*first +: 8] ^ e1;
        damaged[8*second +: 8] = damaged[8*second +: 8] ^ e2;
        outcome = fec_decode(damaged);
        if (want <= 2) begin
          logic [7:0] s0 = outcome.s0[c];
          logic [7:0] s1 = outcome.s1[c];
          bit location_past;
          location_past = s0 != 0 && s1 != 0
                          && ((gf_log[s1] - gf_log[s0] + 255) % 255) >= code_length(c);
          if (outcome.uncorrectable && ((want == 0 && s0 == 0) || (want == 1 && s1 == 0)
                                        || (want == 2 && location_past))) begin
            return 1;
          end
        end else begin
          // the code's correction lands in this half and leaves its CRC failing
          logic [7:0] s0 = outcome.s0[c];
          logic [7:0] s1 = outcome.s1[c];
          if (!outcome.uncorrectable && s0 != 0 && s1 != 0
              && (3 * ((gf_log[s1] - gf_log[s0] + 255) % 255) + c) / 128 == half
              && !recheck_passes(outcome, half)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function int uncovered_byte();
      return source.range(6, 11);
    endfunction

    function flit_bits_t single_error(flit_bits_t flit, int index);
      flit[8*index +: 8] = flit[8*index +: 8] ^ source.nonzero_byte();
      return flit;
    endfunction

    function flit_bits_t inject(flit_bits_t clean, int kind, int channel, flit_bits_t pattern);
      flit_bits_t damaged = clean;
      int third_code;
      int index;
      flit_bits_t partial;
      case (kind)
        ERROR_NONE, ERROR_LOSE, ERROR_CUT_BEAT1, ERROR_CUT_BEAT2, ERROR_CUT_BEAT3: damaged = clean;
        ERROR_HALF0: damaged = single_error(clean, pick_byte(0, -1, 16, 127));
        ERROR_HALF1: damaged = single_error(clean, pick_byte(1, -1, 16, 127));
        ERROR_BOTH: begin
          index = pick_byte(0, -1, 16, 127);
          damaged = single_error(clean, index);
          damaged = single_error(damaged, pick_byte(1, (index + 1 + source.below(2)) % 3, 16, 127));
        end
        ERROR_CHECK_BYTE: damaged = single_error(clean, source.range(134, 139));
        ERROR_CRC_FIELD: damaged = single_error(clean, 128 * source.below(2) + source.range(4, 5));
        ERROR_CONTROL: damaged = single_error(clean, 128 * source.below(2) + source.range(0, 3));
        ERROR_DESCRIPTOR: begin
          // half 0 run A renamed to the channel by a one-byte error
          damaged = clean;
          damaged[23:16] = {3'b000, 3'd7, 2'(channel)};
          if (damaged[23:16] == clean[23:16]) begin
            damaged[23:16] = {3'b000, 3'd6, 2'(channel)};
          end
        end
        ERROR_CANCEL, ERROR_CANCEL_RECHECK: begin
          if (!undetected_pair(clean, partial, third_code)) begin
            report_error("model: no undetected error pair found");
          end
          if (kind == ERROR_CANCEL) begin
            damaged = single_error(partial, pick_byte(1, third_code, 16, 127));
          end else if (!double_error(partial, 1, third_code, 3, damaged)) begin
            report_error("model: no miscorrecting pattern found");
          end
        end
        ERROR_UNC_HALF1: begin
          if (!double_error(clean, 1, source.below(3), 0, damaged)) begin
            report_error("model: no uncorrectable pattern found");
          end
        end
        ERROR_UNC_HALF0: begin
          if (!double_error(clean, 0, source.below(3), 0, damaged)) begin
            report_error("model: no uncorrectable pattern found");
          end
        end
        ERROR_UNC_LOCATION: begin
          if (!double_error(clean, 1, source.below(3), 2, damaged)) begin
            report_error("model: no pattern located past its code found");
          end
        end
        ERROR_UNC_S1: begin
          if (!double_error(clean, source.below(2), source.below(3), 1, damaged)) begin
            report_error("model: no pattern with S1 zero found");
          end
        end
        ERROR_UNC_TOUCH0: begin
          // a located byte in half 0's uncovered field, another code uncorrectable in half 1
          index = uncovered_byte();
          partial = single_error(clean, index);
          if (!double_error(partial, 1, (index + 1) % 3, 0, damaged)) begin
            report_error("model: no uncorrectable pattern found");
          end
        end
        ERROR_UNC_CHECK_PAIR: begin
          // One code gets the same error on both of its check bytes, which leaves S0 zero and
          // both CRCs passing, so only the locator's flag can call the flit uncorrectable. A
          // correctable byte of another code fails one half, so that the FEC acts at all.
          third_code = source.below(3);
          index = 134 + (third_code + 1) % 3;
          damaged = single_error(clean, index);
          damaged[8*(index + 3) +: 8] = damaged[8*(index + 3) +: 8] ^ damaged[8*index +: 8] ^ clean[8*index +: 8];
          damaged = single_error(damaged, pick_byte(source.below(2), (third_code + 1 + source.below(2)) % 3, 16, 127));
        end
        ERROR_MISCORRECT: begin
          if (!double_error(clean, 1, source.below(3), 3, damaged)) begin
            report_error("model: no miscorrecting pattern found");
          end
        end
        // bytes XORed as the plan gives them, judged by the test that sets them
        ERROR_PATTERN: damaged = clean ^ pattern;
        default: report_error($sformatf("model: unknown error kind %0d", kind));
      endcase
      return damaged;
    endfunction
  endclass

  // transmitter with credits and replay
  class flitrx_transmitter;
    model_random source;
    error_injector injector;
    flit_plan plan[$];
    flit_bits_t clean[int];
    int sends[int];
    int next_new;
    int next_send;
    longint available_slots[4];
    longint available_flits[4];
    longint spent_slots[4];
    longint spent_flits[4];
    longint returned_slots[4];
    longint returned_flits[4];
    int beat;
    flit_bits_t current;
    int current_index;
    int current_kind;
    int cut_beat;
    bit cut_valid;
    flit_bits_t cut_sent;
    longint cut_last_beat;
    bit stray_pending;
    bit stray_sent;
    bit beat0_cut;
    int idle_count;
    int gap_needed;
    bit restart_pending;
    longint restart_at;
    int restart_index;
    int retry_delay_low;
    int retry_delay_high;
    int restart_gap;
    longint hold_until;
    int blocked_channel;
    longint blocked_cycles;
    longint longest_block[4];
    longint waited_cycles[4];
    int retries;
    int restarts;
    int transmissions;
    int kind_count[ERROR_KINDS];
    int duplicates[$];
    int duplicate_kinds[$];

    function new(model_random generator);
      source = generator;
      injector = new(generator);
      retry_delay_low = 6;
      retry_delay_high = 24;
      restart_gap = 4;
      reset();
    endfunction

    function void reset();
      plan.delete();
      clean.delete();
      sends.delete();
      next_new = 0;
      next_send = 0;
      for (int c = 0; c < 4; c++) begin
        available_slots[c] = 0;
        available_flits[c] = 0;
        spent_slots[c] = 0;
        spent_flits[c] = 0;
        returned_slots[c] = 0;
        returned_flits[c] = 0;
        longest_block[c] = 0;
        waited_cycles[c] = 0;
      end
      beat = -1;
      current = '0;
      current_index = -1;
      current_kind = ERROR_NONE;
      cut_beat = 4;
      cut_valid = 0;
      cut_sent = '0;
      cut_last_beat = 0;
      stray_pending = 0;
      stray_sent = 0;
      beat0_cut = 0;
      idle_count = 8;
      gap_needed = 0;
      restart_pending = 0;
      restart_at = 0;
      restart_index = 0;
      blocked_channel = 0;
      blocked_cycles = 0;
      duplicates.delete();
      duplicate_kinds.delete();
      hold_until = 0;
      retries = 0;
      restarts = 0;
      transmissions = 0;
      for (int k = 0; k < ERROR_KINDS; k++) begin
        kind_count[k] = 0;
      end
    endfunction

    function void add(flit_plan entry);
      plan.push_back(entry);
    endfunction

    function bit idle();
      return next_send >= plan.size() && beat < 0 && !restart_pending && duplicates.size() == 0 && !stray_pending;
    endfunction

    function void credit_return(int channel, int slots, int flits);
      available_slots[channel] += slots;
      available_flits[channel] += flits;
      returned_slots[channel] += slots;
      returned_flits[channel] += flits;
    endfunction

    function void retry_request(longint cycle, logic [9:0] seq);
      int flit_index = next_new - 1;
      while (flit_index >= 0 && (flit_index % SEQ_MODULUS) != int'(seq)) begin
        flit_index--;
      end
      retries++;
      // a retry for the next new flit asks for nothing that was sent
      if (int'(seq) == next_new % SEQ_MODULUS) begin
        return;
      end
      if (flit_index < 0) begin
        report_error($sformatf("retry for sequence number %0d, which was never sent", seq));
        return;
      end
      // a repeated request for the replay already pending keeps its start
      if (restart_pending && restart_index == flit_index) begin
        return;
      end
      restart_pending = 1;
      restart_at = cycle + source.range(retry_delay_low, retry_delay_high);
      restart_index = flit_index;
    endfunction

    function int credit_shortage(flit_plan entry);
      for (int c = 1; c < 4; c++) begin
        int slots = entry.slots(c);
        if (slots > 0 && (available_slots[c] < slots || available_flits[c] < 1)) begin
          return c;
        end
      end
      return 0;
    endfunction

    function flit_bits_t clean_flit(int flit_index);
      flit_plan entry = plan[flit_index];
      logic [1:0][6:0][127:0] slots = '0;
      for (int h = 0; h < 2; h++) begin
        int channel[2];
        int length[2];
        int used;
        if (descriptor_valid(entry.descriptor[h], channel, length)) begin
          used = length[0] + length[1];
        end else begin
          used = 7;
        end
        for (int s = 0; s < 7; s++) begin
          if (s < used) begin
            slots[h][s] = source.slot();
          end
        end
      end
      return build_flit(10'(flit_index % SEQ_MODULUS), entry.descriptor, slots);
    endfunction

    // one cycle of the PHY side
    function void step(input longint cycle, output bit valid, output bit start, output logic [511:0] data,
                       output bit flit_end, output flit_bits_t sent);
      int flit_index;
      flit_plan entry;
      valid = 0;
      start = 0;
      data = {source.next(), source.next(), source.next(), source.next(), source.next(), source.next(), source.next(), source.next()};
      flit_end = 0;
      sent = '0;
      // The link loses the rest of a cut flit, and the next flit may start in the same cycle.
      // Its last beat is taken as the cycle in which beat 3 was due.
      if (beat >= 0 && beat == cut_beat) begin
        // Beat 0 alone is only counted, and the next flit shows the gap, as for a lost flit.
        if (beat == 1) begin
          beat0_cut = 1;
        end else begin
          cut_valid = 1;
          cut_sent = current;
          cut_last_beat = cycle + 3 - beat;
        end
        beat = -1;
        idle_count = 0;
      end else if (beat < 0 && stray_pending) begin
        // a beat with no start where beat 0 is due, which the block drops
        stray_pending = 0;
        stray_sent = 1;
        valid = 1;
        idle_count++;
        return;
      end
      if (beat >= 0) begin
        valid = 1;
        start = 0;
        data = current[512*beat +: 512];
        if (beat == 3) begin
          flit_end = 1;
          sent = current;
          beat = -1;
          idle_count = 0;
        end else begin
          beat++;
        end
        return;
      end
      // a pause that a test asks for, between flits
      if (cycle < hold_until) begin
        idle_count++;
        return;
      end
      if (restart_pending && cycle >= restart_at) begin
        restart_pending = 0;
        next_send = restart_index;
        gap_needed = restart_gap;
        restarts++;
      end
      if (idle_count < gap_needed) begin
        idle_count++;
        return;
      end
      if (duplicates.size() > 0 && !restart_pending) begin
        flit_index = duplicates.pop_front();
        current_kind = duplicate_kinds.pop_front();
        if (clean.exists(flit_index)) begin
          current = injector.inject(clean[flit_index], current_kind, CHANNEL_IO, plan[flit_index].error_pattern);
          current_index = flit_index;
          case (current_kind)
            ERROR_CUT_BEAT2: cut_beat = 2;
            ERROR_CUT_BEAT3: cut_beat = 3;
            default: cut_beat = 4;
          endcase
          transmissions++;
          valid = 1;
          start = 1;
          data = current[511:0];
          beat = 1;
          return;
        end
      end
      if (next_send >= plan.size()) begin
        idle_count++;
        return;
      end
      flit_index = next_send;
      entry = plan[flit_index];
      if (flit_index == next_new) begin
        int short_channel;
        if (idle_count < entry.idle_before || cycle < entry.start_at) begin
          idle_count++;
          return;
        end
        short_channel = credit_shortage(entry);
        if (short_channel != 0) begin
          if (blocked_channel != short_channel) begin
            blocked_channel = short_channel;
            blocked_cycles = 0;
          end
          blocked_cycles++;
          waited_cycles[short_channel]++;
          if (blocked_cycles > longest_block[short_channel]) begin
            longest_block[short_channel] = blocked_cycles;
          end
          idle_count++;
          return;
        end
        blocked_channel = 0;
        blocked_cycles = 0;
        for (int c = 1; c < 4; c++) begin
          int slots = entry.slots(c);
          if (slots > 0) begin
            available_slots[c] -= slots;
            available_flits[c] -= 1;
            spent_slots[c] += slots;
            spent_flits[c] += 1;
          end
        end
        clean[flit_index] = clean_flit(flit_index);
        sends[flit_index] = 0;
        next_new++;
      end
      current_index = flit_index;
      current_kind = (sends[flit_index] < 3) ? entry.error_kind[sends[flit_index]] : ERROR_NONE;
      sends[flit_index]++;
      next_send++;
      kind_count[current_kind]++;
      if (current_kind == ERROR_LOSE) begin
        idle_count++;
        return;
      end
      current = injector.inject(clean[flit_index], current_kind, entry.error_channel, entry.error_pattern);
      case (current_kind)
        ERROR_CUT_BEAT1: cut_beat = 1;
        ERROR_CUT_BEAT2: cut_beat = 2;
        ERROR_CUT_BEAT3: cut_beat = 3;
        default: cut_beat = 4;
      endcase
      transmissions++;
      gap_needed = 0;
      valid = 1;
      start = 1;
      data = current[511:0];
      beat = 1;
    endfunction

    function void send_stray();
      stray_pending = 1;
    endfunction

    // an older flit sent once more, outside the plan
    function void send_duplicate(int flit_index);
      duplicates.push_back(flit_index);
      duplicate_kinds.push_back(ERROR_NONE);
    endfunction

    // a duplicate with an error pattern or a cut (beat 2 or 3)
    function void send_duplicate_with(int flit_index, int kind);
      duplicates.push_back(flit_index);
      duplicate_kinds.push_back(kind);
    endfunction
  endclass

  // one released half as the outputs will show it
  class half_release;
    int id;
    int arrival;
    int flit_index;
    logic [9:0] seq;
    int half;
    bit cancelled;
    bit reissue;
    bit replay_path;
    bit failed_crc;
    bit reissue_conflict;
    longint last_beat;
    longint status_cycle;
    longint first_slot_cycle;
    int run_channel[2];
    int run_length[2];
    logic [127:0] slot[7];
    half_release counterpart;
    bit head_seen;
    longint older_gone;
    bit offered;
    longint first_offer;

    function new();
      counterpart = null;
      head_seen = 0;
      offered = 0;
      cancelled = 0;
      reissue = 0;
      reissue_conflict = 0;
    endfunction

    function int first_channel();
      return run_channel[0];
    endfunction

    function int slots_of(int channel);
      int total = 0;
      for (int run = 0; run < 2; run++) begin
        if (run_channel[run] == channel) begin
          total += run_length[run];
        end
      end
      return total;
    endfunction

    function bit [3:0] channel_mask();
      bit [3:0] mask = 0;
      for (int run = 0; run < 2; run++) begin
        if (run_length[run] > 0) begin
          mask[run_channel[run]] = 1;
        end
      end
      return mask;
    endfunction

    function string describe();
      string kind = "";
      if (reissue) begin
        kind = " reissue";
      end
      if (cancelled) begin
        kind = " cancelled";
      end
      return $sformatf("flit %0d (seq %0d) half %0d%s of arrival %0d", flit_index, seq, half, kind, arrival);
    endfunction
  endclass

  // what the tracker does with one arrival
  class arrival_result;
    int arrival;
    longint last_beat;
    bit status_valid;
    logic [9:0] status_seq;
    bit status_cancel;
    bit retry_valid;
    logic [9:0] retry_seq;
    bit optional;
    bit either_seq;
    logic [9:0] other_seq;
    half_release releases[$];
    bit flit_done;
    int done_index;
    bit [3:0] done_mask;
    string outcome;
    bit [1:0] crc_ok;
    bit [1:0] replay_path;
  endclass

  // tracker, front end and decision of the receive layer, flit by flit
  class flitrx_tracker;
    logic [9:0] expected;
    int expected_index;
    bit discard;
    bit half0_committed;
    bit replay_mode;
    longint last_replay_beat;
    int arrivals;
    int release_count;
    longint counter_low[COUNTERS];
    longint counter_high[COUNTERS];
    bit [3:0] flit_channels[int];
    longint reissue_writes[$];

    function new();
      reset();
    endfunction

    function void reset();
      expected = 0;
      expected_index = 0;
      discard = 0;
      half0_committed = 0;
      replay_mode = 0;
      last_replay_beat = -100;
      arrivals = 0;
      release_count = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        counter_low[k] = 0;
        counter_high[k] = 0;
      end
      flit_channels.delete();
      reissue_writes.delete();
    endfunction

    function void count(int counter, int amount, bit certain);
      counter_high[counter] += amount;
      if (certain) begin
        counter_low[counter] += amount;
      end
    endfunction

    function bit ahead(logic [9:0] seq);
      logic [9:0] distance = seq - expected;
      return distance >= 1 && distance <= 511;
    endfunction

    function bit behind(logic [9:0] seq);
      logic [9:0] distance = seq - expected;
      return distance >= 512;
    endfunction

    function bit write_conflict(longint first_write);
      foreach (reissue_writes[i]) begin
        if (first_write == reissue_writes[i] || first_write + 1 == reissue_writes[i]
            || first_write == reissue_writes[i] + 1) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a released half, or null for an empty one
    function half_release release_half(arrival_result result, int h, half_bits_t data, bit replay, bit failed,
                                       longint beat_cycle, bit certain);
      half_release item;
      int channel[2];
      int length[2];
      if (!descriptor_valid(half_descriptor(data), channel, length)) begin
        count(COUNTER_PROTOCOL, 1, certain);
        return null;
      end
      if (length[0] + length[1] == 0) begin
        return null;
      end
      item = new;
      item.id = release_count++;
      item.arrival = result.arrival;
      item.flit_index = expected_index;
      item.seq = expected;
      item.half = h;
      item.replay_path = replay;
      item.failed_crc = failed;
      item.last_beat = beat_cycle;
      item.status_cycle = result.last_beat + 6;
      item.first_slot_cycle = beat_cycle + (replay ? 8 : 4);
      item.reissue_conflict = write_conflict(beat_cycle + (replay ? 6 : 2));
      for (int run = 0; run < 2; run++) begin
        item.run_channel[run] = channel[run];
        item.run_length[run] = length[run];
      end
      for (int s = 0; s < 7; s++) begin
        item.slot[s] = data[128*(s+1) +: 128];
      end
      return item;
    endfunction

    function void keep_release(arrival_result result, half_release item, bit cancelled);
      if (item == null) begin
        return;
      end
      item.cancelled = cancelled;
      if (!cancelled) begin
        if (!flit_channels.exists(item.flit_index)) begin
          flit_channels[item.flit_index] = 0;
        end
        flit_channels[item.flit_index] |= item.channel_mask();
      end
      result.releases.push_back(item);
    endfunction

    function arrival_result process(flit_bits_t flit, longint flit_end);
      arrival_result result = new;
      half_bits_t received[2];
      half_bits_t corrected[2];
      bit [1:0] crc_ok;
      bit [1:0] recheck_ok;
      bit [1:0] path;
      logic [9:0] live_seq[2];
      fec_outcome fec;
      bit bad_fec;
      bit bad_recheck;
      bit half0_live;
      bit half0_released;
      bit gap;
      logic [9:0] flit_seq;
      half_release first;

      result.arrival = arrivals++;
      result.last_beat = flit_end;
      result.status_valid = 0;
      result.retry_valid = 0;
      result.optional = 0;
      result.either_seq = 0;
      result.flit_done = 0;
      fec = fec_decode(flit);
      for (int h = 0; h < 2; h++) begin
        received[h] = flit[1024*h +: 1024];
        corrected[h] = fec.corrected[1024*h +: 1024];
        crc_ok[h] = crc_remainder(received[h]) == 0;
        recheck_ok[h] = crc_remainder(corrected[h]) == 0;
        live_seq[h] = half_seq(received[h]);
        if (!crc_ok[h]) begin
          count(COUNTER_CRC_FAIL, 1, 1);
        end
      end
      result.crc_ok = crc_ok;

      // live or replay path, half by half
      for (int h = 0; h < 2; h++) begin
        longint beat_cycle = flit_end - 2 + 2 * h;
        if (replay_mode && beat_cycle >= last_replay_beat + 6) begin
          replay_mode = 0;
        end
        if (!crc_ok[h]) begin
          replay_mode = 1;
        end
        path[h] = replay_mode;
        if (replay_mode) begin
          last_replay_beat = beat_cycle;
        end
      end
      result.replay_path = path;

      // A correction of half 0's run descriptor (flit bytes 2 and 3) is not applied: the flit
      // asks for a retry like an uncorrectable one.
      bad_fec = fec.uncorrectable;
      if (crc_ok != 2'b11) begin
        for (int i = 0; i < fec.located; i++) begin
          if (fec.located_byte[i] == 2 || fec.located_byte[i] == 3) begin
            bad_fec = 1;
          end
        end
      end
      bad_recheck = !bad_fec && (!recheck_ok[0] || !recheck_ok[1]);

      // half 0 on the live path, decided in F
      half0_live = !path[0] && crc_ok[0];
      half0_released = half0_live && live_seq[0] == expected && !half0_committed;
      gap = 0;
      for (int h = 0; h < 2; h++) begin
        if (!path[h] && crc_ok[h] && ahead(live_seq[h])) begin
          gap = 1;
        end
      end
      if (!bad_fec && !bad_recheck) begin
        flit_seq = half_seq(corrected[0]);
        if (half_seq(corrected[1]) != flit_seq) begin
          report_error($sformatf("model: arrival %0d carries two sequence numbers", result.arrival));
        end
        if (ahead(flit_seq)) begin
          gap = 1;
        end
      end

      if (!bad_fec && !bad_recheck && !gap && flit_seq == expected) begin
        // processed, commit or cancel
        bit cancel = half0_released && fec.touches[0];
        half_release reissue;
        if (cancel && !path[1]) begin
          report_error($sformatf("model: cancel of arrival %0d with half 1 already released", result.arrival));
        end
        if (half0_released) begin
          first = release_half(result, 0, received[0], 0, 0, flit_end - 2, 1);
          keep_release(result, first, cancel);
        end else if (half0_committed) begin
          count(COUNTER_SEQ_DROP, 1, 0);
        end else begin
          keep_release(result, release_half(result, 0, corrected[0], 1, !crc_ok[0], flit_end - 2, 1), 0);
        end
        if (cancel) begin
          reissue = release_half(result, 0, corrected[0], 1, 0, flit_end - 2, 0);
          if (reissue != null) begin
            reissue.reissue = 1;
            reissue.first_slot_cycle = flit_end + 6;
            reissue.counterpart = first;
          end
          keep_release(result, reissue, 0);
          reissue_writes.push_back(flit_end + 4);
          if (reissue_writes.size() > 4) begin
            void'(reissue_writes.pop_front());
          end
          count(COUNTER_CANCEL, 1, 1);
        end
        keep_release(result, release_half(result, 1, path[1] ? corrected[1] : received[1], path[1], !crc_ok[1],
                                          flit_end, 1), 0);
        if (fec.located > 0) begin
          count(COUNTER_CORRECTED, 1, 1);
        end
        result.status_valid = 1;
        result.status_seq = expected;
        result.status_cancel = cancel;
        result.flit_done = 1;
        result.done_index = expected_index;
        result.done_mask = flit_channels.exists(expected_index) ? flit_channels[expected_index] : 4'b0000;
        flit_channels.delete(expected_index);
        result.outcome = cancel ? "cancel" : "commit";
        expected = expected + 1;
        expected_index++;
        discard = 0;
        half0_committed = 0;
      end else if (bad_fec || bad_recheck || gap) begin
        // uncorrectable, recheck failure or lost flits: retry and discard
        bit cancel = half0_released && fec.touches[0] && !bad_fec && !gap;
        // in discard mode a good half 0 with another number may drop the flit instead
        bit known_other = discard && half0_live && live_seq[0] != expected;
        if (!path[1] && crc_ok[1] && live_seq[1] == expected) begin
          report_error($sformatf("model: uncorrectable arrival %0d with half 1 released live", result.arrival));
        end
        if (half0_released) begin
          keep_release(result, release_half(result, 0, received[0], 0, 0, flit_end - 2, 1), cancel);
          half0_committed = !cancel;
        end else if (half0_live && live_seq[0] == expected && half0_committed) begin
          count(COUNTER_SEQ_DROP, 1, 0);
        end
        if (cancel) begin
          count(COUNTER_CANCEL, 1, 1);
        end
        if (!bad_fec && !gap && fec.located > 0) begin
          count(COUNTER_CORRECTED, 1, 0);
        end
        count(COUNTER_UNCORRECTABLE, 1, !known_other);
        count(COUNTER_RETRY, 1, !known_other);
        // A half 0 that passed its CRC behind E is dropped for its number and counted. Only
        // that number counts, so a half 0 of E or ahead is not counted even when a rejected
        // correction would have put it behind E, and a failed half 0 is never counted.
        if (crc_ok[0] && behind(live_seq[0])) begin
          count(COUNTER_SEQ_DROP, 1, 1);
          count(COUNTER_SEQ_DROP, 1, 0);
        end else if (known_other) begin
          count(COUNTER_SEQ_DROP, 2, 0);
        end
        result.status_valid = 1;
        result.status_seq = expected;
        result.status_cancel = cancel;
        result.retry_valid = 1;
        result.retry_seq = expected;
        result.optional = known_other;
        result.other_seq = live_seq[0];
        // a lost-flit status may carry the awaited number or the flit's own
        result.either_seq = gap;
        if (gap) begin
          result.other_seq = (!path[0] && crc_ok[0]) ? live_seq[0] : flit_seq;
        end
        result.outcome = gap ? "gap" : (bad_fec ? "uncorrectable" : "recheck");
        discard = 1;
      end else begin
        // dropped for its number, no status
        logic [9:0] distance = flit_seq - expected;
        bit behind = distance >= 512;
        count(COUNTER_SEQ_DROP, 2, behind && !discard);
        if (fec.located > 0) begin
          count(COUNTER_CORRECTED, 1, 0);
        end
        result.outcome = "dropped";
      end
      return result;
    endfunction

    // A flit cut short by framing after its half 0 is decided like an uncorrectable flit: a
    // released half 0 is committed, and the status and the retry carry E. The missing half 1
    // counts as a half on the replay path.
    function arrival_result process_cut(flit_bits_t flit, longint flit_end);
      arrival_result result = new;
      half_bits_t received = flit[1023:0];
      bit crc_ok = crc_remainder(received) == 0;
      logic [9:0] live_seq = half_seq(received);
      longint beat_cycle = flit_end - 2;
      bit half0_live;

      result.arrival = arrivals++;
      result.last_beat = flit_end;
      result.optional = 0;
      result.either_seq = 0;
      result.flit_done = 0;
      count(COUNTER_PROTOCOL, 1, 1);
      if (!crc_ok) begin
        count(COUNTER_CRC_FAIL, 1, 1);
      end
      result.crc_ok = {1'b0, crc_ok};

      if (replay_mode && beat_cycle >= last_replay_beat + 6) begin
        replay_mode = 0;
      end
      if (!crc_ok) begin
        replay_mode = 1;
      end
      if (replay_mode) begin
        last_replay_beat = beat_cycle;
      end
      result.replay_path = {1'b0, replay_mode};
      half0_live = !replay_mode && crc_ok;

      // the missing half 1 puts every half behind the cut on the replay path
      replay_mode = 1;
      last_replay_beat = flit_end;

      if (half0_live && live_seq == expected && !half0_committed) begin
        keep_release(result, release_half(result, 0, received, 0, 0, beat_cycle, 1), 0);
        half0_committed = 1;
      end else if (half0_live && live_seq == expected) begin
        count(COUNTER_SEQ_DROP, 1, 0);
      end else if (crc_ok && behind(live_seq)) begin
        count(COUNTER_SEQ_DROP, 1, 1);
      end
      count(COUNTER_UNCORRECTABLE, 1, 1);
      count(COUNTER_RETRY, 1, 1);
      result.status_valid = 1;
      result.status_seq = expected;
      result.status_cancel = 0;
      result.retry_valid = 1;
      result.retry_seq = expected;
      result.outcome = "cut";
      discard = 1;
      return result;
    endfunction
  endclass

  // a slot on its way to one channel output
  class slot_entry;
    logic [127:0] data;
    half_release owner;
    int slot;
    bit first;
  endclass

  class accepted_transfer;
    logic [9:0] seq;
    longint cycle;
    half_release owners[$];
  endclass

  // one channel output and the transaction layer behind it
  class channel_scoreboard;
    int channel;
    string name;
    int width;
    flitrx_transmitter tx;
    slot_entry stream[$];
    accepted_transfer pending[$];
    bit last_valid;
    bit last_ready;
    bit last_committed;
    logic [511:0] last_data;
    logic [3:0] last_keep;
    logic [9:0] last_seq;
    longint last_gone;
    longint last_not_ready;
    longint taken_slots;
    longint taken_transfers;
    longint withdrawn_slots;
    int latency_max;
    int latency_count;
    int latency_corrected;
    int latency_corrected_max;
    int latency_histogram[16];
    longint last_take;
    longint flit_take[int];

    function new(int index, flitrx_transmitter transmitter);
      channel = index;
      name = channel_name(index);
      width = port_slots(index);
      tx = transmitter;
      reset();
    endfunction

    function void reset();
      stream.delete();
      pending.delete();
      last_valid = 0;
      last_ready = 0;
      last_committed = 0;
      last_data = '0;
      last_keep = 0;
      last_seq = 0;
      last_gone = -1000;
      last_not_ready = -1000;
      taken_slots = 0;
      taken_transfers = 0;
      withdrawn_slots = 0;
      latency_max = 0;
      latency_count = 0;
      latency_corrected = 0;
      latency_corrected_max = 0;
      for (int i = 0; i < 16; i++) begin
        latency_histogram[i] = 0;
      end
      last_take = 0;
      flit_take.delete();
    endfunction

    function void add_release(half_release item);
      int position = 0;
      for (int run = 0; run < 2; run++) begin
        for (int s = 0; s < item.run_length[run]; s++) begin
          if (item.run_channel[run] == channel) begin
            slot_entry entry = new;
            entry.data = item.slot[position];
            entry.owner = item;
            entry.slot = position + 1;
            entry.first = position == 0;
            stream.push_back(entry);
          end
          position++;
        end
      end
    endfunction

    // queued slots of a cancelled half leave in its status cycle
    function void withdraw(longint cycle);
      for (int i = stream.size() - 1; i >= 0; i--) begin
        if (stream[i].owner.cancelled && stream[i].owner.status_cycle <= cycle) begin
          stream.delete(i);
          withdrawn_slots++;
        end
      end
    endfunction

    // a status seen by the transaction layer
    function void status(longint cycle, logic [9:0] seq, bit cancel);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].seq == seq) begin
          foreach (pending[i].owners[j]) begin
            half_release owner = pending[i].owners[j];
            if (owner.status_cycle != cycle || owner.cancelled != cancel) begin
              report_error($sformatf("%s: %s status for seq %0d applies to a transfer taken in cycle %0d of %s, whose status is %s in cycle %0d",
                                     name, cancel ? "cancel" : "commit", seq, pending[i].cycle, owner.describe(),
                                     owner.cancelled ? "cancel" : "commit", owner.status_cycle));
            end
          end
          pending.delete(i);
        end
      end
    endfunction

    // a half meets contention when a reissue shares its write cycles, its output was not ready since its
    // last beat, or an older slot of the channel was still in the block at that beat; a half that failed its
    // CRC and was corrected is held to the bound like any other
    function bit latency_contended(half_release owner);
      longint older = owner.older_gone;
      if (owner.reissue && owner.counterpart != null && owner.counterpart.head_seen) begin
        older = owner.counterpart.older_gone;
      end
      return owner.reissue_conflict || last_not_ready >= owner.last_beat || older >= owner.last_beat;
    endfunction

    // one cycle of the port, returning the slots taken
    function int observe(longint cycle, bit valid, logic [511:0] data, logic [3:0] keep, logic [9:0] seq,
                         bit committed, bit ready, bit status_valid, logic [9:0] status_seq, bit status_cancel);
      int count = 0;
      bit mixed = 0;
      int taken = 0;

      if (stream.size() > 0 && stream[0].first && !stream[0].owner.head_seen) begin
        stream[0].owner.head_seen = 1;
        stream[0].owner.older_gone = last_gone;
      end

      // held transfer
      if (last_valid && !last_ready) begin
        bit withdraw_allowed = status_valid && status_cancel && status_seq == last_seq && !last_committed;
        bit commit_allowed = status_valid && !status_cancel && status_seq == last_seq && !last_committed;
        bit same = valid && keep == last_keep && seq == last_seq;
        for (int i = 0; i < width; i++) begin
          if (last_keep[i] && data[128*i +: 128] != last_data[128*i +: 128]) begin
            same = 0;
          end
        end
        if (!withdraw_allowed) begin
          if (!same) begin
            report_error($sformatf("%s: offered transfer (seq %0d keep %b) changed or vanished before it was taken (now valid %0d seq %0d keep %b)",
                                   name, last_seq, last_keep, valid, seq, keep));
          end else if (committed != last_committed && !(commit_allowed && committed)) begin
            report_error($sformatf("%s: committed flag of a held transfer (seq %0d) changed from %0d to %0d without its status",
                                   name, seq, last_committed, committed));
          end
        end
      end

      if (valid) begin
        if (status_valid && status_cancel && status_seq == seq && !committed) begin
          report_error($sformatf("%s: uncommitted transfer of seq %0d offered in the cycle of its cancel", name, seq));
        end
        for (int i = 0; i < 4; i++) begin
          if (keep[i]) begin
            count = i + 1;
          end
        end
        if (count == 0 || keep != 4'((1 << count) - 1) || count > width) begin
          report_error($sformatf("%s: keep mask %b is not a run of set bits from bit 0 within the port", name, keep));
        end else if (stream.size() < count) begin
          report_error($sformatf("%s: transfer of %0d slots (seq %0d) offered with %0d slots expected", name,
                                 count, seq, stream.size()));
          if (ready) begin
            stream.delete();
          end
        end else begin
          // Each slot's flag follows the status of the arrival that released it, and a
          // transfer has one flag, so slots whose flags differ must not share it.
          bit expect_committed = cycle >= stream[0].owner.status_cycle;
          half_release split = null;
          for (int i = 0; i < count; i++) begin
            slot_entry entry = stream[i];
            if (entry.owner.flit_index != stream[0].owner.flit_index) begin
              mixed = 1;
            end
            if ((cycle >= entry.owner.status_cycle) != expect_committed && split == null) begin
              split = entry.owner;
            end
            if (data[128*i +: 128] != entry.data || seq != entry.owner.seq) begin
              report_error($sformatf("%s: slot %0d of the transfer is seq %0d data %h, expected slot %0d of %s data %h",
                                     name, i, seq, data[128*i +: 128], entry.slot, entry.owner.describe(), entry.data));
            end
            if (entry.first && !entry.owner.offered) begin
              entry.owner.offered = 1;
              entry.owner.first_offer = cycle;
              // older slots share the transfer, so they were still queued
              if (i == 0 && !latency_contended(entry.owner)) begin
                int latency = int'(cycle - entry.owner.last_beat);
                latency_count++;
                if (latency > latency_max) begin
                  latency_max = latency;
                end
                if (entry.owner.failed_crc) begin
                  latency_corrected++;
                  if (latency > latency_corrected_max) begin
                    latency_corrected_max = latency;
                  end
                end
                latency_histogram[(latency > 15) ? 15 : latency]++;
                if (latency > 8) begin
                  report_error($sformatf("%s: first slot of %s at the output %0d cycles after its last beat (bound 8)",
                                         name, entry.owner.describe(), latency));
                end
              end
            end
          end
          if (mixed) begin
            report_error($sformatf("%s: transfer mixes slots of two flits", name));
          end
          if (split != null) begin
            report_error($sformatf("%s: transfer offered with committed %0d mixes %s, status in cycle %0d, and %s, status in cycle %0d",
                                   name, committed, stream[0].owner.describe(), stream[0].owner.status_cycle,
                                   split.describe(), split.status_cycle));
          end else if (committed != expect_committed) begin
            report_error($sformatf("%s: transfer of %s offered with committed %0d, its status is in cycle %0d",
                                   name, stream[0].owner.describe(), committed, stream[0].owner.status_cycle));
          end
          if (ready) begin
            accepted_transfer item = new;
            item.seq = seq;
            item.cycle = cycle;
            for (int i = 0; i < count; i++) begin
              slot_entry entry = stream.pop_front();
              int flit_index = entry.owner.flit_index;
              flit_take[flit_index] = cycle;
              if (!entry.owner.cancelled && tx.clean.exists(flit_index)) begin
                logic [127:0] sent = tx.clean[flit_index][1024*entry.owner.half + 128*entry.slot +: 128];
                if (sent != entry.data) begin
                  report_error($sformatf("%s: %s slot %0d delivered with data that the transmitter did not send",
                                         name, entry.owner.describe(), entry.slot));
                end
              end
              if (item.owners.size() == 0 || item.owners[item.owners.size() - 1] != entry.owner) begin
                item.owners.push_back(entry.owner);
              end
            end
            if (!committed) begin
              pending.push_back(item);
            end
            taken = count;
            taken_slots += count;
            taken_transfers++;
            last_gone = cycle;
            last_take = cycle;
          end
        end
      end

      if (!ready) begin
        last_not_ready = cycle;
      end
      last_valid = valid;
      last_ready = ready;
      last_committed = committed;
      last_data = data;
      last_keep = keep;
      last_seq = seq;
      return taken;
    endfunction

    function bit drained();
      return stream.size() == 0 && pending.size() == 0 && !last_valid;
    endfunction
  endclass

  // half kinds for traffic plans
  localparam int HALF_EMPTY = 0;
  localparam int HALF_IO = 1;
  localparam int HALF_CACHE = 2;
  localparam int HALF_MEM = 3;
  localparam int HALF_CACHE_MEM = 4;
  localparam int HALF_MEM_CACHE = 5;
  localparam int HALF_INVALID = 6;

  // traffic plans from run descriptors
  class plan_maker;
    model_random source;

    function new(model_random generator);
      source = generator;
    endfunction

    function int range(int low, int high);
      return source.range(low, high);
    endfunction

    function bit chance(int percent);
      return source.chance(percent);
    endfunction

    function logic [15:0] half(int kind);
      int length;
      case (kind)
        HALF_EMPTY: return 16'h0000;
        HALF_IO: return make_descriptor(CHANNEL_IO, source.range(1, 7), 0, 0);
        HALF_CACHE: return make_descriptor(CHANNEL_CACHE, source.range(1, 7), 0, 0);
        HALF_MEM: return make_descriptor(CHANNEL_MEM, source.range(1, 7), 0, 0);
        HALF_CACHE_MEM: begin
          length = source.range(1, 4);
          return make_descriptor(CHANNEL_CACHE, length, CHANNEL_MEM, source.range(1, (7 - length > 4) ? 4 : 7 - length));
        end
        HALF_MEM_CACHE: begin
          length = source.range(1, 4);
          return make_descriptor(CHANNEL_MEM, length, CHANNEL_CACHE, source.range(1, (7 - length > 4) ? 4 : 7 - length));
        end
        default: begin
          case (source.below(7))
            0: return make_descriptor(CHANNEL_IO, 2, CHANNEL_MEM, 2);
            1: return make_descriptor(0, 3, 0, 0);
            2: return make_descriptor(CHANNEL_CACHE, 0, 0, 0);
            3: return make_descriptor(CHANNEL_CACHE, 5, CHANNEL_MEM, 1);
            4: return make_descriptor(CHANNEL_CACHE, 2, CHANNEL_CACHE, 2);
            5: return make_descriptor(0, 0, CHANNEL_MEM, 3);
            default: return make_descriptor(CHANNEL_MEM, 3, CHANNEL_IO, 1);
          endcase
        end
      endcase
    endfunction

    function int kind(bit [6:0] allowed);
      int value;
      do begin
        value = source.below(7);
      end while (!allowed[value]);
      return value;
    endfunction

    function flit_plan make(logic [15:0] half0, logic [15:0] half1, int idle);
      flit_plan entry = new;
      entry.descriptor[0] = half0;
      entry.descriptor[1] = half1;
      entry.idle_before = idle;
      return entry;
    endfunction

    function flit_plan kinds(int kind0, int kind1, int idle);
      return make(half(kind0), half(kind1), idle);
    endfunction

    // at most three transfers per channel and flit
    function flit_plan rule(bit [6:0] allowed, int idle);
      flit_plan entry;
      bit fits;
      do begin
        entry = kinds(kind(allowed), kind(allowed), idle);
        fits = 1;
        for (int c = 1; c < 4; c++) begin
          if (entry.transfers(c) > 3) begin
            fits = 0;
          end
        end
      end while (!fits);
      return entry;
    endfunction

    function flit_plan random(int idle_high);
      return kinds(kind(7'b0111111), kind(7'b0111111), source.range(0, idle_high));
    endfunction

    function flit_plan with_error(int error, int idle);
      flit_plan entry = kinds(kind(7'b0111110), kind(7'b0111110), idle);
      entry.error_kind[0] = error;
      return entry;
    endfunction
  endclass

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_EXPECTED_SEQ = 8'h0C;
  localparam logic [7:0] REG_COUNTER = 8'h10;
  localparam logic [7:0] REG_THRESHOLD = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h464C_5258;

  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_EXPECT = 1;
  localparam int ACCESS_READ = 2;
  localparam int ACCESS_COUNTER = 3;
  localparam int ACCESS_SEQ = 4;

  function automatic string counter_name(int k);
    case (k)
      COUNTER_CRC_FAIL: return "CRC_FAIL";
      COUNTER_CORRECTED: return "CORRECTED";
      COUNTER_UNCORRECTABLE: return "UNCORRECTABLE";
      COUNTER_RETRY: return "RETRY";
      COUNTER_CANCEL: return "CANCEL";
      COUNTER_SEQ_DROP: return "SEQ_DROP";
      default: return "PROTOCOL";
    endcase
  endfunction

  function automatic longint saturate(longint value);
    return (value > 65535) ? 65535 : value;
  endfunction

  class reg_command;
    int kind;
    logic [7:0] address;
    logic [31:0] data;
    int counter;
    string what;
    logic [9:0] seq_before;
  endclass

  // expected register contents and the queue of accesses to make
  class register_model;
    flitrx_tracker tracker;
    reg_command script[$];
    logic [31:0] results[$];
    logic [31:0] irq_enable;
    logic [31:0] threshold[COUNTERS];
    longint offset[COUNTERS];

    function new(flitrx_tracker model);
      tracker = model;
      reset();
    endfunction

    function void reset();
      irq_enable = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        threshold[k] = 0;
        offset[k] = 0;
      end
    endfunction

    function void queue(int kind, logic [7:0] address, logic [31:0] data, string what);
      reg_command command = new;
      command.kind = kind;
      command.address = address;
      command.data = data;
      command.counter = (address - REG_COUNTER) / 4;
      command.what = what;
      script.push_back(command);
    endfunction

    function void w(logic [7:0] address, logic [31:0] value);
      queue(ACCESS_WRITE, address, value, "");
    endfunction

    function void e(logic [7:0] address, logic [31:0] expected, string what);
      queue(ACCESS_EXPECT, address, expected, what);
    endfunction

    function void r(logic [7:0] address);
      queue(ACCESS_READ, address, 32'h0, "");
    endfunction

    function void k(int counter);
      queue(ACCESS_COUNTER, REG_COUNTER + 8'(4 * counter), 32'h0, "");
    endfunction

    function void seq();
      queue(ACCESS_SEQ, REG_EXPECTED_SEQ, 32'h0, "");
    endfunction

    // what a finished access means
    function void finish(reg_command command, logic [31:0] value);
      case (command.kind)
        ACCESS_WRITE: begin
          if (command.address == REG_IRQ_ENABLE) begin
            irq_enable = command.data & 32'h7F;
          end
          if (command.address >= REG_THRESHOLD && command.address < REG_THRESHOLD + 4 * COUNTERS) begin
            threshold[(command.address - REG_THRESHOLD) / 4] = command.data & 32'hFFFF;
          end
          if (command.address >= REG_COUNTER && command.address < REG_COUNTER + 4 * COUNTERS) begin
            offset[command.counter] = longint'(command.data & 32'hFFFF) - tracker.counter_low[command.counter];
          end
        end
        ACCESS_EXPECT: begin
          if (value !== command.data) begin
            report_error($sformatf("register 0x%02h (%s) reads %h, expected %h", command.address, command.what,
                                   value, command.data));
          end
        end
        ACCESS_COUNTER: begin
          longint low = saturate(tracker.counter_low[command.counter] + offset[command.counter]);
          longint high = saturate(tracker.counter_high[command.counter] + offset[command.counter]);
          if (longint'(value) < low || longint'(value) > high) begin
            report_error($sformatf("counter %s reads %0d, expected %0d%s", counter_name(command.counter), value, low,
                                   (high != low) ? $sformatf(" to %0d", high) : ""));
          end
        end
        ACCESS_SEQ: begin
          logic [9:0] after = tracker.expected;
          if (value[31:17] != 0 || value[15:10] != 0
              || (value[9:0] - command.seq_before) > (after - command.seq_before)) begin
            report_error($sformatf("EXPECTED_SEQ reads %h while the expected number went from %0d to %0d", value,
                                   command.seq_before, after));
          end
        end
        default: results.push_back(value);
      endcase
    endfunction

    // after traffic has settled
    function void end_checks();
      e(REG_ID, ID_VALUE, "ID");
      e(REG_EXPECTED_SEQ, {15'b0, tracker.discard, 6'b0, tracker.expected}, "EXPECTED_SEQ");
      for (int counter = 0; counter < COUNTERS; counter++) begin
        k(counter);
      end
      e(REG_IRQ_ENABLE, irq_enable, "IRQ_ENABLE");
    endfunction

    function void reset_values();
      e(REG_ID, ID_VALUE, "ID");
      for (int a = 'h04; a <= 'h48; a += 4) begin
        e(8'(a), 32'h0, "after reset");
      end
    endfunction

    // masks, read-only and unmapped addresses
    function void masks();
      for (int counter = 0; counter < COUNTERS; counter++) begin
        w(REG_THRESHOLD + 8'(4 * counter), 32'hFFFF_0000 | 32'(16'h1234 + counter));
        w(REG_COUNTER + 8'(4 * counter), 32'hABCD_0000 | 32'(16'h4321 + counter));
      end
      w(REG_IRQ_ENABLE, 32'hFFFF_FF80);
      w(REG_ID, 32'h0);
      w(REG_EXPECTED_SEQ, 32'hFFFF_FFFF);
      w(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      w(8'h2C, 32'hFFFF_FFFF);
      w(8'h4C, 32'hFFFF_FFFF);
      w(8'hFC, 32'hFFFF_FFFF);
      e(REG_ID, ID_VALUE, "ID after a write");
      e(REG_EXPECTED_SEQ, 32'h0, "EXPECTED_SEQ after a write");
      e(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
      e(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing its unused bits");
      e(8'h2C, 32'h0, "unmapped");
      e(8'h4C, 32'h0, "unmapped");
      e(8'h80, 32'h0, "unmapped");
      e(8'hFC, 32'h0, "unmapped");
      for (int counter = 0; counter < COUNTERS; counter++) begin
        e(REG_THRESHOLD + 8'(4 * counter), 32'(16'h1234 + counter), "threshold");
        e(REG_COUNTER + 8'(4 * counter), 32'(16'h4321 + counter), "counter");
        w(REG_THRESHOLD + 8'(4 * counter), 32'h0);
        w(REG_COUNTER + 8'(4 * counter), 32'h0);
      end
      w(REG_IRQ_ENABLE, 32'h55);
      e(REG_IRQ_ENABLE, 32'h55, "IRQ_ENABLE");
      w(REG_IRQ_ENABLE, 32'h0);
    endfunction
  endclass

  function automatic longint initial_slot_credits(int channel, int num_banks);
    return (channel == CHANNEL_MEM) ? 128 * num_banks - 4 : 64 * num_banks - 4;
  endfunction

  // the end of a run: nothing left to send, deliver, decide or return
  class drain_view;
    flitrx_transmitter tx;
    flitrx_tracker tracker;
    channel_scoreboard boards[4];
    int num_banks;
    int flit_credits;

    function new(flitrx_transmitter transmitter, flitrx_tracker model, int banks, int credits);
      tx = transmitter;
      tracker = model;
      num_banks = banks;
      flit_credits = credits;
    endfunction

    function bit credits_settled();
      for (int c = 1; c < 4; c++) begin
        if (tx.returned_slots[c] != initial_slot_credits(c, num_banks) + tx.spent_slots[c]
            || tx.returned_flits[c] != flit_credits + tx.spent_flits[c]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit drained(int outstanding);
      if (!tx.idle() || tx.next_new != tx.plan.size() || tracker.expected_index != tx.plan.size()) begin
        return 0;
      end
      for (int c = 1; c < 4; c++) begin
        if (!boards[c].drained()) begin
          return 0;
        end
      end
      return outstanding == 0 && credits_settled();
    endfunction

    function void report(int limit);
      report_error($sformatf("not drained after %0d cycles: %0d of %0d flits sent, %0d processed, transmitter %s",
                             limit, tx.next_new, tx.plan.size(), tracker.expected_index, tx.idle() ? "idle" : "busy"));
      for (int c = 1; c < 4; c++) begin
        report_error($sformatf("%s: %0d slots not delivered, %0d transfers awaiting status, credits back %0d/%0d slots %0d/%0d flits",
                               channel_name(c), boards[c].stream.size(), boards[c].pending.size(), tx.returned_slots[c],
                               initial_slot_credits(c, num_banks) + tx.spent_slots[c], tx.returned_flits[c],
                               flit_credits + tx.spent_flits[c]));
      end
    endfunction

    function void check_credit_totals();
      for (int c = 1; c < 4; c++) begin
        if (tx.returned_slots[c] != initial_slot_credits(c, num_banks) + tx.spent_slots[c]
            || tx.returned_flits[c] != flit_credits + tx.spent_flits[c]) begin
          report_error($sformatf("%s: credits back %0d slots %0d flits, expected %0d and %0d", channel_name(c),
                                 tx.returned_slots[c], tx.returned_flits[c],
                                 initial_slot_credits(c, num_banks) + tx.spent_slots[c],
                                 flit_credits + tx.spent_flits[c]));
        end
      end
    endfunction
  endclass

  // self-test of the arithmetic, run before every test
  function automatic int model_self_test(model_random source);
    int failures = 0;
    gf_setup();
    /*verilator unroll_disable*/
    for (int a = 0; a < 256; a += 7) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 256; b += 5) begin
        if (gf_mul(8'(a), 8'(b)) != gf_mul_slow(8'(a), 8'(b))) begin
          failures++;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 128; k += 3) begin
      half_bits_t half = '0;
      logic [7:0] magnitude = source.nonzero_byte();
      half[8*k +: 8] = magnitude;
      if (crc16_half(half) != crc_multiply(magnitude, crc_weight(k)) && !(k >= 4 && k <= 11)) begin
        failures++;
      end
    end
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 4; trial++) begin
      logic [1:0][15:0] descriptor;
      logic [1:0][6:0][127:0] slots;
      flit_bits_t flit;
      flit_bits_t damaged;
      fec_outcome outcome;
      logic [2:0][7:0] s0;
      logic [2:0][7:0] s1;
      int index = source.range(0, 255);
      descriptor[0] = make_descriptor(CHANNEL_IO, 7, 0, 0);
      descriptor[1] = make_descriptor(CHANNEL_CACHE, 3, CHANNEL_MEM, 4);
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < 7; s++) begin
          slots[h][s] = source.slot();
        end
      end
      flit = build_flit(10'(trial * 300), descriptor, slots);
      fec_syndromes(flit, s0, s1);
      if (s0 != 0 || s1 != 0 || crc_remainder(flit[1023:0]) != 0 || crc_remainder(flit[2047:1024]) != 0) begin
        failures++;
      end
      damaged = flit;
      damaged[8*index +: 8] = damaged[8*index +: 8] ^ source.nonzero_byte();
      outcome = fec_decode(damaged);
      if (outcome.uncorrectable || outcome.located != 1 || outcome.corrected != flit) begin
        failures++;
      end
    end
    return failures;
  endfunction

endpackage
