// Channel output: a FIFO of four transfer places whose head (place 0) is the output register.
// Places are reserved in slot order by a bank grant or a forward and filled when the data
// arrives, so transfers leave in slot order whatever their path. When the head leaves, the
// oldest other place moves into it, even if it still waits for bank data. A forwarded piece
// wider than the port leaves its last slots in a copy, which the next cycle's forward takes.
// The flit status is registered at the end of F+5, and at that edge the queued uncommitted
// transfers that its arrival released are committed or withdrawn. A transfer carries the tag
// of the arrival that released it (its flit slot), and a status applies to the uncommitted
// transfers of its own tag, so the status of one arrival given the number E leaves alone the
// transfers of E that a later arrival released. Only arrivals within a few cycles of each
// other have uncommitted transfers, so no two of them share a tag.
module chan_out #(
  parameter int PORT_SLOTS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // place reservation from read_sched
  input  logic                          alloc_valid,
  input  logic                          alloc_forward,
  input  logic [2:0]                    alloc_count,
  input  logic [9:0]                    alloc_seq,
  input  logic [3:0]                    alloc_tag,
  input  logic                          alloc_committed,
  output logic                          place_free,

  // forward data (piece_slots) and bank data from read_xbar
  input  logic                          forward_rest,
  input  logic [PORT_SLOTS*128-1:0]     forward_data,
  input  logic [PORT_SLOTS*128-1:0]     forward_upper,
  input  logic [PORT_SLOTS*128-1:0]     fill_data,

  // flit status from the tracker, in F+5
  input  logic                          flit_status_valid,
  input  logic [9:0]                    flit_status_seq,
  input  logic [3:0]                    flit_status_tag,
  input  logic                          flit_status_cancel,

  // channel output
  output logic                          valid,
  input  logic                          ready,
  output logic [PORT_SLOTS*128-1:0]     data,
  output logic [PORT_SLOTS-1:0]         keep,
  output logic [9:0]                    seq,
  output logic                          committed,
  output logic                          status_valid,
  output logic [9:0]                    status_seq,
  output logic                          status_cancel
);

  localparam int DATA_BITS = PORT_SLOTS * 128;

  // place state
  logic [3:0]                  busy;
  logic [3:0]                  filled;
  logic [3:0][9:0]             place_seq;
  logic [3:0][3:0]             place_tag;
  logic [3:0][PORT_SLOTS-1:0]  place_keep;
  logic [3:0]                  place_committed;
  logic [DATA_BITS-1:0]        place_data [4];
  logic [3:0][3:0]             ahead;
  logic                        out_valid;

  // reads in flight, granted last cycle and two cycles ago
  logic                        flight_valid;
  logic [1:0]                  flight_place;
  logic                        arrive_valid;
  logic [1:0]                  arrive_place;

  // status sweep
  logic [3:0]                  status_match;
  (* keep *) logic [3:0]       withdraw;
  logic [3:0]                  commit_now;
  logic                        alloc_match;
  (* keep *) logic             alloc_take;
  logic                        alloc_commit;
  logic [PORT_SLOTS-1:0]       alloc_keep;

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      status_match[place] = busy[place] & ~place_committed[place] & flit_status_valid & (place_tag[place] == flit_status_tag);
      withdraw[place] = status_match[place] & flit_status_cancel;
      commit_now[place] = status_match[place] & ~flit_status_cancel;
    end
  end

  // an allocation in the status cycle already sees the status
  assign alloc_match = flit_status_valid & ~alloc_committed & (alloc_tag == flit_status_tag);
  assign alloc_take = alloc_valid & ~(alloc_match & flit_status_cancel);
  assign alloc_commit = alloc_committed | (alloc_match & ~flit_status_cancel);

  always_comb begin
    for (int slot = 0; slot < PORT_SLOTS; slot++) begin
      alloc_keep[slot] = alloc_count > 3'(slot);
    end
  end

  // oldest surviving place behind the head
  logic [3:0] survive;
  logic [3:0] oldest;
  logic       any_survivor;
  logic [1:0] oldest_place;
  logic [3:0] arrive_at;

  always_comb begin
    survive = '0;
    for (int place = 1; place < 4; place++) begin
      survive[place] = busy[place] & ~withdraw[place];
    end
    oldest = '0;
    for (int place = 1; place < 4; place++) begin
      oldest[place] = survive[place];
      for (int other = 1; other < 4; other++) begin
        if (other != place) begin
          if (survive[other] & ahead[other][place]) begin
            oldest[place] = 1'b0;
          end
        end
      end
    end
    oldest_place = 2'd0;
    for (int place = 1; place < 4; place++) begin
      if (oldest[place]) begin
        oldest_place = 2'(place);
      end
    end
    for (int place = 0; place < 4; place++) begin
      arrive_at[place] = arrive_valid & (arrive_place == 2'(place));
    end
  end

  assign any_survivor = |survive;

  // lowest free place behind the head
  logic [3:0] free_pick;
  logic [1:0] free_index;

  always_comb begin
    free_pick = '0;
    free_index = 2'd0;
    for (int place = 3; place >= 1; place--) begin
      if (~busy[place]) begin
        free_pick = '0;
        free_pick[place] = 1'b1;
        free_index = 2'(place);
      end
    end
  end

  // The ready input arrives late in the cycle, so every next state is prepared twice, for a
  // head that stays and for one that leaves, and ready only picks one of the two. The kept
  // nets hold that form through synthesis.
  (* keep *) logic take;
  logic       vacate_early;

  assign take = out_valid & ready;
  assign vacate_early = ~busy[0] | withdraw[0];

  (* keep *) logic [1:0]                 head_busy;
  (* keep *) logic [1:0]                 head_filled;
  (* keep *) logic [1:0][9:0]            head_seq;
  (* keep *) logic [1:0][3:0]            head_tag;
  (* keep *) logic [1:0][PORT_SLOTS-1:0] head_keep;
  (* keep *) logic [1:0]                 head_committed;
  (* keep *) logic [1:0][3:1]            rest_busy;
  (* keep *) logic [1:0][1:0]            flight_target;
  (* keep *) logic [1:0][1:0]            arrive_target;

  always_comb begin
    for (int leaves = 0; leaves < 2; leaves++) begin
      logic vacate;
      logic head_empty;
      vacate = (leaves == 1) | vacate_early;
      head_empty = vacate & ~any_survivor;

      // head
      head_busy[leaves] = busy[0];
      head_filled[leaves] = filled[0] | arrive_at[0];
      head_seq[leaves] = place_seq[0];
      head_tag[leaves] = place_tag[0];
      head_keep[leaves] = place_keep[0];
      head_committed[leaves] = place_committed[0] | commit_now[0];
      if (vacate) begin
        if (any_survivor) begin
          head_busy[leaves] = 1'b1;
          head_filled[leaves] = filled[oldest_place] | arrive_at[oldest_place];
          head_seq[leaves] = place_seq[oldest_place];
          head_tag[leaves] = place_tag[oldest_place];
          head_keep[leaves] = place_keep[oldest_place];
          head_committed[leaves] = place_committed[oldest_place] | commit_now[oldest_place];
        end else begin
          head_busy[leaves] = alloc_take;
          head_filled[leaves] = alloc_take & alloc_forward;
          head_seq[leaves] = alloc_seq;
          head_tag[leaves] = alloc_tag;
          head_keep[leaves] = alloc_keep;
          head_committed[leaves] = alloc_commit;
        end
      end

      // places 1 to 3
      for (int place = 1; place < 4; place++) begin
        rest_busy[leaves][place] = busy[place];
        if (withdraw[place] | (vacate & oldest[place])) begin
          rest_busy[leaves][place] = 1'b0;
        end else if (alloc_take & ~head_empty & free_pick[place]) begin
          rest_busy[leaves][place] = 1'b1;
        end
      end

      // reads in flight follow their place into the head
      flight_target[leaves] = head_empty ? 2'd0 : free_index;
      arrive_target[leaves] = (vacate & oldest[flight_place]) ? 2'd0 : flight_place;

      // reset, folded in here so that ready stays the last select
      if (!rst_n) begin
        head_busy[leaves] = 1'b0;
        head_filled[leaves] = 1'b0;
        head_seq[leaves] = '0;
        head_tag[leaves] = '0;
        head_keep[leaves] = '0;
        head_committed[leaves] = 1'b0;
        rest_busy[leaves] = '0;
        flight_target[leaves] = '0;
        arrive_target[leaves] = '0;
      end
    end
  end

  // Places 1 to 3 copy an allocation whenever they are the free pick, even when it goes to
  // the head, because a place that stays free is never read.
  logic [3:0]                  filled_next;
  logic [3:0][9:0]             seq_next;
  logic [3:0][3:0]             tag_next;
  logic [3:0][PORT_SLOTS-1:0]  keep_next;
  logic [3:0]                  committed_next;
  logic [3:0][3:0]             ahead_next;

  always_comb begin
    filled_next[0] = take ? head_filled[1] : head_filled[0];
    seq_next[0] = take ? head_seq[1] : head_seq[0];
    tag_next[0] = take ? head_tag[1] : head_tag[0];
    keep_next[0] = take ? head_keep[1] : head_keep[0];
    committed_next[0] = take ? head_committed[1] : head_committed[0];
    for (int place = 1; place < 4; place++) begin
      filled_next[place] = filled[place] | arrive_at[place];
      seq_next[place] = place_seq[place];
      tag_next[place] = place_tag[place];
      keep_next[place] = place_keep[place];
      committed_next[place] = place_committed[place] | commit_now[place];
      if (alloc_valid & free_pick[place]) begin
        filled_next[place] = alloc_forward;
        seq_next[place] = alloc_seq;
        tag_next[place] = alloc_tag;
        keep_next[place] = alloc_keep;
        committed_next[place] = alloc_commit;
      end
    end
    ahead_next = ahead;
    for (int place = 1; place < 4; place++) begin
      if (alloc_valid & free_pick[place]) begin
        for (int other = 1; other < 4; other++) begin
          ahead_next[other][place] = 1'b1;
          ahead_next[place][other] = 1'b0;
        end
      end
    end
  end

  logic [3:0] busy_next;

  assign busy_next = take ? {rest_busy[1], head_busy[1]} : {rest_busy[0], head_busy[0]};

  // place_free (not all places busy) leaves from its own register, for the scheduler far away
  (* keep *) logic [1:0] free_next;

  (* keep *) logic [1:0] valid_next;

  always_comb begin
    for (int leaves = 0; leaves < 2; leaves++) begin
      free_next[leaves] = ~rst_n | ~&{rest_busy[leaves], head_busy[leaves]};
      valid_next[leaves] = head_busy[leaves] & head_filled[leaves];
    end
  end

  // registers that ready picks, their reset already in the candidates
  always_ff @(posedge clk) begin
    busy <= busy_next;
    place_free <= take ? free_next[1] : free_next[0];
    filled[0] <= filled_next[0];
    place_seq[0] <= seq_next[0];
    place_tag[0] <= tag_next[0];
    place_keep[0] <= keep_next[0];
    place_committed[0] <= committed_next[0];
    out_valid <= take ? valid_next[1] : valid_next[0];
    flight_place <= take ? flight_target[1] : flight_target[0];
    arrive_place <= take ? arrive_target[1] : arrive_target[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled[3:1] <= '0;
      place_seq[3:1] <= '0;
      place_tag[3:1] <= '0;
      place_keep[3:1] <= '0;
      place_committed[3:1] <= '0;
      ahead <= '0;
      flight_valid <= 1'b0;
      arrive_valid <= 1'b0;
      status_valid <= 1'b0;
      status_seq <= '0;
      status_cancel <= 1'b0;
    end else begin
      filled[3:1] <= filled_next[3:1];
      place_seq[3:1] <= seq_next[3:1];
      place_tag[3:1] <= tag_next[3:1];
      place_keep[3:1] <= keep_next[3:1];
      place_committed[3:1] <= committed_next[3:1];
      ahead <= ahead_next;
      flight_valid <= alloc_take & ~alloc_forward;
      arrive_valid <= flight_valid & ~withdraw[flight_place];
      status_valid <= flit_status_valid;
      status_seq <= flit_status_seq;
      status_cancel <= flit_status_cancel;
    end
  end

  // Place data. The data inputs never depend on ready or on the allocation, only the gate
  // enables do. A place that is free or still waiting may load data that is never used.
  // fill_pick copies busy for the data selects of places 1 to 3, so that their wide fanout
  // stays off the control logic. It has no reset, which also keeps synthesis from merging it
  // with busy: nothing loads place data in the first cycle out of reset.
  logic [3:1] fill_pick;

  always_ff @(posedge clk) begin
    fill_pick <= busy_next[3:1];
  end

  // rest of a piece wider than the port, kept from each first forward
  logic [DATA_BITS-1:0] forward_word;

  if (PORT_SLOTS < 4) begin : gen_rest
    logic                 rest_clk;
    logic [DATA_BITS-1:0] rest_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_forward & ~forward_rest),
      .test_enable (scan_en),
      .gated_clk   (rest_clk)
    );

    always_ff @(posedge rest_clk) begin
      rest_data <= forward_upper;
    end

    assign forward_word = forward_rest ? rest_data : forward_data;
  end else begin : gen_no_rest
    assign forward_word = forward_data;
  end

  logic [DATA_BITS-1:0] data_next [4];
  logic [3:0]           data_load;
  (* keep *) logic [3:1] head_from;
  (* keep *) logic       head_from_fill;
  (* keep *) logic       head_from_forward;

  // The head's data selects work from their own copy of busy, so that they do not wait for
  // the control logic's heavily loaded one. The copy reads all places busy during reset
  // (nothing is valid then), which also keeps synthesis from merging it with busy.
  logic [3:0] busy_copy;
  logic [3:0] survive_copy;
  logic [3:1] oldest_copy;
  logic       wait_copy;

  always_ff @(posedge clk) begin
    busy_copy <= busy_next | {4{~rst_n}};
  end

  always_comb begin
    for (int place = 1; place < 4; place++) begin
      survive_copy[place] = busy_copy[place] & ~withdraw[place];
    end
    survive_copy[0] = 1'b0;
    for (int place = 1; place < 4; place++) begin
      oldest_copy[place] = survive_copy[place];
      for (int other = 1; other < 4; other++) begin
        if (other != place) begin
          if (survive_copy[other] & ahead[other][place]) begin
            oldest_copy[place] = 1'b0;
          end
        end
      end
    end
    wait_copy = busy_copy[0] & ~filled[0] & ~withdraw[0];
  end

  always_comb begin
    head_from_fill = wait_copy;
    head_from = '0;
    for (int place = 1; place < 4; place++) begin
      if (~wait_copy & oldest_copy[place]) begin
        if (arrive_at[place]) begin
          head_from_fill = 1'b1;
        end else begin
          head_from[place] = 1'b1;
        end
      end
    end
    head_from_forward = ~wait_copy & ~|survive_copy;
    data_next[0] = head_from_forward ? forward_word : '0;
    if (head_from_fill) begin
      data_next[0] = data_next[0] | fill_data;
    end
    for (int place = 1; place < 4; place++) begin
      if (head_from[place]) begin
        data_next[0] = data_next[0] | place_data[place];
      end
    end
    data_load[0] = ~(out_valid & ~withdraw[0]);
    for (int place = 1; place < 4; place++) begin
      data_next[place] = fill_pick[place] ? fill_data : forward_word;
      data_load[place] = arrive_at[place] | (alloc_valid & alloc_forward & free_pick[place]);
    end
  end

  // One clock gate for every 32 bits of a place. Behind a gate of the whole place, the tree under
  // the gate took 210 ps, so the gate's clock came that much ahead of the flops' and its enable
  // lost the difference. Behind 32 flops the tree is two buffer levels deep.
  localparam int GATE_BITS = 32;

  // The head's gates also open on ready, which arrives late: each gate takes it through an OR
  // of its own (chan_out_gate_enable, a module of its own so that synthesis keeps one per gate),
  // so that ready runs on a strong net to the gates rather than behind one shared gate.
  for (genvar place = 0; place < 4; place++) begin : gen_place
    for (genvar slice = 0; slice < DATA_BITS / GATE_BITS; slice++) begin : gen_slice
      logic                 data_clk;
      logic                 slice_load;
      logic [GATE_BITS-1:0] stored;

      if (place == 0) begin : gen_ready
        chan_out_gate_enable u_enable (
          .load   (data_load[0]),
          .ready  (ready),
          .enable (slice_load)
        );
      end else begin : gen_no_ready
        assign slice_load = data_load[place];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        stored <= data_next[place][slice*GATE_BITS +: GATE_BITS];
      end

      assign place_data[place][slice*GATE_BITS +: GATE_BITS] = stored;
    end
  end

  assign valid = out_valid;
  assign data = place_data[0];
  assign keep = place_keep[0];
  assign seq = place_seq[0];
  assign committed = place_committed[0];

endmodule

