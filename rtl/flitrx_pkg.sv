// Shared constants of the flit receive layer
package flitrx_pkg;

  localparam int BEAT_BITS = 512;
  localparam int SLOT_BITS = 128;
  localparam int SEQ_BITS = 10;
  localparam int FLIT_SLOTS = 16;
  localparam int DESC_BITS = 16;
  localparam int PTR_BITS = 12;

  // channel codes of the run descriptor
  localparam logic [1:0] CHANNEL_NONE = 2'd0;
  localparam logic [1:0] CHANNEL_IO = 2'd1;
  localparam logic [1:0] CHANNEL_CACHE = 2'd2;
  localparam logic [1:0] CHANNEL_MEM = 2'd3;

  // receive buffer regions, in rows of every bank
  localparam logic [7:0] IO_ROW_BASE = 8'd0;
  localparam logic [7:0] CACHE_ROW_BASE = 8'd64;
  localparam logic [7:0] MEM_ROW_BASE = 8'd128;
  localparam int IO_ROWS = 64;
  localparam int CACHE_ROWS = 64;
  localparam int MEM_ROWS = 128;

  // the four slots behind every write pointer that are never advertised
  localparam int GUARD_SLOTS = 4;
  localparam int FLIT_CREDITS = 64;

  // port widths in slots
  localparam int IO_PORT_SLOTS = 2;
  localparam int CACHE_PORT_SLOTS = 2;
  localparam int MEM_PORT_SLOTS = 4;

  // pointer fields: {row, bank}
  function automatic logic [7:0] pointer_row(input logic [PTR_BITS-1:0] pointer);
    return pointer[11:4];
  endfunction

  function automatic logic [3:0] pointer_bank(input logic [PTR_BITS-1:0] pointer);
    return pointer[3:0];
  endfunction

endpackage
