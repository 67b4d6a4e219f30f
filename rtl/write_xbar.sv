// Write crossbar of the receive buffer.
// A half is written in two cycles. Cycle A (run A, or the first four slots of a single run) goes
// to the banks before the CRC result, at the pointer of the channel that the unchecked
// descriptor names, and does not move the pointer. Cycle B (the rest) is written only when the
// tracker releases the half, and every released write cycle is announced as a piece one cycle
// later with its slots for the forward path. When NUM_BANKS is a multiple of 4, the write register
// holds the four lanes in class order (lane b mod 4 for bank b), rotated ahead of it, so each lane
// drives the banks of its class with no select; other bank counts keep the lanes unrotated with a
// lane select per bank between the register and the macros.
module write_xbar
  import flitrx_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [DESC_BITS-1:0]                 live_desc_early,
  input  logic                                 live_desc_early_valid,
  input  logic [BEAT_BITS-1:0]                 live_beat_even,
  input  logic [BEAT_BITS-1:0]                 live_beat_odd,
  input  logic [BEAT_BITS-1:0]                 replay_beat_even,
  input  logic [BEAT_BITS-1:0]                 replay_beat_odd,
  input  logic [DESC_BITS-1:0]                 replay_desc_next,

  input  logic                                 write_live_load,
  input  logic                                 write_replay_load,
  input  logic                                 write_replay_rewind,
  input  logic                                 write_cancel,
  input  logic                                 write_release,
  input  logic                                 write_release_replay,
  input  logic                                 write_checkpoint,
  input  logic [SEQ_BITS-1:0]                  write_release_seq,
  input  logic [3:0]                           write_release_tag,
  input  logic                                 write_release_match,
  input  logic [3:0]                           status_next_tag,

  output logic [NUM_BANKS-1:0]                 bank_we,
  output logic [NUM_BANKS-1:0][7:0]            bank_waddr,
  output logic [NUM_BANKS-1:0][SLOT_BITS-1:0]  bank_wdata,
  output logic [NUM_BANKS-1:0]                 bank_we_next,

  output logic                                 piece_valid,
  output logic [1:0]                           piece_channel,
  output logic [2:0]                           piece_count,
  output logic [PTR_BITS-1:0]                  piece_ptr,
  output logic [SEQ_BITS-1:0]                  piece_seq,
  output logic [SEQ_BITS-1:0]                  piece_seq_next,
  output logic [3:0]                           piece_tag,
  output logic                                 piece_status_match,   // piece_tag equals the status tag
  output logic                                 piece_committed,
  output logic                                 piece_run_start,
  output logic [3:0][SLOT_BITS-1:0]            piece_slots,

  output logic [2:0]                           rewind_mask,
  output logic [2:0][PTR_BITS-1:0]             rewind_ptr
);

  localparam logic [4:0] BANK_COUNT = 5'(NUM_BANKS);

  typedef logic [3:0][SLOT_BITS-1:0] lanes_t;
  typedef logic [NUM_BANKS-1:0][3:0] hits_t;

  typedef struct packed {
    logic       one_run;
    logic       two_runs;
    logic [1:0] a_index;
    logic [1:0] b_index;
    logic [2:0] a_length;
    logic [2:0] a_count;
    logic [2:0] b_count;
  } runs_t;

  // runs of a run descriptor (bytes 2 and 3 of the control slot)
  function automatic runs_t decode_runs(input logic [DESC_BITS-1:0] desc);
    logic [1:0] a_channel;
    logic [2:0] a_length;
    logic [1:0] b_channel;
    logic [2:0] b_length;
    logic       zero_bits;
    runs_t      result;
    a_channel = desc[1:0];
    a_length = desc[4:2];
    b_channel = desc[9:8];
    b_length = desc[12:10];
    zero_bits = (desc[7:5] == 3'd0) && (desc[15:13] == 3'd0);
    result.one_run = zero_bits && (a_channel != CHANNEL_NONE) && (a_length != 3'd0)
                     && (b_channel == CHANNEL_NONE) && (b_length == 3'd0);
    result.two_runs = zero_bits
                      && (((a_channel == CHANNEL_CACHE) && (b_channel == CHANNEL_MEM))
                          || ((a_channel == CHANNEL_MEM) && (b_channel == CHANNEL_CACHE)))
                      && (a_length != 3'd0) && (a_length <= 3'd4)
                      && (b_length != 3'd0) && (b_length <= 3'd4)
                      && ({1'b0, a_length} + {1'b0, b_length} <= 4'd7);
    result.a_index = (a_channel == CHANNEL_NONE) ? 2'd0 : a_channel - 2'd1;
    result.b_index = result.two_runs ? b_channel - 2'd1 : result.a_index;
    result.a_length = a_length;
    result.a_count = result.two_runs ? a_length : (result.one_run ? ((a_length > 3'd4) ? 3'd4 : a_length) : 3'd0);
    result.b_count = result.two_runs ? b_length : ((result.one_run && (a_length > 3'd4)) ? a_length - 3'd4 : 3'd0);
    return result;
  endfunction

  // pointer index: 0 io, 1 cache, 2 mem
  function automatic logic [7:0] row_after(input logic [7:0] row, input logic [1:0] index);
    logic [7:0] first;
    logic [7:0] last;
    case (index)
      2'd0: begin
        first = IO_ROW_BASE;
        last = IO_ROW_BASE + 8'(IO_ROWS - 1);
      end
      2'd1: begin
        first = CACHE_ROW_BASE;
        last = CACHE_ROW_BASE + 8'(CACHE_ROWS - 1);
      end
      default: begin
        first = MEM_ROW_BASE;
        last = MEM_ROW_BASE + 8'(MEM_ROWS - 1);
      end
    endcase
    return (row == last) ? first : row + 8'd1;
  endfunction

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] pointer,
                                                  input logic [2:0] count,
                                                  input logic [1:0] index);
    logic [4:0] bank;
    logic [7:0] row;
    bank = {1'b0, pointer_bank(pointer)} + {2'b00, count};
    row = pointer_row(pointer);
    if (bank >= BANK_COUNT) begin
      bank = bank - BANK_COUNT;
      row = row_after(row, index);
    end
    return {row, bank[3:0]};
  endfunction

  function automatic logic [1:0] class_of(input logic [PTR_BITS-1:0] pointer);
    return 2'(pointer_bank(pointer));
  endfunction

  // lane to bank rotation
  function automatic hits_t lane_hits(input logic [3:0] bank, input logic [2:0] count);
    logic [4:0] target;
    lane_hits = '0;
    for (int lane = 0; lane < 4; lane++) begin
      target = {1'b0, bank} + 5'(lane);
      if (target >= BANK_COUNT) begin
        target = target - BANK_COUNT;
      end
      if (3'(lane) < count) begin
        lane_hits[target[3:0]][lane] = 1'b1;
      end
    end
  endfunction

  function automatic logic [SLOT_BITS-1:0] lane_select(input lanes_t lanes, input logic [3:0] hit);
    lane_select = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_select = lane_select | ({SLOT_BITS{hit[lane]}} & lanes[lane]);
    end
  endfunction

  logic [2:0][PTR_BITS-1:0] write_ptr;
  logic [2:0][PTR_BITS-1:0] checkpoint_ptr;
  logic [2:0]               checkpoint_mask;

  // ---------------------------------------------------------------------------------------
  // Load: cycle A

  logic                       load;
  logic [BEAT_BITS-1:0]       source_even;
  logic [BEAT_BITS-1:0]       source_odd;
  logic [7:0][SLOT_BITS-1:0]  source_slot;

  assign load = write_live_load || write_replay_load;
  // Live and replay loads never meet. The 1,024 data bits select on the replay load, and
  // the runs and pointers on the live load, so that neither waits on the other's fan-out.
  assign source_even = write_replay_load ? replay_beat_even : live_beat_even;
  assign source_odd = write_replay_load ? replay_beat_odd : live_beat_odd;
  assign source_slot = {source_odd, source_even};

  // Both descriptors are decoded one cycle ahead of the load.
  runs_t live_runs;
  runs_t replay_runs;
  runs_t runs;

  always_ff @(posedge clk) begin
    if (live_desc_early_valid) begin
      live_runs <= decode_runs(live_desc_early);
    end
    replay_runs <= decode_runs(replay_desc_next);
  end

  assign runs = write_live_load ? live_runs : replay_runs;

  // pointers seen by the load, the checkpoint for a half 0 that a cancel may reissue
  logic [2:0][PTR_BITS-1:0] view_ptr;
  logic [2:0][PTR_BITS-1:0] view_ptr_plus4;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      view_ptr[index] = (write_replay_rewind && checkpoint_mask[index]) ? checkpoint_ptr[index] : write_ptr[index];
      view_ptr_plus4[index] = advance(view_ptr[index], 3'd4, 2'(index));
    end
  end

  logic [1:0]          load_a_index;
  logic [1:0]          load_b_index;
  logic [2:0]          load_a_count;
  logic [2:0]          load_b_count;
  logic [PTR_BITS-1:0] load_a_ptr;
  logic [PTR_BITS-1:0] load_b_ptr;
  lanes_t              load_a_lanes;
  lanes_t              load_b_lanes;

  // runs of the descriptor
  assign load_a_index = runs.a_index;
  assign load_b_index = runs.b_index;
  assign load_a_count = runs.a_count;
  assign load_b_count = runs.b_count;
  assign load_a_ptr = view_ptr[load_a_index];
  assign load_b_ptr = runs.two_runs ? view_ptr[load_b_index] : view_ptr_plus4[load_a_index];
  assign load_a_lanes = {source_slot[4], source_slot[3], source_slot[2], source_slot[1]};

  // run B lanes. The first slot of run B (5, 4, 3 or 2) is decoded with each descriptor into a
  // one-hot register, and picked like the data on the replay load, so that the 512 lane selects
  // do not wait on the live load and the runs' select behind it.
  function automatic logic [3:0] b_first(input runs_t decoded);
    if (decoded.one_run || (decoded.a_length == 3'd4)) begin
      return 4'b0001;
    end else if (decoded.a_length == 3'd3) begin
      return 4'b0010;
    end else if (decoded.a_length == 3'd2) begin
      return 4'b0100;
    end
    return 4'b1000;
  endfunction

  logic [3:0] live_b_first;
  logic [3:0] replay_b_first;
  logic [3:0] b_first_pick;

  always_ff @(posedge clk) begin
    if (live_desc_early_valid) begin
      live_b_first <= b_first(decode_runs(live_desc_early));
    end
    replay_b_first <= b_first(decode_runs(replay_desc_next));
  end

  assign b_first_pick = write_replay_load ? replay_b_first : live_b_first;

  assert property (@(posedge clk) disable iff (!rst_n) load |-> (b_first_pick == b_first(runs)));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_b_lanes[lane] = '0;
    end
    if (b_first_pick[0]) begin
      load_b_lanes[0] = source_slot[5];
      load_b_lanes[1] = source_slot[6];
      load_b_lanes[2] = source_slot[7];
    end
    if (b_first_pick[1]) begin
      load_b_lanes[0] = load_b_lanes[0] | source_slot[4];
      load_b_lanes[1] = load_b_lanes[1] | source_slot[5];
      load_b_lanes[2] = load_b_lanes[2] | source_slot[6];
      load_b_lanes[3] = load_b_lanes[3] | source_slot[7];
    end
    if (b_first_pick[2]) begin
      load_b_lanes[0] = load_b_lanes[0] | source_slot[3];
      load_b_lanes[1] = load_b_lanes[1] | source_slot[4];
      load_b_lanes[2] = load_b_lanes[2] | source_slot[5];
      load_b_lanes[3] = load_b_lanes[3] | source_slot[6];
    end
    if (b_first_pick[3]) begin
      load_b_lanes[0] = load_b_lanes[0] | source_slot[2];
      load_b_lanes[1] = load_b_lanes[1] | source_slot[3];
      load_b_lanes[2] = load_b_lanes[2] | source_slot[4];
      load_b_lanes[3] = load_b_lanes[3] | source_slot[5];
    end
  end

  // held half
  logic                held_clk;
  logic                held_one_run;
  logic                held_two_runs;
  logic [1:0]          held_a_index;
  logic [1:0]          held_b_index;
  logic [2:0]          held_a_length;
  logic [2:0]          held_a_count;
  logic [2:0]          held_b_count;
  logic [PTR_BITS-1:0] held_a_ptr;
  logic [PTR_BITS-1:0] held_b_ptr;
  lanes_t              held_a_lanes;
  lanes_t              held_b_lanes;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_one_run <= runs.one_run;
    held_two_runs <= runs.two_runs;
    held_a_index <= load_a_index;
    held_b_index <= load_b_index;
    held_a_length <= runs.a_length;
    held_a_count <= load_a_count;
    held_b_count <= load_b_count;
    held_a_ptr <= load_a_ptr;
    held_b_ptr <= load_b_ptr;
    held_a_lanes <= load_a_lanes;
    held_b_lanes <= load_b_lanes;
  end

  // ---------------------------------------------------------------------------------------
  // Decision: pointers and checkpoint

  logic                decide;
  logic                decide_lanes;
  logic                release_now;
  logic [PTR_BITS-1:0] a_next;
  logic [PTR_BITS-1:0] b_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= load;
    end
  end

  // A copy without reset selects the lanes, which are only written behind bank_we, so that
  // the 512-bit select keeps off decide's own loads.
  always_ff @(posedge clk) begin
    decide_lanes <= load;
  end

  assign release_now = decide && write_release;

  // pointers after release
  assign a_next = advance(held_a_ptr, held_a_length, held_a_index);
  assign b_next = advance(held_b_ptr, held_b_count, held_b_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr[0] <= {IO_ROW_BASE, 4'd0};
      write_ptr[1] <= {CACHE_ROW_BASE, 4'd0};
      write_ptr[2] <= {MEM_ROW_BASE, 4'd0};
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (write_cancel && checkpoint_mask[index]) begin
          write_ptr[index] <= checkpoint_ptr[index];
        end else if (release_now && held_two_runs && (held_b_index == 2'(index))) begin
          write_ptr[index] <= b_next;
        end else if (release_now && (held_one_run || held_two_runs) && (held_a_index == 2'(index))) begin
          write_ptr[index] <= a_next;
        end
      end
    end
  end

  logic [2:0] written_mask;

  always_comb begin
    written_mask = '0;
    if (held_one_run || held_two_runs) begin
      written_mask[held_a_index] = 1'b1;
    end
    if (held_two_runs) begin
      written_mask[held_b_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checkpoint_mask <= '0;
    end else if (decide && write_checkpoint) begin
      checkpoint_mask <= written_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && write_checkpoint) begin
      checkpoint_ptr <= write_ptr;
    end
  end

  assign rewind_mask = checkpoint_mask;
  assign rewind_ptr = checkpoint_ptr;

  // ---------------------------------------------------------------------------------------
  // Bank write registers

  // Cycle A (load) and cycle B (decision) never meet, so one register serves both. The
  // pointer side selects on the decision register, which keeps it off the load's fan-out.
  lanes_t              write_lanes;
  logic [PTR_BITS-1:0] write_start;
  logic [1:0]          write_index;
  logic [2:0]          write_count;
  hits_t               write_hits;
  logic                write_spare;

  assign write_lanes = decide_lanes ? held_b_lanes : load_a_lanes;
  assign write_start = decide ? held_b_ptr : load_a_ptr;
  assign write_index = decide ? held_b_index : load_a_index;
  assign write_count = decide ? held_b_count : load_a_count;
  assign write_hits = lane_hits(pointer_bank(write_start), write_count);

  // A reissued half 0 writes only when the cancel comes, and cycle B only when the half is
  // released, both in the same cycle. The read scheduler counts those banks as written
  // either way, which keeps the CRC result and the locator off its grant.
  assign write_spare = write_replay_rewind && !write_cancel;

  logic [NUM_BANKS-1:0] bank_hit;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_hit[bank] = |write_hits[bank];
      bank_we_next[bank] = (load || decide) && bank_hit[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_we <= '0;
    end else begin
      bank_we <= bank_hit & {NUM_BANKS{(load && !write_spare) || release_now}};
    end
  end

  // The lanes load on cycle B whether or not the half is released, which keeps the CRC
  // result off the clock-gate enable. Only bank_we waits for the release.
  logic                 lanes_clk;
  lanes_t               lanes_q;
  logic [7:0]           row_q;
  logic [7:0]           row_wrap_q;
  logic [NUM_BANKS-1:0] wrap_q;

  clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (load || decide),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    row_q <= pointer_row(write_start);
    row_wrap_q <= row_after(pointer_row(write_start), write_index);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      wrap_q[bank] <= 4'(bank) < pointer_bank(write_start);
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_waddr[bank] = wrap_q[bank] ? row_wrap_q : row_q;
    end
  end

  generate
    if (NUM_BANKS % 4 == 0) begin : by_class

      // Slot j of a write goes to bank start + j, whose class (bank mod 4) stays the same across
      // the wrap when NUM_BANKS is a multiple of 4. The lanes are rotated to class order ahead of
      // the register, so that bank b always takes lane b mod 4 and needs no select of its own.
      logic [1:0] held_b_class;
      logic [1:0] live_class;
      logic [1:0] replay_class;
      logic [1:0] write_class;
      lanes_t     class_lanes;

      // Cycle A's class is worked out for both sources from their own registers and picked by the
      // replay load, as the data is, so that the live load's decode stays off the 512 selects. A
      // live load never rewinds, so its pointer is the write pointer itself.
      assign live_class = class_of(write_ptr[live_runs.a_index]);
      assign replay_class = class_of(view_ptr[replay_runs.a_index]);

      always_ff @(posedge held_clk) begin
        held_b_class <= class_of(load_b_ptr);
      end

      assign write_class = decide_lanes ? held_b_class : (write_replay_load ? replay_class : live_class);

      always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
          class_lanes[lane] = write_lanes[2'(lane) - write_class];
        end
      end

      always_ff @(posedge lanes_clk) begin
        lanes_q <= class_lanes;
      end

      always_comb begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          bank_wdata[bank] = lanes_q[bank % 4];
        end
      end

    end else begin : by_count

      // rotation to the banks after the register, one lane select per bank
      hits_t hits_q;

      always_ff @(posedge lanes_clk) begin
        lanes_q <= write_lanes;
        hits_q <= write_hits;
      end

      always_comb begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          bank_wdata[bank] = lane_select(lanes_q, hits_q[bank]);
        end
      end

    end
  endgenerate

  // ---------------------------------------------------------------------------------------
  // Piece announcement

  logic                b_pending;
  logic [SEQ_BITS-1:0] b_pending_seq;
  logic [3:0]          b_pending_tag;
  logic                b_pending_committed;
  logic                piece_a_next;
  logic                piece_next;
  logic                piece_load;

  // As for the banks, the piece fields load without waiting for the release. The next half
  // may load in the cycle of a B piece, which still reads the held registers before they change.
  assign piece_a_next = release_now && (held_a_count != 3'd0);
  assign piece_next = piece_a_next || b_pending;
  assign piece_load = (decide && (held_a_count != 3'd0)) || b_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_pending <= 1'b0;
      piece_valid <= 1'b0;
    end else begin
      b_pending <= release_now && (held_b_count != 3'd0);
      piece_valid <= piece_next;
    end
    b_pending_seq <= write_release_seq;
    b_pending_tag <= write_release_tag;
    b_pending_committed <= write_release_replay;
  end

  logic piece_clk;

  clock_gate u_piece_gate (
    .clk         (clk),
    .enable      (piece_load),
    .test_enable (scan_en),
    .gated_clk   (piece_clk)
  );

  assign piece_seq_next = !piece_load ? piece_seq : (decide ? write_release_seq : b_pending_seq);

  // the piece's tag against the next cycle's status tag
  always_ff @(posedge clk) begin
    if (!piece_load) begin
      piece_status_match <= piece_tag == status_next_tag;
    end else if (decide) begin
      piece_status_match <= write_release_match;
    end else begin
      piece_status_match <= b_pending_tag == status_next_tag;
    end
  end

  always_ff @(posedge piece_clk) begin
    if (decide) begin
      piece_channel <= held_a_index + 2'd1;
      piece_count <= held_a_count;
      piece_ptr <= held_a_ptr;
      piece_seq <= write_release_seq;
      piece_tag <= write_release_tag;
      piece_committed <= write_release_replay;
      piece_run_start <= 1'b1;
      piece_slots <= held_a_lanes;
    end else begin
      piece_channel <= held_b_index + 2'd1;
      piece_count <= held_b_count;
      piece_ptr <= held_b_ptr;
      piece_seq <= b_pending_seq;
      piece_tag <= b_pending_tag;
      piece_committed <= b_pending_committed;
      piece_run_start <= held_two_runs;
      piece_slots <= held_b_lanes;
    end
  end

  // ---------------------------------------------------------------------------------------
  // schedule checks

  assert property (@(posedge clk) disable iff (!rst_n) !(write_live_load && write_replay_load));
  assert property (@(posedge clk) disable iff (!rst_n) load |-> !decide);
  assert property (@(posedge clk) disable iff (!rst_n) write_release |-> decide);
  assert property (@(posedge clk) disable iff (!rst_n) !(decide && b_pending));
  assert property (@(posedge clk) disable iff (!rst_n) write_cancel |-> !release_now);
  assert property (@(posedge clk) disable iff (!rst_n) write_cancel |-> write_replay_rewind);
  assert property (@(posedge clk) disable iff (!rst_n) write_replay_rewind |-> write_replay_load);

endmodule
