// crc_check against the bit-serial reference and the vector file
module tb_crc_check;
  import front_ref_pkg::*;

  logic         clk = 1'b0;
  logic [511:0] beat_data;
  logic         beat_odd;
  logic [15:0]  live_remainder;
  logic         live_crc_ok;

  int           cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           passed_halves = 0;
  bit           break_check;
  logic [15:0]  expected_remainder [int];

  always #0.5 clk = ~clk;

  crc_check u_dut (
    .clk           (clk),
    .beat_data     (beat_data),
    .beat_odd      (beat_odd),
    .live_remainder(live_remainder),
    .live_crc_ok   (live_crc_ok)
  );

  // outputs in the cycle after the odd beat
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (expected_remainder.exists(cycle)) begin
      checked++;
      if (live_remainder !== expected_remainder[cycle]
          || live_crc_ok !== (expected_remainder[cycle] == 16'd0)) begin
        errors++;
        $display("cycle %0d: remainder %h ok %b, expected %h", cycle, live_remainder, live_crc_ok,
                 expected_remainder[cycle]);
      end
      if (expected_remainder[cycle] == 16'd0) begin
        passed_halves++;
      end
      expected_remainder.delete(cycle);
    end
  end

  task automatic send_half(input logic [1023:0] half, input logic [15:0] expected, input int idle);
    logic [15:0] remainder;
    remainder = expected;
    if (break_check) begin
      remainder[0] = ~remainder[0];
    end
    @(posedge clk);
    #0.1;
    beat_data = half[511:0];
    beat_odd = 1'b0;
    @(posedge clk);
    #0.1;
    beat_data = half[1023:512];
    beat_odd = 1'b1;
    expected_remainder[cycle + 1] = remainder;
    repeat (idle) begin
      @(posedge clk);
      #0.1;
      beat_data = {16{$urandom}};
      beat_odd = $urandom;
    end
  endtask

  function automatic logic [1023:0] random_half();
    logic [1023:0] half;
    for (int word = 0; word < 32; word++) begin
      half[32 * word +: 32] = $urandom;
    end
    half[47:32] = crc16_serial(half);
    return half;
  endfunction

  int            file;
  int            vectors = 0;
  string         path;
  string         text;
  logic [15:0]   file_crc;
  logic [1023:0] half;
  logic [1023:0] sealed;
  int            position;

  initial begin
    break_check = $test$plusargs("break");
    beat_data = '0;
    beat_odd = 1'b0;
    repeat (3) @(negedge clk);

    // vector file: each half as given, and again with its CRC field holding
    // the file's CRC, which must leave a zero remainder
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/crc_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL tb_crc_check: %s not found", path);
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() < 260 || text.substr(0, 1) == "//") begin
        continue;
      end
      void'($sscanf(text, "%h %h", half, file_crc));
      if (crc16_serial(half) !== file_crc) begin
        errors++;
        $display("vector %0d: reference CRC %h, file %h", vectors, crc16_serial(half), file_crc);
      end
      send_half(half, file_crc ^ half[47:32], 0);
      sealed = half;
      sealed[47:32] = file_crc;
      send_half(sealed, 16'd0, 1);
      vectors++;
    end
    $fclose(file);

    // random halves, good and damaged, back to back and with gaps
    for (int trial = 0; trial < 400; trial++) begin
      half = random_half();
      case (trial % 4)
        1: begin
          position = $urandom % 1024;
          half[position] = ~half[position];
        end
        2: begin
          // the FEC field is outside the CRC
          position = 48 + $urandom % 48;
          half[position] = ~half[position];
        end
        3: begin
          half[8 * ($urandom % 128) +: 8] ^= 8'(1 + $urandom % 255);
        end
        default: ;
      endcase
      send_half(half, half_remainder(half), $urandom % 3);
    end
    repeat (4) @(negedge clk);

    if (errors == 0 && vectors >= 8 && checked == 400 + 2 * vectors && passed_halves > 200) begin
      $display("PASS tb_crc_check: %0d halves, %0d vectors, %0d passing", checked, vectors, passed_halves);
    end else begin
      $fatal(1, "FAIL tb_crc_check: %0d errors, %0d halves, %0d vectors", errors, checked, vectors);
    end
    $finish;
  end

endmodule
