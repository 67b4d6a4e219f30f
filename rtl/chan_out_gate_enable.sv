// Enable of one head data gate of chan_out: the head's load that does not wait on ready, or ready.
// A module of its own, so that synthesis, which keeps the hierarchy until mapping, leaves one OR
// beside each gate rather than one shared OR.
module chan_out_gate_enable (
  input  logic load,
  input  logic ready,
  output logic enable
);

  assign enable = load | ready;

endmodule
