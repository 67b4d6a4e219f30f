// Flit descriptors and credit returns, with a queue of 64 flit entries per channel.
// A flit's first piece on a channel opens its entry, later pieces add slots, the status
// commits it and a rewind drops it. Slot credits follow running totals of announced, read
// and committed slots, and a flit credit goes back when the oldest entry is complete,
// committed and read. The initial credits go out first, from the second cycle out of reset.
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
  input  logic                          piece_committed,

  // tracker
  input  logic                          flit_done,
  input  logic [9:0]                    flit_done_seq,
  input  logic                          rewind_valid,
  input  logic [9:0]                    rewind_seq,
  input  logic [2:0]                    rewind_mask,
  input  logic                          status_valid,
  input  logic [9:0]                    status_seq,
  input  logic                          status_cancel,

  // read side (index 0 io, 1 cache, 2 mem)
  input  logic [2:0][2:0]               grant_count,
  input  logic [2:0][2:0]               forward_count,
  output logic [2:0][3:0]               desc_left,
  output logic [2:0][9:0]               desc_seq,
  output logic [2:0]                    desc_committed,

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
    logic [5:0]  tail;
    logic [6:0]  occupancy;
    logic [9:0]  tail_seq;
    logic [3:0]  tail_count;
    logic        tail_committed;
    logic        tail_complete;
    logic [9:0]  prev_seq;
    logic        prev_valid;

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
    assign piece_commit = piece_committed | (status_commit & (status_seq == piece_seq));
    assign opens = my_piece & (empty | (tail_seq != piece_seq));
    assign appends = my_piece & ~opens;
    assign starts_partial = appends & tail_committed & ~piece_commit;
    assign commit_tail = status_commit & ~empty & (tail_seq == status_seq);
    assign commit_prev = status_commit & prev_valid & (prev_seq == status_seq);
    // flit_done must not come before the flit's last piece, or that piece would open a
    // second entry after the first one had returned its flit credit
    assign done_tail = flit_done & ~empty & (flit_done_seq == tail_seq);
    assign done_new = flit_done & (flit_done_seq == piece_seq);
    assign drop = rewind_valid & rewind_mask[channel] & ~empty & (tail_seq == rewind_seq);
    assign drop_read = drop & (read_index == tail);
    assign open_index = tail + 6'd1;
    assign prev_index = tail - 6'd1;

    // array writes for a new entry or more slots on the tail
    logic        entry_write;
    logic [9:0]  write_seq;
    logic [3:0]  write_count;
    logic [5:0]  write_index;

    assign entry_write = opens | appends;
    assign write_index = opens ? open_index : tail;
    assign write_seq = opens ? piece_seq : tail_seq;
    assign write_count = opens ? {1'b0, piece_count} : tail_count + {1'b0, piece_count};

    for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
      logic       entry_clk;
      logic [9:0] stored_seq;
      logic [3:0] stored_count;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write & (write_index == 6'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_seq <= write_seq;
        stored_count <= write_count;
      end

      assign entry_seq[entry] = stored_seq;
      assign entry_count[entry] = stored_count;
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

    assign head_ready = ~empty & entry_committed[head] & ((head != tail) | tail_complete) &
                        ((head != read_index) | ((read_left == 4'd0) & (read_hold == 4'd0)));
    assign retire = head_ready & (init_flits == 7'd0);

    // tail and queue pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= 6'd0;
        tail <= 6'd63;
        occupancy <= 7'd0;
        tail_seq <= '0;
        tail_count <= '0;
        tail_committed <= 1'b0;
        tail_complete <= 1'b0;
        prev_seq <= '0;
        prev_valid <= 1'b0;
      end else begin
        head <= head + 6'(retire);
        occupancy <= occupancy + 7'(opens) - 7'(retire) - 7'(drop);
        if (drop) begin
          tail <= prev_index;
          tail_seq <= prev_seq;
          tail_count <= entry_count[prev_index];
          tail_committed <= entry_committed[prev_index];
          tail_complete <= 1'b1;
          prev_valid <= 1'b0;
        end else if (opens) begin
          tail <= open_index;
          tail_seq <= piece_seq;
          tail_count <= {1'b0, piece_count};
          tail_committed <= piece_commit;
          tail_complete <= done_new;
          prev_seq <= tail_seq;
          prev_valid <= ~empty & ~(retire & (head == tail));
        end else begin
          if (appends) begin
            tail_count <= write_count;
          end
          tail_committed <= (tail_committed & ~starts_partial) | commit_tail | (appends & piece_commit);
          tail_complete <= tail_complete | done_tail;
          prev_valid <= prev_valid & ~(retire & (head == prev_index));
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
    // slots follow, else the next entry. The grant count arrives late, so every outcome
    // is prepared and the count selects one.
    logic       read_is_tail;
    logic       read_append;
    logic       next_exists;
    logic [3:0] next_count;
    logic [3:0] next_left;
    logic [3:0] next_hold;
    logic [3:0] forward_slots;
    logic [3:0] left_choice [5];
    logic [3:0] hold_choice [5];
    logic       move_choice [5];
    logic [3:0] read_left_next;
    logic [3:0] read_hold_next;
    logic       read_move;

    assign read_is_tail = read_index == tail;
    assign read_append = appends & read_is_tail;
    assign next_exists = (~read_is_tail | opens) & ~(drop & (next_index == tail));
    assign next_count = entry_count[next_index] + (((next_index == tail) & appends) ? {1'b0, piece_count} : 4'd0);
    assign forward_slots = {1'b0, forward_count[channel]};

    always_comb begin
      if (read_is_tail) begin
        next_left = {1'b0, piece_count};
        next_hold = 4'd0;
      end else if ((next_index == tail) & starts_partial) begin
        next_left = tail_count;
        next_hold = {1'b0, piece_count};
      end else if (part_valid & (next_index == part_index)) begin
        next_left = part_prefix;
        next_hold = next_count - part_prefix;
      end else begin
        next_left = next_count;
        next_hold = 4'd0;
      end
    end

    always_comb begin
      for (int count = 0; count < 5; count++) begin
        logic [3:0] left;
        logic [3:0] hold;
        logic       to_left;
        left = read_left - 4'(count);
        to_left = read_append & (read_hold == 4'd0) & ~(starts_partial & (left != 4'd0));
        hold = read_hold + ((read_append & ~to_left) ? {1'b0, piece_count} : 4'd0);
        left = left + (to_left ? {1'b0, piece_count} : 4'd0);
        move_choice[count] = 1'b0;
        if (left != 4'd0) begin
          left_choice[count] = left - forward_slots;
          hold_choice[count] = hold;
        end else if (hold != 4'd0) begin
          left_choice[count] = hold;
          hold_choice[count] = 4'd0;
        end else if (next_exists) begin
          left_choice[count] = next_left - forward_slots;
          hold_choice[count] = next_hold;
          move_choice[count] = 1'b1;
        end else begin
          left_choice[count] = 4'd0;
          hold_choice[count] = 4'd0;
        end
      end
      read_left_next = left_choice[0];
      read_hold_next = hold_choice[0];
      read_move = move_choice[0];
      for (int count = 1; count < 5; count++) begin
        if (grant_count[channel] == 3'(count)) begin
          read_left_next = left_choice[count];
          read_hold_next = hold_choice[count];
          read_move = move_choice[count];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_index <= 6'd63;
        next_index <= 6'd0;
        read_left <= 4'd0;
        read_hold <= 4'd0;
      end else if (drop_read) begin
        read_index <= prev_index;
        next_index <= tail;
        read_left <= 4'd0;
        read_hold <= 4'd0;
      end else begin
        if (read_move) begin
          read_index <= next_index;
          next_index <= next_index + 6'd1;
        end
        read_left <= read_left_next;
        read_hold <= read_hold_next;
      end
    end

    assign desc_left[channel] = read_left;
    assign desc_seq[channel] = entry_seq[read_index];
    assign desc_committed[channel] = (entry_committed[read_index] & ~empty) | (read_hold != 4'd0);

    // slot totals
    logic [12:0]        announced_next;
    logic signed [12:0] read_lead;
    logic [12:0]        readable_total;
    logic [12:0]        due;
    logic [2:0]         due_out;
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

    // credit outputs, at most seven slots a cycle, initial credits first
    assign read_lead = read_total - commit_total;
    assign readable_total = (read_lead < 13'sd0) ? read_total : commit_total;
    assign due = readable_total - credited_total;
    assign due_out = (due > 13'd7) ? 3'd7 : due[2:0];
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
          credited_total <= credited_total + 13'(due_out);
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
