// Self-checking top-level testbench of flitrx
module flitrx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import flitrx_model_pkg::*;

  localparam int NUM_BANKS = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int FLIT_CREDITS = 64;


  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTY = 3;


  // pins
  logic clk = 0;
  logic rst_n = 1;
  logic phy_valid = 0;
  logic phy_start = 0;
  logic [511:0] phy_data = '0;
  logic io_valid;
  logic io_ready = 0;
  logic [255:0] io_data;
  logic [1:0] io_keep;
  logic [9:0] io_seq;
  logic io_committed;
  logic io_status_valid;
  logic [9:0] io_status_seq;
  logic io_status_cancel;
  logic cache_valid;
  logic cache_ready = 0;
  logic [255:0] cache_data;
  logic [1:0] cache_keep;
  logic [9:0] cache_seq;
  logic cache_committed;
  logic cache_status_valid;
  logic [9:0] cache_status_seq;
  logic cache_status_cancel;
  logic mem_valid;
  logic mem_ready = 0;
  logic [511:0] mem_data;
  logic [3:0] mem_keep;
  logic [9:0] mem_seq;
  logic mem_committed;
  logic mem_status_valid;
  logic [9:0] mem_status_seq;
  logic mem_status_cancel;
  logic tx_retry_valid;
  logic [9:0] tx_retry_seq;
  logic [2:0] tx_credit_io_slots;
  logic tx_credit_io_flits;
  logic [2:0] tx_credit_cache_slots;
  logic tx_credit_cache_flits;
  logic [2:0] tx_credit_mem_slots;
  logic tx_credit_mem_flits;
  logic reg_clk = 0;
  logic reg_rst_n = 1;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  flitrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .phy_valid(phy_valid),
    .phy_start(phy_start),
    .phy_data(phy_data),
    .io_valid(io_valid),
    .io_ready(io_ready),
    .io_data(io_data),
    .io_keep(io_keep),
    .io_seq(io_seq),
    .io_committed(io_committed),
    .io_status_valid(io_status_valid),
    .io_status_seq(io_status_seq),
    .io_status_cancel(io_status_cancel),
    .cache_valid(cache_valid),
    .cache_ready(cache_ready),
    .cache_data(cache_data),
    .cache_keep(cache_keep),
    .cache_seq(cache_seq),
    .cache_committed(cache_committed),
    .cache_status_valid(cache_status_valid),
    .cache_status_seq(cache_status_seq),
    .cache_status_cancel(cache_status_cancel),
    .mem_valid(mem_valid),
    .mem_ready(mem_ready),
    .mem_data(mem_data),
    .mem_keep(mem_keep),
    .mem_seq(mem_seq),
    .mem_committed(mem_committed),
    .mem_status_valid(mem_status_valid),
    .mem_status_seq(mem_status_seq),
    .mem_status_cancel(mem_status_cancel),
    .tx_retry_valid(tx_retry_valid),
    .tx_retry_seq(tx_retry_seq),
    .tx_credit_io_slots(tx_credit_io_slots),
    .tx_credit_io_flits(tx_credit_io_flits),
    .tx_credit_cache_slots(tx_credit_cache_slots),
    .tx_credit_cache_flits(tx_credit_cache_flits),
    .tx_credit_mem_slots(tx_credit_mem_slots),
    .tx_credit_mem_flits(tx_credit_mem_flits),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "clean_mix";
  int seed = 1;
  real clk_period = 1.0;
  real reg_period = 4.0;
  real reg_phase = 0.25;

  model_random plan_source;
  model_random ready_source;
  flitrx_transmitter tx;
  flitrx_tracker tracker;
  channel_scoreboard boards[4];
  plan_maker plans;
  register_model regs;
  drain_view view;
  bit bench_ready = 0;
  bit verbose = 0;

  // core side state
  longint cycle = 0;
  int core_reset_countdown = 0;
  longint core_fall = -1;
  longint core_rise = -1;
  int core_resets = 0;
  arrival_result expected_status[longint];
  arrival_result expected_retry[longint];
  arrival_result missed_status[$];
  longint committed_slots[4];
  longint due_flits[4];
  bit credit_overrun_reported[4];
  int ready_mode[4];
  int ready_percent[4];
  longint stall_until[4];
  int cancel_latency_max = -1;
  int cancel_statuses = 0;
  int commit_statuses = 0;
  int retries_seen = 0;
  int arrivals_seen = 0;
  longint arrival_end[$];
  logic [9:0] arrival_seq[$];
  string arrival_outcome[$];
  logic [1:0] arrival_crc[$];
  logic [1:0] arrival_path[$];
  int outcome_count[string];

  // register side state
  longint reg_cycle = 0;
  int reg_reset_countdown = 0;
  longint reg_fall = -1;
  longint reg_rise = -1;
  bit reg_resetting = 0;
  bit access_posted = 0;
  bit access_write = 0;
  logic [7:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;
  bit access_abandoned = 0;
  bit access_in_core_reset = 0;
  bit access_met_core_reset = 0;
  int access_done = 0;
  int access_state = 0;
  longint access_start = 0;
  longint access_ack = 0;
  int access_latency_max = 0;
  logic [31:0] rdata_held = '0;
  bit ack_before = 0;
  bit irq_must_be_low = 1;
  logic [1023:0] crc_vectors[0:31];
  int worked_examples = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    reg_phase = 0.05 + 0.1 * ((phase_seed * 7 + 3) % 37);
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // The longest run (test=registers) ends near 31 us. A hung run simulates 10 to 26 us a
  // second here, so 100 us ends it with a message well inside the bench budget of 40 s.
  initial begin
    longint limit_ns = 100000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns);
    report_error($sformatf("watchdog: run still going after %0d ns", limit_ns));
    if (bench_ready) begin
      report_error($sformatf("watchdog: %0d of %0d flits sent, %0d processed, blocked on %s for %0d cycles, register access state %0d",
                             tx.next_new, tx.plan.size(), tracker.expected_index, channel_name(tx.blocked_channel),
                             tx.blocked_cycles, access_state));
    end
    $display("BENCH FAIL");
    $finish;
  end

  // ready policy
  function automatic bit choose_ready(int channel);
    case (ready_mode[channel])
      READY_ALWAYS: return 1;
      READY_RANDOM: return ready_source.chance(ready_percent[channel]);
      READY_STALL: return 0;
      default: begin
        if (cycle < stall_until[channel]) begin
          return 0;
        end
        if (ready_source.chance(1)) begin
          stall_until[channel] = cycle + ready_source.range(30, 300);
          return 0;
        end
        return ready_source.chance(ready_percent[channel]);
      end
    endcase
  endfunction

  function automatic void set_ready(int channel, int mode, int percent);
    ready_mode[channel] = mode;
    ready_percent[channel] = percent;
    stall_until[channel] = 0;
  endfunction

  function automatic void set_ready_all(int mode, int percent);
    for (int c = 1; c < 4; c++) begin
      set_ready(c, mode, percent);
    end
  endfunction

  // core reset: model, transmitter and transaction layer start again
  function automatic void core_reset_begin();
    tx.reset();
    tracker.reset();
    for (int c = 1; c < 4; c++) begin
      boards[c].reset();
      committed_slots[c] = 0;
      due_flits[c] = 0;
      credit_overrun_reported[c] = 0;
    end
    expected_status.delete();
    expected_retry.delete();
    missed_status.delete();
    regs.reset();
    irq_must_be_low = 1;
    access_met_core_reset = access_state != 0;
    core_resets++;
  endfunction

  function automatic void drive_idle_phy();
    phy_valid = 0;
    phy_start = 0;
    phy_data = {ready_source.next(), ready_source.next(), ready_source.next(), ready_source.next(),
                ready_source.next(), ready_source.next(), ready_source.next(), ready_source.next()};
  endfunction

  function automatic bit outputs_quiet();
    return !io_valid && !cache_valid && !mem_valid && !io_status_valid && !cache_status_valid
           && !mem_status_valid && !tx_retry_valid && tx_credit_io_slots == 0 && !tx_credit_io_flits
           && tx_credit_cache_slots == 0 && !tx_credit_cache_flits && tx_credit_mem_slots == 0
           && !tx_credit_mem_flits;
  endfunction

  // statuses of all three channels against the model
  function automatic void check_status();
    bit valid = io_status_valid;
    logic [9:0] seq = io_status_seq;
    bit cancel = io_status_cancel;
    arrival_result expected = null;
    if (cache_status_valid != valid || mem_status_valid != valid
        || (valid && (cache_status_seq != seq || mem_status_seq != seq || cache_status_cancel != cancel
                      || mem_status_cancel != cancel))) begin
      report_error($sformatf("statuses differ between channels: io %0d/%0d/%0d cache %0d/%0d/%0d mem %0d/%0d/%0d",
                             io_status_valid, io_status_seq, io_status_cancel, cache_status_valid, cache_status_seq,
                             cache_status_cancel, mem_status_valid, mem_status_seq, mem_status_cancel));
    end
    if (expected_status.exists(cycle)) begin
      expected = expected_status[cycle];
      expected_status.delete(cycle);
      foreach (expected.releases[i]) begin
        if (!expected.releases[i].cancelled) begin
          for (int c = 1; c < 4; c++) begin
            committed_slots[c] += expected.releases[i].slots_of(c);
          end
        end
      end
      if (expected.flit_done) begin
        for (int c = 1; c < 4; c++) begin
          if (expected.done_mask[c]) begin
            due_flits[c]++;
          end
        end
      end
      if (expected.status_cancel) begin
        for (int c = 1; c < 4; c++) begin
          boards[c].withdraw(cycle);
        end
      end
    end
    if (expected != null && expected.optional) begin
      // either dropped silently or treated as uncorrectable
      if (valid && (cancel || (seq != expected.status_seq && seq != expected.other_seq))) begin
        report_error($sformatf("status %s seq %0d in cycle %0d for arrival %0d, expected none or a commit of seq %0d",
                               cancel ? "cancel" : "commit", seq, cycle, expected.arrival, expected.status_seq));
      end
    end else if (expected != null) begin
      if (!valid) begin
        report_error($sformatf("no status in cycle %0d = F+6 of arrival %0d (%s of seq %0d)", cycle,
                               expected.arrival, expected.status_cancel ? "cancel" : "commit", expected.status_seq));
        missed_status.push_back(expected);
      end else if ((seq != expected.status_seq && !(expected.either_seq && seq == expected.other_seq))
                   || cancel != expected.status_cancel) begin
        report_error($sformatf("status %s seq %0d in cycle %0d, expected %s seq %0d for arrival %0d",
                               cancel ? "cancel" : "commit", seq, cycle, expected.status_cancel ? "cancel" : "commit",
                               expected.status_seq, expected.arrival));
      end
      if (valid && cancel && expected.status_cancel) begin
        if (int'(cycle - expected.last_beat) > cancel_latency_max) begin
          cancel_latency_max = int'(cycle - expected.last_beat);
        end
      end
    end else if (valid) begin
      int found = -1;
      foreach (missed_status[i]) begin
        if (missed_status[i].status_seq == seq && missed_status[i].status_cancel == cancel) begin
          found = i;
        end
      end
      if (found >= 0) begin
        report_error($sformatf("status of arrival %0d in cycle %0d, %0d cycles after its last beat (expected 6)",
                               missed_status[found].arrival, cycle, cycle - missed_status[found].last_beat));
        if (cancel && int'(cycle - missed_status[found].last_beat) > cancel_latency_max) begin
          cancel_latency_max = int'(cycle - missed_status[found].last_beat);
        end
        missed_status.delete(found);
      end else begin
        report_error($sformatf("unexpected status %s seq %0d in cycle %0d", cancel ? "cancel" : "commit", seq, cycle));
      end
    end
    if (valid) begin
      if (cancel) begin
        cancel_statuses++;
      end else begin
        commit_statuses++;
      end
      for (int c = 1; c < 4; c++) begin
        boards[c].status(cycle, seq, cancel);
      end
    end
  endfunction

  function automatic void check_retry();
    if (expected_retry.exists(cycle)) begin
      arrival_result expected = expected_retry[cycle];
      expected_retry.delete(cycle);
      if (!tx_retry_valid && expected.optional) begin
        $display("INFO arrival %0d in discard mode dropped without a retry", expected.arrival);
      end else if (!tx_retry_valid) begin
        report_error($sformatf("no retry in cycle %0d = F+6 of arrival %0d (seq %0d, %s)", cycle, expected.arrival,
                               expected.retry_seq, expected.outcome));
      end else if (tx_retry_seq != expected.retry_seq) begin
        report_error($sformatf("retry for seq %0d in cycle %0d, expected seq %0d", tx_retry_seq, cycle,
                               expected.retry_seq));
      end
    end else if (tx_retry_valid) begin
      report_error($sformatf("unexpected retry for seq %0d in cycle %0d", tx_retry_seq, cycle));
    end
    if (tx_retry_valid) begin
      retries_seen++;
      tx.retry_request(cycle, tx_retry_seq);
    end
  endfunction

  function automatic void check_credits();
    int slots[4];
    int flits[4];
    slots[CHANNEL_IO] = int'(tx_credit_io_slots);
    flits[CHANNEL_IO] = int'(tx_credit_io_flits);
    slots[CHANNEL_CACHE] = int'(tx_credit_cache_slots);
    flits[CHANNEL_CACHE] = int'(tx_credit_cache_flits);
    slots[CHANNEL_MEM] = int'(tx_credit_mem_slots);
    flits[CHANNEL_MEM] = int'(tx_credit_mem_flits);
    if (cycle == core_rise + 3) begin
      for (int c = 1; c < 4; c++) begin
        if (slots[c] == 0 || flits[c] == 0) begin
          report_error($sformatf("%s: initial credits do not start in the third cycle after the reset (slots %0d flits %0d)",
                                 channel_name(c), slots[c], flits[c]));
        end
      end
    end
    for (int c = 1; c < 4; c++) begin
      tx.credit_return(c, slots[c], flits[c]);
      if (!credit_overrun_reported[c]
          && (tx.returned_slots[c] > initial_slot_credits(c, NUM_BANKS) + committed_slots[c]
              || tx.returned_flits[c] > FLIT_CREDITS + due_flits[c])) begin
        report_error($sformatf("%s: %0d slot and %0d flit credits returned, only %0d and %0d are due (initial included)",
                               channel_name(c), tx.returned_slots[c], tx.returned_flits[c],
                               initial_slot_credits(c, NUM_BANKS) + committed_slots[c], FLIT_CREDITS + due_flits[c]));
        credit_overrun_reported[c] = 1;
      end
    end
  endfunction

  function automatic void arrival(flit_bits_t sent, longint last_beat, bit cut);
    arrival_result result = cut ? tracker.process_cut(sent, last_beat) : tracker.process(sent, last_beat);
    arrivals_seen++;
    arrival_end.push_back(last_beat);
    arrival_seq.push_back(half_seq(sent[1023:0]));
    arrival_outcome.push_back(result.outcome);
    arrival_crc.push_back(result.crc_ok);
    arrival_path.push_back(result.replay_path);
    if (verbose) begin
      $display("ARRIVAL %0d F %0d seq %0d/%0d crc %b path %b %s expected %0d discard %0d kind %s", result.arrival, last_beat,
               half_seq(sent[1023:0]), half_seq(sent[2047:1024]), result.crc_ok, result.replay_path, result.outcome,
               tracker.expected, tracker.discard, error_name(tx.current_kind));
    end
    if (!outcome_count.exists(result.outcome)) begin
      outcome_count[result.outcome] = 0;
    end
    outcome_count[result.outcome]++;
    if (result.status_valid) begin
      expected_status[last_beat + 6] = result;
    end
    if (result.retry_valid) begin
      expected_retry[last_beat + 6] = result;
    end
    foreach (result.releases[i]) begin
      for (int c = 1; c < 4; c++) begin
        if (result.releases[i].slots_of(c) > 0) begin
          boards[c].add_release(result.releases[i]);
        end
      end
    end
  endfunction

  function automatic void cycle_tick();
    bit window;
    bit ready[4];
    bit valid;
    bit start;
    logic [511:0] data;
    bit flit_end;
    flit_bits_t sent;

    cycle++;
    model_cycle = cycle;
    if (core_reset_countdown > 0) begin
      if (rst_n) begin
        core_fall = cycle;
        core_reset_begin();
      end
      rst_n = 0;
      core_reset_countdown--;
    end else if (!rst_n) begin
      rst_n = 1;
      core_rise = cycle;
    end

    window = core_rise < 0 || !rst_n || cycle <= core_rise + 2;
    if (window) begin
      if (core_fall >= 0 && cycle >= core_fall + 4 && !outputs_quiet()) begin
        report_error("an output valid, status, retry or credit is high during the core reset or the two cycles after it");
      end
      drive_idle_phy();
      io_ready = ready_source.chance(50);
      cache_ready = ready_source.chance(50);
      mem_ready = ready_source.chance(50);
      return;
    end

    if ($isunknown({io_valid, cache_valid, mem_valid, io_status_valid, cache_status_valid, mem_status_valid,
                    tx_retry_valid, tx_credit_io_slots, tx_credit_io_flits, tx_credit_cache_slots,
                    tx_credit_cache_flits, tx_credit_mem_slots, tx_credit_mem_flits})
        || (io_valid && $isunknown({io_data, io_keep, io_seq, io_committed}))
        || (cache_valid && $isunknown({cache_data, cache_keep, cache_seq, cache_committed}))
        || (mem_valid && $isunknown({mem_data, mem_keep, mem_seq, mem_committed}))) begin
      report_error("an output is X after reset");
    end

    check_status();
    check_retry();
    check_credits();


    for (int c = 1; c < 4; c++) begin
      ready[c] = choose_ready(c);
    end
    io_ready = ready[CHANNEL_IO];
    cache_ready = ready[CHANNEL_CACHE];
    mem_ready = ready[CHANNEL_MEM];
    void'(boards[CHANNEL_IO].observe(cycle, io_valid, {256'b0, io_data}, {2'b00, io_keep}, io_seq, io_committed,
                                ready[CHANNEL_IO], io_status_valid, io_status_seq, io_status_cancel));
    void'(boards[CHANNEL_CACHE].observe(cycle, cache_valid, {256'b0, cache_data}, {2'b00, cache_keep}, cache_seq,
                                   cache_committed, ready[CHANNEL_CACHE], cache_status_valid, cache_status_seq,
                                   cache_status_cancel));
    void'(boards[CHANNEL_MEM].observe(cycle, mem_valid, mem_data, mem_keep, mem_seq, mem_committed, ready[CHANNEL_MEM],
                                 mem_status_valid, mem_status_seq, mem_status_cancel));

    tx.step(cycle, valid, start, data, flit_end, sent);
    phy_valid = valid;
    phy_start = start;
    phy_data = data;
    if (tx.stray_sent) begin
      tx.stray_sent = 0;
      tracker.count(COUNTER_PROTOCOL, 1, 1);
    end
    if (tx.beat0_cut) begin
      tx.beat0_cut = 0;
      tracker.count(COUNTER_PROTOCOL, 1, 1);
    end
    if (tx.cut_valid) begin
      tx.cut_valid = 0;
      arrival(tx.cut_sent, tx.cut_last_beat, 1);
    end
    if (flit_end) begin
      arrival(sent, cycle, 0);
    end
  endfunction

  always @(negedge clk) begin
    if (bench_ready) begin
      cycle_tick();
    end
  end

  // register port pins, driven here for the accesses that the test thread posts
  // an access in flight is abandoned, a posted one waits for the end of the reset
  function automatic void reg_reset_begin();
    if (access_state != 0) begin
      reg_req = 0;
      access_state = 0;
      access_abandoned = 1;
      access_done++;
    end
  endfunction

  function automatic void reg_tick();
    bit request_seen = reg_req;
    reg_cycle++;
    if (reg_reset_countdown > 0) begin
      if (reg_rst_n) begin
        reg_fall = reg_cycle;
        reg_resetting = 1;
        reg_reset_begin();
      end
      reg_rst_n = 0;
      reg_reset_countdown--;
    end else if (!reg_rst_n) begin
      reg_rst_n = 1;
      reg_rise = reg_cycle;
    end
    if (reg_resetting && reg_rst_n && reg_cycle > reg_rise + 1) begin
      reg_resetting = 0;
    end

    if (reg_fall >= 0 && reg_resetting && reg_cycle >= reg_fall + 4 && (reg_ack || reg_irq)) begin
      report_error($sformatf("reg_ack %0d reg_irq %0d high during the register reset or the two cycles after it",
                             reg_ack, reg_irq));
    end
    if (reg_fall >= 0 && !reg_resetting) begin
      if ($isunknown({reg_ack, reg_irq})) begin
        report_error("reg_ack or reg_irq is X after reset");
      end
      if (reg_ack && !ack_before && !request_seen) begin
        report_error("reg_ack rose without a request");
      end
      if (!reg_ack && ack_before && request_seen) begin
        report_error("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && ack_before && reg_rdata != rdata_held && !reg_write) begin
        report_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_held, reg_rdata));
      end
      if (irq_must_be_low && reg_irq) begin
        report_error("reg_irq is high with no interrupt enabled");
      end
    end
    if (reg_ack && !ack_before) begin
      rdata_held = reg_rdata;
    end
    ack_before = reg_ack;

    case (access_state)
      0: begin
        if (access_posted && reg_rst_n) begin
          reg_write = access_write;
          reg_addr = access_addr;
          reg_wdata = access_wdata;
          reg_req = 1;
          access_posted = 0;
          access_state = 1;
          access_start = reg_cycle;
          access_in_core_reset = !rst_n;
          access_met_core_reset = !rst_n;
        end
      end
      1: begin
        if (reg_ack) begin
          if (access_in_core_reset && !rst_n) begin
            report_error("a register request made during the core reset was acknowledged before the reset ended");
          end
          access_rdata = reg_rdata;
          reg_req = 0;
          access_state = 2;
          access_ack = reg_cycle;
          if (int'(reg_cycle - access_start) > access_latency_max) begin
            access_latency_max = int'(reg_cycle - access_start);
          end
        end else if (reg_cycle - access_start > 200) begin
          report_error($sformatf("no reg_ack for the access to 0x%02h after 200 reg_clk cycles", access_addr));
          reg_req = 0;
          access_state = 2;
          access_ack = reg_cycle;
        end
      end
      default: begin
        if (!reg_ack) begin
          // The block may only lower reg_ack once the core has seen the request fall, which
          // takes the crossing back through two reg_clk flops after the edge that samples it.
          // A core reset drops the core's acknowledge early, so that access is not judged.
          if (reg_cycle - access_ack < 3 && !access_met_core_reset) begin
            report_error($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, before the core can have seen the request drop",
                                   reg_cycle - access_ack));
          end
          access_state = 0;
          access_done++;
        end else if (reg_cycle - access_ack > 200) begin
          report_error("reg_ack stays high after the request fell");
          access_state = 0;
          access_done++;
        end
      end
    endcase
  endfunction

  always @(negedge reg_clk) begin
    if (bench_ready) begin
      reg_tick();
    end
  end

  // register accesses are queued in the register model and run by one task
  function automatic void reg_start(reg_command command);
    access_write = command.kind == ACCESS_WRITE;
    access_addr = command.address;
    access_wdata = command.data;
    access_abandoned = 0;
    access_posted = 1;
    command.seq_before = tracker.expected;
  endfunction

  task automatic reg_run();
    while (regs.script.size() > 0) begin
      reg_command command = regs.script.pop_front();
      int target = access_done + 1;
      reg_start(command);
      wait (access_done >= target);
      regs.finish(command, access_rdata);
    end
  endtask

  task automatic check_registers_end();
    regs.end_checks();
    reg_run();
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while (tx.next_new < tx.plan.size() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    set_ready_all(READY_ALWAYS, 100);
    while (!view.drained(expected_status.size() + expected_retry.size()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!view.drained(expected_status.size() + expected_retry.size())) begin
      view.report(limit);
    end
    wait_cycles(16);
    view.check_credit_totals();
  endtask

  task automatic wait_sent(int count, int limit);
    int waited = 0;
    while (tx.next_new < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // resets from the test thread
  task automatic start_resets();
    int lead = plans.range(0, 6);
    int offset = plans.range(0, 11);
    wait_cycles(lead);
    core_reset_countdown = CORE_RESET_CYCLES;
    wait_cycles(offset);
    reg_reset_countdown = REG_RESET_CYCLES;
    wait (rst_n == 1 && reg_rst_n == 1 && reg_reset_countdown == 0);
    wait_cycles(4);
  endtask

  // write pointers, counted in committed slots
  function automatic int pointer_bank(int channel);
    longint total = 0;
    for (int i = 0; i < tx.plan.size(); i++) begin
      total += tx.plan[i].slots(channel);
    end
    return int'(total % NUM_BANKS);
  endfunction

  // filler halves that bring a channel's write pointer to a bank
  task automatic align_pointer(int channel, int bank);
    int need = (bank - pointer_bank(channel) + NUM_BANKS) % NUM_BANKS;
    while (need > 0) begin
      int length = (need > 7) ? 7 : need;
      tx.add(plans.make(make_descriptor(channel, length, 0, 0), 16'h0000, 2));
      need -= length;
    end
  endtask

  // tests
  task automatic test_clean_mix();
    set_ready_all(READY_ALWAYS, 100);
    for (int a = 0; a < 6; a++) begin
      for (int b = 0; b < 6; b++) begin
        tx.add(plans.kinds(a, b, plans.range(0, 3)));
      end
    end
    for (int i = 0; i < 200; i++) begin
      tx.add(plans.kinds(plans.kind(plans.chance(5) ? 7'b1000000 : 7'b0111111),
                       plans.kind(plans.chance(5) ? 7'b1000000 : 7'b0111111), plans.range(0, 6)));
    end
    wait_sent(140, 20000);
    set_ready_all(READY_RANDOM, 85);
    wait_drained(20000);
    check_registers_end();
  endtask

  task automatic test_backpressure();
    set_ready_all(READY_RANDOM, 50);
    for (int i = 0; i < 150; i++) begin
      tx.add(plans.random(4));
    end
    wait_sent(150, 40000);
    set_ready_all(READY_BURSTY, 90);
    for (int i = 0; i < 150; i++) begin
      tx.add(plans.random(2));
    end
    wait_drained(40000);

    // one output stalled until the flit credits stop the sender
    for (int round = 0; round < 2; round++) begin
      int channel = (round == 0) ? CHANNEL_IO : CHANNEL_MEM;
      int waited = 0;
      int sent_before = tx.plan.size();
      set_ready_all(READY_RANDOM, 70);
      set_ready(channel, READY_STALL, 0);
      for (int i = 0; i < FLIT_CREDITS + 12; i++) begin
        if (channel == CHANNEL_IO) begin
          tx.add(plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_IO, plans.range(1, 7), 0, 0), 0));
        end else begin
          tx.add(plans.make(plans.half(HALF_MEM_CACHE), make_descriptor(CHANNEL_MEM, plans.range(1, 7), 0, 0), 0));
        end
      end
      while (!(tx.blocked_channel == channel && tx.blocked_cycles > 150) && waited < 6000) begin
        @(posedge clk);
        waited++;
      end
      if (tx.blocked_channel != channel) begin
        report_error($sformatf("%s stalled: the sender was never stopped by its credits", channel_name(channel)));
      end else if (tx.available_flits[channel] != 0 || tx.next_new - sent_before < FLIT_CREDITS
                   || tx.next_new - sent_before > FLIT_CREDITS + 4) begin
        report_error($sformatf("%s stalled: sender stopped with %0d flit credits left after %0d flits",
                               channel_name(channel), tx.available_flits[channel], tx.next_new - sent_before));
      end
      $display("INFO %s stalled: sender stopped after %0d flits, %0d slots queued", channel_name(channel),
               tx.next_new - sent_before, boards[channel].stream.size());
      wait_cycles(40);
      set_ready(channel, READY_ALWAYS, 100);
      wait_drained(20000);
    end
    check_registers_end();
  endtask

  task automatic test_crc_errors();
    int kinds[7] = '{ERROR_HALF0, ERROR_HALF1, ERROR_BOTH, ERROR_CHECK_BYTE, ERROR_CRC_FIELD, ERROR_CONTROL, ERROR_CANCEL};
    set_ready_all(READY_ALWAYS, 100);
    for (int round = 0; round < 5; round++) begin
      // the last rounds leave transfers queued when the cancel comes
      if (round == 3) begin
        wait_drained(30000);
        set_ready_all(READY_RANDOM, 30);
      end
      for (int k = 0; k < 7; k++) begin
        flit_plan entry = plans.with_error(kinds[k], 6);
        tx.add(plans.kinds(plans.kind(7'b0111111), plans.kind(7'b0111111), 6));
        if (kinds[k] == ERROR_CANCEL) begin
          entry.descriptor[0] = plans.chance(50) ? make_descriptor(CHANNEL_IO, 7, 0, 0)
                                                    : plans.half(HALF_CACHE_MEM);
        end
        tx.add(entry);
        for (int i = 0; i < 3; i++) begin
          tx.add(plans.random(0));
        end
      end
    end
    // consecutive failing flits
    for (int i = 0; i < 4; i++) begin
      tx.add(plans.with_error((i % 2 == 0) ? ERROR_HALF0 : ERROR_BOTH, 0));
      tx.add(plans.with_error(ERROR_HALF1, 0));
    end
    tx.add(plans.kinds(HALF_IO, HALF_CACHE_MEM, 6));
    wait_drained(30000);
    descriptor_cases();
    check_registers_end();
  endtask

  // Two-run halves at and past seven slots, and halves with an unused bit set, each passing its
  // CRC as sent or after correction. The delivered slots and the PROTOCOL count are checked against numbers kept here, not
  // only against the model, because the model's own descriptor rule is what they test.
  task automatic descriptor_cases();
    logic [15:0] good[4];
    int good_cache[4] = '{4, 3, 3, 4};
    logic [15:0] bad[7];
    int good_halves = 0;
    int bad_halves = 0;
    int cache_slots = 0;
    longint taken_before[4];
    flit_plan entry;
    good[0] = make_descriptor(CHANNEL_CACHE, 4, CHANNEL_MEM, 3);
    good[1] = make_descriptor(CHANNEL_MEM, 4, CHANNEL_CACHE, 3);
    good[2] = make_descriptor(CHANNEL_CACHE, 3, CHANNEL_MEM, 4);
    good[3] = make_descriptor(CHANNEL_MEM, 3, CHANNEL_CACHE, 4);
    bad[0] = make_descriptor(CHANNEL_CACHE, 4, CHANNEL_MEM, 4);
    bad[1] = make_descriptor(CHANNEL_MEM, 4, CHANNEL_CACHE, 4);
    bad[2] = make_descriptor(CHANNEL_IO, 5, 0, 0) | 16'h0020;
    bad[3] = make_descriptor(CHANNEL_CACHE, 3, CHANNEL_MEM, 4) | 16'h0080;
    bad[4] = make_descriptor(CHANNEL_MEM, 7, 0, 0) | 16'h2000;
    bad[5] = make_descriptor(CHANNEL_MEM, 2, CHANNEL_CACHE, 2) | 16'h8000;
    bad[6] = 16'h0040;

    set_ready_all(READY_ALWAYS, 100);
    regs.w(REG_COUNTER + 8'(4 * COUNTER_PROTOCOL), 32'h0);
    reg_run();
    for (int c = 1; c < 4; c++) begin
      taken_before[c] = boards[c].taken_slots;
    end

    // every bad half in half 0 and in half 1, next to a good one
    foreach (bad[i]) begin
      tx.add(plans.make(bad[i], good[i % 4], 2));
      tx.add(plans.make(good[(i + 1) % 4], bad[i], 0));
      cache_slots += good_cache[i % 4] + good_cache[(i + 1) % 4];
      good_halves += 2;
      bad_halves += 2;
    end

    // corrected halves, released from the replay path
    entry = plans.make(good[0], bad[0], 6);
    entry.error_kind[0] = ERROR_HALF1;
    tx.add(entry);
    entry = plans.make(bad[1], good[2], 0);
    entry.error_kind[0] = ERROR_HALF0;
    tx.add(entry);
    entry = plans.make(good[3], good[1], 0);
    entry.error_kind[0] = ERROR_BOTH;
    tx.add(entry);
    cache_slots += good_cache[0] + good_cache[2] + good_cache[3] + good_cache[1];
    good_halves += 4;
    bad_halves += 2;
    wait_drained(20000);

    if (boards[CHANNEL_IO].taken_slots != taken_before[CHANNEL_IO]
        || boards[CHANNEL_CACHE].taken_slots - taken_before[CHANNEL_CACHE] != cache_slots
        || boards[CHANNEL_MEM].taken_slots - taken_before[CHANNEL_MEM] != 7 * good_halves - cache_slots) begin
      report_error($sformatf("descriptor cases: io/cache/mem took %0d/%0d/%0d slots, expected 0/%0d/%0d",
                             boards[CHANNEL_IO].taken_slots - taken_before[CHANNEL_IO],
                             boards[CHANNEL_CACHE].taken_slots - taken_before[CHANNEL_CACHE],
                             boards[CHANNEL_MEM].taken_slots - taken_before[CHANNEL_MEM], cache_slots,
                             7 * good_halves - cache_slots));
    end
    regs.e(REG_COUNTER + 8'(4 * COUNTER_PROTOCOL), 32'(bad_halves),
           $sformatf("PROTOCOL after %0d halves with a descriptor error", bad_halves));
    reg_run();
    $display("INFO descriptor cases: %0d good and %0d bad two-run or reserved-bit halves", good_halves, bad_halves);
  endtask

  // one failing flit between clean ones, then everything settles
  task automatic lone_case(flit_plan entry, int after);
    tx.add(plans.random(2));
    tx.add(entry);
    for (int i = 0; i < after; i++) begin
      tx.add(plans.random(1));
    end
    wait_drained(20000);
  endtask

  // A flit whose half 1 is uncorrectable, or which is cut short after its half 0, keeps its
  // committed half 0 in its descriptor entry, and the replayed half 1 is appended behind it,
  // held back until the commit. The channel is stalled and released at the given offset from
  // the replay, so that its read position reaches that entry in a different cycle of the
  // append in every call. A half 0 length that is no multiple of the port width leaves a
  // last transfer that the replayed slots could share.
  task automatic held_half_case(int channel, int offset, int kind, int length0);
    flit_plan entry;
    int retried;
    int waited = 0;
    int other = (channel == CHANNEL_IO) ? CHANNEL_CACHE : CHANNEL_IO;
    set_ready(channel, READY_STALL, 0);

    // the first flit fills the output's four places, the second waits in the banks
    for (int i = 0; i < 2; i++) begin
      int length = (port_slots(channel) == 4) ? 7 : 4;
      tx.add(plans.make(make_descriptor(channel, length, 0, 0), make_descriptor(channel, length, 0, 0), 0));
    end
    entry = plans.make(make_descriptor(channel, length0, 0, 0), make_descriptor(channel, 4, 0, 0), 0);
    entry.error_kind[0] = kind;
    retried = tx.plan.size();
    tx.add(entry);
    for (int i = 0; i < 3; i++) begin
      tx.add(plans.make(make_descriptor(other, 2, 0, 0), 16'h0000, 0));
    end

    while (!(tx.sends.exists(retried) && tx.sends[retried] > 1) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      report_error($sformatf("held half: flit %0d was never sent again", retried));
    end
    wait_cycles(offset);
    set_ready(channel, READY_ALWAYS, 100);
    wait_drained(4000);
  endtask

  task automatic test_retry();
    int singles[8] = '{ERROR_UNC_HALF0, ERROR_UNC_LOCATION, ERROR_UNC_S1, ERROR_MISCORRECT, ERROR_LOSE, ERROR_UNC_TOUCH0,
                       ERROR_UNC_CHECK_PAIR, ERROR_UNC_CHECK_PAIR};
    set_ready_all(READY_ALWAYS, 100);
    for (int round = 0; round < 2; round++) begin
      flit_plan entry;
      tx.retry_delay_low = 6;
      tx.retry_delay_high = 24;
      // half 0 released and committed, the replayed half 0 dropped
      entry = plans.make(make_descriptor(CHANNEL_IO, 3, 0, 0), make_descriptor(CHANNEL_IO, 4, 0, 0), 6);
      entry.error_kind[0] = ERROR_UNC_HALF1;
      lone_case(entry, 4);
      // a second uncorrectable error on the replayed flit, then a third on the next replay
      entry = plans.with_error(ERROR_UNC_HALF1, 6);
      entry.error_kind[1] = ERROR_UNC_HALF1;
      entry.error_kind[2] = ERROR_UNC_HALF0;
      lone_case(entry, 3);
      // the decoder's other uncorrectable outcomes and a lost flit
      foreach (singles[k]) begin
        lone_case(plans.with_error(singles[k], 6), 3);
      end
      // a cancel whose corrected half fails its check
      entry = plans.with_error(ERROR_CANCEL_RECHECK, 6);
      entry.descriptor[0] = make_descriptor(CHANNEL_MEM, 7, 0, 0);
      lone_case(entry, 3);
      // consecutive uncorrectable flits raise the retry twice for one number
      tx.add(plans.with_error(ERROR_UNC_HALF1, 6));
      tx.add(plans.with_error(ERROR_UNC_HALF0, 0));
      lone_case(plans.random(0), 3);
      // consecutive correctable flits
      tx.add(plans.with_error(ERROR_HALF0, 6));
      tx.add(plans.with_error(ERROR_HALF1, 0));
      tx.add(plans.with_error(ERROR_BOTH, 0));
      lone_case(plans.with_error(ERROR_HALF1, 0), 2);
      // halves released far apart return one flit credit
      tx.retry_delay_low = 80;
      tx.retry_delay_high = 140;
      entry = plans.make(make_descriptor(CHANNEL_IO, 5, 0, 0), plans.half(HALF_IO), 6);
      entry.error_kind[0] = ERROR_UNC_HALF1;
      lone_case(entry, 6);
      // duplicates behind the expected number
      tx.add(plans.kinds(HALF_IO, HALF_MEM, 2));
      tx.add(plans.kinds(HALF_CACHE_MEM, HALF_IO, 2));
      wait_sent(tx.plan.size(), 2000);
      tx.send_duplicate(tx.plan.size() - 2);
      tx.send_duplicate(tx.plan.size() - 1);
      tx.add(plans.kinds(HALF_MEM_CACHE, HALF_IO, 8));
      wait_drained(20000);
    end
    for (int c = 1; c < 4; c++) begin
      for (int offset = 0; offset < 6; offset++) begin
        held_half_case(c, offset, ERROR_UNC_HALF1, 4);
        held_half_case(c, offset, ERROR_UNC_HALF1, port_slots(c) + 1);
      end
    end
    framing_cases();
    arrival_cases();
    check_registers_end();
  endtask

  // One flit cut short after its half 0 between clean ones. The flit after it waits the given
  // idle cycles, so that at 0 it cuts the flit with its start. The resend may be cut again.
  task automatic cut_case(int kind, int idle_after, int resend_kind);
    flit_plan entry = plans.make(make_descriptor(CHANNEL_CACHE, 2, CHANNEL_MEM, 3), plans.half(HALF_IO), 6);
    entry.error_kind[0] = kind;
    entry.error_kind[1] = resend_kind;
    tx.add(plans.random(2));
    tx.add(entry);
    tx.add(plans.kinds(plans.kind(7'b0111111), plans.kind(7'b0111111), idle_after));
    for (int i = 0; i < 3; i++) begin
      tx.add(plans.random(1));
    end
    wait_drained(20000);
  endtask

  // the cut flit's half 0 on the replay path, behind a flit that failed a half
  task automatic cut_replay_case(int kind, int failed);
    flit_plan entry = plans.with_error(failed, 6);
    tx.add(entry);
    entry = plans.make(make_descriptor(CHANNEL_IO, 5, 0, 0), plans.half(HALF_MEM), 0);
    entry.error_kind[0] = kind;
    tx.add(entry);
    for (int i = 0; i < 3; i++) begin
      tx.add(plans.random(0));
    end
    wait_drained(20000);
  endtask

  // The same flit follows the cut at once, before the cut is decided, so its half 0 must
  // already count as committed.
  task automatic cut_duplicate_case(int kind);
    int index;
    flit_plan entry = plans.make(make_descriptor(CHANNEL_IO, 3, 0, 0), make_descriptor(CHANNEL_IO, 2, 0, 0), 6);
    entry.error_kind[0] = kind;
    tx.add(plans.random(2));
    index = tx.plan.size();
    tx.add(entry);
    for (int i = 0; i < 3; i++) begin
      tx.add(plans.random(1));
    end
    wait_sent(index + 1, 4000);
    tx.send_duplicate(index);
    wait_drained(20000);
  endtask

  // A beat without a start where beat 0 is due, right behind a flit's beat 3 with the next
  // flit starting after it, or alone between flits. The block drops it and counts it.
  task automatic stray_case(bit alone);
    tx.add(plans.random(2));
    wait_sent(tx.plan.size(), 4000);
    if (alone) begin
      wait_cycles(8);
    end
    tx.send_stray();
    tx.add(plans.kinds(plans.kind(7'b0111111), plans.kind(7'b0111111), 0));
    wait_drained(20000);
  endtask

  task automatic framing_cases();
    int kinds[2] = '{ERROR_CUT_BEAT2, ERROR_CUT_BEAT3};
    set_ready_all(READY_ALWAYS, 100);
    tx.retry_delay_low = 6;
    tx.retry_delay_high = 24;
    stray_case(0);
    stray_case(1);
    // A start where beat 1 is due keeps the flit's slot, so the shadow row of beat 0 is
    // written again in the cycle in which the cut flit's beat 0 is read back.
    cut_case(ERROR_CUT_BEAT1, 0, ERROR_NONE);
    cut_case(ERROR_CUT_BEAT1, 0, ERROR_CUT_BEAT1);
    cut_case(ERROR_CUT_BEAT1, 2, ERROR_CUT_BEAT2);
    foreach (kinds[k]) begin
      cut_case(kinds[k], 3, ERROR_NONE);
      cut_case(kinds[k], 0, ERROR_NONE);
      cut_case(kinds[k], 1, kinds[1 - k]);
      cut_replay_case(kinds[k], ERROR_HALF1);
      cut_replay_case(kinds[k], ERROR_HALF0);
      cut_duplicate_case(kinds[k]);
    end
    // queued transfers of the cut flit when its status comes
    set_ready_all(READY_RANDOM, 30);
    for (int i = 0; i < 4; i++) begin
      cut_case(kinds[i % 2], i / 2, ERROR_NONE);
    end
    set_ready_all(READY_ALWAYS, 100);
    for (int c = 1; c < 4; c++) begin
      for (int offset = 0; offset < 6; offset++) begin
        held_half_case(c, offset, ERROR_CUT_BEAT3, port_slots(c) + 1);
      end
    end
  endtask

  task automatic test_framing();
    framing_cases();
    check_registers_end();
  endtask

  task automatic test_seq_wrap();
    int old_index = 60;
    int total = SEQ_MODULUS + old_index + 8;
    set_ready_all(READY_ALWAYS, 100);
    set_ready(CHANNEL_IO, READY_STALL, 0);
    for (int i = 0; i < total; i++) begin
      flit_plan entry;
      if (i == old_index) begin
        entry = plans.make(make_descriptor(CHANNEL_IO, 3, 0, 0), make_descriptor(CHANNEL_CACHE, 2, 0, 0), 0);
      end else if (i == old_index + SEQ_MODULUS) begin
        // the same number again, cancelled while the old flit's committed slots wait on io
        entry = plans.make(make_descriptor(CHANNEL_IO, 4, 0, 0), make_descriptor(CHANNEL_MEM, 2, 0, 0), 6);
        entry.error_kind[0] = ERROR_CANCEL;
      end else if (i > old_index && i % 97 == 0) begin
        entry = plans.make(make_descriptor(CHANNEL_IO, 1, 0, 0), 16'h0000, 0);
      end else if (i > old_index) begin
        entry = plans.make(plans.chance(50) ? make_descriptor(CHANNEL_CACHE, 1, 0, 0) : 16'h0000,
                          plans.chance(50) ? make_descriptor(CHANNEL_MEM, 1, 0, 0) : 16'h0000, 0);
      end else begin
        entry = plans.make(make_descriptor(CHANNEL_CACHE, 1, 0, 0), make_descriptor(CHANNEL_MEM, 2, 0, 0), 0);
      end
      if (i == SEQ_MODULUS - 1) begin
        entry.error_kind[0] = ERROR_UNC_HALF1;
        entry.idle_before = 6;
      end
      if (i == SEQ_MODULUS + 30) begin
        entry.error_kind[0] = ERROR_LOSE;
      end
      if (i == SEQ_MODULUS + 50) begin
        entry.error_kind[0] = ERROR_HALF0;
      end
      tx.add(entry);
    end
    wait_sent(total, 40000);
    wait_cycles(60);
    if (boards[CHANNEL_IO].stream.size() == 0 || boards[CHANNEL_IO].stream[0].owner.flit_index != old_index) begin
      report_error("seq_wrap: the old flit's io slots are not at the head of the stalled io queue");
    end
    if (cancel_statuses == 0) begin
      report_error("seq_wrap: the cancel of the reused number was not seen");
    end
    set_ready(CHANNEL_IO, READY_ALWAYS, 100);
    wait_drained(20000);

    // the same number again with no io flit between
    seq_merge_case();
    old_flit_rewind_case(CHANNEL_CACHE);
    old_flit_rewind_case(CHANNEL_IO);
    stale_tag_case();
    check_registers_end();
  endtask

  // Two flits of one number, 1,024 apart, on a stalled CXL.io with no io flit between them.
  // The old flit's entry is still the tail when the new one arrives, and each flit must
  // still return its own flit credit.
  task automatic seq_merge_case();
    int old_index = tx.plan.size() + 60;
    int total = old_index + SEQ_MODULUS + 8;
    set_ready_all(READY_ALWAYS, 100);
    set_ready(CHANNEL_IO, READY_STALL, 0);
    for (int i = tx.plan.size(); i < total; i++) begin
      if (i == old_index) begin
        tx.add(plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_IO, 7, 0, 0), 0));
      end else if (i == old_index + SEQ_MODULUS) begin
        tx.add(plans.make(make_descriptor(CHANNEL_IO, 4, 0, 0), make_descriptor(CHANNEL_IO, 2, 0, 0), 0));
      end else begin
        tx.add(plans.make(make_descriptor(CHANNEL_CACHE, 1, 0, 0), 16'h0000, 0));
      end
    end
    wait_sent(total, 40000);
    wait_cycles(60);
    if (boards[CHANNEL_IO].stream.size() == 0 || boards[CHANNEL_IO].stream[0].owner.flit_index != old_index) begin
      report_error("seq_merge: the old flit's io slots are not at the head of the stalled io queue");
    end
    set_ready(CHANNEL_IO, READY_ALWAYS, 100);
    wait_drained(20000);
  endtask

  // ---------------------------------------------------------------------------------------
  // Directed cases: a status, a rewind or a counter of one arrival against another arrival or
  // an older flit of the same number (specification, Status and committed flag; Cancel and
  // rewind; Retry, discard and sequence numbers). The model judges the outputs and credits as
  // in every run; each case also checks that its cycles came out as planned, and the counter
  // and register cases check exact values.

  // the next arrival of a plan entry's number in the arrival log, from position from
  function automatic int find_arrival(int from, int flit_index);
    for (int i = from; i < arrival_end.size(); i++) begin
      if (arrival_seq[i] == 10'(flit_index % SEQ_MODULUS)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_sends(int flit_index, int count, int limit);
    int waited = 0;
    while (!(tx.sends.exists(flit_index) && tx.sends[flit_index] >= count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("flit %0d was not sent %0d times within %0d cycles", flit_index, count, limit));
    end
  endtask

  // Flit E (F its beat 3) is uncorrectable with half 0 failing, E+1 follows clean after four
  // idle cycles, ahead of E, and the transmitter's copy of E comes directly behind E+1. The
  // copy's half 0 is released on the live path at F+12 and its first transfer is valid at
  // F+14, the status cycle of E+1's arrival (commit of E), while the copy's own status is in
  // F+18. With cancel_copy the copy's half 0 carries an uncovered byte error and its half 1 a
  // data byte error in another code, so the copy is cancelled at F+18.
  task automatic later_arrival_case(bit cancel_copy);
    flit_plan entry;
    int index;
    int first;
    int at[3];
    set_ready_all(READY_ALWAYS, 100);
    tx.retry_delay_low = 3;
    tx.retry_delay_high = 3;
    tx.restart_gap = 0;
    index = tx.plan.size();
    first = arrival_end.size();
    entry = plans.make(make_descriptor(CHANNEL_IO, 4, 0, 0), make_descriptor(CHANNEL_IO, 2, 0, 0), 8);
    entry.error_kind[0] = ERROR_UNC_HALF0;
    entry.error_kind[1] = cancel_copy ? ERROR_CANCEL : ERROR_NONE;
    tx.add(entry);
    tx.add(plans.make(make_descriptor(CHANNEL_CACHE, 2, 0, 0), 16'h0000, 4));
    // the copy starts at F+9; later retries of E wait
    wait_sends(index, 2, 4000);
    tx.retry_delay_low = 40;
    tx.retry_delay_high = 40;
    tx.restart_gap = 4;
    wait_drained(20000);
    tx.retry_delay_low = 6;
    tx.retry_delay_high = 24;
    at[0] = find_arrival(first, index);
    at[1] = (at[0] < 0) ? -1 : find_arrival(at[0] + 1, index + 1);
    at[2] = (at[1] < 0) ? -1 : find_arrival(at[1] + 1, index);
    if (at[2] < 0 || arrival_end[at[1]] != arrival_end[at[0]] + 8 || arrival_end[at[2]] != arrival_end[at[0]] + 12) begin
      report_error($sformatf("later arrival: flit E, E+1 and the copy of E did not end in F, F+8 and F+12 (arrivals %0d %0d %0d)",
                             at[0], at[1], at[2]));
    end else begin
      $display("INFO later arrival (copy %s): E (seq %0d) %s at F = %0d, E+1 %s at F+8, the copy %s at F+12",
               error_name(cancel_copy ? ERROR_CANCEL : ERROR_NONE), index % SEQ_MODULUS, arrival_outcome[at[0]],
               arrival_end[at[0]], arrival_outcome[at[1]], arrival_outcome[at[2]]);
    end
  endtask

  // Flit n, a run of 7 slots in each half on a stalled channel, stays committed in the block:
  // the output takes four transfers and the rest waits in the banks. Flit n+1024, of the
  // same number, is cancelled after its half 0 wrote the same channel (a bad byte among half 0
  // bytes 6 to 11 and a data byte of half 1 in another code). Its rewind must leave flit n's
  // unread slots in place, so all 14 leave before the reissued half.
  task automatic old_flit_rewind_case(int channel);
    flit_plan entry;
    int old_index;
    int first;
    int found;
    longint taken_before;
    set_ready_all(READY_ALWAYS, 100);
    set_ready(channel, READY_STALL, 0);
    taken_before = boards[channel].taken_slots;
    old_index = tx.plan.size();
    first = arrival_end.size();
    tx.add(plans.make(make_descriptor(channel, 7, 0, 0), make_descriptor(channel, 7, 0, 0), 8));
    for (int i = 1; i < SEQ_MODULUS; i++) begin
      tx.add(plans.make(16'h0000, 16'h0000, 0));
    end
    entry = plans.make(make_descriptor(channel, 3, 0, 0), make_descriptor(channel, 2, 0, 0), 0);
    entry.error_kind[0] = ERROR_CANCEL;
    tx.add(entry);
    wait_sent(tx.plan.size(), 20000);
    wait_cycles(200);
    found = find_arrival(first + 1, old_index + SEQ_MODULUS);
    if (found < 0 || arrival_outcome[found] != "cancel") begin
      report_error($sformatf("old flit rewind: flit %0d was not cancelled", old_index + SEQ_MODULUS));
    end
    if (boards[channel].taken_slots != taken_before || boards[channel].stream.size() != 14 + 5
        || boards[channel].stream[0].owner.flit_index != old_index) begin
      report_error($sformatf("old flit rewind: %s took %0d slots before its ready rose and has %0d due, expected 0 and 19 from flit %0d",
                             channel_name(channel), boards[channel].taken_slots - taken_before,
                             boards[channel].stream.size(), old_index));
    end
    set_ready(channel, READY_ALWAYS, 100);
    wait_drained(20000);
    if (boards[channel].taken_slots - taken_before != 14 + 5) begin
      report_error($sformatf("old flit rewind: %s took %0d slots, expected 14 of the old flit and 5 of the new",
                             channel_name(channel), boards[channel].taken_slots - taken_before));
    end
    $display("INFO old flit rewind on %s: %0d slots taken", channel_name(channel), boards[channel].taken_slots - taken_before);
  endtask

  // Tags repeat every 16 flit slots. On a stalled CXL.io, flit A (14 slots, 6 of them left in
  // the banks) and flit B (2 slots) are committed, and then 15 flits without CXL.io slots
  // follow, the last of them in A's flit slot. Its status must not touch A's or B's entries:
  // every CXL.io slot credit comes back once the port takes the slots.
  task automatic stale_tag_case();
    int first;
    longint taken_before;
    set_ready_all(READY_ALWAYS, 100);
    set_ready(CHANNEL_IO, READY_STALL, 0);
    taken_before = boards[CHANNEL_IO].taken_slots;
    tx.add(plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_IO, 7, 0, 0), 8));
    tx.add(plans.make(make_descriptor(CHANNEL_IO, 2, 0, 0), 16'h0000, 0));
    for (int i = 0; i < 15; i++) begin
      tx.add(plans.make(make_descriptor(CHANNEL_CACHE, 1, 0, 0), 16'h0000, 0));
    end
    wait_sent(tx.plan.size(), 4000);
    wait_cycles(100);
    set_ready(CHANNEL_IO, READY_ALWAYS, 100);
    wait_drained(4000);
    if (boards[CHANNEL_IO].taken_slots - taken_before != 16) begin
      report_error($sformatf("stale tag: io took %0d slots, expected 16", boards[CHANNEL_IO].taken_slots - taken_before));
    end
  endtask

  // Flit n is accepted, so E = n+1. Twenty idle cycles later flit n comes again, half 0
  // clean and behind E, with the given error or cut. SEQ_DROP counts its half 0 whatever
  // becomes of the flit, and half 1 too when the flit is dropped whole.
  task automatic behind_drop_case(int kind, int drops);
    int index;
    set_ready_all(READY_ALWAYS, 100);
    regs.w(REG_COUNTER + 8'(4 * COUNTER_SEQ_DROP), 32'h0);
    reg_run();
    index = tx.plan.size();
    tx.add(plans.make(make_descriptor(CHANNEL_IO, 3, 0, 0), make_descriptor(CHANNEL_IO, 2, 0, 0), 8));
    wait_sent(index + 1, 4000);
    wait_cycles(3 + 20);
    tx.send_duplicate_with(index, kind);
    wait_cycles(60);
    tx.add(plans.make(make_descriptor(CHANNEL_IO, 2, 0, 0), 16'h0000, 4));
    wait_drained(20000);
    regs.e(REG_COUNTER + 8'(4 * COUNTER_SEQ_DROP), 32'(drops),
           $sformatf("SEQ_DROP after a duplicate behind E with error %s", error_name(kind)));
    reg_run();
  endtask

  // Flit E (no slots) is uncorrectable with half 0 failing, E+1 follows clean after four idle
  // cycles, ahead of E, and the copy of E comes directly behind it with a data byte error in
  // half 1. The copy's half 0 passes in the cycle in which E+1's retry is decided, and the
  // copy is committed at F+18. The transmitter then pauses for 60 cycles, and EXPECTED_SEQ
  // read in that pause shows E+1 with discard mode ended.
  task automatic discard_end_case();
    flit_plan entry;
    int index;
    int first;
    int at;
    logic [9:0] next_seq;
    set_ready_all(READY_ALWAYS, 100);
    tx.retry_delay_low = 3;
    tx.retry_delay_high = 3;
    tx.restart_gap = 0;
    index = tx.plan.size();
    next_seq = 10'((index + 1) % SEQ_MODULUS);
    first = arrival_end.size();
    entry = plans.make(16'h0000, 16'h0000, 8);
    entry.error_kind[0] = ERROR_UNC_HALF0;
    entry.error_kind[1] = ERROR_HALF1;
    tx.add(entry);
    tx.add(plans.make(make_descriptor(CHANNEL_IO, 2, 0, 0), 16'h0000, 4));
    wait_sends(index, 2, 4000);
    tx.hold_until = cycle + 60;
    tx.retry_delay_low = 40;
    tx.retry_delay_high = 40;
    tx.restart_gap = 4;
    // the copy's status is in F+18, nine cycles after its start
    wait_cycles(12);
    at = find_arrival(first, index);
    at = (at < 0) ? -1 : find_arrival(at + 1, index);
    if (at < 0 || arrival_end[at] != arrival_end[find_arrival(first, index)] + 12 || arrival_outcome[at] != "commit") begin
      report_error("discard end: the copy of E did not end at F+12 with a commit");
    end
    regs.e(REG_EXPECTED_SEQ, {15'b0, 1'b0, 6'b0, next_seq}, "EXPECTED_SEQ after the copy of the awaited flit was committed");
    reg_run();
    if (cycle >= tx.hold_until) begin
      report_error("discard end: the register read ended after the transmitter's pause");
    end
    wait_drained(20000);
    tx.retry_delay_low = 6;
    tx.retry_delay_high = 24;
  endtask

  // Flit A (number E, 12 idle cycles after the lead flits) fails half 1 and flit B (E+1)
  // follows directly, so B is in replay mode. B's half 0 passes its CRC and half 1 carries two
  // byte errors in code 1 (flit bytes 142 and 151) whose syndromes S0 = S1 = 0x02 point the
  // locator at flit byte 1, which would put 512 on B's number. The corrected half 0 fails its
  // check, so B is retried with the correction not applied, and its half 0 is not behind E:
  // SEQ_DROP must not count it. With A corrected B's half 0 is numbered E once A is decided;
  // with ahead, A is uncorrectable (two equal bytes of code 0 in half 0) and B is ahead of E.
  // The counters are read while the transmitter pauses after B, and SEQ_DROP again once the
  // resends are committed.
  task automatic rejected_correction_case(bit ahead, int lead);
    flit_plan entry;
    flit_bits_t damage[2];
    fec_outcome decoded[2];
    int counters[4] = '{COUNTER_SEQ_DROP, COUNTER_UNCORRECTABLE, COUNTER_RETRY, COUNTER_CORRECTED};
    int index;
    int first;
    int at[3];
    string label = ahead ? "rejected correction ahead of E" : "rejected correction";
    set_ready_all(READY_ALWAYS, 100);

    // The patterns are checked on the all-zero flit, a code word whose CRCs pass, so they
    // decode here as they will on any flit.
    damage[0] = '0;
    if (ahead) begin
      damage[0][8*30 +: 8] = 8'h11;
      damage[0][8*33 +: 8] = 8'h11;
    end else begin
      damage[0][8*200 +: 8] = 8'h5A;
    end
    damage[1] = '0;
    damage[1][8*142 +: 8] = 8'h7D;
    damage[1][8*151 +: 8] = 8'h7F;
    foreach (damage[f]) begin
      decoded[f] = fec_decode(damage[f]);
    end
    if (ahead ? (!decoded[0].uncorrectable || crc_remainder(damage[0][1023:0]) == 0
                 || crc_remainder(damage[0][2047:1024]) != 0)
              : (decoded[0].uncorrectable || decoded[0].located != 1 || decoded[0].corrected != '0
                 || crc_remainder(damage[0][1023:0]) != 0 || crc_remainder(damage[0][2047:1024]) == 0)) begin
      report_error($sformatf("%s: flit A's pattern does not decode as planned", label));
    end
    if (decoded[1].uncorrectable || decoded[1].located != 1 || decoded[1].located_byte[0] != 1
        || decoded[1].located_value[0] != 8'h02 || crc_remainder(damage[1][1023:0]) != 0
        || crc_remainder(damage[1][2047:1024]) == 0 || crc_remainder(decoded[1].corrected[1023:0]) == 0) begin
      report_error($sformatf("%s: flit B's pattern does not decode as planned", label));
    end

    foreach (counters[k]) begin
      regs.w(REG_COUNTER + 8'(4 * counters[k]), 32'h0);
    end
    reg_run();
    for (int i = 0; i < lead; i++) begin
      tx.add(plans.random(2));
    end
    index = tx.plan.size();
    first = arrival_end.size();
    entry = plans.make(make_descriptor(CHANNEL_IO, 2, 0, 0), make_descriptor(CHANNEL_MEM, 2, 0, 0), 12);
    entry.error_kind[0] = ERROR_PATTERN;
    entry.error_pattern = damage[0];
    tx.add(entry);
    entry = plans.make(make_descriptor(CHANNEL_IO, 3, 0, 0), make_descriptor(CHANNEL_CACHE, 1, 0, 0), 0);
    entry.error_kind[0] = ERROR_PATTERN;
    entry.error_pattern = damage[1];
    tx.add(entry);

    // counters after B's status and retry, before anything is sent again
    wait_sends(index + 1, 1, 4000);
    tx.hold_until = cycle + 400;
    wait_cycles(16);
    regs.e(REG_COUNTER + 8'(4 * COUNTER_SEQ_DROP), 32'h0, $sformatf("SEQ_DROP after %s", label));
    regs.e(REG_COUNTER + 8'(4 * COUNTER_UNCORRECTABLE), ahead ? 32'd2 : 32'd1, $sformatf("UNCORRECTABLE after %s", label));
    regs.e(REG_COUNTER + 8'(4 * COUNTER_RETRY), ahead ? 32'd2 : 32'd1, $sformatf("RETRY after %s", label));
    regs.e(REG_COUNTER + 8'(4 * COUNTER_CORRECTED), ahead ? 32'd0 : 32'd1, $sformatf("CORRECTED after %s", label));
    reg_run();
    if (cycle >= tx.hold_until || tx.sends[index] != 1 || tx.sends[index + 1] != 1) begin
      report_error($sformatf("%s: the counters were read after the transmitter's pause", label));
    end
    tx.hold_until = 0;
    wait_drained(20000);
    regs.e(REG_COUNTER + 8'(4 * COUNTER_SEQ_DROP), 32'h0, $sformatf("SEQ_DROP after the resends of %s", label));
    reg_run();

    // A, B directly behind it on the replay path, then B committed when sent again
    at[0] = find_arrival(first, index);
    at[1] = (at[0] < 0) ? -1 : find_arrival(at[0] + 1, index + 1);
    at[2] = (at[1] < 0) ? -1 : find_arrival(at[1] + 1, index + 1);
    if (at[2] < 0 || arrival_end[at[1]] != arrival_end[at[0]] + 4
        || arrival_outcome[at[0]] != (ahead ? "uncorrectable" : "commit") || arrival_crc[at[0]] != (ahead ? 2'b10 : 2'b01)
        || arrival_outcome[at[1]] != "recheck" || arrival_crc[at[1]] != 2'b01 || arrival_path[at[1]] != 2'b11
        || arrival_outcome[at[2]] != "commit") begin
      report_error($sformatf("%s: A, B at F+4 on the replay path and B's resend did not come out as planned (arrivals %0d %0d %0d)",
                             label, at[0], at[1], at[2]));
    end else if (lead > 0 && arrival_end[at[0]] != arrival_end[at[0] - 1] + 16) begin
      report_error($sformatf("%s: flit A did not follow the lead flits after 12 idle cycles", label));
    end else begin
      $display("INFO %s: A (seq %0d) %s at F = %0d, B (seq %0d) %s at F+4 with paths %b, B sent again %s at F+%0d",
               label, index % SEQ_MODULUS, arrival_outcome[at[0]], arrival_end[at[0]], (index + 1) % SEQ_MODULUS,
               arrival_outcome[at[1]], arrival_path[at[1]], arrival_outcome[at[2]],
               arrival_end[at[2]] - arrival_end[at[0]]);
    end
  endtask

  // the cases of one arrival against another of the same number, in the retry run
  task automatic arrival_cases();
    later_arrival_case(0);
    later_arrival_case(1);
    behind_drop_case(ERROR_UNC_HALF1, 1);
    behind_drop_case(ERROR_CUT_BEAT2, 1);
    behind_drop_case(ERROR_CUT_BEAT3, 1);
    behind_drop_case(ERROR_NONE, 2);
    behind_drop_case(ERROR_HALF1, 2);
    discard_end_case();
    rejected_correction_case(0, 0);
    rejected_correction_case(1, 0);
  endtask

  task automatic test_arrival_status();
    later_arrival_case(0);
    later_arrival_case(1);
    check_registers_end();
  endtask

  task automatic test_old_flit_rewind();
    old_flit_rewind_case(CHANNEL_CACHE);
    old_flit_rewind_case(CHANNEL_IO);
    check_registers_end();
  endtask

  task automatic test_stale_tag();
    stale_tag_case();
    check_registers_end();
  endtask

  task automatic test_behind_drop();
    behind_drop_case(ERROR_UNC_HALF1, 1);
    behind_drop_case(ERROR_CUT_BEAT2, 1);
    behind_drop_case(ERROR_CUT_BEAT3, 1);
    behind_drop_case(ERROR_NONE, 2);
    behind_drop_case(ERROR_HALF1, 2);
    check_registers_end();
  endtask

  task automatic test_discard_end();
    discard_end_case();
    check_registers_end();
  endtask

  // five clean flits lead, so that A is number 5
  task automatic test_rejected_correction();
    rejected_correction_case(0, 5);
    rejected_correction_case(1, 0);
    check_registers_end();
  endtask

  task automatic test_seq_merge();
    seq_merge_case();
    check_registers_end();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit forked_done;
    set_ready_all(READY_RANDOM, 80);
    for (int i = 0; i < 120; i++) begin
      tx.add(plans.random(3));
    end
    tx.plan[30].error_kind[0] = ERROR_HALF1;
    wait_sent(60, 20000);
    wait_cycles(plans.range(0, 3));

    // core reset alone in mid-traffic, a register access made during it
    core_reset_countdown = CORE_RESET_CYCLES;
    wait (rst_n == 0);
    wait_cycles(3);
    regs.e(REG_COUNTER, 32'h0, "CRC_FAIL, read during the core reset");
    regs.e(REG_EXPECTED_SEQ, 32'h0, "EXPECTED_SEQ after the core reset");
    reg_run();
    for (int i = 0; i < 120; i++) begin
      tx.add(plans.random(3));
    end
    tx.plan[20].error_kind[0] = ERROR_HALF0;
    wait_sent(50, 20000);

    // register reset alone in mid-traffic, with a write in flight
    regs.w(REG_THRESHOLD + 8'd8, 32'h0000_0011);
    reg_run();
    regs.w(REG_THRESHOLD + 8'd8, 32'h0000_0022);
    forked_done = 0;
    fork
      begin
        reg_run();
        forked_done = 1;
      end
    join_none
    wait (reg_req == 1);
    reg_reset_countdown = REG_RESET_CYCLES;
    wait (reg_rst_n == 0);
    wait (forked_done == 1);
    // posted during the reset, so raised in the first cycle after it
    regs.e(REG_ID, ID_VALUE, "ID, the first access after the register reset");
    regs.r(REG_THRESHOLD + 8'd8);
    reg_run();
    value = regs.results.pop_front();
    if (value != 32'h11 && value != 32'h22) begin
      report_error($sformatf("THRESHOLD_2 reads %h after a write abandoned by the register reset", value));
    end
    regs.threshold[2] = value;
    wait_drained(20000);

    // core reset alone, an access in the first cycle after it
    for (int i = 0; i < 60; i++) begin
      tx.add(plans.random(3));
    end
    wait_sent(30, 20000);
    core_reset_countdown = CORE_RESET_CYCLES;
    wait (rst_n == 0);
    wait (rst_n == 1);
    @(posedge reg_clk);
    regs.e(REG_ID, ID_VALUE, "ID, the first access after the core reset");
    reg_run();

    // both together at their minimum length, mid-traffic
    for (int i = 0; i < 80; i++) begin
      tx.add(plans.random(3));
    end
    wait_sent(40, 20000);
    reg_reset_countdown = REG_RESET_CYCLES;
    wait_cycles(plans.range(0, 8));
    core_reset_countdown = CORE_RESET_CYCLES;
    wait (rst_n == 0);
    regs.e(REG_ID, ID_VALUE, "ID after both resets");
    regs.e(REG_COUNTER + 8'd4, 32'h0, "CORRECTED after both resets");
    reg_run();
    for (int i = 0; i < 60; i++) begin
      tx.add(plans.random(3));
    end
    wait_drained(20000);
    check_registers_end();
    if (core_resets < 4) begin
      report_error($sformatf("resets: %0d core resets seen, 4 planned", core_resets));
    end
  endtask

  // one flit whose half 0 fails its CRC, its first beat at a given cycle
  function automatic void crc_event_at(longint start);
    flit_plan entry = plans.make(make_descriptor(CHANNEL_CACHE, 1, 0, 0), 16'h0000, 0);
    entry.start_at = start;
    entry.error_kind[0] = ERROR_HALF0;
    tx.add(entry);
  endfunction

  // sweep outcome: early events give one answer, late ones the other, with one change-over
  function automatic int collision_edge(int kind, logic [31:0] outcome[32]);
    int first_late = -1;
    bit monotone = 1;
    string pattern = "";
    for (int i = 0; i < 32; i++) begin
      bit late;
      case (kind)
        0: begin
          late = outcome[i] == 101;
          if (outcome[i] != 100 && outcome[i] != 101) begin
            report_error($sformatf("counter write collision sweep: counter reads %0d, expected 100 or 101", outcome[i]));
          end
        end
        1: begin
          late = outcome[i][0] == 0;
          if (outcome[i][6:1] != 0) begin
            report_error($sformatf("threshold collision sweep: IRQ_STATUS reads %h", outcome[i]));
          end
        end
        default: begin
          late = outcome[i][0] == 1;
          if (outcome[i][6:1] != 0) begin
            report_error($sformatf("clear collision sweep: IRQ_STATUS reads %h", outcome[i]));
          end
        end
      endcase
      pattern = {pattern, late ? "1" : "0"};
      if (late && first_late < 0) begin
        first_late = i;
      end
      if (!late && first_late >= 0) begin
        monotone = 0;
      end
    end
    $display("INFO collision sweep %0d: %s", kind, pattern);
    if (first_late <= 0 || !monotone) begin
      report_error($sformatf("collision sweep %0d does not change over once from early to late events: %s", kind,
                             pattern));
    end
    return first_late;
  endfunction

  // a register write raised at a known cycle, swept against a counter event
  task automatic test_collisions();
    int edge_point[3];
    for (int kind = 0; kind < 3; kind++) begin
      logic [31:0] outcome[32];
      for (int offset = -2; offset < 30; offset++) begin
        regs.w(REG_IRQ_STATUS, 32'h7F);
        regs.w(REG_THRESHOLD, (kind == 0) ? 32'h0 : 32'd5);
        regs.w(REG_COUNTER, 32'd4);
        reg_run();
        wait_drained(4000);
        @(posedge reg_clk);
        crc_event_at(cycle + 2 + offset);
        case (kind)
          0: regs.w(REG_COUNTER, 32'd100);
          1: regs.w(REG_THRESHOLD, 32'd12);
          default: regs.w(REG_IRQ_STATUS, 32'h1);
        endcase
        reg_run();
        wait_drained(4000);
        wait_cycles(20);
        regs.r((kind == 0) ? REG_COUNTER : REG_IRQ_STATUS);
        reg_run();
        outcome[offset + 2] = regs.results.pop_front();
        if (kind == 0) begin
          regs.offset[COUNTER_CRC_FAIL] = longint'(outcome[offset + 2]) - tracker.counter_low[COUNTER_CRC_FAIL];
        end
      end
      edge_point[kind] = collision_edge(kind, outcome);
    end
    regs.w(REG_COUNTER, 32'h0);
    regs.w(REG_THRESHOLD, 32'h0);
    regs.w(REG_IRQ_STATUS, 32'h7F);
    reg_run();
    // in the same cycle the increment counts, the old threshold applies and the set bit stays
    if (edge_point[0] != edge_point[2] || edge_point[1] != edge_point[0] + 1) begin
      report_error($sformatf("collision outcomes disagree on the write cycle: counter write keeps the increment from point %0d, clear keeps the bit from point %0d, new threshold applies from point %0d (expected one later)",
                             edge_point[0], edge_point[2], edge_point[1]));
    end
  endtask

  function automatic void expect_irq(bit level, string what);
    if (reg_irq != level) begin
      report_error($sformatf("reg_irq is %0d %s", reg_irq, what));
    end
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    set_ready_all(READY_ALWAYS, 100);

    // reset values, masks, unmapped addresses
    regs.reset_values();
    regs.masks();
    reg_run();

    // every counter counts its events
    for (int i = 0; i < 6; i++) begin
      tx.add(plans.random(2));
    end
    tx.add(plans.with_error(ERROR_HALF0, 6));
    tx.add(plans.with_error(ERROR_BOTH, 6));
    tx.add(plans.with_error(ERROR_CHECK_BYTE, 6));
    tx.add(plans.kinds(HALF_IO, HALF_INVALID, 6));
    tx.add(plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_MEM, 3, 0, 0), 6));
    tx.plan[tx.plan.size() - 1].error_kind[0] = ERROR_CANCEL;
    tx.add(plans.with_error(ERROR_UNC_HALF0, 6));
    tx.add(plans.kinds(HALF_MEM, HALF_CACHE, 6));
    wait_drained(8000);
    tx.send_duplicate(tx.plan.size() - 2);
    wait_cycles(60);
    tx.add(plans.kinds(HALF_MEM, HALF_CACHE, 6));
    wait_drained(8000);
    for (int k = 0; k < COUNTERS; k++) begin
      regs.k(k);
      regs.r(REG_COUNTER + 8'(4 * k));
    end
    reg_run();

    // thresholds one above every count, status and interrupt
    for (int k = 0; k < COUNTERS; k++) begin
      regs.w(REG_THRESHOLD + 8'(4 * k), regs.results.pop_front() + 32'd1);
    end
    regs.w(REG_IRQ_ENABLE, 32'h01);
    reg_run();
    irq_must_be_low = 0;
    tx.add(plans.with_error(ERROR_CHECK_BYTE, 6));
    wait_drained(4000);
    wait_cycles(40);
    expect_irq(0, "for a status bit that is not enabled");
    regs.e(REG_IRQ_STATUS, 32'h02, "IRQ_STATUS after a correction");
    reg_run();
    tx.add(plans.with_error(ERROR_HALF1, 6));
    wait_drained(4000);
    wait_cycles(40);
    expect_irq(1, "with an enabled status bit set");
    regs.e(REG_IRQ_STATUS, 32'h03, "IRQ_STATUS after a CRC failure");
    regs.w(REG_IRQ_ENABLE, 32'h00);
    reg_run();
    wait_cycles(40);
    expect_irq(0, "after IRQ_ENABLE was cleared");
    regs.w(REG_IRQ_ENABLE, 32'h02);
    reg_run();
    wait_cycles(40);
    expect_irq(1, "after IRQ_ENABLE was set for a set status bit");
    regs.w(REG_IRQ_STATUS, 32'h01);
    regs.e(REG_IRQ_STATUS, 32'h02, "IRQ_STATUS after clearing bit 0");
    regs.w(REG_IRQ_STATUS, 32'h02);
    reg_run();
    wait_cycles(40);
    expect_irq(0, "after its status bit was cleared");
    regs.e(REG_IRQ_STATUS, 32'h00, "IRQ_STATUS after clearing bit 1");
    reg_run();
    // an increment past the threshold sets nothing
    tx.add(plans.with_error(ERROR_HALF1, 6));
    wait_drained(4000);
    wait_cycles(40);
    regs.e(REG_IRQ_STATUS, 32'h00, "IRQ_STATUS after an increment past the threshold");
    regs.w(REG_IRQ_ENABLE, 32'h7F);
    reg_run();
    // the other counters, one event each
    tx.add(plans.with_error(ERROR_UNC_HALF1, 6));
    wait_drained(8000);
    tx.add(plans.make(make_descriptor(CHANNEL_MEM, 7, 0, 0), make_descriptor(CHANNEL_CACHE, 3, 0, 0), 6));
    tx.plan[tx.plan.size() - 1].error_kind[0] = ERROR_CANCEL;
    tx.add(plans.kinds(HALF_INVALID, HALF_IO, 6));
    wait_drained(8000);
    tx.send_duplicate(tx.plan.size() - 1);
    wait_cycles(60);
    tx.add(plans.kinds(HALF_IO, HALF_EMPTY, 6));
    wait_drained(8000);
    wait_cycles(40);
    expect_irq(1, "with enabled status bits set");
    regs.e(REG_IRQ_STATUS, 32'h7C, "IRQ_STATUS after the other counters reached their thresholds");
    regs.w(REG_IRQ_STATUS, 32'h7F);
    regs.w(REG_IRQ_ENABLE, 32'h00);
    reg_run();
    wait_cycles(40);
    irq_must_be_low = 1;
    for (int k = 0; k < COUNTERS; k++) begin
      regs.w(REG_THRESHOLD + 8'(4 * k), 32'h0);
    end

    // saturation
    regs.w(REG_COUNTER, 32'hFFFE);
    reg_run();
    for (int i = 0; i < 3; i++) begin
      tx.add(plans.with_error(ERROR_HALF0, 6));
    end
    wait_drained(4000);
    regs.e(REG_COUNTER, 32'hFFFF, "CRC_FAIL after saturating");
    regs.w(REG_COUNTER, 32'h0);
    reg_run();

    // discard mode seen in EXPECTED_SEQ
    tx.retry_delay_low = 300;
    tx.retry_delay_high = 300;
    tx.add(plans.with_error(ERROR_UNC_HALF0, 6));
    wait_sent(tx.plan.size(), 2000);
    wait_cycles(40);
    regs.e(REG_EXPECTED_SEQ, {15'b0, 1'b1, 6'b0, tracker.expected}, "EXPECTED_SEQ in discard mode");
    reg_run();
    tx.retry_delay_low = 6;
    tx.retry_delay_high = 24;
    wait_drained(4000);

    // reads while traffic runs
    for (int i = 0; i < 60; i++) begin
      tx.add(plans.random(0));
    end
    for (int i = 0; i < 8; i++) begin
      regs.seq();
    end
    reg_run();
    wait_drained(8000);

    test_collisions();
    check_registers_end();
  endtask

  function automatic longint delivered_at(int flit_index);
    longint latest = 0;
    for (int c = 1; c < 4; c++) begin
      if (boards[c].flit_take.exists(flit_index) && boards[c].flit_take[flit_index] > latest) begin
        latest = boards[c].flit_take[flit_index];
      end
    end
    return latest;
  endfunction

  // least-squares slope of delivery cycle over flit number, so single late deliveries do not count twice
  function automatic real cycles_per_flit(int first, int last);
    real count = real'(last - first + 1);
    real sum_k = 0.0;
    real sum_t = 0.0;
    real sum_kk = 0.0;
    real sum_kt = 0.0;
    for (int k = first; k <= last; k++) begin
      real t = real'(delivered_at(k) - delivered_at(first));
      real x = real'(k - first);
      sum_k += x;
      sum_t += t;
      sum_kk += x * x;
      sum_kt += x * t;
    end
    return (count * sum_kt - sum_k * sum_t) / (count * sum_kk - sum_k * sum_k);
  endfunction

  // random traffic within the throughput rule, then a repeating cycle of twelve mixes that is measured
  task automatic sustained(bit [6:0] allowed, int count, string label, bit figure);
    flit_plan cycle_of[12];
    int first;
    real measured;
    set_ready_all(READY_ALWAYS, 100);
    for (int i = 0; i < count / 4; i++) begin
      tx.add(plans.rule(allowed, 0));
    end
    for (int i = 0; i < 12; i++) begin
      cycle_of[i] = plans.rule(allowed, 0);
    end
    first = tx.plan.size();
    for (int i = 0; i < count; i++) begin
      tx.add(plans.make(cycle_of[i % 12].descriptor[0], cycle_of[i % 12].descriptor[1], 0));
    end
    wait_drained(count * 10 + 4000);
    measured = cycles_per_flit(first + 120, first + count - 120);
    $display("INFO %s: %0.3f cycles per delivered flit over flits %0d to %0d, sender waited %0d/%0d/%0d cycles for io/cache/mem credits",
             label, measured, first + 120, first + count - 120, tx.waited_cycles[CHANNEL_IO],
             tx.waited_cycles[CHANNEL_CACHE], tx.waited_cycles[CHANNEL_MEM]);
    if (figure) begin
      $display("FIGURE cycles_per_flit %0.2f", measured);
    end
    if (measured > 4.005) begin
      report_error($sformatf("%s: %0.3f cycles per flit with every channel within the throughput rule (4.0 expected)",
                             label, measured));
    end
  endtask

  task automatic test_workload();
    sustained(7'b0111110, 480, "workload", 1);
    check_registers_end();
  endtask

  task automatic test_mem_stream();
    sustained(7'b0001000, 480, "mem_stream", 0);
    check_registers_end();
  endtask

  task automatic test_bank_conflict();
    int patterns[4][3] = '{'{5, 5, 2}, '{14, 14, 11}, '{0, 3, 13}, '{9, 9, 6}};
    set_ready_all(READY_ALWAYS, 100);
    for (int round = 0; round < 8; round++) begin
      int cache_bank = patterns[round % 4][0];
      int mem_bank = patterns[round % 4][1];
      int io_bank = patterns[round % 4][2];
      flit_plan entry;
      align_pointer(CHANNEL_CACHE, cache_bank);
      align_pointer(CHANNEL_MEM, mem_bank);
      align_pointer(CHANNEL_IO, io_bank);
      if (round >= 4) begin
        // the same alignment in replay mode
        entry = plans.make(16'h0000, 16'h0000, 8);
        entry.error_kind[0] = ERROR_HALF1;
        tx.add(entry);
      end
      entry = plans.make(make_descriptor(CHANNEL_CACHE, 3, CHANNEL_MEM, 4), make_descriptor(CHANNEL_IO, 7, 0, 0),
                        (round >= 4) ? 0 : 8);
      tx.add(entry);
      // the next flit on the same banks, with reads still queued
      tx.add(plans.make(make_descriptor(CHANNEL_MEM, 4, CHANNEL_CACHE, 3), make_descriptor(CHANNEL_IO, 6, 0, 0), 0));
      wait_drained(4000);
    end
    for (int i = 0; i < 150; i++) begin
      tx.add(plans.rule(7'b0111111, plans.range(0, 1)));
    end
    wait_drained(8000);
    check_registers_end();
  endtask

  task automatic test_replay_rate();
    int last_use[4];
    int half_index = 0;
    set_ready_all(READY_ALWAYS, 100);
    for (int round = 0; round < 4; round++) begin
      flit_plan entry = plans.with_error(ERROR_HALF1, 8);
      tx.add(entry);
      for (int c = 1; c < 4; c++) begin
        last_use[c] = -100;
      end
      // halves at full rate, each channel reused only after its slots have left
      for (int i = 0; i < 30; i++) begin
        logic [15:0] half[2];
        for (int h = 0; h < 2; h++) begin
          int choices[$];
          half_index++;
          for (int c = 1; c < 4; c++) begin
            if (half_index - last_use[c] >= 6) begin
              choices.push_back(c);
            end
          end
          if (choices.size() == 0 || plans.chance(20)) begin
            half[h] = 16'h0000;
          end else begin
            int c = choices[plan_source.below(choices.size())];
            half[h] = make_descriptor(c, plans.range(1, port_slots(c)), 0, 0);
            last_use[c] = half_index;
          end
        end
        tx.add(plans.make(half[0], half[1], 0));
      end
    end
    wait_drained(8000);
    check_registers_end();
  endtask

  task automatic test_full_region();
    flit_plan entry;
    int sent_before;
    int waited = 0;
    longint io_flits;
    set_ready_all(READY_ALWAYS, 100);
    set_ready(CHANNEL_IO, READY_STALL, 0);

    // Fill io with 14-slot flits until the first of its two credits runs out. The flit credits
    // bind first at 16 banks (64 flits), the slot credits at 12 to 14 banks (64 x NUM_BANKS - 4
    // slots, plus those of the transfers that the stalled output holds). So the fill is sized from
    // the sender's credits once the advertisement is complete and the output's places are full.
    for (int i = 0; i < 2; i++) begin
      tx.add(plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_IO, 7, 0, 0), 0));
    end
    while ((tx.returned_slots[CHANNEL_IO] < initial_slot_credits(CHANNEL_IO, NUM_BANKS)
            || tx.returned_flits[CHANNEL_IO] < FLIT_CREDITS || tx.next_new < 2) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    io_flits = tx.available_flits[CHANNEL_IO];
    if (tx.available_slots[CHANNEL_IO] / 14 < io_flits) begin
      io_flits = tx.available_slots[CHANNEL_IO] / 14;
    end
    $display("INFO full_region: %0d io flits fill the credits of %0d slots and %0d flits", io_flits + 2,
             tx.available_slots[CHANNEL_IO] + 28, tx.available_flits[CHANNEL_IO] + 2);
    for (int i = 0; i < io_flits - 1; i++) begin
      tx.add(plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_IO, 7, 0, 0), 0));
    end
    waited = 0;

    // the last io flit credit: half 0 committed, then the replay's half 0 is dropped
    entry = plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_IO, 7, 0, 0), 6);
    entry.error_kind[0] = ERROR_UNC_HALF1;
    tx.add(entry);
    for (int i = 0; i < 6; i++) begin
      tx.add(plans.kinds(HALF_CACHE_MEM, HALF_MEM, 0));
    end
    // a CRC-failing descriptor naming the full channel
    entry = plans.make(plans.half(HALF_CACHE_MEM), make_descriptor(CHANNEL_MEM, 3, 0, 0), 6);
    entry.error_kind[0] = ERROR_DESCRIPTOR;
    entry.error_channel = CHANNEL_IO;
    tx.add(entry);
    for (int i = 0; i < 4; i++) begin
      tx.add(plans.kinds(HALF_MEM_CACHE, HALF_CACHE, 0));
    end
    // fewer than 14 slots or no flit is left, so this one waits
    sent_before = tx.plan.size();
    tx.add(plans.make(make_descriptor(CHANNEL_IO, 7, 0, 0), make_descriptor(CHANNEL_IO, 7, 0, 0), 0));
    while (!(tx.blocked_channel == CHANNEL_IO && tx.blocked_cycles > 100) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (tx.blocked_channel != CHANNEL_IO || tx.next_new != sent_before) begin
      report_error("full_region: the sender was not stopped by the io credits");
    end
    if (tracker.expected_index != sent_before) begin
      report_error($sformatf("full_region: %0d of %0d flits processed while io is full", tracker.expected_index, sent_before));
    end
    $display("INFO full_region: %0d io slots queued, %0d io slot credits and %0d flit credits left",
             boards[CHANNEL_IO].stream.size(), tx.available_slots[CHANNEL_IO], tx.available_flits[CHANNEL_IO]);
    set_ready(CHANNEL_IO, READY_ALWAYS, 100);
    wait_drained(10000);
    check_registers_end();
  endtask

  // throughput at the port limit
  // The sign-off allows twelve runs, so this run starts with the mem_stream traffic and then
  // sends CXL.mem alone with seven slots in each half: four 512-bit transfers a flit, one every cycle.
  task automatic test_mem_seven();
    int count = 600;
    int first;
    real measured;
    sustained(7'b0001000, 480, "mem_stream", 0);
    set_ready_all(READY_ALWAYS, 100);
    first = tx.plan.size();
    for (int i = 0; i < count; i++) begin
      tx.add(plans.make(make_descriptor(CHANNEL_MEM, 7, 0, 0), make_descriptor(CHANNEL_MEM, 7, 0, 0), 0));
    end

    // a short stall early on leaves a backlog in the banks, so the measured flits start behind
    wait_sent(4, 2000);
    set_ready(CHANNEL_MEM, READY_STALL, 0);
    wait_cycles(60);
    set_ready(CHANNEL_MEM, READY_ALWAYS, 100);
    wait_drained(count * 10 + 4000);
    measured = cycles_per_flit(first + 120, first + count - 120);
    $display("INFO mem_seven: %0.3f cycles per delivered flit over flits %0d to %0d, sender waited %0d cycles for mem credits",
             measured, first + 120, first + count - 120, tx.waited_cycles[CHANNEL_MEM]);
    if (measured > 4.005) begin
      report_error($sformatf("mem_seven: %0.3f cycles per flit, at most 4.00 expected", measured));
    end
    check_registers_end();
  endtask

  // summary
  task automatic finish_run();
    int latency_max = -1;
    int latency_count = 0;
    int corrected_count = 0;
    int corrected_max = -1;
    int histogram[16];
    string latency_text = "";
    string pattern_text = "";
    for (int i = 0; i < 16; i++) begin
      histogram[i] = 0;
    end
    for (int c = 1; c < 4; c++) begin
      latency_count += boards[c].latency_count;
      corrected_count += boards[c].latency_corrected;
      if (boards[c].latency_corrected > 0 && boards[c].latency_corrected_max > corrected_max) begin
        corrected_max = boards[c].latency_corrected_max;
      end
      if (boards[c].latency_count > 0 && boards[c].latency_max > latency_max) begin
        latency_max = boards[c].latency_max;
      end
      for (int i = 0; i < 16; i++) begin
        histogram[i] += boards[c].latency_histogram[i];
      end
      if (boards[c].stream.size() != 0 || boards[c].pending.size() != 0) begin
        report_error($sformatf("%s: %0d slots never delivered, %0d transfers never given a status", channel_name(c),
                               boards[c].stream.size(), boards[c].pending.size()));
      end
    end
    if (missed_status.size() != 0) begin
      report_error($sformatf("%0d statuses never seen", missed_status.size()));
    end
    for (int i = 0; i < 16; i++) begin
      if (histogram[i] != 0) begin
        latency_text = {latency_text, $sformatf(" %0d:%0d", i, histogram[i])};
      end
    end
    $display("INFO %0d arrivals, %0d commits, %0d cancels, %0d retries, %0d transmitter restarts",
             arrivals_seen, commit_statuses, cancel_statuses, retries_seen, tx.restarts);
    for (int k = 1; k < ERROR_KINDS; k++) begin
      if (tx.kind_count[k] != 0) begin
        pattern_text = {pattern_text, $sformatf(" %s:%0d", error_name(k), tx.kind_count[k])};
      end
    end
    $display("INFO %0d transmissions, error patterns sent:%s", tx.transmissions, pattern_text);
    foreach (outcome_count[name]) begin
      $display("INFO outcome %s: %0d", name, outcome_count[name]);
    end
    for (int c = 1; c < 4; c++) begin
      $display("INFO %s: %0d slots in %0d transfers, %0d withdrawn", channel_name(c), boards[c].taken_slots,
               boards[c].taken_transfers, boards[c].withdrawn_slots);
    end
    $display("INFO slot latency over %0d uncontended halves:%s", latency_count, latency_text);
    if (corrected_count > 0) begin
      $display("INFO slot latency over the %0d of them that failed their CRC and were corrected: at most %0d",
               corrected_count, corrected_max);
    end
    $display("INFO longest register access %0d reg_clk cycles", access_latency_max);
    if (latency_count > 0) begin
      $display("FIGURE slot_latency %0d", latency_max);
    end
    if (cancel_latency_max >= 0) begin
      $display("FIGURE cancel_latency %0d", cancel_latency_max);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("INFO %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    model_random source;
    model_random tx_source;
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    error_count = 0;
    model_cycle = 0;
    source = new(seed);
    plan_source = new(seed * 3 + 1);
    ready_source = new(seed * 5 + 2);
    plans = new(plan_source);
    failures = model_self_test(source);
    if (failures != 0) begin
      report_error($sformatf("model self-test: %0d failures", failures));
    end
    // a line's CRC word has its upper bits clear, so a slot left at all ones was not in the file
    for (int i = 0; i < 32; i++) begin
      crc_vectors[i] = '1;
    end
    $readmemh("tests/cases/crc_vectors.txt", crc_vectors);
    for (int i = 0; i < 16; i++) begin
      if (crc_vectors[2 * i + 1][1023:16] == 0) begin
        worked_examples++;
        if (crc16_half(crc_vectors[2 * i]) != crc_vectors[2 * i + 1][15:0]) begin
          report_error($sformatf("model self-test: CRC of worked example %0d differs from tests/cases/crc_vectors.txt", i));
        end
      end
    end
    if (worked_examples < 4) begin
      report_error($sformatf("model self-test: %0d worked examples read from tests/cases/crc_vectors.txt", worked_examples));
    end
    for (int kind = 0; kind < 7; kind++) begin
      int channel[2];
      int length[2];
      if (descriptor_valid(plans.half(HALF_INVALID), channel, length)) begin
        report_error("model self-test: an invalid descriptor form decodes as valid");
      end
    end
    begin
      int channel[2];
      int length[2];
      if (descriptor_valid(make_descriptor(CHANNEL_CACHE, 4, CHANNEL_MEM, 4), channel, length)
          || descriptor_valid(make_descriptor(CHANNEL_MEM, 4, CHANNEL_CACHE, 4), channel, length)
          || descriptor_valid(make_descriptor(CHANNEL_IO, 3, 0, 0) | 16'h0020, channel, length)
          || descriptor_valid(make_descriptor(CHANNEL_CACHE, 1, CHANNEL_MEM, 1) | 16'h8000, channel, length)
          || !descriptor_valid(make_descriptor(CHANNEL_CACHE, 4, CHANNEL_MEM, 3), channel, length)
          || !descriptor_valid(make_descriptor(CHANNEL_MEM, 3, CHANNEL_CACHE, 4), channel, length)) begin
        report_error("model self-test: a two-run descriptor past seven slots, or one with an unused bit set, is misjudged");
      end
    end
    tx_source = new(seed * 7 + 3);
    tx = new(tx_source);
    tracker = new;
    regs = new(tracker);
    view = new(tx, tracker, NUM_BANKS, FLIT_CREDITS);
    for (int c = 1; c < 4; c++) begin
      boards[c] = new(c, tx);
      view.boards[c] = boards[c];
      set_ready(c, READY_ALWAYS, 100);
      committed_slots[c] = 0;
      due_flits[c] = 0;
      credit_overrun_reported[c] = 0;
    end
    $display("INFO test %s seed %0d clk %0.3f ns reg_clk %0.3f ns phase %0.2f ns", test_name, seed, clk_period,
             reg_period, reg_phase);
    bench_ready = 1;
    start_resets();
    case (test_name)
      "clean_mix": test_clean_mix();
      "backpressure": test_backpressure();
      "crc_errors": test_crc_errors();
      "retry": test_retry();
      "framing": test_framing();
      "seq_wrap": test_seq_wrap();
      "resets": test_resets();
      "registers": test_registers();
      "workload": test_workload();
      "mem_stream": test_mem_stream();
      "bank_conflict": test_bank_conflict();
      "replay_rate": test_replay_rate();
      "full_region": test_full_region();
      "seq_merge": test_seq_merge();
      "mem_seven": test_mem_seven();
      "arrival_status": test_arrival_status();
      "old_flit_rewind": test_old_flit_rewind();
      "stale_tag": test_stale_tag();
      "behind_drop": test_behind_drop();
      "discard_end": test_discard_end();
      "rejected_correction": test_rejected_correction();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
