// Read scheduler: per-channel read pointers and the bank grants of every cycle.
// Each channel asks for the leading unread slots of its current flit, up to its port
// width, in consecutive banks; a slot is granted while its bank is not written in this
// cycle and not taken by a channel granted before it, and while lanes are left of the
// four. The channel granted first rotates every cycle. A newly released run whose first
// slot is the next one to read is forwarded from piece_slots instead of read from a bank.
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
  logic [NB-1:0]        write_busy;
  logic [2:0]           rotation;

  // slot j of each channel
  logic [NB-1:0]        slot_hot [3][4];
  logic [7:0]           slot_row [3][4];
  logic [2:0][3:0]      base;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_hot[channel][slot] = rotate(ptr_hot[channel], slot);
        slot_row[channel][slot] = (32'(ptr_bank[channel]) + slot >= NB) ? row_step(channel, ptr_row[channel]) : ptr_row[channel];
      end
    end
  end

  // leading slots a channel may read before other channels are counted
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic run;
      run = place_free[channel];
      for (int slot = 0; slot < 4; slot++) begin
        run = run & (slot < port_slots(channel)) & (desc_left[channel] > 4'(slot)) & ~(|(slot_hot[channel][slot] & write_busy));
        base[channel][slot] = run;
      end
    end
  end

  // one grant chain per rotation, selected by the rotation register
  logic [2:0][3:0]  chain_grant [3];
  logic [2:0][3:0]  chain_first [3];
  logic [2:0][3:0]  grant;
  logic [2:0][3:0]  first_lane;

  always_comb begin
    for (int order = 0; order < 3; order++) begin
      int used;
      chain_grant[order] = '0;
      chain_first[order] = '0;
      used = 0;
      for (int step = 0; step < 3; step++) begin
        int channel;
        logic run;
        channel = (order + step) % 3;
        run = 1'b1;
        for (int slot = 0; slot < 4; slot++) begin
          logic taken;
          taken = 1'b0;
          for (int earlier = 0; earlier < step; earlier++) begin
            int other;
            other = (order + earlier) % 3;
            for (int other_slot = 0; other_slot < 4; other_slot++) begin
              taken = taken | (chain_grant[order][other][other_slot] & (|(slot_hot[other][other_slot] & slot_hot[channel][slot])));
            end
          end
          run = run & base[channel][slot] & ~taken & (used + slot < 4);
          chain_grant[order][channel][slot] = run;
        end
        if (used < 4) begin
          chain_first[order][channel][used] = chain_grant[order][channel][0];
        end
        for (int slot = 0; slot < 4; slot++) begin
          used = used + int'(chain_grant[order][channel][slot]);
        end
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
  always_comb begin
    bank_re = '0;
    bank_raddr = '0;
    lane_select = '0;
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int bank = 0; bank < NB; bank++) begin
          if (grant[channel][slot] & slot_hot[channel][slot][bank]) begin
            bank_re[bank] = 1'b1;
            bank_raddr[bank] = bank_raddr[bank] | slot_row[channel][slot];
          end
        end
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

  assign lane_first = first_lane;

  // forward of the first transfer of a run that starts at the read pointer
  logic [2:0]      forward;
  logic [2:0][2:0] forward_slots;
  logic [2:0][2:0] advance;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      forward[channel] = piece_valid & (piece_channel == 2'(channel + 1)) & piece_run_start & (piece_ptr == {ptr_row[channel], ptr_bank[channel]}) & (desc_left[channel] == 4'd0) & place_free[channel];
      forward_slots[channel] = (piece_count > 3'(port_slots(channel))) ? 3'(port_slots(channel)) : piece_count;
      forward_count[channel] = forward[channel] ? forward_slots[channel] : 3'd0;
      grant_count[channel] = 3'(grant[channel][0]) + 3'(grant[channel][1]) + 3'(grant[channel][2]) + 3'(grant[channel][3]);
      advance[channel] = grant_count[channel] | forward_count[channel];
      alloc_valid[channel] = grant[channel][0] | forward[channel];
      alloc_forward[channel] = forward[channel];
      alloc_count[channel] = advance[channel];
      alloc_seq[channel] = forward[channel] ? piece_seq : desc_seq[channel];
      alloc_committed[channel] = forward[channel] ? piece_committed : desc_committed[channel];
    end
  end

  // pointer update: every advance is prepared, the count selects one; a rewind wins
  logic [2:0][7:0]    row_next;
  logic [2:0][3:0]    bank_next;
  logic [2:0][NB-1:0] hot_next;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      row_next[channel] = ptr_row[channel];
      bank_next[channel] = ptr_bank[channel];
      hot_next[channel] = ptr_hot[channel];
      for (int amount = 1; amount < 5; amount++) begin
        if (advance[channel] == 3'(amount)) begin
          if (32'(ptr_bank[channel]) + amount >= NB) begin
            row_next[channel] = row_step(channel, ptr_row[channel]);
            bank_next[channel] = 4'(32'(ptr_bank[channel]) + amount - NB);
          end else begin
            row_next[channel] = ptr_row[channel];
            bank_next[channel] = 4'(32'(ptr_bank[channel]) + amount);
          end
          hot_next[channel] = rotate(ptr_hot[channel], amount);
        end
      end
      if (rewind_valid & rewind_mask[channel] & (desc_seq[channel] == rewind_seq)) begin
        row_next[channel] = rewind_ptr[channel][11:4];
        bank_next[channel] = rewind_ptr[channel][3:0];
        hot_next[channel] = '0;
        for (int bank = 0; bank < NB; bank++) begin
          if (rewind_ptr[channel][3:0] == 4'(bank)) begin
            hot_next[channel][bank] = 1'b1;
          end
        end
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
      write_busy <= '0;
      rotation <= 3'b001;
    end else begin
      ptr_row <= row_next;
      ptr_bank <= bank_next;
      ptr_hot <= hot_next;
      write_busy <= bank_we_next;
      rotation <= {rotation[1:0], rotation[2]};
    end
  end

endmodule
