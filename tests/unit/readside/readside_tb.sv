// Unit bench of the read side: a scripted write side drives the banks, pieces,
// statuses, rewinds and flit_done, a transmitter spends the returned credits, and a
// transaction layer takes the three outputs with random ready.
`timescale 1ns/10ps

module readside_tb;

  parameter int NUM_BANKS = 16;

  localparam int NB = NUM_BANKS;
  localparam int AHEAD = 256;

  // test phases
  localparam int PHASE_SPARSE = 0;
  localparam int PHASE_MIXED = 1;
  localparam int PHASE_SUSTAINED = 2;
  localparam int PHASE_BURST = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // write side
  logic [NB-1:0]          bank_we;
  logic [NB-1:0][7:0]     bank_waddr;
  logic [NB-1:0][127:0]   bank_wdata;
  logic [NB-1:0]          bank_we_next;
  logic                   piece_valid;
  logic [1:0]             piece_channel;
  logic [2:0]             piece_count;
  logic [11:0]            piece_ptr;
  logic [9:0]             piece_seq;
  logic [3:0]             piece_tag;
  logic                   piece_committed;
  logic                   piece_run_start;
  logic [3:0][127:0]      piece_slots;
  logic                   flit_done;
  logic [9:0]             flit_done_seq;
  logic                   rewind_valid;
  logic [9:0]             rewind_seq;
  logic [2:0]             rewind_mask;
  logic [2:0][11:0]       rewind_ptr;
  logic                   status_valid;
  logic [9:0]             status_seq;
  logic [3:0]             status_tag;
  logic [3:0]             status_next_tag;
  logic [9:0]             piece_seq_next;
  logic                   status_cancel;

  // between the read-side units
  logic [NB-1:0]          bank_re;
  logic [NB-1:0][7:0]     bank_raddr;
  logic [NB-1:0][127:0]   bank_rdata;
  logic [3:0][NB-1:0]     lane_select;
  logic [2:0][3:0]        lane_first;
  logic [2:0][3:0]        desc_left;
  logic [2:0][9:0]        desc_seq;
  logic [2:0][3:0]        desc_tag;
  logic [2:0]             desc_committed;
  logic [2:0]             rewind_read;
  logic [2:0][2:0]        grant_count;
  logic [2:0][2:0]        forward_count;
  logic [2:0]             place_free;
  logic [2:0]             alloc_valid;
  logic [2:0]             alloc_forward;
  logic [2:0][2:0]        alloc_count;
  logic [2:0][9:0]        alloc_seq;
  logic [2:0][3:0]        alloc_tag;
  logic [2:0]             alloc_committed;
  logic [2:0]             forward_rest;
  logic [255:0]           fill_data_io;
  logic [255:0]           fill_data_cache;
  logic [511:0]           fill_data_mem;

  // outputs, packed per channel (data widened to four slots)
  logic [2:0]             out_valid;
  logic [2:0]             out_ready;
  logic [2:0][511:0]      out_data;
  logic [2:0][3:0]        out_keep;
  logic [2:0][9:0]        out_seq;
  logic [2:0]             out_committed;
  logic [2:0]             out_status_valid;
  logic [2:0][9:0]        out_status_seq;
  logic [2:0]             out_status_cancel;
  logic [2:0][2:0]        credit_slots;
  logic [2:0]             credit_flits;
  logic [255:0]           io_data;
  logic [255:0]           cache_data;
  logic [1:0]             io_keep;
  logic [1:0]             cache_keep;

  rxbuf #(.NUM_BANKS(NB)) u_rxbuf (
    .clk        (clk),
    .bank_we    (bank_we),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata),
    .bank_re    (bank_re),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata)
  );

  read_sched #(.NUM_BANKS(NB)) u_read_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_we_next    (bank_we_next),
    .piece_valid     (piece_valid),
    .piece_channel   (piece_channel),
    .piece_count     (piece_count),
    .piece_ptr       (piece_ptr),
    .piece_seq       (piece_seq),
    .piece_tag       (piece_tag),
    .piece_committed (piece_committed),
    .piece_run_start (piece_run_start),
    .rewind_read     (rewind_read),
    .rewind_ptr      (rewind_ptr),
    .desc_left       (desc_left),
    .desc_seq        (desc_seq),
    .desc_tag        (desc_tag),
    .desc_committed  (desc_committed),
    .grant_count     (grant_count),
    .forward_count   (forward_count),
    .place_free      (place_free),
    .alloc_valid     (alloc_valid),
    .alloc_forward   (alloc_forward),
    .alloc_count     (alloc_count),
    .alloc_seq       (alloc_seq),
    .alloc_tag       (alloc_tag),
    .alloc_committed (alloc_committed),
    .forward_rest    (forward_rest),
    .bank_re         (bank_re),
    .bank_raddr      (bank_raddr),
    .lane_select     (lane_select),
    .lane_first      (lane_first)
  );

  read_xbar #(.NUM_BANKS(NB)) u_read_xbar (
    .clk             (clk),
    .bank_rdata      (bank_rdata),
    .lane_select     (lane_select),
    .lane_first      (lane_first),
    .fill_data_io    (fill_data_io),
    .fill_data_cache (fill_data_cache),
    .fill_data_mem   (fill_data_mem)
  );

  chan_out #(.PORT_SLOTS(2)) u_chan_io (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid[0]),
    .alloc_forward      (alloc_forward[0]),
    .alloc_count        (alloc_count[0]),
    .alloc_seq          (alloc_seq[0]),
    .alloc_tag          (alloc_tag[0]),
    .alloc_committed    (alloc_committed[0]),
    .place_free         (place_free[0]),
    .forward_rest       (forward_rest[0]),
    .forward_data       (piece_slots[1:0]),
    .forward_upper      (piece_slots[3:2]),
    .fill_data          (fill_data_io),
    .flit_status_valid  (status_valid),
    .flit_status_seq    (status_seq),
    .flit_status_tag    (status_tag),
    .flit_status_cancel (status_cancel),
    .valid              (out_valid[0]),
    .ready              (out_ready[0]),
    .data               (io_data),
    .keep               (io_keep),
    .seq                (out_seq[0]),
    .committed          (out_committed[0]),
    .status_valid       (out_status_valid[0]),
    .status_seq         (out_status_seq[0]),
    .status_cancel      (out_status_cancel[0])
  );

  chan_out #(.PORT_SLOTS(2)) u_chan_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid[1]),
    .alloc_forward      (alloc_forward[1]),
    .alloc_count        (alloc_count[1]),
    .alloc_seq          (alloc_seq[1]),
    .alloc_tag          (alloc_tag[1]),
    .alloc_committed    (alloc_committed[1]),
    .place_free         (place_free[1]),
    .forward_rest       (forward_rest[1]),
    .forward_data       (piece_slots[1:0]),
    .forward_upper      (piece_slots[3:2]),
    .fill_data          (fill_data_cache),
    .flit_status_valid  (status_valid),
    .flit_status_seq    (status_seq),
    .flit_status_tag    (status_tag),
    .flit_status_cancel (status_cancel),
    .valid              (out_valid[1]),
    .ready              (out_ready[1]),
    .data               (cache_data),
    .keep               (cache_keep),
    .seq                (out_seq[1]),
    .committed          (out_committed[1]),
    .status_valid       (out_status_valid[1]),
    .status_seq         (out_status_seq[1]),
    .status_cancel      (out_status_cancel[1])
  );

  chan_out #(.PORT_SLOTS(4)) u_chan_mem (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid[2]),
    .alloc_forward      (alloc_forward[2]),
    .alloc_count        (alloc_count[2]),
    .alloc_seq          (alloc_seq[2]),
    .alloc_tag          (alloc_tag[2]),
    .alloc_committed    (alloc_committed[2]),
    .place_free         (place_free[2]),
    .forward_rest       (forward_rest[2]),
    .forward_data       (piece_slots),
    .forward_upper      ('0),
    .fill_data          (fill_data_mem),
    .flit_status_valid  (status_valid),
    .flit_status_seq    (status_seq),
    .flit_status_tag    (status_tag),
    .flit_status_cancel (status_cancel),
    .valid              (out_valid[2]),
    .ready              (out_ready[2]),
    .data               (out_data[2]),
    .keep               (out_keep[2]),
    .seq                (out_seq[2]),
    .committed          (out_committed[2]),
    .status_valid       (out_status_valid[2]),
    .status_seq         (out_status_seq[2]),
    .status_cancel      (out_status_cancel[2])
  );

  assign out_data[0] = {256'd0, io_data};
  assign out_data[1] = {256'd0, cache_data};
  assign out_keep[0] = {2'd0, io_keep};
  assign out_keep[1] = {2'd0, cache_keep};

  credit_return #(.NUM_BANKS(NB)) u_credit_return (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .piece_valid           (piece_valid),
    .piece_channel         (piece_channel),
    .piece_count           (piece_count),
    .piece_seq             (piece_seq),
    .piece_seq_next        (piece_seq_next),
    .piece_tag             (piece_tag),
    .piece_committed       (piece_committed),
    .piece_status_match    (piece_tag == status_tag),
    .flit_done             (flit_done),
    .flit_done_seq         (flit_done_seq),
    .rewind_valid          (rewind_valid),
    .rewind_seq            (rewind_seq),
    .rewind_mask           (rewind_mask),
    .status_valid          (status_valid),
    .status_seq            (status_seq),
    .status_tag            (status_tag),
    .status_next_tag       (status_next_tag),
    .status_cancel         (status_cancel),
    .grant_count           (grant_count),
    .forward_count         (forward_count),
    .desc_left             (desc_left),
    .desc_seq              (desc_seq),
    .desc_tag              (desc_tag),
    .desc_committed        (desc_committed),
    .rewind_read           (rewind_read),
    .tx_credit_io_slots    (credit_slots[0]),
    .tx_credit_io_flits    (credit_flits[0]),
    .tx_credit_cache_slots (credit_slots[1]),
    .tx_credit_cache_flits (credit_flits[1]),
    .tx_credit_mem_slots   (credit_slots[2]),
    .tx_credit_mem_flits   (credit_flits[2])
  );

  // ---------------------------------------------------------------------------
  // schedule of write-side events, indexed by cycle modulo AHEAD

  logic [NB-1:0]         ev_we [AHEAD];
  logic [NB-1:0][7:0]    ev_waddr [AHEAD];
  logic [NB-1:0][127:0]  ev_wdata [AHEAD];
  logic                  ev_piece [AHEAD];
  logic [1:0]            ev_piece_channel [AHEAD];
  logic [2:0]            ev_piece_count [AHEAD];
  logic [11:0]           ev_piece_ptr [AHEAD];
  logic [9:0]            ev_piece_seq [AHEAD];
  logic [3:0]            ev_piece_tag [AHEAD];
  logic                  ev_piece_committed [AHEAD];
  logic                  ev_piece_run_start [AHEAD];
  logic [3:0][127:0]     ev_piece_slots [AHEAD];
  logic                  ev_done [AHEAD];
  logic [9:0]            ev_done_seq [AHEAD];
  logic                  ev_rewind [AHEAD];
  logic [9:0]            ev_rewind_seq [AHEAD];
  logic [2:0]            ev_rewind_mask [AHEAD];
  logic [2:0][11:0]      ev_rewind_ptr [AHEAD];
  logic                  ev_status [AHEAD];
  logic [9:0]            ev_status_seq [AHEAD];
  int unsigned           ev_status_instance [AHEAD];
  logic                  ev_status_cancel [AHEAD];

  int unsigned cycle;
  int unsigned errors;
  int unsigned seed;
  int unsigned serial;

  // per channel write pointer (slot index from reset), credits and expectations
  longint write_index [3];
  longint credit_slots_back [3];
  longint credit_flits_back [3];
  longint slots_spent [3];
  longint flits_spent [3];
  longint flits_eligible [3];

  // per sequence number: the flit it belongs to now, its channels, status and flit_done seen
  int unsigned seq_flit [1024];
  logic [2:0]  flit_channels [int unsigned];
  bit          flit_decided [int unsigned];
  bit          flit_counted [int unsigned];
  bit          flit_done_seen [int unsigned];
  int unsigned flits_made;
  longint credit_slots_total [3];
  longint credit_flits_total [3];

  // expected kept slots, and the slots taken by the transaction layer; these are single
  // queues because an array of queues loses elements in this simulator version
  typedef struct {
    int           channel;
    logic [127:0] word;
  } expect_t;

  typedef struct {
    int           channel;
    logic [127:0] word;
    logic [9:0]   seq;
    int unsigned  arrival;
    bit           committed;
    bit           dropped;
  } taken_t;

  expect_t expected [$];
  taken_t  taken [$];

  // Committed-flag reference: the status of a flit instance seen on the pins. Every arrival
  // is a new instance, a replay too, and its tag is the instance count modulo 16.
  int unsigned slot_instance [longint];
  bit          instance_seen [int unsigned];
  int unsigned instance_flit [int unsigned];
  int unsigned instances;
  // arrival of the status at the inputs, and of the one on the output pins
  int unsigned status_instance_driven;
  int unsigned status_instance_pins;

  // kept slots of each arrival and channel, and per channel those whose status has been seen
  int          arrival_slots [longint];
  longint      slots_decided [3];

  function automatic longint arrival_key(input int unsigned arrival, input int channel);
    return longint'(arrival) * 4 + longint'(channel);
  endfunction

  // forward latency: run-start slot serial -> announce cycle
  int unsigned run_announce [longint];
  int unsigned latency_max;
  int unsigned latency_count [8];

  int phase;
  int unsigned ready_percent;

  function automatic int port_slots(input int channel);
    return channel == 2 ? 4 : 2;
  endfunction

  function automatic int region_rows(input int channel);
    return channel == 2 ? 128 : 64;
  endfunction

  function automatic int row_base(input int channel);
    return channel == 0 ? 0 : (channel == 1 ? 64 : 128);
  endfunction

  function automatic logic [11:0] slot_pointer(input int channel, input longint index);
    longint row;
    longint bank;
    bank = index % NB;
    row = row_base(channel) + (index / NB) % region_rows(channel);
    return {8'(row), 4'(bank)};
  endfunction

  function automatic logic [127:0] slot_word(input int channel, input int seq, input int half,
                                             input int slot, input bit reissue, input longint id);
    logic [127:0] word;
    word = {$urandom(), $urandom(), $urandom(), $urandom()};
    word[127:120] = 8'hA5;
    word[119:118] = 2'(channel);
    word[117:108] = 10'(seq);
    word[107] = 1'(half);
    word[106:104] = 3'(slot);
    word[103] = reissue;
    word[102:64] = 39'(id);
    return word;
  endfunction

  function automatic int slot_of_cycle(input int unsigned at);
    return int'(at % AHEAD);
  endfunction

  task automatic clear_slot(input int index);
    ev_we[index] = '0;
    ev_waddr[index] = '0;
    ev_wdata[index] = '0;
    ev_piece[index] = 1'b0;
    ev_piece_channel[index] = '0;
    ev_piece_count[index] = '0;
    ev_piece_ptr[index] = '0;
    ev_piece_seq[index] = '0;
    ev_piece_tag[index] = '0;
    ev_piece_committed[index] = 1'b0;
    ev_piece_run_start[index] = 1'b0;
    ev_piece_slots[index] = '0;
    ev_done[index] = 1'b0;
    ev_done_seq[index] = '0;
    ev_rewind[index] = 1'b0;
    ev_rewind_seq[index] = '0;
    ev_rewind_mask[index] = '0;
    ev_rewind_ptr[index] = '0;
    ev_status[index] = 1'b0;
    ev_status_seq[index] = '0;
    ev_status_instance[index] = 0;
    ev_status_cancel[index] = 1'b0;
  endtask

  int unsigned misses;

  task automatic miss(input string message);
    misses++;
    $display("MISS cycle %0d: %s", cycle, message);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // one write cycle of n slots at a channel pointer, optionally announced next cycle
  task automatic schedule_write(input int unsigned at, input int channel, input longint index,
                                input logic [127:0] words [4], input int count, input bit announce,
                                input int seq, input int unsigned arrival, input bit committed, input bit run_start);
    int slot_index;
    slot_index = slot_of_cycle(at);
    if (ev_we[slot_index] != '0) begin
      fail("two write cycles scheduled in one cycle");
    end
    for (int lane = 0; lane < count; lane++) begin
      logic [11:0] pointer;
      pointer = slot_pointer(channel, index + lane);
      ev_we[slot_index][pointer[3:0]] = 1'b1;
      ev_waddr[slot_index][pointer[3:0]] = pointer[11:4];
      ev_wdata[slot_index][pointer[3:0]] = words[lane];
    end
    if (announce) begin
      int next_index;
      next_index = slot_of_cycle(at + 1);
      if (ev_piece[next_index]) begin
        fail("two pieces scheduled in one cycle");
      end
      ev_piece[next_index] = 1'b1;
      ev_piece_channel[next_index] = 2'(channel + 1);
      ev_piece_count[next_index] = 3'(count);
      ev_piece_ptr[next_index] = slot_pointer(channel, index);
      ev_piece_seq[next_index] = 10'(seq);
      ev_piece_tag[next_index] = 4'(arrival);
      ev_piece_committed[next_index] = committed;
      ev_piece_run_start[next_index] = run_start;
      for (int lane = 0; lane < 4; lane++) begin
        ev_piece_slots[next_index][lane] = lane < count ? words[lane] : 128'd0;
      end
      if (run_start) begin
        run_announce[longint'(words[0][102:64])] = at + 1;
      end
    end
  endtask

  // a half: descriptor runs as (channel, length) pairs
  typedef struct {
    int run_channel [2];
    int run_length [2];
  } half_t;

  bit empty_next;
  int half_index;

  function automatic half_t random_half(input int mix);
    half_t half;
    int pick;
    half.run_channel[0] = -1;
    half.run_channel[1] = -1;
    half.run_length[0] = 0;
    half.run_length[1] = 0;
    pick = int'($urandom_range(0, 9));
    if (mix == 1) begin
      // sustained: cache and mem of three slots each
      half.run_channel[0] = 1;
      half.run_length[0] = 3;
      half.run_channel[1] = 2;
      half.run_length[1] = 3;
    end else if (mix == 2) begin
      // sustained: io alone, three slots
      half.run_channel[0] = 0;
      half.run_length[0] = 3;
    end else if (mix == 5) begin
      // sustained, every channel: io six slots, then cache and mem of four
      if (half_index == 0) begin
        half.run_channel[0] = 0;
        half.run_length[0] = 6;
      end else begin
        half.run_channel[0] = 1;
        half.run_length[0] = 4;
        half.run_channel[1] = 2;
        half.run_length[1] = 4;
      end
    end else if (mix == 3) begin
      // sustained: mem alone, six slots
      half.run_channel[0] = 2;
      half.run_length[0] = 6;
    end else if (pick == 0 || (mix == 4 && empty_next)) begin
      // empty half
    end else if (pick < 4) begin
      half.run_channel[0] = int'($urandom_range(0, 2));
      half.run_length[0] = int'($urandom_range(1, 7));
    end else begin
      half.run_channel[0] = pick < 7 ? 1 : 2;
      half.run_channel[1] = pick < 7 ? 2 : 1;
      half.run_length[0] = int'($urandom_range(1, 4));
      half.run_length[1] = int'($urandom_range(1, 4));
    end
    return half;
  endfunction

  // write cycle A and B of a half, as the write crossbar does them
  typedef struct {
    int channel [2];
    int first [2];
    int count [2];
    int run [2];
  } cycles_t;

  function automatic cycles_t split_half(input half_t half);
    cycles_t cycles;
    cycles.channel[0] = -1;
    cycles.channel[1] = -1;
    cycles.count[0] = 0;
    cycles.count[1] = 0;
    cycles.first[0] = 0;
    cycles.first[1] = 0;
    cycles.run[0] = 0;
    cycles.run[1] = 0;
    if (half.run_channel[1] >= 0) begin
      for (int index = 0; index < 2; index++) begin
        cycles.channel[index] = half.run_channel[index];
        cycles.count[index] = half.run_length[index];
        cycles.run[index] = index;
      end
    end else if (half.run_channel[0] >= 0) begin
      cycles.channel[0] = half.run_channel[0];
      cycles.count[0] = half.run_length[0] > 4 ? 4 : half.run_length[0];
      if (half.run_length[0] > 4) begin
        cycles.channel[1] = half.run_channel[0];
        cycles.count[1] = half.run_length[0] - 4;
        cycles.first[1] = 4;
      end
    end
    return cycles;
  endfunction

  // the transmitter's view of credits
  function automatic bit credits_allow(input half_t halves [2]);
    longint need_slots [3];
    bit need_flit [3];
    for (int channel = 0; channel < 3; channel++) begin
      need_slots[channel] = 0;
      need_flit[channel] = 1'b0;
    end
    for (int half = 0; half < 2; half++) begin
      for (int run = 0; run < 2; run++) begin
        if (halves[half].run_channel[run] >= 0) begin
          need_slots[halves[half].run_channel[run]] += halves[half].run_length[run];
          need_flit[halves[half].run_channel[run]] = 1'b1;
        end
      end
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (credit_slots_back[channel] - slots_spent[channel] < need_slots[channel]) begin
        return 1'b0;
      end
      if (need_flit[channel] && credit_flits_back[channel] - flits_spent[channel] < 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic spend(input half_t halves [2]);
    bit used [3];
    for (int channel = 0; channel < 3; channel++) begin
      used[channel] = 1'b0;
    end
    for (int half = 0; half < 2; half++) begin
      for (int run = 0; run < 2; run++) begin
        if (halves[half].run_channel[run] >= 0) begin
          slots_spent[halves[half].run_channel[run]] += halves[half].run_length[run];
          used[halves[half].run_channel[run]] = 1'b1;
        end
      end
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (used[channel]) begin
        flits_spent[channel]++;
      end
    end
  endtask

  // slots of one half, in slot order, per write cycle
  task automatic make_words(input cycles_t cycles, input int seq, input int half, input bit reissue,
                            output logic [127:0] words [2][4]);
    for (int write = 0; write < 2; write++) begin
      for (int lane = 0; lane < 4; lane++) begin
        words[write][lane] = '0;
        if (lane < cycles.count[write]) begin
          serial++;
          slot_instance[longint'(serial)] = instances;
          words[write][lane] = slot_word(cycles.channel[write], seq, half, 1 + cycles.first[write] + lane + (cycles.run[write] == 1 ? cycles.count[0] : 0), reissue, serial);
        end
      end
    end
  endtask

  // a released half: writes at L+2 and L+3, pieces at L+3 and L+4
  task automatic release_half(input int unsigned last, input cycles_t cycles, input logic [127:0] words [2][4],
                              input int seq, input int unsigned arrival, input bit committed);
    for (int write = 0; write < 2; write++) begin
      if (cycles.count[write] > 0) begin
        int channel;
        channel = cycles.channel[write];
        schedule_write(last + 2 + write, channel, write_index[channel], words[write], cycles.count[write],
                       1'b1, seq, arrival, committed, write == 0 || cycles.run[write] == 1);
        write_index[channel] += cycles.count[write];
        for (int lane = 0; lane < cycles.count[write]; lane++) begin
          expect_t item;
          item.channel = channel;
          item.word = words[write][lane];
          expected.push_back(item);
          arrival_slots[arrival_key(arrival, channel)]++;
        end
      end
    end
  endtask

  // a half that is not released: only the speculative write cycle A, pointer unmoved
  task automatic hold_half(input int unsigned last, input cycles_t cycles);
    logic [127:0] junk [4];
    if (cycles.count[0] > 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        junk[lane] = {8'h5A, 24'd0, $urandom(), $urandom(), $urandom()};
      end
      schedule_write(last + 2, cycles.channel[0], write_index[cycles.channel[0]], junk, cycles.count[0], 1'b0, 0, 0, 1'b0, 1'b0);
    end
  endtask

  // flit kinds
  localparam int FLIT_CLEAN = 0;
  localparam int FLIT_CANCEL = 1;
  localparam int FLIT_RETRY = 2;

  int unsigned status_jitter;
  int unsigned foreign_statuses;
  int unsigned last_status_at;
  int unsigned next_seq;
  int unsigned next_start;
  int unsigned flits_sent;
  int unsigned retry_start;
  int unsigned retry_seq;
  half_t       retry_halves [2];
  logic [127:0] retry_words [2][4];
  bit          retry_pending;

  // schedule one flit whose beat 0 is on the pins at cycle start
  task automatic send_flit(input int unsigned start, input half_t halves [2], input int kind);
    int unsigned last_beat;
    int unsigned arrival;
    int seq;
    cycles_t cycles [2];
    logic [127:0] words [2][2][4];
    last_beat = start + 3;
    seq = int'(next_seq);
    next_seq = (next_seq + 1) % 1024;
    instances++;
    arrival = instances;
    instance_seen[arrival] = 1'b0;
    for (int half = 0; half < 2; half++) begin
      cycles[half] = split_half(halves[half]);
      make_words(cycles[half], seq, half, 1'b0, words[half]);
    end
    spend(halves);
    flits_made++;
    seq_flit[seq] = flits_made;
    instance_flit[arrival] = flits_made;
    flit_decided[flits_made] = 1'b0;
    flit_counted[flits_made] = 1'b0;
    flit_done_seen[flits_made] = 1'b0;
    begin
      logic [2:0] mask;
      mask = '0;
      for (int half = 0; half < 2; half++) begin
        for (int run = 0; run < 2; run++) begin
          if (halves[half].run_channel[run] >= 0) begin
            mask[halves[half].run_channel[run]] = 1'b1;
          end
        end
      end
      flit_channels[flits_made] = mask;
    end
    cancels += kind == FLIT_CANCEL ? 1 : 0;
    retries += kind == FLIT_RETRY ? 1 : 0;
    if (kind == FLIT_CLEAN) begin
      int unsigned status_at;
      release_half(last_beat - 2, cycles[0], words[0], seq, arrival, 1'b0);
      release_half(last_beat, cycles[1], words[1], seq, arrival, 1'b0);
      // a late status (up to three cycles) lets flit_done come first
      status_at = last_beat + 5 + $urandom_range(0, status_jitter);
      if (status_at <= last_status_at) begin
        status_at = last_status_at + 1;
      end
      last_status_at = status_at;
      ev_status[slot_of_cycle(status_at)] = 1'b1;
      ev_status_seq[slot_of_cycle(status_at)] = 10'(seq);
      ev_status_instance[slot_of_cycle(status_at)] = arrival;
      ev_done[slot_of_cycle(last_beat + 6)] = 1'b1;
      ev_done_seq[slot_of_cycle(last_beat + 6)] = 10'(seq);
    end else if (kind == FLIT_CANCEL) begin
      // half 0 released, then withdrawn and reissued corrected; half 1 replayed
      longint checkpoint [3];
      logic [127:0] fixed [2][4];
      int rewind_index;
      for (int channel = 0; channel < 3; channel++) begin
        checkpoint[channel] = write_index[channel];
      end
      release_half(last_beat - 2, cycles[0], words[0], seq, arrival, 1'b0);
      // the cancelled slots leave the expectation again
      for (int write = 1; write >= 0; write--) begin
        for (int lane = 0; lane < cycles[0].count[write]; lane++) begin
          void'(expected.pop_back());
          arrival_slots[arrival_key(arrival, cycles[0].channel[write])]--;
        end
      end
      hold_half(last_beat, cycles[1]);
      rewind_index = slot_of_cycle(last_beat + 4);
      ev_rewind[rewind_index] = 1'b1;
      ev_rewind_seq[rewind_index] = 10'(seq);
      for (int write = 0; write < 2; write++) begin
        if (cycles[0].count[write] > 0) begin
          ev_rewind_mask[rewind_index][cycles[0].channel[write]] = 1'b1;
          ev_rewind_ptr[rewind_index][cycles[0].channel[write]] = slot_pointer(cycles[0].channel[write], checkpoint[cycles[0].channel[write]]);
        end
      end
      for (int channel = 0; channel < 3; channel++) begin
        if (ev_rewind_mask[rewind_index][channel]) begin
          write_index[channel] = checkpoint[channel];
        end
      end
      ev_status[slot_of_cycle(last_beat + 5)] = 1'b1;
      ev_status_seq[slot_of_cycle(last_beat + 5)] = 10'(seq);
      ev_status_instance[slot_of_cycle(last_beat + 5)] = arrival;
      ev_status_cancel[slot_of_cycle(last_beat + 5)] = 1'b1;
      make_words(cycles[0], seq, 0, 1'b1, fixed);
      release_half(last_beat + 2, cycles[0], fixed, seq, arrival, 1'b1);
      release_half(last_beat + 4, cycles[1], words[1], seq, arrival, 1'b1);
      ev_done[slot_of_cycle(last_beat + 10)] = 1'b1;
      ev_done_seq[slot_of_cycle(last_beat + 10)] = 10'(seq);
    end else begin
      // uncorrectable: half 0 released and committed, half 1 held; the replay comes later
      release_half(last_beat - 2, cycles[0], words[0], seq, arrival, 1'b0);
      hold_half(last_beat, cycles[1]);
      ev_status[slot_of_cycle(last_beat + 5)] = 1'b1;
      ev_status_seq[slot_of_cycle(last_beat + 5)] = 10'(seq);
      ev_status_instance[slot_of_cycle(last_beat + 5)] = arrival;
      retry_pending = 1'b1;
      retry_seq = seq;
      retry_halves = halves;
      retry_words = words[1];
      retry_start = last_beat + 40 + $urandom_range(0, 40);
    end
  endtask

  // the replayed flit: half 0 dropped (speculative write only), half 1 released
  task automatic send_replay(input int unsigned start);
    int unsigned last_beat;
    cycles_t cycles [2];
    last_beat = start + 3;
    for (int half = 0; half < 2; half++) begin
      cycles[half] = split_half(retry_halves[half]);
    end
    instances++;
    instance_seen[instances] = 1'b0;
    instance_flit[instances] = seq_flit[retry_seq];
    for (int write = 0; write < 2; write++) begin
      for (int lane = 0; lane < cycles[1].count[write]; lane++) begin
        slot_instance[longint'(retry_words[write][lane][102:64])] = instances;
      end
    end
    hold_half(last_beat - 2, cycles[0]);
    release_half(last_beat, cycles[1], retry_words, int'(retry_seq), instances, 1'b0);
    begin
      int unsigned status_at;
      status_at = last_beat + 5 + $urandom_range(0, status_jitter);
      last_status_at = status_at;
      ev_status[slot_of_cycle(status_at)] = 1'b1;
      ev_status_seq[slot_of_cycle(status_at)] = 10'(retry_seq);
      ev_status_instance[slot_of_cycle(status_at)] = instances;
    end
    ev_done[slot_of_cycle(last_beat + 6)] = 1'b1;
    ev_done_seq[slot_of_cycle(last_beat + 6)] = 10'(retry_seq);
    retry_pending = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // the transaction layer and the checks at the outputs

  logic [2:0]             last_offered;
  logic [2:0][511:0]      last_data;
  logic [2:0][3:0]        last_keep;
  logic [2:0][9:0]        last_seq;
  logic [2:0]             last_committed;
  int unsigned            last_instance [3];
  logic [2:0]             last_taken;
  int unsigned            offer_start [3];
  int unsigned            transfers [3];
  int unsigned            burst_transfers;
  longint                 announced_slots [3];
  longint                 taken_slots [3];
  longint                 backlog_max [3];
  int unsigned            withdrawals;
  int unsigned            contended_cycles;
  int                     rotation_first;
  int unsigned            hold_cycles;
  int unsigned            forwards;
  int unsigned            cancels;
  int unsigned            retries;
  int unsigned            burst_cycles;

  // flit credits become due once a flit is decided and complete
  task automatic count_eligible(input int unsigned flit);
    if (flit_decided[flit] && flit_done_seen[flit] && !flit_counted[flit]) begin
      flit_counted[flit] = 1'b1;
      for (int channel = 0; channel < 3; channel++) begin
        flits_eligible[channel] += flit_channels[flit][channel] ? 1 : 0;
      end
    end
  endtask

  // With NUM_BANKS a multiple of 4 each channel's slots sit in the lanes of their bank classes.
  // The head of the rotation must get every slot that it asks for (the scheduler's base), and
  // the lanes of the granted channels must never overlap.
  task automatic check_lane_classes();
    logic [3:0] used;
    int         asked;
    used = '0;
    asked = 0;
    while (asked < 4 && u_read_sched.base[rotation_first][asked]) begin
      asked++;
    end
    if (int'(grant_count[rotation_first]) != asked) begin
      fail($sformatf("channel %0d heads the rotation and asks for %0d slots but got %0d", rotation_first, asked, grant_count[rotation_first]));
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (grant_count[channel] != 3'd0) begin
        int first_lane;
        first_lane = -1;
        if ($countones(lane_first[channel]) != 1) begin
          fail($sformatf("channel %0d granted with lane_first %b", channel, lane_first[channel]));
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_first[channel][lane]) begin
            first_lane = lane;
          end
        end
        for (int slot = 0; slot < int'(grant_count[channel]); slot++) begin
          int lane;
          lane = (first_lane + slot) % 4;
          if (used[lane]) begin
            fail($sformatf("lane %0d granted to two channels", lane));
          end
          used[lane] = 1'b1;
        end
      end
    end
  endtask

  task automatic observe();
    // the first-granted channel (lane 0) follows the rotation among the granted channels
    begin
      int granted;
      int first;
      granted = 0;
      first = -1;
      for (int rank = 0; rank < 3; rank++) begin
        int channel;
        channel = (rotation_first + rank) % 3;
        if (grant_count[channel] != 3'd0) begin
          granted++;
          if (first < 0) begin
            first = channel;
          end
        end
      end
      if (granted > 1) begin
        contended_cycles++;
        if (NB % 4 != 0 && !lane_first[first][0]) begin
          fail($sformatf("channel %0d should have been granted first", first));
        end
      end
      if (NB % 4 == 0) begin
        check_lane_classes();
      end
      rotation_first = (rotation_first + 1) % 3;
    end

    if (flit_done) begin
      flit_done_seen[seq_flit[flit_done_seq]] = 1'b1;
      count_eligible(seq_flit[flit_done_seq]);
    end

    // statuses: all three channels together
    if (out_status_valid != 3'b000 && out_status_valid != 3'b111) begin
      fail("status not on all three channels");
    end
    if (out_status_valid[0]) begin
      for (int channel = 1; channel < 3; channel++) begin
        if (out_status_seq[channel] != out_status_seq[0] || out_status_cancel[channel] != out_status_cancel[0]) begin
          fail("status differs between channels");
        end
      end
      if (!instance_seen[status_instance_pins]) begin
        for (int channel = 0; channel < 3; channel++) begin
          if (arrival_slots.exists(arrival_key(status_instance_pins, channel))) begin
            slots_decided[channel] += arrival_slots[arrival_key(status_instance_pins, channel)];
          end
        end
      end
      instance_seen[status_instance_pins] = 1'b1;
      if (instance_flit.exists(status_instance_pins)) begin
        flit_decided[instance_flit[status_instance_pins]] = 1'b1;
        count_eligible(instance_flit[status_instance_pins]);
      end
      // The status applies to transfers taken before this cycle. The transaction layer
      // matches by number alone, so an uncommitted transfer of another arrival of the
      // number must not have been taken yet.
      for (int index = 0; index < taken.size(); index++) begin
        if (taken[index].seq == out_status_seq[0] && !taken[index].committed) begin
          if (taken[index].arrival != status_instance_pins) begin
            fail($sformatf("status of seq %0d (arrival %0d) meets a taken uncommitted transfer of arrival %0d",
                           out_status_seq[0], status_instance_pins, taken[index].arrival));
          end
          taken[index].committed = 1'b1;
          taken[index].dropped = out_status_cancel[0];
        end
      end
    end
    for (int channel = 0; channel < 3; channel++) begin
      bit withdrawn;
      withdrawn = out_status_valid[channel] && out_status_cancel[channel] && last_offered[channel] &&
                  !last_committed[channel] && last_seq[channel] == out_status_seq[channel] &&
                  last_instance[channel] == status_instance_pins;
      if (withdrawn && !last_taken[channel]) begin
        withdrawals++;
      end
      if (alloc_forward[channel]) begin
        forwards++;
      end
      // stability of an offered transfer
      if (last_offered[channel] && !last_taken[channel] && !withdrawn) begin
        if (!out_valid[channel] || out_data[channel] != last_data[channel] || out_keep[channel] != last_keep[channel] ||
            out_seq[channel] != last_seq[channel]) begin
          fail($sformatf("channel %0d changed an offered transfer", channel));
        end
        if (out_committed[channel] != last_committed[channel] &&
            !(out_status_valid[channel] && out_status_seq[channel] == last_seq[channel] && last_instance[channel] == status_instance_pins)) begin
          fail($sformatf("channel %0d committed flag changed outside the status cycle", channel));
        end
      end
      if (out_valid[channel]) begin
        int count;
        bit fresh;
        fresh = !last_offered[channel] || last_taken[channel] || withdrawn;
        if (fresh) begin
          offer_start[channel] = cycle;
        end
        // keep: low bits, within the port width
        count = 0;
        for (int slot = 0; slot < 4; slot++) begin
          if (out_keep[channel][slot]) begin
            if (count != slot) begin
              fail($sformatf("channel %0d keep %b not at the bottom", channel, out_keep[channel]));
            end
            count++;
          end
        end
        if (count == 0 || count > port_slots(channel)) begin
          fail($sformatf("channel %0d keep %b", channel, out_keep[channel]));
        end
        // tags and flit boundaries
        for (int slot = 0; slot < count; slot++) begin
          logic [127:0] word;
          word = out_data[channel][slot*128 +: 128];
          if (word[127:120] != 8'hA5 || word[119:118] != 2'(channel) || word[117:108] != out_seq[channel]) begin
            fail($sformatf("channel %0d slot %0d word %h seq %0d", channel, slot, word, out_seq[channel]));
          end
          if (fresh && run_announce.exists(longint'(word[102:64]))) begin
            int unsigned latency;
            latency = cycle - run_announce[longint'(word[102:64])];
            run_announce.delete(longint'(word[102:64]));
            latency_count[latency > 7 ? 7 : latency]++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (phase == PHASE_SPARSE && latency != 1) begin
              fail($sformatf("channel %0d forward latency %0d", channel, latency));
            end
          end
        end
        // committed flag: set exactly when the status of each slot's flit instance has been on the pins
        for (int slot = 0; slot < count; slot++) begin
          bit seen;
          seen = instance_seen[slot_instance[longint'(out_data[channel][slot*128+64 +: 39])]];
          if (out_committed[channel] != seen) begin
            fail($sformatf("channel %0d seq %0d slot %0d committed %0d, status seen %0d", channel, out_seq[channel],
                           slot, out_committed[channel], seen));
          end
        end
        if (out_ready[channel]) begin
          transfers[channel]++;
          taken_slots[channel] += count;
          for (int slot = 0; slot < count; slot++) begin
            taken_t item;
            item.channel = channel;
            item.word = out_data[channel][slot*128 +: 128];
            item.seq = out_seq[channel];
            item.arrival = slot_instance[longint'(item.word[102:64])];
            item.committed = out_committed[channel];
            item.dropped = 1'b0;
            taken.push_back(item);
          end
        end
      end
      if (piece_valid && piece_channel == 2'(channel + 1)) begin
        announced_slots[channel] += piece_count;
      end
      if (announced_slots[channel] - taken_slots[channel] > backlog_max[channel]) begin
        backlog_max[channel] = announced_slots[channel] - taken_slots[channel];
      end
      last_offered[channel] = out_valid[channel];
      last_data[channel] = out_data[channel];
      last_keep[channel] = out_keep[channel];
      last_seq[channel] = out_seq[channel];
      last_committed[channel] = out_committed[channel];
      last_instance[channel] = 0;
      if (out_valid[channel] && slot_instance.exists(longint'(out_data[channel][102:64]))) begin
        last_instance[channel] = slot_instance[longint'(out_data[channel][102:64])];
      end
      last_taken[channel] = out_valid[channel] & out_ready[channel];
      // credits never exceed the advertisement plus what was spent
      credit_slots_back[channel] += credit_slots[channel];
      credit_flits_back[channel] += credit_flits[channel];
      if (credit_slots_back[channel] > credit_slots_total[channel] + slots_spent[channel]) begin
        fail($sformatf("channel %0d returned %0d slot credits, spent %0d", channel, credit_slots_back[channel], slots_spent[channel]));
      end
      if (credit_flits_back[channel] > 64 + flits_spent[channel]) begin
        fail($sformatf("channel %0d returned %0d flit credits, spent %0d", channel, credit_flits_back[channel], flits_spent[channel]));
      end
      if (credit_slots_back[channel] > credit_slots_total[channel] + slots_decided[channel]) begin
        fail($sformatf("channel %0d returned %0d slot credits, only %0d slots decided", channel,
                       credit_slots_back[channel] - credit_slots_total[channel], slots_decided[channel]));
      end
      if (credit_flits_back[channel] > 64 + flits_eligible[channel]) begin
        fail($sformatf("channel %0d returned %0d flit credits, only %0d flits decided and complete", channel,
                       credit_flits_back[channel], flits_eligible[channel]));
      end
    end
  endtask

  // compare what the transaction layer kept with what was released
  task automatic check_kept();
    for (int channel = 0; channel < 3; channel++) begin
      int kept;
      int want;
      int count;
      kept = 0;
      want = 0;
      for (int index = 0; index < taken.size(); index++) begin
        if (taken[index].channel == channel) begin
          if (!taken[index].committed) begin
            fail($sformatf("channel %0d slot taken without a status", channel));
          end else if (!taken[index].dropped) begin
            while (want < expected.size() && expected[want].channel != channel) begin
              want++;
            end
            if (want >= expected.size()) begin
              fail($sformatf("channel %0d extra slot %h", channel, taken[index].word));
            end else if (taken[index].word != expected[want].word) begin
              fail($sformatf("channel %0d slot %0d: %h, expected %h", channel, kept, taken[index].word, expected[want].word));
            end
            want++;
            kept++;
          end
        end
      end
      count = 0;
      for (int index = 0; index < expected.size(); index++) begin
        if (expected[index].channel == channel) begin
          count++;
        end
      end
      if (kept != count) begin
        fail($sformatf("channel %0d kept %0d slots, expected %0d", channel, kept, count));
      end
    end
    taken.delete();
    expected.delete();
  endtask

  task automatic check_credits();
    for (int channel = 0; channel < 3; channel++) begin
      if (credit_slots_back[channel] != credit_slots_total[channel] + slots_spent[channel]) begin
        fail($sformatf("channel %0d slot credits %0d, expected %0d", channel, credit_slots_back[channel], credit_slots_total[channel] + slots_spent[channel]));
      end
      if (credit_flits_back[channel] != 64 + flits_spent[channel]) begin
        fail($sformatf("channel %0d flit credits %0d, expected %0d", channel, credit_flits_back[channel], 64 + flits_spent[channel]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // cycle loop: drive the events of this cycle, observe, advance

  int unsigned stalled_cycles;
  int          stall_channel;
  int unsigned stall_until;
  int unsigned trace_from;
  int unsigned trace_to;

  // rewind check: the read pointer expected in the next cycle, and the cases met
  bit          rewind_watch [3];
  longint      rewind_want [3];
  int unsigned rewinds_in_half;
  int unsigned rewinds_behind;
  int unsigned rewinds_same_number;

  // probe of a directed round: an uncommitted transfer of probe_seq waits or is allocated on
  // probe_channel in probe_cycle
  int unsigned probe_cycle;
  int          probe_channel;
  int          probe_seq;
  bit          probe_hit;

  function automatic logic [11:0] read_pointer(input int channel);
    return {u_read_sched.ptr_row[channel], u_read_sched.ptr_bank[channel]};
  endfunction

  // slot index of a pointer within its channel's region
  function automatic longint region_position(input int channel, input logic [11:0] pointer);
    return longint'(int'(pointer[11:4]) - row_base(channel)) * NB + longint'(pointer[3:0]);
  endfunction

  function automatic bit uncommitted_waiting(input int channel, input int seq);
    logic [3:0]       busy;
    logic [3:0]       committed;
    logic [3:0][9:0]  seqs;
    case (channel)
      0: begin busy = u_chan_io.busy; committed = u_chan_io.place_committed; seqs = u_chan_io.place_seq; end
      1: begin busy = u_chan_cache.busy; committed = u_chan_cache.place_committed; seqs = u_chan_cache.place_seq; end
      default: begin busy = u_chan_mem.busy; committed = u_chan_mem.place_committed; seqs = u_chan_mem.place_seq; end
    endcase
    if (alloc_valid[channel] && !alloc_committed[channel] && alloc_seq[channel] == 10'(seq)) begin
      return 1'b1;
    end
    for (int place = 0; place < 4; place++) begin
      if (busy[place] && !committed[place] && seqs[place] == 10'(seq)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic step();
    int index;
    index = slot_of_cycle(cycle);
    bank_we = ev_we[index];
    bank_waddr = ev_waddr[index];
    bank_wdata = ev_wdata[index];
    bank_we_next = ev_we[slot_of_cycle(cycle + 1)];
    piece_valid = ev_piece[index];
    piece_channel = ev_piece_channel[index];
    piece_count = ev_piece_count[index];
    piece_ptr = ev_piece_ptr[index];
    piece_seq = ev_piece_seq[index];
    piece_seq_next = ev_piece_seq[slot_of_cycle(cycle + 1)];
    piece_tag = ev_piece_tag[index];
    piece_committed = ev_piece_committed[index];
    piece_run_start = ev_piece_run_start[index];
    piece_slots = ev_piece_slots[index];
    flit_done = ev_done[index];
    flit_done_seq = ev_done_seq[index];
    rewind_valid = ev_rewind[index];
    rewind_seq = ev_rewind_seq[index];
    rewind_mask = ev_rewind_mask[index];
    rewind_ptr = ev_rewind_ptr[index];
    status_valid = ev_status[index];
    status_seq = ev_status_seq[index];
    status_tag = 4'(ev_status_instance[index]);
    status_next_tag = 4'(ev_status_instance[slot_of_cycle(cycle + 1)]);
    status_cancel = ev_status_cancel[index];
    status_instance_pins = status_instance_driven;
    status_instance_driven = ev_status_instance[index];
    for (int channel = 0; channel < 3; channel++) begin
      out_ready[channel] = $urandom_range(1, 100) <= ready_percent && (channel != stall_channel || cycle >= stall_until);
    end
    #0.3;
    if (u_credit_return.gen_channel[0].read_hold != 0 || u_credit_return.gen_channel[1].read_hold != 0 ||
        u_credit_return.gen_channel[2].read_hold != 0) begin
      hold_cycles++;
    end
    if (trace_from != 0 && cycle >= trace_from && cycle <= trace_to) begin
      $display("T %0d piece v%0d ch%0d n%0d ptr%h seq%0d rs%0d | we %h | left %h grant %h fwd %h free %b alloc %b | re %h | valid %b ready %b keep %h seq %h %h %h | st %0d %0d %0d | rw %0d",
               cycle, piece_valid, piece_channel, piece_count, piece_ptr, piece_seq, piece_run_start, bank_we, desc_left, grant_count, forward_count,
               place_free, alloc_valid, bank_re, out_valid, out_ready, out_keep, out_seq[0], out_seq[1], out_seq[2], status_valid, status_seq, status_cancel, rewind_valid);
    end
    if (trace_from != 0 && cycle >= trace_from && cycle <= trace_to) begin
      $display("  mem head %0d tail %0d read %0d left %0d occ %0d tailseq %0d descseq %0d | cache: tail %0d read %0d left %0d descseq %0d",
               u_credit_return.gen_channel[2].head, u_credit_return.gen_channel[2].tail, u_credit_return.gen_channel[2].read_index,
               u_credit_return.gen_channel[2].read_left, u_credit_return.gen_channel[2].occupancy, u_credit_return.gen_channel[2].tail_seq, desc_seq[2],
               u_credit_return.gen_channel[1].tail, u_credit_return.gen_channel[1].read_index, u_credit_return.gen_channel[1].read_left, desc_seq[1]);
    end
    if (cycle == probe_cycle) begin
      probe_hit = uncommitted_waiting(probe_channel, probe_seq);
    end

    // A rewind moves the read pointer back to the checkpoint only when the pointer stands in
    // the dropped half. Behind the checkpoint it is in an older flit, which may have the same
    // number, and it advances as in any other cycle.
    for (int channel = 0; channel < 3; channel++) begin
      rewind_watch[channel] = rewind_valid && rewind_mask[channel];
      if (rewind_watch[channel]) begin
        longint region;
        longint here;
        longint back;
        longint behind;
        region = longint'(region_rows(channel)) * NB;
        here = region_position(channel, read_pointer(channel));
        back = region_position(channel, rewind_ptr[channel]);
        behind = (back - here + region) % region;
        if (behind != 0 && behind < region / 2) begin
          rewind_want[channel] = (here + longint'(u_read_sched.advance[channel])) % region;
          rewinds_behind++;
          if (desc_seq[channel] == rewind_seq) begin
            rewinds_same_number++;
          end
        end else begin
          rewind_want[channel] = back;
          rewinds_in_half++;
        end
      end
    end

    observe();
    @(posedge clk);
    #0.1;
    for (int channel = 0; channel < 3; channel++) begin
      if (rewind_watch[channel] && region_position(channel, read_pointer(channel)) != rewind_want[channel]) begin
        fail($sformatf("channel %0d read pointer at slot %0d after the rewind of seq %0d, expected %0d", channel,
                       region_position(channel, read_pointer(channel)), rewind_seq, rewind_want[channel]));
      end
    end
    clear_slot(index);
    cycle++;
  endtask

  function automatic half_t make_half(input int channel_a, input int length_a, input int channel_b, input int length_b);
    half_t half;
    half.run_channel[0] = channel_a;
    half.run_length[0] = length_a;
    half.run_channel[1] = channel_b;
    half.run_length[1] = length_b;
    return half;
  endfunction

  // one given flit as soon as its credits allow
  task automatic directed_flit(input half_t halves [2], input int kind);
    while (!credits_allow(halves)) begin
      step();
    end
    send_flit(cycle + 1, halves, kind);
    for (int wait_cycle = 0; wait_cycle < 12; wait_cycle++) begin
      step();
    end
  endtask

  // An arrival that released nothing (one ahead of E, or an uncorrectable one) has a status
  // of a number that another arrival released. Its own tag keeps it off those transfers.
  task automatic foreign_status(input int unsigned at, input int seq, input bit cancel);
    int index;
    index = slot_of_cycle(at);
    if (ev_status[index]) begin
      fail("two statuses scheduled in one cycle");
    end
    instances++;
    instance_seen[instances] = 1'b0;
    ev_status[index] = 1'b1;
    ev_status_seq[index] = 10'(seq);
    ev_status_instance[index] = instances;
    ev_status_cancel[index] = cancel;
    foreign_statuses++;
  endtask

  // A flit of 14 slots on one channel meets a commit or cancel of its number from another
  // arrival, either in the cycle of its first piece with the output ready, or while its
  // transfers wait in a stalled output. Neither may commit or withdraw them.
  task automatic foreign_status_round(input int channel, input bit stalled, input bit cancel);
    half_t halves [2];
    int unsigned start;
    halves[0] = make_half(channel, 7, -1, 0);
    halves[1] = make_half(channel, 7, -1, 0);
    ready_percent = 100;
    while (!credits_allow(halves)) begin
      step();
    end
    start = cycle + 1;
    stall_channel = stalled ? channel : -1;
    stall_until = start + 24;
    probe_cycle = start + (stalled ? 6 : 4);
    probe_channel = channel;
    probe_seq = int'(next_seq);
    probe_hit = 1'b0;
    send_flit(start, halves, FLIT_CLEAN);
    foreign_status(probe_cycle, probe_seq, cancel);
    for (int wait_cycle = 0; wait_cycle < 60; wait_cycle++) begin
      step();
    end
    stall_channel = -1;
    if (!probe_hit) begin
      fail($sformatf("channel %0d: no uncommitted transfer of seq %0d at the other arrival's status", channel, probe_seq));
    end
    check_kept();
    check_credits();
  endtask

  // Flit n, 14 slots on a stalled CXL.io or CXL.cache output, still has its entry being read
  // when flit n+1024, of the same number, is cancelled after its half 0 wrote the channel. The
  // rewind must leave the read pointer in flit n, whose slots all leave before the reissue. On
  // CXL.mem the four places take all 14 slots, so the entry is no longer being read.
  task automatic old_number_round(input int channel);
    half_t halves [2];
    half_t empty [2];
    int unsigned begin_same;
    stall_channel = channel;
    stall_until = cycle + 100000;
    ready_percent = 100;
    halves[0] = make_half(channel, 7, -1, 0);
    halves[1] = make_half(channel, 7, -1, 0);
    directed_flit(halves, FLIT_CLEAN);
    empty[0] = make_half(-1, 0, -1, 0);
    empty[1] = empty[0];
    for (int flit = 1; flit < 1024; flit++) begin
      send_flit(cycle + 1, empty, FLIT_CLEAN);
      repeat (4) step();
    end
    begin_same = rewinds_same_number;
    halves[0] = make_half(channel, 3, -1, 0);
    halves[1] = make_half(channel, 2, -1, 0);
    directed_flit(halves, FLIT_CANCEL);
    if (rewinds_same_number == begin_same) begin
      fail($sformatf("channel %0d: the rewind did not meet an older entry of its number being read", channel));
    end
    stall_channel = -1;
    for (int wait_cycle = 0; wait_cycle < 300; wait_cycle++) begin
      step();
    end
    check_kept();
    check_credits();
  endtask

  // run traffic of one kind for a number of flits, then drain
  task automatic traffic(input int flits, input int mix, input int period, input int cancel_percent,
                         input int retry_percent, input bit drain);
    int sent;
    int unsigned limit;
    sent = 0;
    next_start = cycle + 2;
    limit = cycle + 40 * flits + 2000;
    while (sent < flits || retry_pending) begin
      if (cycle > limit) begin
        fail("traffic made no progress");
        break;
      end
      if (cycle + 1 == next_start) begin
        half_t halves [2];
        if (retry_pending) begin
          // discard mode: nothing is released until the replay
          if (next_start >= retry_start) begin
            send_replay(next_start);
            next_start = next_start + 12;
          end else begin
            next_start++;
          end
        end else if (sent < flits) begin
          empty_next = $urandom_range(0, 1) == 0;
          half_index = 0;
          halves[0] = random_half(mix);
          empty_next = !empty_next;
          half_index = 1;
          halves[1] = random_half(mix);
          if (credits_allow(halves)) begin
            int pick;
            int kind;
            pick = int'($urandom_range(1, 100));
            kind = FLIT_CLEAN;
            if (pick <= cancel_percent) begin
              kind = FLIT_CANCEL;
            end else if (pick <= cancel_percent + retry_percent && !retry_pending) begin
              kind = FLIT_RETRY;
            end
            send_flit(next_start, halves, kind);
            sent++;
            flits_sent++;
            next_start = next_start + (kind == FLIT_CLEAN ? period : 12);
          end else begin
            stalled_cycles++;
            next_start++;
          end
        end else begin
          next_start++;
        end
      end
      step();
    end
    if (drain) begin
      ready_percent = 100;
      stall_channel = -1;
      for (int wait_cycle = 0; wait_cycle < 600; wait_cycle++) begin
        step();
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = 0;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = trace_from + 40;
    end
    errors = 0;
    misses = 0;
    cycle = 0;
    serial = 0;
    latency_max = 0;
    next_seq = 0;
    flits_sent = 0;
    retry_pending = 1'b0;
    stalled_cycles = 0;
    stall_channel = -1;
    instances = 0;
    status_instance_driven = 0;
    status_instance_pins = 0;
    foreign_statuses = 0;
    rewinds_in_half = 0;
    rewinds_behind = 0;
    rewinds_same_number = 0;
    probe_cycle = 0;
    probe_channel = 0;
    probe_seq = 0;
    probe_hit = 1'b0;
    status_jitter = 0;
    last_status_at = 0;
    withdrawals = 0;
    contended_cycles = 0;
    rotation_first = 0;
    flits_made = 0;
    hold_cycles = 0;
    forwards = 0;
    cancels = 0;
    retries = 0;
    last_offered = '0;
    last_taken = '0;
    for (int index = 0; index < 8; index++) begin
      latency_count[index] = 0;
    end
    for (int index = 0; index < AHEAD; index++) begin
      clear_slot(index);
    end
    for (int channel = 0; channel < 3; channel++) begin
      write_index[channel] = 0;
      credit_slots_back[channel] = 0;
      credit_flits_back[channel] = 0;
      slots_spent[channel] = 0;
      flits_spent[channel] = 0;
      credit_slots_total[channel] = (channel == 2 ? 128 : 64) * NB - 4;
      flits_eligible[channel] = 0;
      slots_decided[channel] = 0;
      transfers[channel] = 0;
      announced_slots[channel] = 0;
      taken_slots[channel] = 0;
      backlog_max[channel] = 0;
    end
    ready_percent = 100;
    phase = PHASE_SPARSE;

    // reset: the initial credits start in the second cycle after the synchronized reset
    // ends, which is the third after rst_n at the pins
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    rotation_first = 0;
    for (int wait_cycle = 0; wait_cycle < 300; wait_cycle++) begin
      if (wait_cycle == 0 && credit_slots != '0) begin
        fail("credits in the first cycle out of reset");
      end
      step();
      if (wait_cycle == 0 && (credit_slots[0] != 3'd7 || credit_flits != 3'b111)) begin
        fail("initial credits do not start in the second cycle out of reset");
      end
    end
    check_credits();

    // forward path: sparse halves, outputs ready, every first slot one cycle after its piece
    $display("phase sparse: forward latency");
    traffic(60, 4, 16, 0, 0, 1'b1);
    check_kept();
    check_credits();
    $display("  first-slot latency max %0d (cycles from piece to output)", latency_max);

    // random mix with cancels, retries and random ready, long enough to wrap the sequence numbers
    phase = PHASE_MIXED;
    latency_max = 0;
    $display("phase mixed: cancels, retries, random ready");
    ready_percent = 60;
    status_jitter = 3;
    traffic(1300, 0, 4, 3, 3, 1'b1);
    status_jitter = 0;
    check_kept();
    check_credits();
    $display("  flits %0d, credit-stalled cycles %0d, sequence %0d", flits_sent, stalled_cycles, next_seq);

    // retries and cancels on every flit kind, slow outputs: held-back slots and withdrawals
    ready_percent = 25;
    stall_channel = 2;
    stall_until = cycle + 400;
    traffic(200, 1, 4, 15, 25, 1'b1);
    check_kept();
    check_credits();
    ready_percent = 30;
    traffic(300, 0, 4, 20, 10, 1'b1);
    check_kept();
    check_credits();
    $display("phase retry: done");

    // a replayed half joins an entry whose committed first half is still being read, or
    // not yet reached; the output is released between the replay and its status
    status_jitter = 8;
    for (int round = 0; round < 12; round++) begin
      half_t halves [2];
      int channel;
      channel = round % 3;
      stall_channel = channel;
      stall_until = cycle + 100000;
      ready_percent = 100;
      if (round < 6) begin
        halves[0] = make_half(channel, 3, -1, 0);
        halves[1] = make_half(-1, 0, -1, 0);
        directed_flit(halves, FLIT_CLEAN);
      end else begin
        for (int older = 0; older < (channel == 2 ? 2 : 1); older++) begin
          halves[0] = make_half(channel, 7, -1, 0);
          halves[1] = make_half(channel, 7, -1, 0);
          directed_flit(halves, FLIT_CLEAN);
        end
      end
      halves[0] = make_half(channel, 7, -1, 0);
      halves[1] = make_half(channel, 5, -1, 0);
      directed_flit(halves, FLIT_RETRY);
      stall_until = retry_start + 6 + round % 3;
      while (retry_pending) begin
        if (cycle + 1 >= retry_start) begin
          send_replay(cycle + 1);
        end
        step();
      end
      for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
        step();
      end
      check_kept();
      check_credits();
    end
    stall_channel = -1;
    status_jitter = 0;
    $display("phase partial entry: done, %0d cycles with held-back slots so far", hold_cycles);

    // statuses of another arrival, and a rewind behind an older flit of the same number
    for (int round = 0; round < 12; round++) begin
      foreign_status_round(round % 3, round / 6 == 1, (round / 3) % 2 == 1);
    end
    $display("phase other arrival: %0d statuses of another arrival's number", foreign_statuses);
    for (int channel = 0; channel < 2; channel++) begin
      old_number_round(channel);
    end
    $display("phase old number rewind: done, sequence %0d", next_seq);

    // one output stalled until credits stop the sender, then released
    for (int channel = 0; channel < 3; channel++) begin
      int unsigned begin_stalls;
      begin_stalls = stalled_cycles;
      stall_channel = channel;
      stall_until = cycle + 100000;
      ready_percent = 100;
      traffic(500, 0, 4, 2, 2, 1'b1);
      stall_channel = -1;
      check_kept();
      check_credits();
      $display("phase stall channel %0d: credit-stalled cycles %0d, flits spent %0d", channel, stalled_cycles - begin_stalls, flits_spent[channel]);
      if (stalled_cycles == begin_stalls) begin
        fail("a stalled output never ran out of credits");
      end
    end

    // sustained workloads inside the throughput rule, every output ready
    phase = PHASE_SUSTAINED;
    for (int pick = 0; pick < 4; pick++) begin
      int unsigned begin_cycle;
      int unsigned begin_stalls;
      int mix;
      mix = pick == 3 ? 5 : pick + 1;
      begin_cycle = cycle;
      begin_stalls = stalled_cycles;
      for (int channel = 0; channel < 3; channel++) begin
        backlog_max[channel] = 0;
        announced_slots[channel] = taken_slots[channel];
      end
      ready_percent = 100;
      traffic(300, mix, 4, 0, 0, 1'b1);
      check_kept();
      check_credits();
      $display("phase sustained mix %0d: 300 flits in %0d cycles, credit-stalled cycles %0d, largest backlog io %0d cache %0d mem %0d slots",
               mix, cycle - begin_cycle - 600, stalled_cycles - begin_stalls, backlog_max[0], backlog_max[1], backlog_max[2]);
      // a throughput shortfall is listed as a miss, apart from the functional errors
      for (int channel = 0; channel < 3; channel++) begin
        if (backlog_max[channel] > 24) begin
          miss($sformatf("mix %0d: channel %0d backlog grew to %0d slots under sustained traffic", mix, channel, backlog_max[channel]));
        end
      end
      if (stalled_cycles != begin_stalls) begin
        miss($sformatf("mix %0d: sustained traffic was throttled by credits", mix));
      end
    end

    // a stalled output fills its region; once released it sends a transfer every cycle
    phase = PHASE_BURST;
    for (int channel = 0; channel < 3; channel++) begin
      transfers[channel] = 0;
    end
    burst_transfers = 0;
    burst_cycles = 0;
    ready_percent = 0;
    traffic(40, 3, 4, 0, 0, 1'b0);
    for (int wait_cycle = 0; wait_cycle < 20; wait_cycle++) begin
      step();
    end
    ready_percent = 100;
    begin
      int unsigned start_transfers;
      start_transfers = transfers[2];
      for (int wait_cycle = 0; wait_cycle < 20; wait_cycle++) begin
        step();
      end
      burst_transfers = transfers[2] - start_transfers;
      burst_cycles = 20;
    end
    for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
      step();
    end
    check_kept();
    check_credits();
    $display("phase burst: %0d mem transfers in %0d cycles after release", burst_transfers, burst_cycles);
    if (burst_transfers != burst_cycles) begin
      fail("a released output did not send one transfer a cycle");
    end

    $display("events: %0d cancels, %0d retries, %0d offered transfers withdrawn, %0d forwards, %0d cycles with held-back slots, %0d cycles with several channels granted",
             cancels, retries, withdrawals, forwards, hold_cycles, contended_cycles);
    $display("rewinds: %0d with the read pointer in the dropped half, %0d with it behind (%0d in an older flit of the same number)",
             rewinds_in_half, rewinds_behind, rewinds_same_number);
    $display("first-slot latency histogram (piece to output): 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7+:%0d",
             latency_count[1], latency_count[2], latency_count[3], latency_count[4], latency_count[5],
             latency_count[6], latency_count[7]);
    if (errors == 0 && misses == 0) begin
      $display("READSIDE PASS NUM_BANKS=%0d seed=%0d cycles=%0d", NB, seed, cycle);
    end else if (errors == 0) begin
      $display("READSIDE MISS NUM_BANKS=%0d seed=%0d misses=%0d (functional checks passed)", NB, seed, misses);
    end else begin
      $display("READSIDE FAIL NUM_BANKS=%0d seed=%0d errors=%0d", NB, seed, errors);
    end
    $finish;
  end

endmodule
