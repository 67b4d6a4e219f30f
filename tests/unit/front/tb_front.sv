// Front end from the PHY pins to the replay half, against a framing model of its own
module tb_front;
  import flitrx_pkg::*;
  import front_ref_pkg::*;

  localparam int CYCLES = 6000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         phy_valid = 1'b0;
  logic         phy_start = 1'b0;
  logic [511:0] phy_data = '0;

  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [3:0]   beat_slot;
  logic [511:0] beat_data;
  logic         live_half_valid;
  logic         live_half_index;
  logic [3:0]   live_flit_slot;
  logic [511:0] live_beat_even;
  logic [511:0] live_beat_odd;
  logic [9:0]   live_seq;
  logic [15:0]  live_desc;
  logic         flit_start_valid;
  logic [3:0]   flit_start_slot;
  logic         framing_error;
  logic [15:0]  live_remainder;
  logic         live_crc_ok;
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
  logic         shadow_read_enable;
  logic [5:0]   shadow_read_row;
  logic [511:0] shadow_read_data;
  logic         replay_half_valid;
  logic         replay_half_index;
  logic [3:0]   replay_flit_slot;
  logic [511:0] replay_beat_even;
  logic [511:0] replay_beat_odd;
  logic [9:0]   replay_seq;
  logic [15:0]  replay_desc;
  logic [1:0]   fec_recheck_ok;

  always #0.5 clk = ~clk;

  rx_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .phy_valid       (phy_valid),
    .phy_start       (phy_start),
    .phy_data        (phy_data),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .live_half_valid (live_half_valid),
    .live_half_index (live_half_index),
    .live_flit_slot  (live_flit_slot),
    .live_beat_even  (live_beat_even),
    .live_beat_odd   (live_beat_odd),
    .live_seq        (live_seq),
    .live_desc       (live_desc),
    .flit_start_valid(flit_start_valid),
    .flit_start_slot (flit_start_slot),
    .framing_error   (framing_error)
  );

  crc_check u_crc (
    .clk           (clk),
    .beat_data     (beat_data),
    .beat_odd      (beat_index[0]),
    .live_remainder(live_remainder),
    .live_crc_ok   (live_crc_ok)
  );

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

  shadow_queue u_shadow (
    .clk         (clk),
    .write_enable(beat_valid),
    .write_row   ({beat_slot, beat_index}),
    .write_data  (beat_data),
    .read_enable (shadow_read_enable),
    .read_row    (shadow_read_row),
    .read_data   (shadow_read_data)
  );

  replay_engine u_replay (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_slot         (beat_slot),
    .shadow_read_enable(shadow_read_enable),
    .shadow_read_row   (shadow_read_row),
    .shadow_read_data  (shadow_read_data),
    .live_half_valid   (live_half_valid),
    .live_half_index   (live_half_index),
    .live_flit_slot    (live_flit_slot),
    .live_remainder    (live_remainder),
    .fec_valid         (fec_valid),
    .fec_code_beat_hot (fec_code_beat_hot),
    .fec_code_half_byte_hot (fec_code_half_byte_hot),
    .fec_code_magnitude(fec_code_magnitude),
    .replay_half_valid (replay_half_valid),
    .replay_half_index (replay_half_index),
    .replay_flit_slot  (replay_flit_slot),
    .replay_beat_even  (replay_beat_even),
    .replay_beat_odd   (replay_beat_odd),
    .replay_seq        (replay_seq),
    .replay_desc       (replay_desc),
    .fec_recheck_ok    (fec_recheck_ok)
  );

  // stimulus, one entry a cycle
  logic         stimulus_valid [CYCLES];
  logic         stimulus_start [CYCLES];
  logic [511:0] stimulus_data [CYCLES];
  logic         stimulus_reset [CYCLES];

  // expected outputs by cycle
  typedef struct {
    logic [1023:0] half;
    logic          index;
    logic [3:0]    slot;
  } half_t;

  half_t        expect_live [int];
  logic [15:0]  expect_remainder [int];
  half_t        expect_replay [int];
  logic [3:0]   expect_fec [int];
  logic [1:0]   expect_recheck [int];
  logic [3:0]   expect_start [int];
  bit           expect_framing [int];

  int  errors = 0;
  int  planned_live = 0;
  int  planned_replays = 0;
  int  cycle = 0;
  int  live_halves = 0;
  int  replayed_halves = 0;
  int  corrected_halves = 0;
  int  recheck_failures = 0;
  int  framing_events = 0;
  int  failing_halves = 0;
  int  crc_field_corrections = 0;
  int  check_byte_corrections = 0;
  bit  break_check;

  task automatic report(input string text);
    errors++;
    if (errors < 12) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // build the stimulus
  int position = 0;
  int number = 0;

  function automatic void put_beat(input logic valid, input logic start, input logic [511:0] data);
    if (position < CYCLES) begin
      stimulus_valid[position] = valid;
      stimulus_start[position] = start;
      stimulus_data[position] = data;
      stimulus_reset[position] = 1'b0;
    end
    position++;
  endfunction

  function automatic logic [2047:0] damaged_flit();
    logic [2047:0] flit;
    int            kind;
    int            first;
    int            second;
    flit = random_flit(10'(number));
    number++;
    kind = $urandom % 10;
    case (kind)
      0, 1, 2: ;
      3, 4: flit[8 * ($urandom % 256) +: 8] ^= 8'(1 + $urandom % 255);
      5: begin
        // one error in each code
        for (int code = 0; code < 3; code++) begin
          flit[8 * (3 * ($urandom % 85) + code) +: 8] ^= 8'(1 + $urandom % 255);
        end
      end
      6: flit[8 * (132 + $urandom % 8) +: 8] ^= 8'(1 + $urandom % 255);
      7: flit[8 * (4 + $urandom % 8) +: 8] ^= 8'(1 + $urandom % 255);
      default: begin
        // two errors in one code
        first = 3 * ($urandom % 85) + $urandom % 3;
        second = 3 * ($urandom % 85) + first % 3;
        flit[8 * first +: 8] ^= 8'(1 + $urandom % 255);
        flit[8 * second +: 8] ^= 8'(1 + $urandom % 255);
      end
    endcase
    return flit;
  endfunction

  function automatic void build_stimulus();
    logic [2047:0] flit;
    int            kind;
    int            beats;
    while (position < CYCLES - 40) begin
      flit = damaged_flit();
      kind = $urandom % 16;
      beats = (kind < 12) ? 4 : 1 + $urandom % 3;
      for (int beat = 0; beat < beats; beat++) begin
        put_beat(1'b1, beat == 0, flit[512 * beat +: 512]);
      end
      case (kind)
        12: ;
        13: put_beat(1'b0, 1'b0, '0);
        14: begin
          put_beat(1'b1, 1'b0, {16{$urandom}});
          put_beat(1'b0, 1'b0, '0);
        end
        default: begin
          repeat ($urandom % 3) begin
            put_beat(1'b0, 1'b0, {16{$urandom}});
          end
          if (kind == 15) begin
            put_beat(1'b1, 1'b0, {16{$urandom}});
          end
        end
      endcase
    end
    while (position < CYCLES) begin
      put_beat(1'b0, 1'b0, '0);
    end
    // traffic during reset is ignored, also at the start
    for (int index = 0; index < 8; index++) begin
      stimulus_reset[index] = 1'b1;
    end
    for (int index = 3000; index < 3020; index++) begin
      stimulus_reset[index] = 1'b1;
    end
  endfunction

  function automatic void drop_from(input int first);
    for (int at = first; at < first + 8; at++) begin
      expect_live.delete(at);
      expect_remainder.delete(at);
      expect_replay.delete(at);
      expect_fec.delete(at);
      expect_recheck.delete(at);
      expect_start.delete(at);
      expect_framing.delete(at);
    end
  endfunction

  // framing model, per cycle
  function automatic void build_expectations();
    int            expected_beat;
    logic [3:0]    slot;
    logic [2047:0] flit;
    logic [47:0]   pair;
    logic [9:0]    decoded;
    logic [2047:0] corrected;
    logic [1:0]    recheck;
    half_t         item;
    expected_beat = 0;
    slot = 4'd0;
    flit = '0;
    // stimulus t is on the pins in cycle t+1
    for (int t = 0; t < CYCLES; t++) begin
      if (stimulus_reset[t]) begin
        // the pipeline is cleared at the end of the first reset cycle
        drop_from(t + 2);
        expected_beat = 0;
        slot = 4'd0;
        continue;
      end
      if (expected_beat != 0 && (!stimulus_valid[t] || stimulus_start[t])) begin
        expect_framing[t + 2] = 1'b1;
        expected_beat = 0;
      end
      if (stimulus_valid[t] && !stimulus_start[t] && expected_beat == 0) begin
        expect_framing[t + 2] = 1'b1;
        continue;
      end
      if (!stimulus_valid[t] || (!stimulus_start[t] && expected_beat == 0)) begin
        continue;
      end
      flit[512 * expected_beat +: 512] = stimulus_data[t];
      if (expected_beat == 0) begin
        expect_start[t + 2] = slot;
      end
      if (expected_beat % 2 == 1) begin
        item.half = flit[1024 * (expected_beat / 2) +: 1024];
        item.index = 1'(expected_beat / 2);
        item.slot = slot;
        expect_live[t + 2] = item;
        expect_remainder[t + 3] = half_remainder(item.half);
        expect_replay[t + 6] = item;
      end
      if (expected_beat == 3) begin
        expect_fec[t + 4] = slot;
        pair = syndromes(flit);
        corrected = flit;
        for (int code = 0; code < 3; code++) begin
          decoded = decode_code(pair[8 * code +: 8], pair[24 + 8 * code +: 8], code);
          if (decoded[8]) begin
            corrected[8 * decoded[7:0] +: 8] ^= pair[8 * code +: 8];
            crc_field_corrections += decoded[7:0] inside {8'd4, 8'd5, 8'd132, 8'd133};
            check_byte_corrections += decoded[7:0] inside {[8'd134:8'd139]};
          end
        end
        for (int h = 0; h < 2; h++) begin
          recheck[h] = half_remainder(corrected[1024 * h +: 1024]) == 16'd0;
        end
        expect_recheck[t + 5] = recheck;
        // the replayed halves of a complete flit carry the corrections
        item = expect_replay[t + 4];
        item.half = corrected[1023:0];
        expect_replay[t + 4] = item;
        item = expect_replay[t + 6];
        item.half = corrected[2047:1024];
        expect_replay[t + 6] = item;
        slot = slot + 4'd1;
      end
      expected_beat = (expected_beat + 1) % 4;
    end
  endfunction

  // checks, every cycle
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    half_t item;
    if (live_half_valid !== expect_live.exists(cycle)) begin
      report($sformatf("live_half_valid %b", live_half_valid));
    end else if (live_half_valid) begin
      item = expect_live[cycle];
      live_halves++;
      if ({live_beat_odd, live_beat_even} !== item.half || live_half_index !== item.index
          || live_flit_slot !== item.slot || live_seq !== item.half[9:0]
          || live_desc !== item.half[31:16]) begin
        report("live half");
      end
    end
    if (expect_remainder.exists(cycle)) begin
      if (live_remainder !== expect_remainder[cycle] || live_crc_ok !== (expect_remainder[cycle] == 0)
          || live_seq !== expect_live[cycle - 1].half[9:0] || live_desc !== expect_live[cycle - 1].half[31:16]) begin
        report($sformatf("remainder %h, expected %h", live_remainder, expect_remainder[cycle]));
      end
      failing_halves += (expect_remainder[cycle] != 0);
    end
    if (flit_start_valid !== expect_start.exists(cycle)) begin
      report($sformatf("flit_start_valid %b", flit_start_valid));
    end else if (flit_start_valid && flit_start_slot !== expect_start[cycle]) begin
      report("flit_start_slot");
    end
    if (framing_error !== expect_framing.exists(cycle)) begin
      report($sformatf("framing_error %b", framing_error));
    end
    framing_events += framing_error;
    if (fec_valid !== expect_fec.exists(cycle)) begin
      report($sformatf("fec_valid %b", fec_valid));
    end else if (fec_valid && fec_flit_slot !== expect_fec[cycle]) begin
      report("fec_flit_slot");
    end
    if (expect_recheck.exists(cycle)) begin
      if (fec_recheck_ok !== (break_check ? ~expect_recheck[cycle] : expect_recheck[cycle])) begin
        report($sformatf("fec_recheck_ok %b, expected %b", fec_recheck_ok, expect_recheck[cycle]));
      end
      recheck_failures += 2 - $countones(expect_recheck[cycle]);
    end
    if (replay_half_valid !== expect_replay.exists(cycle)) begin
      report($sformatf("replay_half_valid %b", replay_half_valid));
    end else if (replay_half_valid) begin
      item = expect_replay[cycle];
      replayed_halves++;
      if ({replay_beat_odd, replay_beat_even} !== item.half || replay_half_index !== item.index
          || replay_flit_slot !== item.slot || replay_seq !== item.half[9:0]
          || replay_desc !== item.half[31:16]) begin
        report($sformatf("replay half %0d slot %0d", item.index, item.slot));
      end
      if ({replay_beat_odd, replay_beat_even} !== {shadow_copy(cycle)}) begin
        corrected_halves++;
      end
    end
  end

  // the received half, to count the halves that the replay changed
  function automatic logic [1023:0] shadow_copy(input int at);
    return expect_live[at - 4].half;
  endfunction

  initial begin
    break_check = $test$plusargs("break");
    build_stimulus();
    build_expectations();
    planned_live = expect_live.num();
    planned_replays = expect_replay.num();
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);
      #0.1;
      rst_n = !stimulus_reset[t];
      phy_valid = stimulus_valid[t];
      phy_start = stimulus_start[t];
      phy_data = stimulus_data[t];
    end
    repeat (8) @(posedge clk);
    if (errors == 0 && live_halves > 1500 && live_halves == planned_live
        && replayed_halves == planned_replays && corrected_halves > 200
        && recheck_failures > 20 && framing_events > 50 && failing_halves > 400
        && crc_field_corrections > 5 && check_byte_corrections > 5) begin
      $display("PASS tb_front: %0d halves (%0d failing CRC), %0d changed on replay, %0d failed rechecks, %0d framing errors, %0d CRC-field and %0d check-byte corrections",
               live_halves, failing_halves, corrected_halves, recheck_failures, framing_events,
               crc_field_corrections, check_byte_corrections);
    end else begin
      $fatal(1, "FAIL tb_front: %0d errors, %0d halves, %0d replayed, %0d changed, %0d rechecks, %0d framing, %0d failing",
             errors, live_halves, replayed_halves, corrected_halves, recheck_failures, framing_events, failing_halves);
    end
    $finish;
  end

endmodule
