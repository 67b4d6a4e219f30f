// Read scheduler: per-channel read pointers and the bank grants of each cycle.
// Every channel asks for the leading unread slots of its current flit, up to its port width,
// and gets those whose banks are neither written this cycle nor taken by a channel granted
// before it, within the four lanes. The channel granted first rotates every cycle. A new run
// that starts at the read pointer is forwarded from piece_slots instead of read from a bank.
module read_sched #(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // write crossbar
  input  logic [NUM_BANKS-1:0]          bank_we_next,

  // piece announcement
  input  logic                          piece_valid,
  input  logic [1:0]                    piece_channel,
  input  logic [2:0]                    piece_count,
  input  logic [11:0]                   piece_ptr,
  input  logic [9:0]                    piece_seq,
  input  logic                          piece_committed,
  input  logic                          piece_run_start,

  // rewind (index 0 io, 1 cache, 2 mem)
  input  logic                          rewind_valid,
  input  logic [9:0]                    rewind_seq,
  input  logic [2:0]                    rewind_mask,
  input  logic [2:0][11:0]              rewind_ptr,

  // current read flit of each channel, from credit_return
  input  logic [2:0][3:0]               desc_left,
  input  logic [2:0][9:0]               desc_seq,
  input  logic [2:0]                    desc_committed,
  output logic [2:0][2:0]               grant_count,
  output logic [2:0][2:0]               forward_count,

  // channel outputs
  input  logic [2:0]                    place_free,
  output logic [2:0]                    alloc_valid,
  output logic [2:0]                    alloc_forward,
  output logic [2:0][2:0]               alloc_count,
  output logic [2:0][9:0]               alloc_seq,
  output logic [2:0]                    alloc_committed,

  // bank read requests, at the bank pins in the grant cycle
  output logic [NUM_BANKS-1:0]          bank_re,
  output logic [NUM_BANKS-1:0][7:0]     bank_raddr,

  // read crossbar lane selects and channel steering, decoded in the grant cycle
  output logic [3:0][NUM_BANKS-1:0]     lane_select,
  output logic [2:0][3:0]               lane_first
);

  localparam int NB = NUM_BANKS;

  function automatic int port_slots(input int channel);
    return channel == 2 ? 4 : 2;
  endfunction

  function automatic logic [7:0] row_base(input int channel);
    return channel == 0 ? 8'd0 : (channel == 1 ? 8'd64 : 8'd128);
  endfunction

  // next row inside the channel's region (64 or 128 rows, aligned)
  function automatic logic [7:0] row_step(input int channel, input logic [7:0] row);
    if (channel == 2) begin
      return {row[7], row[6:0] + 7'd1};
    end
    return {row[7:6], row[5:0] + 6'd1};
  endfunction

  function automatic logic [NB-1:0] rotate(input logic [NB-1:0] hot, input int amount);
    logic [NB-1:0] result;
    for (int bank = 0; bank < NB; bank++) begin
      result[(bank + amount) % NB] = hot[bank];
    end
    return result;
  endfunction

  // read pointers, binary and one-hot bank
  logic [2:0][7:0]      ptr_row;
  logic [2:0][3:0]      ptr_bank;
  logic [2:0][NB-1:0]   ptr_hot;
  logic [2:0][3:0]      write_conflict;
  logic [2:0]           rotation;

  // slot j of each channel, and the row that each bank would be read at
  logic [NB-1:0]        slot_hot [3][4];
  logic [7:0]           bank_row [3][NB];
  logic [2:0][3:0]      base;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_hot[channel][slot] = rotate(ptr_hot[channel], slot);
      end
      for (int bank = 0; bank < NB; bank++) begin
        bank_row[channel][bank] = (4'(bank) < ptr_bank[channel]) ? row_step(channel, ptr_row[channel]) : ptr_row[channel];
      end
    end
  end

  // leading slots a channel may read before other channels are counted
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic run;
      run = place_free[channel];
      for (int slot = 0; slot < 4; slot++) begin
        run = run & (slot < port_slots(channel)) & (desc_left[channel] > 4'(slot)) & ~write_conflict[channel][slot];
        base[channel][slot] = run;
      end
    end
  end

  // banks shared by slot i of one channel and slot j of another
  logic [3:0][3:0] shares [3][3];

  always_comb begin
    for (int one = 0; one < 3; one++) begin
      for (int other = 0; other < 3; other++) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int other_slot = 0; other_slot < 4; other_slot++) begin
            shares[one][other][slot][other_slot] = |(slot_hot[one][slot] & slot_hot[other][other_slot]);
          end
        end
      end
    end
  end

  // lane counts as thermometers, bit t set once more than t lanes are taken
  function automatic logic [3:0] lanes_sum(input logic [3:0] first, input logic [3:0] second);
    logic [4:0] first_at_least;
    logic [4:0] second_at_least;
    logic [3:0] sum;
    first_at_least = {first, 1'b1};
    second_at_least = {second, 1'b1};
    for (int total = 1; total < 5; total++) begin
      sum[total-1] = 1'b0;
      for (int part = 0; part <= total; part++) begin
        sum[total-1] = sum[total-1] | (first_at_least[part] & second_at_least[total-part]);
      end
    end
    return sum;
  endfunction

  // one grant chain per rotation, selected by the rotation register
  logic [2:0][3:0]  chain_grant [3];
  logic [2:0][3:0]  chain_first [3];
  logic [2:0][3:0]  grant;
  logic [2:0][3:0]  first_lane;

  always_comb begin
    for (int order = 0; order < 3; order++) begin
      logic [3:0] used;
      chain_grant[order] = '0;
      chain_first[order] = '0;
      used = '0;
      for (int step = 0; step < 3; step++) begin
        int channel;
        logic run;
        channel = (order + step) % 3;
        run = 1'b1;
        for (int slot = 0; slot < 4; slot++) begin
          logic taken;
          taken = used[3-slot];
          for (int earlier = 0; earlier < step; earlier++) begin
            int other;
            other = (order + earlier) % 3;
            for (int other_slot = 0; other_slot < 4; other_slot++) begin
              taken = taken | (chain_grant[order][other][other_slot] & shares[other][channel][other_slot][slot]);
            end
          end
          run = run & base[channel][slot] & ~taken;
          chain_grant[order][channel][slot] = run;
        end
        chain_first[order][channel][0] = ~used[0];
        for (int lane = 1; lane < 4; lane++) begin
          chain_first[order][channel][lane] = used[lane-1] & ~used[lane];
        end
        used = lanes_sum(used, chain_grant[order][channel]);
      end
    end
    grant = '0;
    first_lane = '0;
    for (int order = 0; order < 3; order++) begin
      if (rotation[order]) begin
        grant = grant | chain_grant[order];
        first_lane = first_lane | chain_first[order];
      end
    end
  end

  // bank pins and lane selects
  logic [2:0][NB-1:0] bank_hit;

  always_comb begin
    bank_hit = '0;
    bank_re = '0;
    bank_raddr = '0;
    lane_select = '0;
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (grant[channel][slot]) begin
          bank_hit[channel] = bank_hit[channel] | slot_hot[channel][slot];
        end
      end
      for (int bank = 0; bank < NB; bank++) begin
        if (bank_hit[channel][bank]) begin
          bank_re[bank] = 1'b1;
          bank_raddr[bank] = bank_raddr[bank] | bank_row[channel][bank];
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane + slot < 4) begin
            if (grant[channel][slot] & first_lane[channel][lane]) begin
              lane_select[lane+slot] = lane_select[lane+slot] | slot_hot[channel][slot];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      lane_first[channel] = first_lane[channel] & {4{grant[channel][0]}};
    end
  end

  // forward of the first transfer of a run that starts at the read pointer
  logic [2:0]      forward;
  logic [2:0][2:0] forward_slots;
  logic [2:0][2:0] advance;
  logic [2:0][4:1] advance_by;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      forward[channel] = piece_valid & (piece_channel == 2'(channel + 1)) & piece_run_start & (piece_ptr == {ptr_row[channel], ptr_bank[channel]}) & (desc_left[channel] == 4'd0) & place_free[channel];
      forward_slots[channel] = (piece_count > 3'(port_slots(channel))) ? 3'(port_slots(channel)) : piece_count;
      forward_count[channel] = forward[channel] ? forward_slots[channel] : 3'd0;
      grant_count[channel] = {grant[channel][3], grant[channel][1] & ~grant[channel][3], (grant[channel][0] & ~grant[channel][1]) | (grant[channel][2] & ~grant[channel][3])};
      advance[channel] = grant_count[channel] | forward_count[channel];
      for (int amount = 1; amount < 5; amount++) begin
        advance_by[channel][amount] = (grant[channel][amount-1] & (amount == 4 || !grant[channel][amount % 4])) |
                                      (forward_count[channel] == 3'(amount));
      end
      alloc_valid[channel] = grant[channel][0] | forward[channel];
      alloc_forward[channel] = forward[channel];
      alloc_count[channel] = advance[channel];
      alloc_seq[channel] = forward[channel] ? piece_seq : desc_seq[channel];
      alloc_committed[channel] = forward[channel] ? piece_committed : desc_committed[channel];
    end
  end

  // pointer update, a rewind taking precedence
  logic [2:0][7:0]    row_next;
  logic [2:0][3:0]    bank_next;
  logic [2:0][NB-1:0] hot_next;
  logic [2:0]         rewind_here;
  logic [2:0][NB-1:0] rewind_hot;

  // Next cycle's write banks are looked up here for every advance, so that the grant
  // finds each slot's write conflict in a register.
  logic [2:0][7:0]    busy_ahead;
  logic [2:0][3:0]    busy_rewind;
  logic [2:0][3:0]    conflict_next;

  // the selects below are AND-OR over the one-hot advance, which arrives last
  logic [2:0] stay;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      rewind_here[channel] = rewind_valid & rewind_mask[channel] & (desc_seq[channel] == rewind_seq);
      stay[channel] = ~(|advance_by[channel]) & ~rewind_here[channel];
      rewind_hot[channel] = '0;
      for (int bank = 0; bank < NB; bank++) begin
        if (rewind_ptr[channel][3:0] == 4'(bank)) begin
          rewind_hot[channel][bank] = 1'b1;
        end
      end
      for (int offset = 0; offset < 8; offset++) begin
        busy_ahead[channel][offset] = |(rotate(ptr_hot[channel], offset) & bank_we_next);
      end
      for (int slot = 0; slot < 4; slot++) begin
        busy_rewind[channel][slot] = |(rotate(rewind_hot[channel], slot) & bank_we_next);
      end
      conflict_next[channel] = (busy_ahead[channel][3:0] & {4{stay[channel]}}) | (busy_rewind[channel] & {4{rewind_here[channel]}});
      row_next[channel] = (ptr_row[channel] & {8{stay[channel]}}) | (rewind_ptr[channel][11:4] & {8{rewind_here[channel]}});
      bank_next[channel] = (ptr_bank[channel] & {4{stay[channel]}}) | (rewind_ptr[channel][3:0] & {4{rewind_here[channel]}});
      hot_next[channel] = (ptr_hot[channel] & {NB{stay[channel]}}) | (rewind_hot[channel] & {NB{rewind_here[channel]}});
      for (int amount = 1; amount < 5; amount++) begin
        logic take;
        logic wraps;
        take = advance_by[channel][amount] & ~rewind_here[channel];
        wraps = 32'(ptr_bank[channel]) + amount >= NB;
        conflict_next[channel] = conflict_next[channel] | (busy_ahead[channel][amount +: 4] & {4{take}});
        row_next[channel] = row_next[channel] | ((wraps ? row_step(channel, ptr_row[channel]) : ptr_row[channel]) & {8{take}});
        bank_next[channel] = bank_next[channel] | ((wraps ? 4'(32'(ptr_bank[channel]) + amount - NB) : 4'(32'(ptr_bank[channel]) + amount)) & {4{take}});
        hot_next[channel] = hot_next[channel] | (rotate(ptr_hot[channel], amount) & {NB{take}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 3; channel++) begin
        ptr_row[channel] <= row_base(channel);
        ptr_bank[channel] <= 4'd0;
        ptr_hot[channel] <= NB'(1);
      end
      write_conflict <= '0;
      rotation <= 3'b001;
    end else begin
      ptr_row <= row_next;
      ptr_bank <= bank_next;
      ptr_hot <= hot_next;
      write_conflict <= conflict_next;
      rotation <= {rotation[1:0], rotation[2]};
    end
  end

endmodule
