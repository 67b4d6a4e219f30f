// Directed test of flit_tracker and write_xbar with a scripted front end
`timescale 1ns/1ps

module tb_control;
  import flitrx_pkg::*;

  parameter int NUM_BANKS = 16;

  localparam int CYCLES = 1200;

  localparam int FATE_NONE = 0;
  localparam int FATE_LIVE = 1;
  localparam int FATE_REPLAY = 2;
  localparam int FATE_REISSUE = 3;

  localparam int PATH_LIVE = 0;
  localparam int PATH_REPLAY = 1;

  typedef logic [7:0][127:0] half_t;

  // turns the IO channel of a run descriptor into MEM
  localparam logic [15:0] DESC_FLIP = 16'h0002;

  typedef struct {
    int          start;
    int          seq;
    logic [15:0] desc0;
    logic [15:0] desc1;
    bit          fail0;
    bit          fail1;
    bit          corrupt0;
    bit [1:0]    desc_hits;
    bit          fec_error;
    bit          fec_uncorrectable;
    bit [1:0]    touches;
    bit          desc_touched;
    bit [1:0]    recheck;
    int          path0;
    int          path1;
    int          fate0;
    int          fate1;
    bit          status;
    int          status_seq;
    bit          cancel;
    bit          retry;
    int          retry_seq;
    int          seq_drops;
    bit          corrected;
    bit          desc_error;
  } flit_t;

  typedef struct {
    bit          valid;
    int          channel;
    int          count;
    int          seq;
    int          tag;
    bit          committed;
    bit          run_start;
    bit          snapshot;
    logic [3:0][127:0] slots;
  } piece_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------------------
  // Front end schedule, one entry a cycle

  logic         s_live_valid [CYCLES];
  logic         s_live_index [CYCLES];
  logic [3:0]   s_live_slot [CYCLES];
  logic [511:0] s_live_even [CYCLES];
  logic [511:0] s_live_odd [CYCLES];
  logic         s_crc_ok [CYCLES];
  logic [9:0]   s_live_seq [CYCLES];
  logic [15:0]  s_live_desc [CYCLES];
  logic [15:0]  s_live_desc_early [CYCLES];
  logic         s_live_desc_early_valid [CYCLES];
  logic         s_replay_valid [CYCLES];
  logic         s_replay_index [CYCLES];
  logic [3:0]   s_replay_slot [CYCLES];
  logic [511:0] s_replay_even [CYCLES];
  logic [511:0] s_replay_odd [CYCLES];
  logic [15:0]  s_replay_desc_next [CYCLES];
  bit           s_replay_desc_set [CYCLES];
  logic         s_fec_valid [CYCLES];
  logic [3:0]   s_fec_slot [CYCLES];
  logic         s_fec_error [CYCLES];
  logic         s_fec_uncorrectable [CYCLES];
  logic [1:0]   s_fec_touches [CYCLES];
  logic         s_fec_corrects_half0 [CYCLES];
  logic         s_fec_desc_touched [CYCLES];
  logic [1:0]   s_recheck [CYCLES];
  logic         s_start_valid [CYCLES];
  logic [3:0]   s_start_slot [CYCLES];

  // expected events, one entry a cycle
  piece_t       e_piece [CYCLES];
  bit           e_status [CYCLES];
  int           e_status_seq [CYCLES];
  int           e_status_tag [CYCLES];
  bit           e_status_cancel [CYCLES];
  bit           e_retry [CYCLES];
  int           e_retry_seq [CYCLES];
  bit           e_rewind [CYCLES];
  int           e_rewind_seq [CYCLES];
  logic [2:0]   e_rewind_mask [CYCLES];
  bit           e_done [CYCLES];
  int           e_done_seq [CYCLES];
  bit           we_allowed [CYCLES];
  bit           we_required [CYCLES];

  int expected_crc_fail;
  int expected_corrected;
  int expected_uncorrectable;
  int expected_cancel;
  int expected_seq_drop;
  int expected_protocol;
  int final_expected;
  int flit_count;
  int errors;

  // ---------------------------------------------------------------------------------------
  // DUT

  logic                live_half_valid;
  logic                live_half_index;
  logic [3:0]          live_flit_slot;
  logic [511:0]        live_beat_even;
  logic [511:0]        live_beat_odd;
  logic [9:0]          live_even_seq;
  logic                live_crc_ok;
  logic [9:0]          live_seq;
  logic [15:0]         live_desc;
  logic [15:0]         live_desc_early;
  logic                live_desc_early_valid;
  logic                replay_half_valid;
  logic                replay_half_index;
  logic [3:0]          replay_flit_slot;
  logic [511:0]        replay_beat_even;
  logic [511:0]        replay_beat_odd;
  logic [9:0]          replay_seq;
  logic [15:0]         replay_desc;
  logic [15:0]         replay_desc_next;
  logic                fec_valid;
  logic [3:0]          fec_flit_slot;
  logic                fec_error;
  logic                fec_uncorrectable;
  logic [1:0]          fec_touches_half;
  logic [1:0]          fec_recheck_ok;
  logic                fec_desc_touched;
  logic                fec_corrects_half0;
  logic                flit_start_valid;
  logic [3:0]          flit_start_slot;

  logic                write_live_load;
  logic                write_replay_load;
  logic                write_replay_rewind;
  logic                write_cancel;
  logic                write_release;
  logic                write_release_replay;
  logic                write_checkpoint;
  logic [9:0]          write_release_seq;
  logic [3:0]          write_release_tag;
  logic                write_release_match;
  logic                flit_done;
  logic [9:0]          flit_done_seq;
  logic                rewind_valid;
  logic [9:0]          rewind_seq;
  logic                status_valid;
  logic [9:0]          status_seq;
  logic [3:0]          status_tag;
  logic [3:0]          status_next_tag;
  logic                status_cancel;
  logic                tx_retry_valid;
  logic [9:0]          tx_retry_seq;
  logic                event_crc_fail;
  logic                event_corrected;
  logic                event_uncorrectable;
  logic                event_retry;
  logic                event_cancel;
  logic                event_seq_drop;
  logic                event_protocol;
  logic [9:0]          expected_seq;
  logic                discard_mode;

  logic [NUM_BANKS-1:0]          bank_we;
  logic [NUM_BANKS-1:0][7:0]     bank_waddr;
  logic [NUM_BANKS-1:0][127:0]   bank_wdata;
  logic [NUM_BANKS-1:0]          bank_we_next;
  logic                          piece_valid;
  logic [1:0]                    piece_channel;
  logic [2:0]                    piece_count;
  logic [11:0]                   piece_ptr;
  logic [9:0]                    piece_seq;
  logic [3:0]                    piece_tag;
  logic                          piece_status_match;
  logic [9:0]                    piece_seq_next;
  logic [9:0]                    piece_seq_ahead;
  logic                          piece_committed;
  logic                          piece_run_start;
  logic [3:0][127:0]             piece_slots;
  logic [2:0]                    rewind_mask;
  logic [2:0][11:0]              rewind_ptr;

  assign live_even_seq = live_beat_even[9:0];

  flit_tracker u_flit_tracker (.*);

  write_xbar #(.NUM_BANKS(NUM_BANKS)) u_write_xbar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .live_desc_early      (live_desc_early),
    .live_desc_early_valid (live_desc_early_valid),
    .live_beat_even       (live_beat_even),
    .live_beat_odd        (live_beat_odd),
    .replay_beat_even     (replay_beat_even),
    .replay_beat_odd      (replay_beat_odd),
    .replay_desc_next     (replay_desc_next),
    .write_live_load      (write_live_load),
    .write_replay_load    (write_replay_load),
    .write_replay_rewind  (write_replay_rewind),
    .write_cancel         (write_cancel),
    .write_release        (write_release),
    .write_release_replay (write_release_replay),
    .write_checkpoint     (write_checkpoint),
    .write_release_seq    (write_release_seq),
    .write_release_tag    (write_release_tag),
    .write_release_match  (write_release_match),
    .status_next_tag      (status_next_tag),
    .bank_we              (bank_we),
    .bank_waddr           (bank_waddr),
    .bank_wdata           (bank_wdata),
    .bank_we_next         (bank_we_next),
    .piece_valid          (piece_valid),
    .piece_channel        (piece_channel),
    .piece_count          (piece_count),
    .piece_ptr            (piece_ptr),
    .piece_seq            (piece_seq),
    .piece_tag            (piece_tag),
    .piece_status_match   (piece_status_match),
    .piece_seq_next       (piece_seq_next),
    .piece_committed      (piece_committed),
    .piece_run_start      (piece_run_start),
    .piece_slots          (piece_slots),
    .rewind_mask          (rewind_mask),
    .rewind_ptr           (rewind_ptr)
  );

  // ---------------------------------------------------------------------------------------
  // Descriptors

  function automatic logic [15:0] one_run(int channel, int length);
    return {8'h00, 3'b000, 3'(length), 2'(channel)};
  endfunction

  function automatic logic [15:0] two_runs(int channel_a, int length_a, int channel_b, int length_b);
    return {3'b000, 3'(length_b), 2'(channel_b), 3'b000, 3'(length_a), 2'(channel_a)};
  endfunction

  // kind 0 empty or invalid, 1 one run, 2 two runs
  function automatic int desc_kind(logic [15:0] desc);
    int channel_a;
    int length_a;
    int channel_b;
    int length_b;
    channel_a = int'(desc[1:0]);
    length_a = int'(desc[4:2]);
    channel_b = int'(desc[9:8]);
    length_b = int'(desc[12:10]);
    if (desc[7:5] != 0 || desc[15:13] != 0) return 0;
    if (channel_a != 0 && length_a != 0 && channel_b == 0 && length_b == 0) return 1;
    if (((channel_a == 2 && channel_b == 3) || (channel_a == 3 && channel_b == 2))
        && length_a >= 1 && length_a <= 4 && length_b >= 1 && length_b <= 4 && length_a + length_b <= 7) return 2;
    return 0;
  endfunction

  function automatic bit desc_valid(logic [15:0] desc);
    return desc == 16'h0 || desc_kind(desc) != 0;
  endfunction

  function automatic int count_a(logic [15:0] desc);
    int kind;
    kind = desc_kind(desc);
    if (kind == 0) return 0;
    if (kind == 2) return int'(desc[4:2]);
    return (int'(desc[4:2]) > 4) ? 4 : int'(desc[4:2]);
  endfunction

  function automatic int count_b(logic [15:0] desc);
    int kind;
    kind = desc_kind(desc);
    if (kind == 0) return 0;
    if (kind == 2) return int'(desc[12:10]);
    return (int'(desc[4:2]) > 4) ? int'(desc[4:2]) - 4 : 0;
  endfunction

  function automatic logic [2:0] desc_mask(logic [15:0] desc);
    logic [2:0] mask;
    int kind;
    mask = '0;
    kind = desc_kind(desc);
    if (kind != 0) mask[int'(desc[1:0]) - 1] = 1'b1;
    if (kind == 2) mask[int'(desc[9:8]) - 1] = 1'b1;
    return mask;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Scenario building

  function automatic half_t make_half(int seq, logic [15:0] desc);
    half_t half;
    for (int slot = 0; slot < 8; slot++) begin
      half[slot] = {$urandom, $urandom, $urandom, $urandom};
    end
    half[0][9:0] = 10'(seq);
    half[0][15:10] = '0;
    half[0][31:16] = desc;
    return half;
  endfunction

  // a failing half also loses its sequence number, so only a correction can give it back
  function automatic half_t corrupt(half_t half, bit sequence_too);
    half_t bad;
    bad = half;
    bad[1][7:0] = bad[1][7:0] ^ 8'h5A;
    if (sequence_too) begin
      bad[0][9:0] = bad[0][9:0] ^ 10'h155;
    end
    return bad;
  endfunction

  // tag: the flit slot of the arrival that releases the half
  task automatic expect_pieces(int cycle, logic [15:0] desc, half_t half, int seq, int tag, bit committed, bit snapshot);
    int kind;
    int first_b;
    kind = desc_kind(desc);
    first_b = (kind == 1 || int'(desc[4:2]) >= 4) ? 5 : int'(desc[4:2]) + 1;
    if (count_a(desc) > 0) begin
      if (e_piece[cycle].valid) $fatal(1, "scenario: two pieces in cycle %0d", cycle);
      e_piece[cycle].valid = 1'b1;
      e_piece[cycle].channel = int'(desc[1:0]);
      e_piece[cycle].count = count_a(desc);
      e_piece[cycle].seq = seq;
      e_piece[cycle].tag = tag;
      e_piece[cycle].committed = committed;
      e_piece[cycle].run_start = 1'b1;
      e_piece[cycle].snapshot = snapshot;
      for (int lane = 0; lane < 4; lane++) begin
        e_piece[cycle].slots[lane] = half[1 + lane];
      end
      we_allowed[cycle - 1] = 1'b1;
      we_required[cycle - 1] = 1'b1;
    end
    if (count_b(desc) > 0) begin
      if (e_piece[cycle + 1].valid) $fatal(1, "scenario: two pieces in cycle %0d", cycle + 1);
      e_piece[cycle + 1].valid = 1'b1;
      e_piece[cycle + 1].channel = (kind == 2) ? int'(desc[9:8]) : int'(desc[1:0]);
      e_piece[cycle + 1].count = count_b(desc);
      e_piece[cycle + 1].seq = seq;
      e_piece[cycle + 1].tag = tag;
      e_piece[cycle + 1].committed = committed;
      e_piece[cycle + 1].run_start = (kind == 2);
      e_piece[cycle + 1].snapshot = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        e_piece[cycle + 1].slots[lane] = (first_b + lane < 8) ? half[first_b + lane] : '0;
      end
      we_allowed[cycle] = 1'b1;
      we_required[cycle] = 1'b1;
    end
  endtask

  task automatic add_flit(flit_t flit);
    int f;
    int slot;
    half_t truth [2];
    half_t live [2];
    half_t replay [2];
    logic [15:0] desc [2];
    logic [15:0] live_desc [2];
    bit fail [2];
    int path [2];
    int fate [2];
    int l;

    f = flit.start + 3;
    slot = flit_count % 16;
    flit_count++;
    desc[0] = flit.desc0;
    desc[1] = flit.desc1;
    fail[0] = flit.fail0;
    fail[1] = flit.fail1;
    path[0] = flit.path0;
    path[1] = flit.path1;
    fate[0] = flit.fate0;
    fate[1] = flit.fate1;

    s_start_valid[f - 2] = 1'b1;
    s_start_slot[f - 2] = 4'(slot);

    for (int h = 0; h < 2; h++) begin
      truth[h] = make_half(flit.seq, desc[h]);
      live[h] = truth[h];
      if (fail[h] || (h == 0 && flit.corrupt0)) begin
        live[h] = corrupt(truth[h], fail[h]);
      end
      if (flit.desc_hits[h]) begin
        live[h][0][31:16] = live[h][0][31:16] ^ DESC_FLIP;
      end
      live_desc[h] = live[h][0][31:16];
      // the replay engine corrects only a flit with a failed half
      replay[h] = truth[h];
      if (!flit.fail0 && !flit.fail1) begin
        replay[h] = live[h];
      end
      if (flit.fec_uncorrectable && (flit.fail0 || flit.fail1)) begin
        replay[h] = live[h];
        replay[h][0][9:0] = replay[h][0][9:0] ^ 10'h0F0;
      end
      l = f - 2 + 2 * h;

      // live path
      s_live_desc_early[l] = live_desc[h];
      s_live_desc_early_valid[l] = 1'b1;
      s_live_desc_early[l + 1] = live[h][4][31:16];
      s_live_valid[l + 1] = 1'b1;
      s_live_index[l + 1] = 1'(h);
      s_live_slot[l + 1] = 4'(slot);
      s_live_even[l + 1] = live[h][3:0];
      s_live_odd[l + 1] = live[h][7:4];
      s_crc_ok[l + 2] = !fail[h];
      s_live_seq[l + 2] = live[h][0][9:0];
      s_live_desc[l + 2] = live_desc[h];

      // Replay path. The even beat sits in its hold register from L+4 on, and only half 1 has
      // its descriptor corrected there, in L+4 alone, so a replayed half 0 is decoded from the
      // descriptor as received.
      s_replay_desc_next[l + 4] = (h == 0) ? live_desc[h] : replay[h][0][31:16];
      s_replay_desc_next[l + 5] = live_desc[h];
      s_replay_desc_set[l + 4] = 1'b1;
      s_replay_desc_set[l + 5] = 1'b1;
      s_replay_valid[l + 5] = 1'b1;
      s_replay_index[l + 5] = 1'(h);
      s_replay_slot[l + 5] = 4'(slot);
      s_replay_even[l + 5] = replay[h][3:0];
      s_replay_odd[l + 5] = replay[h][7:4];

      if (fail[h]) begin
        expected_crc_fail++;
      end

      // speculative cycle A
      if (path[h] == PATH_LIVE && count_a(live_desc[h]) > 0) begin
        we_allowed[l + 2] = 1'b1;
        we_required[l + 2] = 1'b1;
      end
      // half 0 is loaded on the replay path before its decision
      if ((h == 0 && (path[h] == PATH_REPLAY || fail[h] || flit.cancel)) || fate[h] == FATE_REPLAY || fate[h] == FATE_REISSUE) begin
        we_allowed[l + 6] = 1'b1;
      end

      // released pieces
      if (fate[h] == FATE_LIVE || fate[h] == FATE_REISSUE) begin
        expect_pieces(l + 3, live_desc[h], live[h], flit.seq, slot, 1'b0, h == 0);
      end
      if (fate[h] == FATE_REPLAY || fate[h] == FATE_REISSUE) begin
        expect_pieces(l + 7, desc[h], truth[h], flit.seq, slot, 1'b1, 1'b0);
      end
    end

    s_fec_valid[f + 3] = 1'b1;
    s_fec_slot[f + 3] = 4'(slot);
    s_fec_error[f + 3] = flit.fec_error;
    s_fec_uncorrectable[f + 3] = flit.fec_uncorrectable;
    s_fec_touches[f + 3] = flit.touches;
    s_fec_corrects_half0[f + 3] = flit.fec_error && !flit.fec_uncorrectable && flit.touches[0];
    s_fec_desc_touched[f + 3] = flit.desc_touched;
    if (flit.desc_touched && !(flit.fec_error && flit.touches[0])) $fatal(1, "scenario: descriptor correction outside half 0");
    s_recheck[f + 4] = flit.recheck;

    if (flit.status) begin
      e_status[f + 5] = 1'b1;
      e_status_seq[f + 5] = flit.status_seq;
      e_status_tag[f + 5] = slot;
      e_status_cancel[f + 5] = flit.cancel;
    end
    if (flit.cancel) begin
      e_rewind[f + 4] = 1'b1;
      e_rewind_seq[f + 4] = flit.seq;
      e_rewind_mask[f + 4] = desc_mask(live_desc[0]);
      expected_cancel++;
    end
    if (flit.retry) begin
      e_retry[f + 6] = 1'b1;
      e_retry_seq[f + 6] = flit.retry_seq;
      expected_uncorrectable++;
    end
    if (fate[1] == FATE_LIVE) begin
      e_done[f + 5] = 1'b1;
      e_done_seq[f + 5] = flit.seq;
    end
    if (fate[1] == FATE_REPLAY) begin
      e_done[f + 9] = 1'b1;
      e_done_seq[f + 9] = flit.seq;
    end
    expected_seq_drop += flit.seq_drops;
    expected_corrected += int'(flit.corrected);
    expected_protocol += int'(flit.desc_error);
  endtask

  function automatic flit_t clean(int start, int seq, logic [15:0] desc0, logic [15:0] desc1);
    flit_t flit;
    flit.start = start;
    flit.seq = seq;
    flit.desc0 = desc0;
    flit.desc1 = desc1;
    flit.fail0 = 1'b0;
    flit.fail1 = 1'b0;
    flit.corrupt0 = 1'b0;
    flit.desc_hits = 2'b00;
    flit.fec_error = 1'b0;
    flit.fec_uncorrectable = 1'b0;
    flit.touches = 2'b00;
    flit.desc_touched = 1'b0;
    flit.recheck = 2'b11;
    flit.path0 = PATH_LIVE;
    flit.path1 = PATH_LIVE;
    flit.fate0 = FATE_LIVE;
    flit.fate1 = FATE_LIVE;
    flit.status = 1'b1;
    flit.status_seq = seq;
    flit.cancel = 1'b0;
    flit.retry = 1'b0;
    flit.retry_seq = 0;
    flit.seq_drops = 0;
    flit.corrected = 1'b0;
    flit.desc_error = 1'b0;
    return flit;
  endfunction

  // a flit that arrives in replay mode: both halves go the replay path
  function automatic flit_t replayed(flit_t flit);
    flit_t changed;
    changed = flit;
    changed.path0 = PATH_REPLAY;
    changed.path1 = PATH_REPLAY;
    changed.fate0 = FATE_REPLAY;
    changed.fate1 = FATE_REPLAY;
    return changed;
  endfunction

  // The flits are queued and added from one call site, because Verilator inlines every call
  // of add_flit and the model grew to 26 MB of C++ that way.
  flit_t scenario [$];

  task automatic build_scenario();
    flit_t flit;

    // clean flits, back to back
    scenario.push_back(clean(20, 0, one_run(CHANNEL_IO, 7), two_runs(CHANNEL_CACHE, 3, CHANNEL_MEM, 4)));
    scenario.push_back(clean(24, 1, one_run(CHANNEL_MEM, 5), one_run(CHANNEL_IO, 2)));

    // half 0 fails with a corrupted sequence number, and the next flit follows in replay mode
    flit = clean(40, 2, one_run(CHANNEL_CACHE, 6), two_runs(CHANNEL_MEM, 4, CHANNEL_CACHE, 3));
    flit.fail0 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.path0 = PATH_LIVE;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_REPLAY;
    flit.fate1 = FATE_REPLAY;
    flit.corrected = 1'b1;
    scenario.push_back(flit);
    scenario.push_back(replayed(clean(44, 3, one_run(CHANNEL_CACHE, 4), one_run(CHANNEL_MEM, 7))));

    // half 1 fails after half 0 was released: no cancel
    flit = clean(60, 4, one_run(CHANNEL_IO, 6), one_run(CHANNEL_CACHE, 3));
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b10;
    flit.fate1 = FATE_REPLAY;
    flit.corrected = 1'b1;
    scenario.push_back(flit);

    // cancel: half 0 passed its CRC with an error that the FEC corrects
    flit = clean(80, 5, one_run(CHANNEL_MEM, 6), one_run(CHANNEL_IO, 3));
    flit.corrupt0 = 1'b1;
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b11;
    flit.fate0 = FATE_REISSUE;
    flit.fate1 = FATE_REPLAY;
    flit.cancel = 1'b1;
    flit.corrected = 1'b1;
    scenario.push_back(flit);

    // uncorrectable with half 0 released: commit of half 0, retry, discard mode
    flit = clean(100, 6, one_run(CHANNEL_IO, 3), one_run(CHANNEL_MEM, 2));
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.recheck = 2'b00;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 6;
    scenario.push_back(flit);

    // The two flits already sent behind it are ahead of 6 in discard mode. Each is taken as
    // a sign that the replayed 6 was lost, so each asks for 6 again.
    flit = replayed(clean(104, 7, one_run(CHANNEL_CACHE, 2), one_run(CHANNEL_IO, 1)));
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status_seq = 6;
    flit.retry = 1'b1;
    flit.retry_seq = 6;
    scenario.push_back(flit);
    flit = replayed(clean(108, 8, one_run(CHANNEL_MEM, 3), one_run(CHANNEL_MEM, 1)));
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status_seq = 6;
    flit.retry = 1'b1;
    flit.retry_seq = 6;
    scenario.push_back(flit);

    // in discard mode an uncorrectable flit asks for 6 again, although its half 0 carries 9
    flit = clean(120, 9, one_run(CHANNEL_IO, 2), one_run(CHANNEL_CACHE, 2));
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.recheck = 2'b00;
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status_seq = 6;
    flit.retry = 1'b1;
    flit.retry_seq = 6;
    scenario.push_back(flit);

    // the replayed flit 6 is uncorrectable again: its committed half 0 is dropped, retry again
    flit = clean(130, 6, one_run(CHANNEL_IO, 3), one_run(CHANNEL_MEM, 2));
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.recheck = 2'b00;
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 6;
    flit.seq_drops = 1;
    scenario.push_back(flit);

    // second replay of flit 6 is clean: half 0 dropped, half 1 released, then 7 and 8
    flit = clean(150, 6, one_run(CHANNEL_IO, 3), one_run(CHANNEL_MEM, 2));
    flit.fate0 = FATE_NONE;
    flit.seq_drops = 1;
    scenario.push_back(flit);
    scenario.push_back(clean(154, 7, one_run(CHANNEL_CACHE, 2), one_run(CHANNEL_IO, 1)));
    scenario.push_back(clean(158, 8, one_run(CHANNEL_MEM, 3), one_run(CHANNEL_MEM, 1)));

    // duplicate of an old flit
    flit = clean(170, 5, one_run(CHANNEL_MEM, 6), one_run(CHANNEL_IO, 3));
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status = 1'b0;
    flit.seq_drops = 2;
    scenario.push_back(flit);

    // consecutive failing flits
    flit = clean(190, 9, one_run(CHANNEL_IO, 5), one_run(CHANNEL_CACHE, 4));
    flit.fail0 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_REPLAY;
    flit.fate1 = FATE_REPLAY;
    flit.corrected = 1'b1;
    scenario.push_back(flit);
    flit = replayed(clean(194, 10, two_runs(CHANNEL_MEM, 1, CHANNEL_CACHE, 4), one_run(CHANNEL_MEM, 7)));
    flit.fail0 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.corrected = 1'b1;
    scenario.push_back(flit);

    // sequence gap: 11 was lost, 13 arrives and is treated as uncorrectable, so its status
    // carries the awaited number
    flit = clean(220, 13, one_run(CHANNEL_IO, 2), one_run(CHANNEL_IO, 2));
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status_seq = 11;
    flit.retry = 1'b1;
    flit.retry_seq = 11;
    scenario.push_back(flit);
    scenario.push_back(clean(240, 11, one_run(CHANNEL_CACHE, 7), one_run(CHANNEL_IO, 4)));

    // descriptor error: released as an empty half
    flit = clean(260, 12, two_runs(CHANNEL_IO, 2, CHANNEL_MEM, 2), one_run(CHANNEL_CACHE, 1));
    flit.desc_error = 1'b1;
    scenario.push_back(flit);

    // catch-up at the boundary: a half five cycles behind the last replayed half stays on the
    // replay path, one six cycles behind goes live
    flit = clean(280, 13, one_run(CHANNEL_MEM, 4), one_run(CHANNEL_CACHE, 5));
    flit.fail0 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_REPLAY;
    flit.fate1 = FATE_REPLAY;
    flit.corrected = 1'b1;
    scenario.push_back(flit);
    scenario.push_back(replayed(clean(287, 14, one_run(CHANNEL_IO, 5), two_runs(CHANNEL_CACHE, 2, CHANNEL_MEM, 3))));
    scenario.push_back(clean(295, 15, one_run(CHANNEL_MEM, 2), one_run(CHANNEL_MEM, 6)));

    // cancel whose corrected half 0 fails its check: cancel stands, the reissue is not
    // released, the retry finds half 0 not committed
    flit = clean(310, 16, one_run(CHANNEL_CACHE, 5), one_run(CHANNEL_IO, 2));
    flit.corrupt0 = 1'b1;
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b11;
    flit.recheck = 2'b10;
    flit.fate1 = FATE_NONE;
    flit.cancel = 1'b1;
    flit.retry = 1'b1;
    flit.retry_seq = 16;
    scenario.push_back(flit);
    scenario.push_back(clean(330, 16, one_run(CHANNEL_CACHE, 5), one_run(CHANNEL_IO, 2)));

    // both halves fail and the flit is uncorrectable: its number is unknown, so the status
    // and the retry carry the expected one
    flit = clean(350, 17, one_run(CHANNEL_IO, 1), one_run(CHANNEL_MEM, 1));
    flit.fail0 = 1'b1;
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.touches = 2'b01;
    flit.recheck = 2'b01;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 17;
    scenario.push_back(flit);
    scenario.push_back(clean(370, 17, one_run(CHANNEL_IO, 1), one_run(CHANNEL_MEM, 1)));

    // half 1 miscorrected: the locator finds a correction but the corrected half fails its
    // check, so the flit is retried with half 0 committed
    flit = clean(390, 18, two_runs(CHANNEL_MEM, 3, CHANNEL_CACHE, 4), one_run(CHANNEL_CACHE, 7));
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b10;
    flit.recheck = 2'b01;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 18;
    scenario.push_back(flit);
    flit = clean(410, 18, two_runs(CHANNEL_MEM, 3, CHANNEL_CACHE, 4), one_run(CHANNEL_CACHE, 7));
    flit.fate0 = FATE_NONE;
    flit.seq_drops = 1;
    scenario.push_back(flit);

    // Flit 19 is retried with half 0 committed. The flits behind it in discard mode ask for 19
    // again, the corrected 21 as well, because a corrected half is classed like one that
    // passed live. The replayed 19 then comes in replay mode, its committed half 0 is dropped
    // on the replay path and discard mode ends there, so the flit behind it is released.
    flit = clean(430, 19, one_run(CHANNEL_IO, 4), one_run(CHANNEL_MEM, 3));
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.recheck = 2'b00;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 19;
    scenario.push_back(flit);
    flit = replayed(clean(434, 20, one_run(CHANNEL_CACHE, 3), one_run(CHANNEL_IO, 3)));
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status_seq = 19;
    flit.retry = 1'b1;
    flit.retry_seq = 19;
    scenario.push_back(flit);
    flit = clean(450, 21, one_run(CHANNEL_MEM, 2), one_run(CHANNEL_CACHE, 2));
    flit.fail0 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status_seq = 19;
    flit.retry = 1'b1;
    flit.retry_seq = 19;
    scenario.push_back(flit);
    flit = replayed(clean(454, 19, one_run(CHANNEL_IO, 4), one_run(CHANNEL_MEM, 3)));
    flit.fate0 = FATE_NONE;
    flit.seq_drops = 1;
    scenario.push_back(flit);
    scenario.push_back(replayed(clean(458, 20, one_run(CHANNEL_CACHE, 3), one_run(CHANNEL_IO, 3))));

    // with discard mode over, a gap behind them raises a retry again
    flit = replayed(clean(462, 23, one_run(CHANNEL_IO, 2), one_run(CHANNEL_IO, 2)));
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.status_seq = 21;
    flit.retry = 1'b1;
    flit.retry_seq = 21;
    scenario.push_back(flit);

    // the replayed flit's committed half 0 is dropped and the FEC corrects it: no cancel,
    // because half 0 was not released this time
    flit = clean(480, 21, one_run(CHANNEL_MEM, 2), one_run(CHANNEL_CACHE, 2));
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.recheck = 2'b00;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 21;
    scenario.push_back(flit);
    flit = clean(500, 21, one_run(CHANNEL_MEM, 2), one_run(CHANNEL_CACHE, 2));
    flit.corrupt0 = 1'b1;
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b11;
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_REPLAY;
    flit.seq_drops = 1;
    flit.corrected = 1'b1;
    scenario.push_back(flit);

    // two runs of four slots do not fit in seven data slots: an empty half and a protocol error
    flit = clean(520, 22, one_run(CHANNEL_IO, 2), two_runs(CHANNEL_CACHE, 4, CHANNEL_MEM, 4));
    flit.desc_error = 1'b1;
    scenario.push_back(flit);

    // half 0 corrected but half 1 not: the flit is retried and the corrected half 0 is held
    // back, so the replayed flit releases it
    flit = clean(540, 23, two_runs(CHANNEL_CACHE, 1, CHANNEL_MEM, 2), one_run(CHANNEL_IO, 3));
    flit.fail0 = 1'b1;
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.recheck = 2'b01;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 23;
    scenario.push_back(flit);
    scenario.push_back(clean(560, 23, two_runs(CHANNEL_CACHE, 1, CHANNEL_MEM, 2), one_run(CHANNEL_IO, 3)));

    // both halves released live: committed although the locator finds the flit uncorrectable
    flit = clean(570, 24, one_run(CHANNEL_MEM, 4), one_run(CHANNEL_IO, 4));
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.recheck = 2'b00;
    scenario.push_back(flit);

    // both halves released live and a correction located in half 0: no cancel, the locator
    // does not act on a flit without a failed half
    flit = clean(574, 25, one_run(CHANNEL_IO, 5), one_run(CHANNEL_CACHE, 1));
    flit.corrupt0 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.corrected = 1'b1;
    scenario.push_back(flit);

    // in replay mode a flit whose halves both pass is committed from the replay path whatever
    // the locator says
    flit = clean(580, 26, one_run(CHANNEL_CACHE, 3), one_run(CHANNEL_MEM, 5));
    flit.fail0 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_REPLAY;
    flit.fate1 = FATE_REPLAY;
    flit.corrected = 1'b1;
    scenario.push_back(flit);
    flit = replayed(clean(584, 27, one_run(CHANNEL_IO, 6), two_runs(CHANNEL_MEM, 2, CHANNEL_CACHE, 2)));
    flit.fec_error = 1'b1;
    flit.fec_uncorrectable = 1'b1;
    flit.recheck = 2'b00;
    scenario.push_back(flit);

    // a long clean stream that wraps every region's rows
    for (int index = 0; index < 80; index++) begin
      scenario.push_back(clean(600 + 4 * index, 28 + index, one_run(CHANNEL_IO, 7), one_run(1 + index % 3, 7)));
    end

    // Half 0 fails with its run descriptor hit. The replay load decodes half 0's descriptor
    // as received, so the correction cannot be used and the flit is retried as uncorrectable.
    flit = clean(940, 108, one_run(CHANNEL_IO, 5), one_run(CHANNEL_CACHE, 3));
    flit.fail0 = 1'b1;
    flit.desc_hits = 2'b01;
    flit.fec_error = 1'b1;
    flit.touches = 2'b01;
    flit.desc_touched = 1'b1;
    flit.path1 = PATH_REPLAY;
    flit.fate0 = FATE_NONE;
    flit.fate1 = FATE_NONE;
    flit.retry = 1'b1;
    flit.retry_seq = 108;
    scenario.push_back(flit);
    scenario.push_back(clean(960, 108, one_run(CHANNEL_IO, 5), one_run(CHANNEL_CACHE, 3)));

    // Half 0 passes its CRC with the descriptor hit and is released on MEM instead of IO, and
    // half 1 fails. The correction of half 0 cancels it, and the reissue would again be
    // decoded as received, so the flit is retried with half 0 not committed.
    flit = clean(980, 109, one_run(CHANNEL_IO, 6), one_run(CHANNEL_MEM, 2));
    flit.corrupt0 = 1'b1;
    flit.desc_hits = 2'b01;
    flit.fail1 = 1'b1;
    flit.fec_error = 1'b1;
    flit.touches = 2'b11;
    flit.desc_touched = 1'b1;
    flit.fate1 = FATE_NONE;
    flit.cancel = 1'b1;
    flit.retry = 1'b1;
    flit.retry_seq = 109;
    scenario.push_back(flit);
    scenario.push_back(clean(1000, 109, one_run(CHANNEL_IO, 6), one_run(CHANNEL_MEM, 2)));

    // Half 1 fails with its run descriptor hit. Its correction is known a cycle before its
    // replay load, so it is replayed on IO as sent and the flit is committed.
    flit = clean(1020, 110, one_run(CHANNEL_CACHE, 2), one_run(CHANNEL_IO, 4));
    flit.fail1 = 1'b1;
    flit.desc_hits = 2'b10;
    flit.fec_error = 1'b1;
    flit.touches = 2'b10;
    flit.fate1 = FATE_REPLAY;
    flit.corrected = 1'b1;
    scenario.push_back(flit);
    final_expected = 111;
  endtask

  // ---------------------------------------------------------------------------------------
  // Drive and check

  int cycle;
  logic [127:0] memory [NUM_BANKS][256];
  int model_slot [3];
  int checkpoint_slot [3];
  int seen_crc_fail;
  int seen_corrected;
  int seen_uncorrectable;
  int seen_retry;
  int seen_cancel;
  int seen_seq_drop;
  int seen_protocol;
  int seen_pieces;
  int seen_status;
  int seen_done;
  int seen_writes;
  int checked_cycles;

  function automatic logic [11:0] slot_pointer(int channel_index, int slot);
    int base;
    int rows;
    base = (channel_index == 0) ? 0 : (channel_index == 1) ? 64 : 128;
    rows = (channel_index == 2) ? 128 : 64;
    return {8'(base + (slot / NUM_BANKS) % rows), 4'(slot % NUM_BANKS)};
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs for the new cycle, just after the edge
  always @(posedge clk) begin
    #0.1;
    live_half_valid = s_live_valid[cycle];
    live_half_index = s_live_index[cycle];
    live_flit_slot = s_live_slot[cycle];
    live_beat_even = s_live_even[cycle];
    live_beat_odd = s_live_odd[cycle];
    live_crc_ok = s_crc_ok[cycle];
    live_seq = s_live_seq[cycle];
    live_desc = s_live_desc[cycle];
    live_desc_early = s_live_desc_early[cycle];
    live_desc_early_valid = s_live_desc_early_valid[cycle];
    replay_half_valid = s_replay_valid[cycle];
    replay_half_index = s_replay_index[cycle];
    replay_flit_slot = s_replay_slot[cycle];
    replay_beat_even = s_replay_even[cycle];
    replay_beat_odd = s_replay_odd[cycle];
    replay_seq = s_replay_even[cycle][9:0];
    replay_desc = s_replay_even[cycle][31:16];
    replay_desc_next = s_replay_desc_next[cycle];
    fec_valid = s_fec_valid[cycle];
    fec_flit_slot = s_fec_slot[cycle];
    fec_error = s_fec_error[cycle];
    fec_uncorrectable = s_fec_uncorrectable[cycle];
    fec_touches_half = s_fec_touches[cycle];
    fec_corrects_half0 = s_fec_corrects_half0[cycle];
    fec_desc_touched = s_fec_desc_touched[cycle];
    fec_recheck_ok = s_recheck[cycle];
    flit_start_valid = s_start_valid[cycle];
    flit_start_slot = s_start_slot[cycle];
  end

  // outputs of the cycle, sampled in the middle of it
  always @(negedge clk) begin
    if (rst_n) begin
      check_cycle();
      checked_cycles++;
    end
  end

  task automatic check_cycle();
    piece_t expected;
    int channel_index;
    int bank;
    int row;
    logic [11:0] pointer;

    // bank writes
    if (bank_we != '0 && !we_allowed[cycle]) fail($sformatf("bank write %h outside a write cycle", bank_we));
    if (bank_we == '0 && we_required[cycle]) fail("missing bank write");
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (bank_we[index]) memory[index][bank_waddr[index]] = bank_wdata[index];
    end

    // pieces
    expected = e_piece[cycle];
    if (piece_valid && !expected.valid) fail("unexpected piece");
    if (!piece_valid && expected.valid) fail("missing piece");
    if (piece_valid && expected.valid) begin
      channel_index = expected.channel - 1;
      if (expected.snapshot) begin
        checkpoint_slot = model_slot;
      end
      pointer = slot_pointer(channel_index, model_slot[channel_index]);
      if (int'(piece_channel) != expected.channel) fail($sformatf("piece channel %0d, expected %0d", piece_channel, expected.channel));
      if (int'(piece_count) != expected.count) fail($sformatf("piece count %0d, expected %0d", piece_count, expected.count));
      if (int'(piece_seq) != expected.seq) fail($sformatf("piece seq %0d, expected %0d", piece_seq, expected.seq));
      if (int'(piece_tag) != expected.tag) fail($sformatf("piece tag %0d, expected %0d", piece_tag, expected.tag));
      if (piece_committed != expected.committed) fail($sformatf("piece committed %0d", piece_committed));
      if (piece_run_start != expected.run_start) fail($sformatf("piece run_start %0d", piece_run_start));
      if (piece_ptr != pointer) fail($sformatf("piece ptr %h, expected %h", piece_ptr, pointer));
      for (int lane = 0; lane < expected.count; lane++) begin
        if (piece_slots[lane] != expected.slots[lane]) fail($sformatf("piece slot %0d data", lane));
        pointer = slot_pointer(channel_index, model_slot[channel_index] + lane);
        bank = int'(pointer[3:0]);
        row = int'(pointer[11:4]);
        if (memory[bank][row] !== expected.slots[lane]) fail($sformatf("bank %0d row %0d does not hold slot %0d", bank, row, lane));
      end
      model_slot[channel_index] += expected.count;
      seen_pieces++;
    end

    // rewind
    if (rewind_valid != e_rewind[cycle]) fail($sformatf("rewind_valid %0d", rewind_valid));
    if (rewind_valid && e_rewind[cycle]) begin
      if (int'(rewind_seq) != e_rewind_seq[cycle]) fail("rewind seq");
      if (rewind_mask != e_rewind_mask[cycle]) fail($sformatf("rewind mask %b, expected %b", rewind_mask, e_rewind_mask[cycle]));
      for (int index = 0; index < 3; index++) begin
        if (rewind_mask[index]) begin
          if (rewind_ptr[index] != slot_pointer(index, checkpoint_slot[index])) fail($sformatf("rewind ptr %0d", index));
          model_slot[index] = checkpoint_slot[index];
        end
      end
    end

    // status, retry, flit_done
    if (status_valid != e_status[cycle]) fail($sformatf("status_valid %0d", status_valid));
    if (status_valid && e_status[cycle]) begin
      if (int'(status_seq) != e_status_seq[cycle]) fail($sformatf("status seq %0d, expected %0d", status_seq, e_status_seq[cycle]));
      if (int'(status_tag) != e_status_tag[cycle]) fail($sformatf("status tag %0d, expected %0d", status_tag, e_status_tag[cycle]));
      if (status_cancel != e_status_cancel[cycle]) fail($sformatf("status cancel %0d", status_cancel));
    end
    if (piece_status_match != (piece_tag == status_tag)) fail("piece_status_match against piece_tag and status_tag");
    if (cycle > 0 && piece_seq != piece_seq_ahead) fail("piece_seq_next against the next cycle's piece_seq");
    piece_seq_ahead = piece_seq_next;
    if (tx_retry_valid != e_retry[cycle]) fail($sformatf("tx_retry_valid %0d", tx_retry_valid));
    if (tx_retry_valid && e_retry[cycle] && int'(tx_retry_seq) != e_retry_seq[cycle]) fail($sformatf("retry seq %0d", tx_retry_seq));
    if (flit_done != e_done[cycle]) fail($sformatf("flit_done %0d", flit_done));
    if (flit_done && e_done[cycle] && int'(flit_done_seq) != e_done_seq[cycle]) fail($sformatf("flit_done seq %0d", flit_done_seq));

    seen_status += int'(status_valid);
    seen_done += int'(flit_done);
    seen_writes += $countones(bank_we);
    seen_crc_fail += int'(event_crc_fail);
    seen_corrected += int'(event_corrected);
    seen_uncorrectable += int'(event_uncorrectable);
    seen_retry += int'(event_retry);
    seen_cancel += int'(event_cancel);
    seen_seq_drop += int'(event_seq_drop);
    seen_protocol += int'(event_protocol);
  endtask

  task automatic check_count(string name, int seen, int expected);
    if (seen != expected) begin
      $display("ERROR: %s counted %0d, expected %0d", name, seen, expected);
      errors++;
    end else begin
      $display("%s %0d", name, seen);
    end
  endtask

  initial begin
    for (int index = 0; index < CYCLES; index++) begin
      s_live_valid[index] = 1'b0;
      s_live_index[index] = 1'b0;
      s_live_slot[index] = '0;
      s_live_even[index] = '0;
      s_live_odd[index] = '0;
      s_crc_ok[index] = 1'b0;
      s_live_seq[index] = '0;
      s_live_desc[index] = '0;
      s_live_desc_early[index] = '0;
      s_live_desc_early_valid[index] = 1'b0;
      s_replay_valid[index] = 1'b0;
      s_replay_index[index] = 1'b0;
      s_replay_slot[index] = '0;
      s_replay_even[index] = '0;
      s_replay_odd[index] = '0;
      s_replay_desc_next[index] = '0;
      s_replay_desc_set[index] = 1'b0;
      s_fec_valid[index] = 1'b0;
      s_fec_slot[index] = '0;
      s_fec_error[index] = 1'b0;
      s_fec_uncorrectable[index] = 1'b0;
      s_fec_touches[index] = '0;
      s_fec_corrects_half0[index] = 1'b0;
      s_fec_desc_touched[index] = 1'b0;
      s_recheck[index] = '0;
      s_start_valid[index] = 1'b0;
      s_start_slot[index] = '0;
      e_piece[index].valid = 1'b0;
      e_status[index] = 1'b0;
      e_retry[index] = 1'b0;
      e_rewind[index] = 1'b0;
      e_done[index] = 1'b0;
      we_allowed[index] = 1'b0;
      we_required[index] = 1'b0;
    end
    for (int index = 0; index < 3; index++) begin
      model_slot[index] = 0;
      checkpoint_slot[index] = 0;
    end
    seen_pieces = 0;
    seen_status = 0;
    seen_done = 0;
    seen_writes = 0;
    checked_cycles = 0;
    cycle = 0;
    errors = 0;
    flit_count = 0;
    build_scenario();
    foreach (scenario[index]) begin
      add_flit(scenario[index]);
    end

    // The locator and the recheck registers hold their last result, as does the replay
    // engine's even hold register.
    for (int index = 1; index < CYCLES; index++) begin
      if (!s_fec_valid[index]) begin
        s_fec_slot[index] = s_fec_slot[index - 1];
        s_fec_error[index] = s_fec_error[index - 1];
        s_fec_uncorrectable[index] = s_fec_uncorrectable[index - 1];
        s_fec_touches[index] = s_fec_touches[index - 1];
        s_fec_corrects_half0[index] = s_fec_corrects_half0[index - 1];
        s_fec_desc_touched[index] = s_fec_desc_touched[index - 1];
      end
      if (!s_fec_valid[index - 1]) begin
        s_recheck[index] = s_recheck[index - 1];
      end
      if (!s_replay_desc_set[index]) begin
        s_replay_desc_next[index] = s_replay_desc_next[index - 1];
      end
    end

    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    while (cycle < CYCLES - 2) @(posedge clk);
    #0.2;

    $display("checked %0d cycles, %0d pieces, %0d statuses, %0d flit_done, %0d bank writes", checked_cycles, seen_pieces, seen_status, seen_done, seen_writes);
    check_count("crc_fail", seen_crc_fail, expected_crc_fail);
    check_count("corrected", seen_corrected, expected_corrected);
    check_count("uncorrectable", seen_uncorrectable, expected_uncorrectable);
    check_count("retry", seen_retry, expected_uncorrectable);
    check_count("cancel", seen_cancel, expected_cancel);
    check_count("seq_drop", seen_seq_drop, expected_seq_drop);
    check_count("protocol", seen_protocol, expected_protocol);
    if (int'(expected_seq) != final_expected % 1024) begin
      $display("ERROR: expected_seq %0d at the end, expected %0d", expected_seq, final_expected);
      errors++;
    end
    if (discard_mode) begin
      $display("ERROR: discard mode at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS (NUM_BANKS %0d)", NUM_BANKS);
    end else begin
      $display("TEST FAIL: %0d errors (NUM_BANKS %0d)", errors, NUM_BANKS);
    end
    $finish;
  end

endmodule
