// fec_syndrome and fec_locator against the GF(2^8) reference
module tb_fec;
  import front_ref_pkg::*;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            beat_valid = 1'b0;
  logic [1:0]      beat_index = '0;
  logic [3:0]      beat_slot = '0;
  logic [511:0]    beat_data = '0;

  logic            syndrome_valid;
  logic [3:0]      syndrome_slot;
  logic [2:0][7:0] syndrome_s0;
  logic [2:0][7:0] syndrome_s1_scaled;
  logic [2:0]      syndrome_s0_zero;
  logic [2:0]      syndrome_s1_zero;
  logic [2:0][24:0] syndrome_s0_residue;
  logic [2:0][24:0] syndrome_s1_residue;

  logic             fec_valid;
  logic [3:0]       fec_flit_slot;
  logic             fec_error;
  logic             fec_uncorrectable;
  logic [1:0]       fec_touches_half;
  logic [2:0]       fec_code_correct;
  logic [2:0]       fec_code_uncorrectable;
  logic [2:0][6:0]  fec_code_index;
  logic [2:0][7:0]  fec_code_byte;
  logic [2:0][1:0]  fec_code_beat;
  logic [2:0][5:0]  fec_code_lane;
  logic [2:0][3:0]  fec_code_beat_hot;
  logic [2:0][127:0] fec_code_half_byte_hot;
  logic [2:0][7:0]  fec_code_magnitude;

  always #0.5 clk = ~clk;

  fec_syndrome u_syndrome (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_slot         (beat_slot),
    .beat_data         (beat_data),
    .syndrome_valid    (syndrome_valid),
    .syndrome_slot     (syndrome_slot),
    .syndrome_s0       (syndrome_s0),
    .syndrome_s1_scaled(syndrome_s1_scaled),
    .syndrome_s0_zero  (syndrome_s0_zero),
    .syndrome_s1_zero  (syndrome_s1_zero),
    .syndrome_s0_residue(syndrome_s0_residue),
    .syndrome_s1_residue(syndrome_s1_residue)
  );

  fec_locator u_locator (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .syndrome_valid        (syndrome_valid),
    .syndrome_slot         (syndrome_slot),
    .syndrome_s0           (syndrome_s0),
    .syndrome_s0_zero      (syndrome_s0_zero),
    .syndrome_s1_zero      (syndrome_s1_zero),
    .syndrome_s0_residue   (syndrome_s0_residue),
    .syndrome_s1_residue   (syndrome_s1_residue),
    .fec_valid             (fec_valid),
    .fec_flit_slot         (fec_flit_slot),
    .fec_error             (fec_error),
    .fec_uncorrectable     (fec_uncorrectable),
    .fec_touches_half      (fec_touches_half),
    .fec_code_correct      (fec_code_correct),
    .fec_code_uncorrectable(fec_code_uncorrectable),
    .fec_code_index        (fec_code_index),
    .fec_code_byte         (fec_code_byte),
    .fec_code_beat         (fec_code_beat),
    .fec_code_lane         (fec_code_lane),
    .fec_code_beat_hot     (fec_code_beat_hot),
    .fec_code_half_byte_hot     (fec_code_half_byte_hot),
    .fec_code_magnitude    (fec_code_magnitude)
  );

  typedef struct {
    logic [2047:0] flit;
    logic [3:0]    slot;
    logic [2:0]    error_code;
    logic [7:0]    error_byte [3];
    logic [7:0]    error_value [3];
  } case_t;

  case_t       pending_syndrome [$];
  case_t       pending_locator [$];
  int          errors = 0;
  int          flits = 0;
  int          corrected = 0;
  int          uncorrectable_flits = 0;
  int          zero_s0 = 0;
  int          zero_s1 = 0;
  logic [255:0] bytes_corrected = '0;
  bit          break_check;

  // one-hot {mod 17, mod 5, mod 3} of log(x), by search
  function automatic logic [24:0] residues(input logic [7:0] value);
    logic [24:0] result;
    int          exponent;
    result = '0;
    exponent = gf_log(value);
    if (exponent >= 0) begin
      result[8 + exponent % 17] = 1'b1;
      result[3 + exponent % 5] = 1'b1;
      result[exponent % 3] = 1'b1;
    end
    return result;
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors < 10) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  // syndromes in F+2, locator in F+3
  always @(negedge clk) begin
    logic [47:0] expected;
    logic [9:0]  decoded;
    logic [1:0]  touches;
    logic        any_correct;
    logic        any_uncorrectable;
    case_t       item;
    if (syndrome_valid) begin
      item = pending_syndrome.pop_front();
      expected = syndromes(item.flit);
      for (int code = 0; code < 3; code++) begin
        if (syndrome_s0[code] !== expected[8 * code +: 8]
            || gf_mul(syndrome_s1_scaled[code], gf_pow(8'h02, 64)) !== expected[24 + 8 * code +: 8]) begin
          report($sformatf("code %0d syndromes %h %h, expected %h %h", code, syndrome_s0[code],
                           syndrome_s1_scaled[code], expected[8 * code +: 8], expected[24 + 8 * code +: 8]));
        end
        if (syndrome_s0_residue[code] !== residues(expected[8 * code +: 8])
            || syndrome_s1_residue[code] !== residues(expected[24 + 8 * code +: 8])
            || syndrome_s0_zero[code] !== (expected[8 * code +: 8] == 8'd0)
            || syndrome_s1_zero[code] !== (expected[24 + 8 * code +: 8] == 8'd0)) begin
          report($sformatf("code %0d log residues or zero flags", code));
        end
      end
      pending_locator.push_back(item);
    end
    if (fec_valid) begin
      item = pending_locator.pop_front();
      expected = syndromes(item.flit);
      touches = 2'b00;
      any_correct = 1'b0;
      any_uncorrectable = 1'b0;
      flits++;
      if (fec_flit_slot !== item.slot) begin
        report("slot");
      end
      for (int code = 0; code < 3; code++) begin
        decoded = decode_code(expected[8 * code +: 8], expected[24 + 8 * code +: 8], code);
        if (break_check && code == 1) begin
          decoded[8] = ~decoded[8];
        end
        if (fec_code_correct[code] !== decoded[8] || fec_code_uncorrectable[code] !== decoded[9]) begin
          report($sformatf("code %0d correct %b uncorrectable %b, expected %b", code,
                           fec_code_correct[code], fec_code_uncorrectable[code], decoded[9:8]));
        end
        if (decoded[8]) begin
          any_correct = 1'b1;
          touches[decoded[7]] = 1'b1;
          if (fec_code_byte[code] !== decoded[7:0]
              || fec_code_index[code] !== 7'(decoded[7:0] / 3)
              || fec_code_beat[code] !== decoded[7:6]
              || fec_code_lane[code] !== decoded[5:0]
              || fec_code_half_byte_hot[code] !== (128'd1 << decoded[6:0])
              || fec_code_beat_hot[code] !== (4'd1 << decoded[7:6])
              || fec_code_magnitude[code] !== expected[8 * code +: 8]) begin
            report($sformatf("code %0d byte %0d index %0d lane %h magnitude %h, expected byte %0d",
                             code, fec_code_byte[code], fec_code_index[code], fec_code_half_byte_hot[code],
                             fec_code_magnitude[code], decoded[7:0]));
          end
          // a single error must be found where it was put
          if (item.error_code[code] && fec_code_byte[code] !== item.error_byte[code]) begin
            report($sformatf("code %0d located %0d, error put at %0d", code, fec_code_byte[code],
                             item.error_byte[code]));
          end
          bytes_corrected[fec_code_byte[code]] = 1'b1;
        end else if (fec_code_half_byte_hot[code] !== 128'd0 || fec_code_beat_hot[code] !== 4'd0) begin
          report("lane_hot or beat_hot without a correction");
        end
        if (decoded[9]) begin
          any_uncorrectable = 1'b1;
        end
        if (expected[8 * code +: 8] == 8'd0 && expected[24 + 8 * code +: 8] != 8'd0) begin
          zero_s0++;
        end
        if (expected[8 * code +: 8] != 8'd0 && expected[24 + 8 * code +: 8] == 8'd0) begin
          zero_s1++;
        end
      end
      if (fec_error !== any_correct || fec_uncorrectable !== any_uncorrectable
          || fec_touches_half !== touches) begin
        report($sformatf("flags error %b uncorrectable %b touches %b", fec_error, fec_uncorrectable,
                         fec_touches_half));
      end
      corrected += any_correct;
      uncorrectable_flits += any_uncorrectable;
    end
  end

  task automatic send(input case_t item, input int idle);
    pending_syndrome.push_back(item);
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge clk);
      #0.1;
      beat_valid = 1'b1;
      beat_index = 2'(beat);
      beat_slot = item.slot;
      beat_data = item.flit[512 * beat +: 512];
    end
    repeat (idle) begin
      @(posedge clk);
      #0.1;
      beat_valid = 1'b0;
      beat_data = {16{$urandom}};
    end
  endtask

  function automatic case_t new_case(input int number);
    case_t item;
    item.flit = random_flit(10'(number));
    item.slot = 4'(number);
    item.error_code = 3'b000;
    return item;
  endfunction

  // one error in one code, remembered for the check
  function automatic void add_error(ref case_t item, input int flit_byte, input logic [7:0] value);
    item.flit[8 * flit_byte +: 8] ^= value;
    item.error_code[flit_byte % 3] = 1'b1;
    item.error_byte[flit_byte % 3] = 8'(flit_byte);
    item.error_value[flit_byte % 3] = value;
  endfunction

  initial begin
    case_t item;
    int    number = 0;
    int    first;
    int    second;
    logic [7:0] value;
    break_check = $test$plusargs("break");
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // clean flits
    for (int trial = 0; trial < 8; trial++) begin
      send(new_case(number++), trial % 2);
    end

    // one error at every flit byte: every code, both halves, check bytes
    // (134 to 139) and CRC fields (4, 5, 132, 133)
    for (int flit_byte = 0; flit_byte < 256; flit_byte++) begin
      item = new_case(number++);
      add_error(item, flit_byte, 8'(1 + $urandom % 255));
      send(item, $urandom % 2);
    end

    // one error in each code at once
    for (int trial = 0; trial < 30; trial++) begin
      item = new_case(number++);
      for (int code = 0; code < 3; code++) begin
        add_error(item, 3 * ($urandom % ((code == 0) ? 86 : 85)) + code, 8'(1 + $urandom % 255));
      end
      send(item, 0);
    end

    // two errors of one magnitude in one code: S0 zero
    for (int trial = 0; trial < 20; trial++) begin
      item = new_case(number++);
      first = 3 * ($urandom % 85) + trial % 3;
      second = first + 3 * (1 + $urandom % 10);
      if (second > 255) begin
        second = first - 3 * (1 + $urandom % 10);
      end
      value = 8'(1 + $urandom % 255);
      item.flit[8 * first +: 8] ^= value;
      item.flit[8 * second +: 8] ^= value;
      send(item, 0);
    end

    // two errors with alpha^q1*e1 = alpha^q2*e2: S1 zero
    for (int trial = 0; trial < 20; trial++) begin
      item = new_case(number++);
      first = 3 * ($urandom % 40) + trial % 3;
      second = first + 3 * (1 + $urandom % 40);
      value = 8'(1 + $urandom % 255);
      item.flit[8 * first +: 8] ^= value;
      item.flit[8 * second +: 8] ^= gf_mul(value, gf_inv(gf_pow(8'h02, second / 3 - first / 3)));
      send(item, 1);
    end

    // random double errors in one code: miscorrections and out-of-range p
    for (int trial = 0; trial < 60; trial++) begin
      item = new_case(number++);
      first = 3 * ($urandom % 85) + trial % 3;
      second = 3 * ($urandom % 85) + trial % 3;
      item.flit[8 * first +: 8] ^= 8'(1 + $urandom % 255);
      item.flit[8 * second +: 8] ^= 8'(1 + $urandom % 255);
      send(item, 0);
    end

    @(posedge clk);
    #0.1;
    beat_valid = 1'b0;
    repeat (6) @(posedge clk);

    if (errors == 0 && flits == number && pending_locator.size() == 0 && &bytes_corrected
        && zero_s0 >= 20 && zero_s1 >= 20) begin
      $display("PASS tb_fec: %0d flits, %0d corrected, %0d uncorrectable, %0d S0-zero, %0d S1-zero codes",
               flits, corrected, uncorrectable_flits, zero_s0, zero_s1);
    end else begin
      $fatal(1, "FAIL tb_fec: %0d errors, %0d of %0d flits, %0d bytes corrected, %0d %0d", errors,
             flits, number, $countones(bytes_corrected), zero_s0, zero_s1);
    end
    $finish;
  end

endmodule
