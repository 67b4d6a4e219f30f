// Read scheduler: per-channel read pointers and the bank grants of each cycle.
// Every channel asks for the leading unread slots of its current flit, up to its port width,
// and gets those that are not written this cycle and that no channel ahead of it in the
// rotation asks for. With NUM_BANKS a multiple of 4 the unit of conflict is the bank's class
// (bank mod 4, its read crossbar lane), otherwise the bank itself within four lanes. The
// channel granted first rotates every cycle. A new run that starts at the read pointer is
// forwarded from piece_slots instead of read from a bank, and on CXL.io and CXL.cache the
// slots of that piece beyond the port's width follow as a second forward in the next cycle.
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
  input  logic [3:0]                    piece_tag,
  input  logic                          piece_committed,
  input  logic                          piece_run_start,

  // rewind (index 0 io, 1 cache, 2 mem): rewind_read from credit_return marks a channel whose
  // entry being read is the one dropped, found by its place in the queue and not by its number,
  // so an older flit of the cancelled number keeps its unread slots
  input  logic [2:0]                    rewind_read,
  input  logic [2:0][11:0]              rewind_ptr,

  // current read flit of each channel, from credit_return (desc_left bit s: more than s slots)
  input  logic [2:0][3:0]               desc_left,
  input  logic [2:0][9:0]               desc_seq,
  input  logic [2:0][3:0]               desc_tag,
  input  logic [2:0]                    desc_committed,
  output logic [2:0][2:0]               grant_count,
  output logic [2:0][2:0]               forward_count,

  // channel outputs
  input  logic [2:0]                    place_free,
  output logic [2:0]                    alloc_valid,
  output logic [2:0]                    alloc_forward,
  output logic [2:0][2:0]               alloc_count,
  output logic [2:0][9:0]               alloc_seq,
  output logic [2:0][3:0]               alloc_tag,
  output logic [2:0]                    alloc_committed,
  output logic [2:0]                    forward_rest,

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
  logic [2:0][3:0]      write_conflict;   // a write lands on slot s or on one before it
  logic [2:0]           rotation;

  // slot j of each channel, and the row that each bank would be read at. Nets marked keep
  // stay in the netlist, so synthesis keeps the grant logic in the shallow form written here.
  logic [NB-1:0]        slot_hot [3][4];
  logic [7:0]           bank_row [3][NB];
  (* keep *) logic [2:0][3:0] base;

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

  // Rest of a forwarded piece, sent from the channel output's copy of the piece in the next
  // cycle. Read from the banks, these slots would meet the writes of the same flit's other
  // runs, and a 6-slot CXL.io run then fell behind for good at some pointer alignments.
  logic [2:0]      rest_valid;
  logic [2:0][2:0] rest_count;

  assign forward_rest = rest_valid & place_free;

  // leading slots a channel may read before other channels are counted. desc_left and
  // write_conflict are both cumulative, so each slot is one gate from the registers.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (slot < port_slots(channel)) begin
          base[channel][slot] = place_free[channel] & desc_left[channel][slot] & ~write_conflict[channel][slot] & ~rest_valid[channel];
        end else begin
          base[channel][slot] = 1'b0;
        end
      end
    end
  end

  // grants
  (* keep *) logic [2:0][3:0] grant;

  generate
    if (NB % 4 == 0) begin : by_class

      // Bank b always feeds lane b mod 4 of the read crossbar. A read loses every slot whose
      // class (bank mod 4) a channel ahead of it asks for, granted or not, so no two
      // channels share a lane and the four-lane limit needs no count.
      logic [2:0][3:0] ptr_class;
      logic [3:0]      slot_class [3][4];
      logic [3:0][3:0] shares [3][3];

      always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
          ptr_class[channel] = '0;
          for (int bank = 0; bank < NB; bank++) begin
            ptr_class[channel][bank % 4] = ptr_class[channel][bank % 4] | ptr_hot[channel][bank];
          end
          for (int slot = 0; slot < 4; slot++) begin
            for (int lane = 0; lane < 4; lane++) begin
              slot_class[channel][slot][(lane + slot) % 4] = ptr_class[channel][lane];
            end
          end
        end
      end

      // classes shared by slot i of one channel and slot j of another
      always_comb begin
        for (int one = 0; one < 3; one++) begin
          for (int other = 0; other < 3; other++) begin
            for (int slot = 0; slot < 4; slot++) begin
              for (int other_slot = 0; other_slot < 4; other_slot++) begin
                shares[one][other][slot][other_slot] = |(slot_class[one][slot] & slot_class[other][other_slot]);
              end
            end
          end
        end
      end

      // one grant chain per rotation, selected by the rotation register
      (* keep *) logic [2:0][3:0] chain_grant [3];

      always_comb begin
        for (int order = 0; order < 3; order++) begin
          int         first;
          int         second;
          int         third;
          logic [3:0] middle;
          logic [3:0] last;
          first = order;
          second = (order + 1) % 3;
          third = (order + 2) % 3;

          // second channel: classes the first does not ask for
          begin
            logic run;
            run = 1'b1;
            for (int slot = 0; slot < 4; slot++) begin
              logic taken;
              taken = 1'b0;
              for (int other_slot = 0; other_slot < 4; other_slot++) begin
                taken = taken | (base[first][other_slot] & shares[first][second][other_slot][slot]);
              end
              run = run & base[second][slot] & ~taken;
              middle[slot] = run;
            end
          end

          // third channel: classes neither of the first two asks for
          begin
            logic run;
            run = 1'b1;
            for (int slot = 0; slot < 4; slot++) begin
              logic taken;
              taken = 1'b0;
              for (int other_slot = 0; other_slot < 4; other_slot++) begin
                taken = taken | (base[first][other_slot] & shares[first][third][other_slot][slot]);
                taken = taken | (base[second][other_slot] & shares[second][third][other_slot][slot]);
              end
              run = run & base[third][slot] & ~taken;
              last[slot] = run;
            end
          end

          chain_grant[order] = '0;
          chain_grant[order][first] = base[first];
          chain_grant[order][second] = middle;
          chain_grant[order][third] = last;
        end
        grant = '0;
        for (int order = 0; order < 3; order++) begin
          if (rotation[order]) begin
            grant = grant | chain_grant[order];
          end
        end
      end

      // lane selects, one bit a bank, and the lane of each channel's first slot
      always_comb begin
        lane_select = '0;
        for (int bank = 0; bank < NB; bank++) begin
          for (int channel = 0; channel < 3; channel++) begin
            for (int slot = 0; slot < 4; slot++) begin
              lane_select[bank % 4][bank] = lane_select[bank % 4][bank] | (grant[channel][slot] & slot_hot[channel][slot][bank]);
            end
          end
        end
        for (int channel = 0; channel < 3; channel++) begin
          lane_first[channel] = ptr_class[channel] & {4{grant[channel][0]}};
        end
      end

    end else begin : by_count

      // A read that wraps past the last bank would put two of its slots in one class, so
      // here a read loses only the banks that a channel ahead asks for, and a count keeps
      // the grants within the four lanes.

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

      // One grant chain per rotation, selected by the rotation register. A channel loses a bank
      // to every channel ahead of it that asks for the bank, granted or not, so each channel's
      // banks depend on the requests alone. Only the lane count runs down the chain.
      (* keep *) logic [2:0][3:0] chain_grant [3];
      logic [2:0][3:0]  chain_first [3];
      logic [2:0][3:0]  first_lane;

      always_comb begin
        for (int order = 0; order < 3; order++) begin
          int         first;
          int         second;
          int         third;
          logic [3:0] lead;
          logic [3:0] middle;
          logic [3:0] last;
          logic [4:0] lead_at_least;
          logic [4:0] middle_at_least;
          logic [4:0] both_at_least;
          first = order;
          second = (order + 1) % 3;
          third = (order + 2) % 3;

          // first channel: its leading slots, lanes 0 up
          lead = base[first];
          lead_at_least = {lead, 1'b1};

          // second channel: banks the first does not ask for, lanes after the first's
          begin
            logic run;
            run = 1'b1;
            for (int slot = 0; slot < 4; slot++) begin
              logic taken;
              taken = lead_at_least[4-slot];
              for (int other_slot = 0; other_slot < 4; other_slot++) begin
                taken = taken | (lead[other_slot] & shares[first][second][other_slot][slot]);
              end
              run = run & base[second][slot] & ~taken;
              middle[slot] = run;
            end
          end
          middle_at_least = {middle, 1'b1};

          // lanes taken by the first two, as a thermometer
          for (int total = 0; total < 5; total++) begin
            both_at_least[total] = 1'b0;
            for (int part = 0; part <= total; part++) begin
              both_at_least[total] = both_at_least[total] | (lead_at_least[part] & middle_at_least[total-part]);
            end
          end

          // third channel: banks neither of the first two asks for, the lanes left
          begin
            logic run;
            run = 1'b1;
            for (int slot = 0; slot < 4; slot++) begin
              logic taken;
              taken = 1'b0;
              for (int other_slot = 0; other_slot < 4; other_slot++) begin
                taken = taken | (lead[other_slot] & shares[first][third][other_slot][slot]);
                taken = taken | (base[second][other_slot] & shares[second][third][other_slot][slot]);
              end
              run = run & base[third][slot] & ~taken;
              last[slot] = run & ~both_at_least[4-slot];
            end
          end

          chain_grant[order] = '0;
          chain_grant[order][first] = lead;
          chain_grant[order][second] = middle;
          chain_grant[order][third] = last;

          // first lane of each channel
          chain_first[order] = '0;
          chain_first[order][first] = 4'b0001;
          for (int lane = 0; lane < 4; lane++) begin
            chain_first[order][second][lane] = lead_at_least[lane] & ~lead_at_least[lane+1];
            chain_first[order][third][lane] = both_at_least[lane] & ~both_at_least[lane+1];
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

      // lane selects
      always_comb begin
        lane_select = '0;
        for (int channel = 0; channel < 3; channel++) begin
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

    end
  endgenerate

  // Bank pins. With the rule above, a bank can only go to the first channel in the rotation
  // that asks for it, so the row and the enable come from the requests and wait for no
  // grant. A request that is not granted reads a word that nobody takes.
  logic [2:0][NB-1:0] bank_ask;

  always_comb begin
    bank_ask = '0;
    for (int channel = 0; channel < 3; channel++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (base[channel][slot]) begin
          bank_ask[channel] = bank_ask[channel] | slot_hot[channel][slot];
        end
      end
    end
    bank_re = '0;
    bank_raddr = '0;
    for (int bank = 0; bank < NB; bank++) begin
      bank_re[bank] = bank_ask[0][bank] | bank_ask[1][bank] | bank_ask[2][bank];
      for (int order = 0; order < 3; order++) begin
        if (rotation[order]) begin
          if (bank_ask[order][bank]) begin
            bank_raddr[bank] = bank_raddr[bank] | bank_row[order][bank];
          end else if (bank_ask[(order + 1) % 3][bank]) begin
            bank_raddr[bank] = bank_raddr[bank] | bank_row[(order + 1) % 3][bank];
          end else begin
            bank_raddr[bank] = bank_raddr[bank] | bank_row[(order + 2) % 3][bank];
          end
        end
      end
    end
  end

  // forward of the first transfer of a run that starts at the read pointer
  logic [2:0]      forward;
  logic [2:0][2:0] forward_slots;
  logic [2:0][2:0] advance;
  (* keep *) logic [2:0][4:1] advance_by;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      forward[channel] = piece_valid & (piece_channel == 2'(channel + 1)) & piece_run_start & (piece_ptr == {ptr_row[channel], ptr_bank[channel]}) & ~desc_left[channel][0] & place_free[channel];
      forward_slots[channel] = (piece_count > 3'(port_slots(channel))) ? 3'(port_slots(channel)) : piece_count;
      if (forward_rest[channel]) begin
        forward_slots[channel] = rest_count[channel];
      end
      grant_count[channel] = {grant[channel][3], grant[channel][1] & ~grant[channel][3], (grant[channel][0] & ~grant[channel][1]) | (grant[channel][2] & ~grant[channel][3])};
      forward_count[channel] = (forward[channel] | forward_rest[channel]) ? forward_slots[channel] : 3'd0;
      advance[channel] = grant_count[channel] | forward_count[channel];
      for (int amount = 1; amount < 5; amount++) begin
        advance_by[channel][amount] = (grant[channel][amount-1] & (amount == 4 || !grant[channel][amount % 4])) |
                                      (forward_count[channel] == 3'(amount));
      end
      alloc_valid[channel] = grant[channel][0] | forward[channel] | forward_rest[channel];
      alloc_forward[channel] = forward[channel] | forward_rest[channel];
      alloc_count[channel] = advance[channel];
      alloc_seq[channel] = forward[channel] ? piece_seq : desc_seq[channel];
      alloc_tag[channel] = forward[channel] ? piece_tag : desc_tag[channel];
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
      rewind_here[channel] = rewind_read[channel];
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
      rest_valid <= '0;
      rest_count <= '0;
    end else begin
      ptr_row <= row_next;
      ptr_bank <= bank_next;
      ptr_hot <= hot_next;
      for (int channel = 0; channel < 3; channel++) begin
        write_conflict[channel][0] <= conflict_next[channel][0];
        write_conflict[channel][1] <= |conflict_next[channel][1:0];
        write_conflict[channel][2] <= |conflict_next[channel][2:0];
        write_conflict[channel][3] <= |conflict_next[channel][3:0];
      end
      rotation <= {rotation[1:0], rotation[2]};
      for (int channel = 0; channel < 3; channel++) begin
        rest_valid[channel] <= forward[channel] & (piece_count > 3'(port_slots(channel))) & ~rewind_here[channel];
        rest_count[channel] <= piece_count - 3'(port_slots(channel));
      end
    end
  end

endmodule
