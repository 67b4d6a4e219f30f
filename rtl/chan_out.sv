// Channel output: a FIFO of four transfer places whose head (place 0) is the output register.
// Places are reserved in slot order by a bank grant or a forward and filled when the data
// arrives, so transfers leave in slot order whatever their path. When the head leaves, the
// oldest other place moves into it, even if it still waits for bank data. The flit status is
// registered at the end of F+5, and at that edge the queued uncommitted transfers of the flit
// are committed or withdrawn.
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
  input  logic                          alloc_committed,
  output logic                          place_free,

  // forward data (piece_slots) and bank data from read_xbar
  input  logic [PORT_SLOTS*128-1:0]     forward_data,
  input  logic [PORT_SLOTS*128-1:0]     fill_data,

  // flit status from the tracker, in F+5
  input  logic                          flit_status_valid,
  input  logic [9:0]                    flit_status_seq,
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

  // next state
  logic [3:0]                  busy_next;
  logic [3:0]                  filled_next;
  logic [3:0][9:0]             seq_next;
  logic [3:0][PORT_SLOTS-1:0]  keep_next;
  logic [3:0]                  committed_next;
  logic [DATA_BITS-1:0]        data_next [4];
  logic [3:0]                  data_load;
  logic [3:0][3:0]             ahead_next;
  logic                        flight_valid_next;
  logic [1:0]                  flight_place_next;
  logic                        arrive_valid_next;
  logic [1:0]                  arrive_place_next;

  // status sweep
  logic [3:0]                  status_match;
  logic [3:0]                  withdraw;
  logic [3:0]                  commit_now;
  logic                        alloc_match;
  logic                        alloc_take;
  logic                        alloc_commit;
  logic [PORT_SLOTS-1:0]       alloc_keep;

  // head and allocation
  logic                        take;
  logic                        leave;
  logic [3:0]                  survive;
  logic [3:0]                  oldest;
  logic                        head_moves;
  logic                        head_empty;
  logic [1:0]                  oldest_place;
  logic [3:0]                  free_pick;
  logic [3:0]                  alloc_place;
  logic [1:0]                  alloc_index;
  logic [3:0]                  arrive_hit;

  assign place_free = ~&busy;

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      status_match[place] = busy[place] & ~place_committed[place] & flit_status_valid & (place_seq[place] == flit_status_seq);
      withdraw[place] = status_match[place] & flit_status_cancel;
      commit_now[place] = status_match[place] & ~flit_status_cancel;
    end
  end

  // an allocation in the status cycle already sees the status
  assign alloc_match = flit_status_valid & ~alloc_committed & (alloc_seq == flit_status_seq);
  assign alloc_take = alloc_valid & ~(alloc_match & flit_status_cancel);
  assign alloc_commit = alloc_committed | (alloc_match & ~flit_status_cancel);

  always_comb begin
    for (int slot = 0; slot < PORT_SLOTS; slot++) begin
      alloc_keep[slot] = alloc_count > 3'(slot);
    end
  end

  // head leaves when taken or withdrawn
  assign take = out_valid & ready;
  assign leave = take | withdraw[0];

  // oldest surviving place behind the head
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
  end

  assign head_moves = (leave | ~busy[0]) & (|survive);
  assign head_empty = (leave | ~busy[0]) & ~(|survive);

  // a new transfer goes to the head when nothing is ahead of it, else to the lowest free place
  always_comb begin
    free_pick = '0;
    for (int place = 3; place >= 1; place--) begin
      if (~busy[place]) begin
        free_pick = '0;
        free_pick[place] = 1'b1;
      end
    end
    alloc_place = '0;
    if (alloc_take) begin
      if (head_empty) begin
        alloc_place[0] = 1'b1;
      end else begin
        alloc_place = free_pick;
      end
    end
    alloc_index = 2'd0;
    for (int place = 1; place < 4; place++) begin
      if (alloc_place[place]) begin
        alloc_index = 2'(place);
      end
    end
  end

  // bank data of a withdrawn place is dropped
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      arrive_hit[place] = arrive_valid & (arrive_place == 2'(place)) & ~withdraw[place];
    end
  end

  // place 0, the output register
  always_comb begin
    busy_next[0] = busy[0];
    filled_next[0] = filled[0] | arrive_hit[0];
    seq_next[0] = place_seq[0];
    keep_next[0] = place_keep[0];
    committed_next[0] = place_committed[0] | commit_now[0];
    data_next[0] = fill_data;
    data_load[0] = arrive_hit[0];
    if (leave | ~busy[0]) begin
      if (head_moves) begin
        busy_next[0] = 1'b1;
        filled_next[0] = filled[oldest_place] | arrive_hit[oldest_place];
        seq_next[0] = place_seq[oldest_place];
        keep_next[0] = place_keep[oldest_place];
        committed_next[0] = place_committed[oldest_place] | commit_now[oldest_place];
        data_next[0] = arrive_hit[oldest_place] ? fill_data : place_data[oldest_place];
        data_load[0] = 1'b1;
      end else if (alloc_place[0]) begin
        busy_next[0] = 1'b1;
        filled_next[0] = alloc_forward;
        seq_next[0] = alloc_seq;
        keep_next[0] = alloc_keep;
        committed_next[0] = alloc_commit;
        data_next[0] = forward_data;
        data_load[0] = alloc_forward;
      end else begin
        busy_next[0] = 1'b0;
        filled_next[0] = 1'b0;
        data_load[0] = 1'b0;
      end
    end
  end

  // places 1 to 3
  always_comb begin
    for (int place = 1; place < 4; place++) begin
      busy_next[place] = busy[place];
      filled_next[place] = filled[place] | arrive_hit[place];
      seq_next[place] = place_seq[place];
      keep_next[place] = place_keep[place];
      committed_next[place] = place_committed[place] | commit_now[place];
      data_next[place] = fill_data;
      data_load[place] = arrive_hit[place];
      if (withdraw[place] | (head_moves & oldest[place])) begin
        busy_next[place] = 1'b0;
        filled_next[place] = 1'b0;
        data_load[place] = 1'b0;
      end else if (alloc_place[place]) begin
        busy_next[place] = 1'b1;
        filled_next[place] = alloc_forward;
        seq_next[place] = alloc_seq;
        keep_next[place] = alloc_keep;
        committed_next[place] = alloc_commit;
        data_next[place] = forward_data;
        data_load[place] = alloc_forward;
      end
    end
  end

  // a new place is younger than every other
  always_comb begin
    ahead_next = ahead;
    for (int place = 1; place < 4; place++) begin
      if (alloc_place[place]) begin
        for (int other = 1; other < 4; other++) begin
          ahead_next[other][place] = 1'b1;
          ahead_next[place][other] = 1'b0;
        end
      end
    end
  end

  // reads in flight follow their place into the head, or die with it
  always_comb begin
    arrive_valid_next = flight_valid & ~withdraw[flight_place];
    arrive_place_next = (head_moves & oldest[flight_place]) ? 2'd0 : flight_place;
    flight_valid_next = alloc_take & ~alloc_forward;
    flight_place_next = alloc_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      filled <= '0;
      place_seq <= '0;
      place_keep <= '0;
      place_committed <= '0;
      ahead <= '0;
      out_valid <= 1'b0;
      flight_valid <= 1'b0;
      flight_place <= '0;
      arrive_valid <= 1'b0;
      arrive_place <= '0;
      status_valid <= 1'b0;
      status_seq <= '0;
      status_cancel <= 1'b0;
    end else begin
      busy <= busy_next;
      filled <= filled_next;
      place_seq <= seq_next;
      place_keep <= keep_next;
      place_committed <= committed_next;
      ahead <= ahead_next;
      out_valid <= busy_next[0] & filled_next[0];
      flight_valid <= flight_valid_next;
      flight_place <= flight_place_next;
      arrive_valid <= arrive_valid_next;
      arrive_place <= arrive_place_next;
      status_valid <= flit_status_valid;
      status_seq <= flit_status_seq;
      status_cancel <= flit_status_cancel;
    end
  end

  // place data, gated per place
  for (genvar place = 0; place < 4; place++) begin : gen_place
    logic                 data_clk;
    logic [DATA_BITS-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_load[place]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored <= data_next[place];
    end

    assign place_data[place] = stored;
  end

  assign valid = out_valid;
  assign data = place_data[0];
  assign keep = place_keep[0];
  assign seq = place_seq[0];
  assign committed = place_committed[0];

endmodule
