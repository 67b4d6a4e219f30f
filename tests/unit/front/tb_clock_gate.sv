// Flops behind clock_gate against flops with a plain load enable
module tb_clock_gate;

  logic        clk = 1'b0;
  logic        enable;
  logic        test_enable;
  logic [31:0] source;
  logic [31:0] gated_copy;
  logic [31:0] enabled_copy;
  logic        gated_clk;
  int          errors = 0;
  int          loads = 0;
  bit          break_check;

  always #0.5 clk = ~clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // stimulus from clk-domain flops
  always_ff @(posedge clk) begin
    source <= $urandom;
    enable <= ($urandom % 3) == 0;
    test_enable <= ($urandom % 16) == 0;
  end

  always_ff @(posedge gated_clk) begin
    gated_copy <= source;
  end

  always_ff @(posedge clk) begin
    if (enable | test_enable) begin
      enabled_copy <= break_check ? source ^ 32'd1 : source;
      loads <= loads + 1;
    end
  end

  always @(negedge clk) begin
    if ($time > 5 && gated_copy !== enabled_copy) begin
      errors++;
      if (errors < 5) begin
        $display("mismatch at %0t: gated %h enabled %h", $time, gated_copy, enabled_copy);
      end
    end
  end

  initial begin
    break_check = $test$plusargs("break");
    source = '0;
    enable = 1'b1;
    test_enable = 1'b0;
    repeat (20000) @(posedge clk);
    if (errors == 0 && loads > 5000) begin
      $display("PASS tb_clock_gate: %0d loads", loads);
    end else begin
      $fatal(1, "FAIL tb_clock_gate: %0d mismatches, %0d loads", errors, loads);
    end
    $finish;
  end

endmodule
