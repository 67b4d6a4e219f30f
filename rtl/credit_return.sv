// Flit descriptors and credit returns, with a queue of 64 flit entries per channel.
// A flit's first piece on a channel opens its entry, later pieces add slots, the status
// commits it and a rewind drops it. A status commits the uncommitted slots that its own arrival
// released, found by the arrival's tag. Only the tail entry and the one before it can hold
// uncommitted slots, each from one arrival, so those two keep a tag. Slot credits follow running
// totals of announced, read and committed slots, and a flit credit goes back when the oldest entry
// is complete, committed and read. The initial credits go out first, from the second cycle out of
// reset. The tag compares of a status and the read position's place against the tail are found a
// cycle ahead and kept in registers, because a status, a rewind and the read pointers meet in one
// cycle.
module credit_return #(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // piece announcement
  input  logic                          piece_valid,
  input  logic [1:0]                    piece_channel,
  input  logic [2:0]                    piece_count,
  input  logic [9:0]                    piece_seq,
  input  logic [9:0]                    piece_seq_next,     // piece_seq of the next cycle
  input  logic [3:0]                    piece_tag,
  input  logic                          piece_committed,
  input  logic                          piece_status_match, // piece_tag equals status_tag

  // tracker
  input  logic                          flit_done,
  input  logic [9:0]                    flit_done_seq,
  input  logic                          rewind_valid,
  input  logic [9:0]                    rewind_seq,
  input  logic [2:0]                    rewind_mask,
  input  logic                          status_valid,
  input  logic [9:0]                    status_seq,
  input  logic [3:0]                    status_tag,
  input  logic [3:0]                    status_next_tag,    // status_tag of the next cycle
  input  logic                          status_cancel,

  // read side (index 0 io, 1 cache, 2 mem)
  input  logic [2:0][2:0]               grant_count,
  input  logic [2:0][2:0]               forward_count,
  output logic [2:0][3:0]               desc_left,        // bit s: more than s slots left
  output logic [2:0][9:0]               desc_seq,
  output logic [2:0][3:0]               desc_tag,
  output logic [2:0]                    desc_committed,
  output logic [2:0]                    rewind_read,      // the rewind drops the entry being read

  // credit returns
  output logic [2:0]                    tx_credit_io_slots,
  output logic                          tx_credit_io_flits,
  output logic [2:0]                    tx_credit_cache_slots,
  output logic                          tx_credit_cache_flits,
  output logic [2:0]                    tx_credit_mem_slots,
  output logic                          tx_credit_mem_flits
);

  localparam int GUARD_SLOTS = 4;
  localparam int FLIT_CREDITS = 64;

  logic [2:0][2:0] slots_out;
  logic [2:0]      flits_out;
  logic            status_commit;

  assign status_commit = status_valid & ~status_cancel;

  for (genvar channel = 0; channel < 3; channel++) begin : gen_channel
    localparam int REGION_SLOTS = (channel == 2 ? 128 : 64) * NUM_BANKS;
    localparam logic [11:0] INIT_SLOTS = 12'(REGION_SLOTS - GUARD_SLOTS);

    // descriptor array
    logic [9:0]  entry_seq [64];
    logic [3:0]  entry_count [64];
    logic [63:0] entry_committed;

    // queue pointers and the cached tail
    logic [5:0]  head;
    logic [63:0] head_hot;         // head in one-hot form, for the select of its committed flag
    logic [5:0]  tail;
    logic [6:0]  occupancy;
    logic [9:0]  tail_seq;
    logic [3:0]  tail_tag;
    logic [3:0]  tail_count;
    logic        tail_committed;
    logic        tail_complete;
    logic [9:0]  prev_seq;
    logic [3:0]  prev_tag;
    logic        prev_valid;       // the entry before the tail still waits for its status
    logic        tail_seq_match;   // tail_seq equals piece_seq
    logic        tail_tag_match;   // tail_tag equals status_tag
    logic        prev_tag_match;

    // The replay of a retried flit adds uncommitted slots to an entry whose first half is
    // already committed. That entry is partial: its committed slots are read first, with
    // the later ones held back, so that no transfer mixes the two.
    logic        part_valid;
    logic [5:0]  part_index;
    logic [3:0]  part_prefix;

    // read position, with its announced and held-back slots
    logic [5:0]  read_index;
    logic [5:0]  next_index;
    logic [3:0]  read_left;
    logic [3:0]  read_hold;
    logic        read_in_tail;     // read_index equals tail
    logic        read_at_prev;     // read_index equals prev_index
    logic        read_at_open;
    logic        read_at_prev2;
    logic        read_at_prev3;

    // slot totals, modulo 8192
    logic [12:0] announced_total;
    logic [12:0] tail_start;
    logic [12:0] read_total;
    logic [12:0] commit_total;
    logic [12:0] credited_total;
    logic [2:0]  read_count_q;

    // initial advertisement
    logic [11:0] init_slots;
    logic [6:0]  init_flits;

    // events of this cycle
    logic        my_piece;
    logic        empty;
    logic        opens;
    logic        appends;
    logic        piece_commit;
    logic        starts_partial;
    logic        commit_tail;
    logic        commit_prev;
    logic        done_tail;
    logic        done_new;
    logic        drop;
    logic        drop_read;
    logic        retire;
    logic [5:0]  open_index;
    logic [5:0]  prev_index;

    assign my_piece = piece_valid & (piece_channel == 2'(channel + 1));
    assign empty = occupancy == 7'd0;
    assign piece_commit = piece_committed | (status_commit & piece_status_match);
    // A complete tail has seen every piece of its flit, so a piece of the same number comes
    // from the flit 1,024 numbers later and opens its own entry.
    assign opens = my_piece & (empty | tail_complete | ~tail_seq_match);
    assign appends = my_piece & ~opens;
    assign starts_partial = appends & tail_committed & ~piece_commit;
    // Tags repeat every 16 flit slots, so only an entry that still waits for its status may match.
    assign commit_tail = status_commit & ~empty & ~tail_committed & tail_tag_match;
    assign commit_prev = status_commit & prev_valid & prev_tag_match;
    // flit_done must not come before the flit's last piece, or that piece would open a
    // second entry after the first one had returned its flit credit. Matched by number alone:
    // E advances at flit_done's half 1, so no later arrival of the number releases anything,
    // and an older complete entry of the number is only marked complete again.
    assign done_tail = flit_done & ~empty & (flit_done_seq == tail_seq);
    assign done_new = flit_done & (flit_done_seq == piece_seq);
    // The cancelled half 0 opened the tail entry of every channel that it wrote, and nothing was
    // released behind it, so the tail is dropped; an older flit of the number has an entry of
    // its own before it. The read position is moved back only when it stands in the dropped
    // entry.
    assign drop = rewind_valid & rewind_mask[channel];
    assign drop_read = drop & read_in_tail;
    assign rewind_read[channel] = drop_read;

    assert property (@(posedge clk) disable iff (!rst_n) drop |-> ~empty & (tail_seq == rewind_seq) & ~tail_committed);
    assign open_index = tail + 6'd1;
    assign prev_index = tail - 6'd1;

    // places of the read position against the tail
    assign read_at_open = read_index == open_index;
    assign read_at_prev2 = read_index == tail - 6'd2;
    assign read_at_prev3 = read_index == tail - 6'd3;

    assert property (@(posedge clk) disable iff (!rst_n) read_in_tail == (read_index == tail));
    assert property (@(posedge clk) disable iff (!rst_n) read_at_prev == (read_index == prev_index));
    assert property (@(posedge clk) disable iff (!rst_n) tail_seq_match == (tail_seq == piece_seq));
    assert property (@(posedge clk) disable iff (!rst_n) tail_tag_match == (tail_tag == status_tag));
    assert property (@(posedge clk) disable iff (!rst_n) prev_tag_match == (prev_tag == status_tag));
    assert property (@(posedge clk) disable iff (!rst_n) piece_status_match == (piece_tag == status_tag));

    // array writes for a new entry or more slots on the tail. An append only reaches an
    // entry of the piece's own number, so the number written is always piece_seq.
    logic [3:0]  write_count;

    assign write_count = opens ? {1'b0, piece_count} : tail_count + {1'b0, piece_count};

    for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
      logic       entry_clk;
      logic [9:0] stored_seq;
      logic [3:0] stored_count;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((opens & (open_index == 6'(entry))) | (appends & (tail == 6'(entry)))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_seq <= piece_seq;
        stored_count <= write_count;
      end

      assign entry_seq[entry] = stored_seq;
      assign entry_count[entry] = stored_count;
    end

    // the entry after each index, so that the next entry is read at read_index without an adder
    logic [9:0]  seq_after [64];
    logic [3:0]  count_after [64];
    logic [63:0] committed_after_entry;

    for (genvar entry = 0; entry < 64; entry++) begin : gen_after
      assign seq_after[entry] = entry_seq[(entry + 1) % 64];
      assign count_after[entry] = entry_count[(entry + 1) % 64];
      assign committed_after_entry[entry] = entry_committed[(entry + 1) % 64];
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < 64; entry++) begin
        if (opens & (open_index == 6'(entry))) begin
          entry_committed[entry] <= piece_commit;
        end else if ((tail == 6'(entry)) & (commit_tail | (appends & piece_commit))) begin
          entry_committed[entry] <= 1'b1;
        end else if ((tail == 6'(entry)) & starts_partial) begin
          entry_committed[entry] <= 1'b0;
        end else if ((prev_index == 6'(entry)) & commit_prev) begin
          entry_committed[entry] <= 1'b1;
        end
      end
    end

    // flit credit of the oldest entry
    logic head_ready;

    assign head_ready = ~empty & |(entry_committed & head_hot) & ((head != tail) | tail_complete) &
                        ((head != read_index) | ((read_left == 4'd0) & (read_hold == 4'd0)));
    assign retire = head_ready & (init_flits == 7'd0);

    assert property (@(posedge clk) disable iff (!rst_n) head_hot == (64'd1 << head));

    // occupancy, the late retire and drop picking a sum prepared from the register alone. The
    // kept nets hold that form through synthesis, which otherwise adds after the select.
    logic [6:0]            occupancy_next;
    (* keep *) logic [6:0] occupancy_up;
    (* keep *) logic [6:0] occupancy_down;
    (* keep *) logic [6:0] occupancy_down2;

    assign occupancy_up = occupancy + 7'd1;
    assign occupancy_down = occupancy - 7'd1;
    assign occupancy_down2 = occupancy - 7'd2;

    always_comb begin
      case ({opens, retire, drop})
        3'b100: occupancy_next = occupancy_up;
        3'b110, 3'b101, 3'b000: occupancy_next = occupancy;
        3'b111, 3'b010, 3'b001: occupancy_next = occupancy_down;
        default: occupancy_next = occupancy_down2;
      endcase
    end

    // tail and queue pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= 6'd0;
        head_hot <= 64'd1;
        tail <= 6'd63;
        occupancy <= 7'd0;
        tail_seq <= '0;
        tail_tag <= '0;
        tail_count <= '0;
        tail_committed <= 1'b0;
        tail_complete <= 1'b0;
        prev_seq <= '0;
        prev_tag <= '0;
        prev_valid <= 1'b0;
        tail_seq_match <= piece_seq_next == 10'd0;
        tail_tag_match <= status_next_tag == 4'd0;
        prev_tag_match <= status_next_tag == 4'd0;
      end else begin
        tail_seq_match <= piece_seq_next == (drop ? prev_seq : (opens ? piece_seq : tail_seq));
        if (drop) begin
          tail_tag_match <= prev_tag == status_next_tag;
        end else if (my_piece) begin
          tail_tag_match <= piece_tag == status_next_tag;
        end else begin
          tail_tag_match <= tail_tag == status_next_tag;
        end
        if (opens & ~drop) begin
          prev_tag_match <= tail_tag == status_next_tag;
        end else begin
          prev_tag_match <= prev_tag == status_next_tag;
        end
        head <= head + 6'(retire);
        if (retire) begin
          head_hot <= {head_hot[62:0], head_hot[63]};
        end
        occupancy <= occupancy_next;
        if (drop) begin
          tail <= prev_index;
          tail_seq <= prev_seq;
          tail_tag <= prev_tag;
          tail_count <= entry_count[prev_index];
          tail_committed <= entry_committed[prev_index];
          tail_complete <= 1'b1;
          prev_valid <= 1'b0;
        end else if (opens) begin
          tail <= open_index;
          tail_seq <= piece_seq;
          tail_tag <= piece_tag;
          tail_count <= {1'b0, piece_count};
          tail_committed <= piece_commit;
          tail_complete <= done_new;
          prev_seq <= tail_seq;
          prev_tag <= tail_tag;
          prev_valid <= ~empty & ~(retire & (head == tail)) & ~tail_committed & ~commit_tail;
        end else begin
          if (appends) begin
            tail_count <= write_count;
            tail_tag <= piece_tag;
          end
          tail_committed <= (tail_committed & ~starts_partial) | commit_tail | (appends & piece_commit);
          tail_complete <= tail_complete | done_tail;
          prev_valid <= prev_valid & ~(retire & (head == prev_index)) & ~commit_prev;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_valid <= 1'b0;
        part_index <= '0;
        part_prefix <= '0;
      end else if (starts_partial) begin
        part_valid <= 1'b1;
        part_index <= tail;
        part_prefix <= tail_count;
      end else if ((commit_tail & (part_index == tail)) | (commit_prev & (part_index == prev_index)) | (drop & (part_index == tail))) begin
        part_valid <= 1'b0;
      end
    end

    // read position. Once the entry being read has no announced slot left, the held-back
    // slots follow, else the next entry. The grant count and the status of the piece arrive
    // late, so every outcome is prepared for both and those two only select.
    logic       read_is_tail;
    logic       read_append;
    logic       next_exists;
    logic [3:0] next_count;
    logic [3:0] forward_slots;
    logic [3:0] left_choice [2][5];
    logic [3:0] hold_choice [2][5];
    logic       move_choice [2][5];
    logic [3:0] read_left_next;
    logic [3:0] read_hold_next;
    logic [3:0] read_more_next;

    assign read_is_tail = read_in_tail;
    assign read_append = appends & read_is_tail;
    assign next_exists = (~read_is_tail | opens) & ~(drop & read_at_prev);
    assign next_count = count_after[read_index] + ((read_at_prev & appends) ? {1'b0, piece_count} : 4'd0);
    assign forward_slots = {1'b0, forward_count[channel]};

    always_comb begin
      for (int committed_piece = 0; committed_piece < 2; committed_piece++) begin
        logic       partial;
        logic [3:0] next_left;
        logic [3:0] next_hold;
        partial = appends & tail_committed & (committed_piece == 0);
        if (read_is_tail) begin
          next_left = {1'b0, piece_count};
          next_hold = 4'd0;
        end else if (read_at_prev & partial) begin
          next_left = tail_count;
          next_hold = {1'b0, piece_count};
        end else if (part_valid & (next_index == part_index)) begin
          next_left = part_prefix;
          next_hold = next_count - part_prefix;
        end else begin
          next_left = next_count;
          next_hold = 4'd0;
        end
        for (int count = 0; count < 5; count++) begin
          logic [3:0] left;
          logic [3:0] hold;
          logic       to_left;
          left = read_left - 4'(count);
          to_left = read_append & (read_hold == 4'd0) & ~(partial & (left != 4'd0));
          hold = read_hold + ((read_append & ~to_left) ? {1'b0, piece_count} : 4'd0);
          left = left + (to_left ? {1'b0, piece_count} : 4'd0);
          move_choice[committed_piece][count] = 1'b0;
          if (left != 4'd0) begin
            left_choice[committed_piece][count] = left - forward_slots;
            hold_choice[committed_piece][count] = hold;
          end else if (hold != 4'd0) begin
            left_choice[committed_piece][count] = hold;
            hold_choice[committed_piece][count] = 4'd0;
          end else if (next_exists) begin
            left_choice[committed_piece][count] = next_left - forward_slots;
            hold_choice[committed_piece][count] = next_hold;
            move_choice[committed_piece][count] = 1'b1;
          end else begin
            left_choice[committed_piece][count] = 4'd0;
            hold_choice[committed_piece][count] = 4'd0;
          end
        end
      end
    end

    // The late selects are kept as nets of their own, so that synthesis leaves them in the
    // last gates before the registers instead of folding them into the early logic. The
    // grant count's low bit arrives last and picks between an odd and an even candidate.
    (* keep *) logic       pick;
    (* keep *) logic [4:0][3:0] left_at;
    (* keep *) logic [4:0][3:0] hold_at;
    (* keep *) logic [4:0][3:0] more_at;
    (* keep *) logic [4:0] move_at;
    (* keep *) logic [1:0][3:0] left_half;
    (* keep *) logic [1:0][3:0] hold_half;
    (* keep *) logic [1:0][3:0] more_half;
    logic [2:0] count;

    assign pick = piece_commit;
    assign count = grant_count[channel];

    always_comb begin
      for (int slots = 0; slots < 5; slots++) begin
        left_at[slots] = (drop_read | ~rst_n) ? 4'd0 : left_choice[pick][slots];
        hold_at[slots] = (drop_read | ~rst_n) ? 4'd0 : hold_choice[pick][slots];
        move_at[slots] = ~drop_read & rst_n & move_choice[pick][slots];
        for (int slot = 0; slot < 4; slot++) begin
          more_at[slots][slot] = left_at[slots] > 4'(slot);
        end
      end
    end

    // counts 1 and 3, then 0, 2 and 4
    always_comb begin
      left_half[1] = count[1] ? left_at[3] : left_at[1];
      hold_half[1] = count[1] ? hold_at[3] : hold_at[1];
      more_half[1] = count[1] ? more_at[3] : more_at[1];
      left_half[0] = count[2] ? left_at[4] : (count[1] ? left_at[2] : left_at[0]);
      hold_half[0] = count[2] ? hold_at[4] : (count[1] ? hold_at[2] : hold_at[0]);
      more_half[0] = count[2] ? more_at[4] : (count[1] ? more_at[2] : more_at[0]);
    end

    assign read_left_next = count[0] ? left_half[1] : left_half[0];
    assign read_hold_next = count[0] ? hold_half[1] : hold_half[0];
    assign read_more_next = count[0] ? more_half[1] : more_half[0];

    // Sequence number and committed flag of the entry being read, kept in registers so that
    // the scheduler does not wait for a 64-way read of the array. Each follows the array's
    // next state at the read position's next index.
    logic [9:0] read_seq;
    logic       read_committed;
    logic [9:0] seq_at_read;
    logic [9:0] seq_at_next;
    logic       committed_at_read;
    logic       committed_at_next;
    logic       committed_at_prev;

    // an entry's committed flag after this cycle, by its place: the opened entry, the tail, the
    // entry before it
    function automatic logic committed_after(input logic at_open, input logic at_tail, input logic at_prev,
                                             input logic current);
      if (opens & at_open) begin
        return piece_commit;
      end else if (at_tail & (commit_tail | (appends & piece_commit))) begin
        return 1'b1;
      end else if (at_tail & starts_partial) begin
        return 1'b0;
      end else if (at_prev & commit_prev) begin
        return 1'b1;
      end
      return current;
    endfunction

    assign seq_at_read = ((opens & read_at_open) | (appends & read_is_tail)) ? piece_seq : read_seq;
    assign seq_at_next = ((opens & read_is_tail) | (appends & read_at_prev)) ? piece_seq : seq_after[read_index];
    assign committed_at_read = committed_after(read_at_open, read_is_tail, read_at_prev, read_committed);
    assign committed_at_next = committed_after(read_is_tail, read_at_prev, read_at_prev2, committed_after_entry[read_index]);
    assign committed_at_prev = entry_committed[prev_index] | commit_prev;

    // the read position's place against next cycle's tail, for staying and for moving on
    logic stay_in_tail;
    logic stay_at_prev;
    logic move_in_tail;
    logic move_at_prev;

    always_comb begin
      if (drop) begin
        stay_in_tail = read_at_prev;
        stay_at_prev = read_at_prev2;
        move_in_tail = read_at_prev2;
        move_at_prev = read_at_prev3;
      end else if (opens) begin
        stay_in_tail = read_at_open;
        stay_at_prev = read_is_tail;
        move_in_tail = read_is_tail;
        move_at_prev = read_at_prev;
      end else begin
        stay_in_tail = read_is_tail;
        stay_at_prev = read_at_prev;
        move_in_tail = read_at_prev;
        move_at_prev = read_at_prev2;
      end
    end

    // A drop of the entry being read leaves the read position on the new tail, whose number
    // is prev_seq, as the tail register takes it. Reset and drop are folded into the
    // candidates, and each grant count gets its own, so that the count's bits pick last.
    logic [18:0] position_stay;
    logic [18:0] position_move;
    logic [3:0]  read_more;

    assign next_index = read_index + 6'd1;

    always_comb begin
      position_stay = {read_index, seq_at_read, committed_at_read, stay_in_tail, stay_at_prev};
      position_move = {next_index, seq_at_next, committed_at_next, move_in_tail, move_at_prev};
      if (!rst_n) begin
        position_stay = {6'd63, 10'd0, 1'b0, 1'b1, 1'b0};
      end else if (drop_read) begin
        position_stay = {prev_index, prev_seq, committed_at_prev, 1'b1, 1'b0};
      end
    end

    (* keep *) logic [4:0][18:0] position_at;
    (* keep *) logic [1:0][18:0] position_half;

    always_comb begin
      for (int slots = 0; slots < 5; slots++) begin
        position_at[slots] = move_at[slots] ? position_move : position_stay;
      end
      position_half[1] = count[1] ? position_at[3] : position_at[1];
      position_half[0] = count[2] ? position_at[4] : (count[1] ? position_at[2] : position_at[0]);
    end

    always_ff @(posedge clk) begin
      {read_index, read_seq, read_committed, read_in_tail, read_at_prev} <= count[0] ? position_half[1] : position_half[0];
      read_left <= read_left_next;
      read_hold <= read_hold_next;
      read_more <= read_more_next;
    end

    assign desc_left[channel] = read_more;
    assign desc_seq[channel] = read_seq;
    // Only the tail and the entry before it can be uncommitted, and only an uncommitted
    // transfer's tag is compared.
    assign desc_tag[channel] = read_is_tail ? tail_tag : prev_tag;

    assert property (@(posedge clk) disable iff (!rst_n) ~empty & ~read_committed & (read_hold == 4'd0) |-> read_in_tail | read_at_prev);
    assign desc_committed[channel] = (read_committed & ~empty) | (read_hold != 4'd0);

    // slot totals
    logic [12:0]        announced_next;
    logic signed [12:0] read_lead;
    logic [12:0]        readable_total;
    logic [12:0]        due_read;
    logic [12:0]        due_commit;
    logic [2:0]         due_out;
    logic               due_all;
    logic [2:0]         init_out;

    assign announced_next = announced_total + 13'(piece_count);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        announced_total <= '0;
        tail_start <= '0;
        read_total <= '0;
        commit_total <= '0;
        read_count_q <= '0;
      end else begin
        if (drop) begin
          announced_total <= tail_start;
        end else if (my_piece) begin
          announced_total <= announced_next;
        end
        if (opens) begin
          tail_start <= announced_total;
        end
        if (my_piece & piece_commit) begin
          commit_total <= announced_next;
        end else if (commit_tail) begin
          commit_total <= announced_total;
        end else if (commit_prev) begin
          commit_total <= tail_start;
        end
        if (drop_read) begin
          read_total <= tail_start;
          read_count_q <= '0;
        end else begin
          read_total <= read_total + 13'(read_count_q);
          read_count_q <= grant_count[channel] + forward_count[channel];
        end
      end
    end

    // credit outputs, at most seven slots a cycle, initial credits first. Both differences
    // are formed side by side and the lead picks one.
    assign read_lead = read_total - commit_total;
    assign readable_total = (read_lead < 13'sd0) ? read_total : commit_total;
    assign due_read = read_total - credited_total;
    assign due_commit = commit_total - credited_total;

    always_comb begin
      logic read_small;
      logic commit_small;
      read_small = due_read <= 13'd7;
      commit_small = due_commit <= 13'd7;
      if (read_lead < 13'sd0) begin
        due_all = read_small;
        due_out = read_small ? due_read[2:0] : 3'd7;
      end else begin
        due_all = commit_small;
        due_out = commit_small ? due_commit[2:0] : 3'd7;
      end
    end

    assign init_out = (init_slots > 12'd7) ? 3'd7 : init_slots[2:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        init_slots <= INIT_SLOTS;
        init_flits <= 7'(FLIT_CREDITS);
        credited_total <= '0;
        slots_out[channel] <= '0;
        flits_out[channel] <= 1'b0;
      end else begin
        if (init_slots != 12'd0) begin
          init_slots <= init_slots - 12'(init_out);
          slots_out[channel] <= init_out;
        end else begin
          credited_total <= due_all ? readable_total : credited_total + 13'd7;
          slots_out[channel] <= due_out;
        end
        if (init_flits != 7'd0) begin
          init_flits <= init_flits - 7'd1;
          flits_out[channel] <= 1'b1;
        end else begin
          flits_out[channel] <= retire;
        end
      end
    end
  end

  assign tx_credit_io_slots = slots_out[0];
  assign tx_credit_io_flits = flits_out[0];
  assign tx_credit_cache_slots = slots_out[1];
  assign tx_credit_cache_flits = flits_out[1];
  assign tx_credit_mem_slots = slots_out[2];
  assign tx_credit_mem_flits = flits_out[2];

endmodule
