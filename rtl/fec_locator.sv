// Single-byte locator of each code, one cycle from the syndrome registers.
// The error lies at p = log(S1) - log(S0) mod 255. The syndrome unit hands
// over both logs as one-hot residues mod 17, 5 and 3, so the division is a
// rotation of each residue and every position q of the code is then matched
// by one AND of three residue bits. The one-hot bytes and beats, the byte
// index and the flags all come from OR trees over these matches, with no
// carry chain anywhere. Results that fan out to more than one unit leave
// from a register of their own for each consumer.
module fec_locator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             syndrome_valid,
  input  logic [3:0]       syndrome_slot,
  input  logic [2:0][7:0]  syndrome_s0,
  input  logic [2:0]       syndrome_s0_zero,
  input  logic [2:0]       syndrome_s1_zero,
  input  logic [2:0][24:0] syndrome_s0_residue,
  input  logic [2:0][24:0] syndrome_s1_residue,

  // registered at the end of F+2 (fec_code_index, _beat and _lane are fields
  // of fec_code_byte); fec_valid is a pulse in F+3, the rest hold
  output logic             fec_valid,
  output logic [3:0]       fec_flit_slot,
  output logic             fec_error,
  output logic             fec_uncorrectable,
  output logic [1:0]       fec_touches_half,

  // per code c; beat_hot and half_byte_hot (one-hot of flit byte mod 128)
  // are zero without a correction
  output logic [2:0]       fec_code_correct,
  output logic [2:0]       fec_code_uncorrectable,
  output logic [2:0][6:0]  fec_code_index,
  output logic [2:0][7:0]  fec_code_byte,
  output logic [2:0][1:0]  fec_code_beat,
  output logic [2:0][5:0]  fec_code_lane,
  output logic [2:0][3:0]  fec_code_beat_hot,
  output logic [2:0][127:0] fec_code_half_byte_hot,
  output logic [2:0][7:0]  fec_code_magnitude,

  // fec_valid for the replay engine, and for the tracker its slot one-hot and
  // the cancel condition (error, correctable, a correction in half 0)
  output logic             fec_replay_valid,
  output logic [15:0]      fec_flit_slot_hot,
  output logic             fec_corrects_half0,

  // per-code copies for the correction masks of the replayed beats
  output logic [2:0][3:0]  fec_write_beat_hot,
  output logic [2:0][127:0] fec_write_half_byte_hot,
  output logic [2:0][7:0]  fec_write_magnitude
);

  localparam int POSITIONS = 86;

  // q = byte div 3, for any byte of the code
  function automatic logic [255:0][6:0] index_table();
    logic [255:0][6:0] table_value;
    for (int value = 0; value < 256; value++) begin
      table_value[value] = 7'(value / 3);
    end
    return table_value;
  endfunction

  localparam logic [255:0][6:0] INDEX = index_table();

  logic [2:0][16:0]          ratio_17;
  logic [2:0][4:0]           ratio_5;
  logic [2:0][2:0]           ratio_3;
  logic [2:0][POSITIONS-1:0] match;
  logic [2:0][7:0]           flit_byte;
  logic [2:0][3:0]           beat_hot;
  logic [2:0][127:0]         half_byte_hot;
  logic [2:0]                correct;
  logic [2:0]                uncorrectable;
  logic                      locator_clk;
  logic                      write_clk;
  logic                      replay_idle;

  // residues of log(S1/S0)
  always_comb begin
    for (int code = 0; code < 3; code++) begin
      ratio_17[code] = '0;
      ratio_5[code] = '0;
      ratio_3[code] = '0;
      for (int a = 0; a < 17; a++) begin
        for (int b = 0; b < 17; b++) begin
          ratio_17[code][(a - b + 17) % 17] |= syndrome_s1_residue[code][8 + a] & syndrome_s0_residue[code][8 + b];
        end
      end
      for (int a = 0; a < 5; a++) begin
        for (int b = 0; b < 5; b++) begin
          ratio_5[code][(a - b + 5) % 5] |= syndrome_s1_residue[code][3 + a] & syndrome_s0_residue[code][3 + b];
        end
      end
      for (int a = 0; a < 3; a++) begin
        for (int b = 0; b < 3; b++) begin
          ratio_3[code][(a - b + 3) % 3] |= syndrome_s1_residue[code][a] & syndrome_s0_residue[code][b];
        end
      end
    end
  end

  // position matches, q below the code's length
  always_comb begin
    for (int code = 0; code < 3; code++) begin
      for (int q = 0; q < POSITIONS; q++) begin
        match[code][q] = (3 * q + code < 256) && ratio_17[code][q % 17] && ratio_5[code][q % 5]
                         && ratio_3[code][q % 3];
      end
    end
  end

  // OR trees over the matches
  always_comb begin
    for (int code = 0; code < 3; code++) begin
      flit_byte[code] = '0;
      beat_hot[code] = '0;
      half_byte_hot[code] = '0;
      for (int q = 0; q < POSITIONS; q++) begin
        if (3 * q + code < 256) begin
          flit_byte[code] |= {8{match[code][q]}} & 8'(3 * q + code);
          beat_hot[code][(3 * q + code) / 64] |= match[code][q];
          half_byte_hot[code][(3 * q + code) % 128] |= match[code][q];
        end
      end
      correct[code] = |match[code];
      uncorrectable[code] = (syndrome_s0_zero[code] != syndrome_s1_zero[code])
                          || (!syndrome_s0_zero[code] && !syndrome_s1_zero[code] && !correct[code]);
    end
  end

  // result registers; the flags are also cleared by reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= syndrome_valid;
    end
  end

  // The replay engine's copy is stored inverted, because synthesis merges
  // two flops with the same input and reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_idle <= 1'b1;
    end else begin
      replay_idle <= ~syndrome_valid;
    end
  end

  assign fec_replay_valid = ~replay_idle;

  clock_gate u_locator_gate (
    .clk        (clk),
    .enable     (syndrome_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (locator_clk)
  );

  always_ff @(posedge locator_clk) begin
    if (!rst_n) begin
      fec_error <= 1'b0;
      fec_uncorrectable <= 1'b0;
      fec_touches_half <= 2'b00;
      fec_code_correct <= 3'b000;
      fec_code_uncorrectable <= 3'b000;
      fec_corrects_half0 <= 1'b0;
    end else begin
      fec_error <= |correct;
      fec_uncorrectable <= |uncorrectable;
      fec_touches_half <= {|(beat_hot[0][3:2] | beat_hot[1][3:2] | beat_hot[2][3:2]),
                           |(beat_hot[0][1:0] | beat_hot[1][1:0] | beat_hot[2][1:0])};
      fec_corrects_half0 <= |correct & ~|uncorrectable
                            & |(beat_hot[0][1:0] | beat_hot[1][1:0] | beat_hot[2][1:0]);
      fec_code_correct <= correct;
      fec_code_uncorrectable <= uncorrectable;
    end
  end

  always_ff @(posedge locator_clk) begin
    fec_flit_slot <= syndrome_slot;
    fec_flit_slot_hot <= 16'd1 << syndrome_slot;
    fec_code_byte <= flit_byte;
    fec_code_beat_hot <= beat_hot;
    fec_code_half_byte_hot <= half_byte_hot;
    fec_code_magnitude <= syndrome_s0;
  end

  // Each copy has its own gate, which also keeps synthesis from merging it
  // with the registers above.
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (syndrome_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    fec_write_beat_hot <= beat_hot;
    fec_write_half_byte_hot <= half_byte_hot;
    fec_write_magnitude <= syndrome_s0;
  end

  // copies against their originals
  assert property (@(posedge clk) disable iff (!rst_n) fec_replay_valid == fec_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
                   fec_valid |-> fec_flit_slot_hot == 16'd1 << fec_flit_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
                   fec_valid |-> fec_corrects_half0 == (fec_error && !fec_uncorrectable && fec_touches_half[0]));
  assert property (@(posedge clk) disable iff (!rst_n)
                   fec_valid |-> fec_write_beat_hot == fec_code_beat_hot
                                 && fec_write_half_byte_hot == fec_code_half_byte_hot
                                 && fec_write_magnitude == fec_code_magnitude);

  // fields of the registered byte
  always_comb begin
    for (int code = 0; code < 3; code++) begin
      fec_code_index[code] = INDEX[fec_code_byte[code]];
      fec_code_beat[code] = fec_code_byte[code][7:6];
      fec_code_lane[code] = fec_code_byte[code][5:0];
    end
  end

endmodule
