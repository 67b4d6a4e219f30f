// Agrimony-FlitRx receive flit layer, top level (NUM_BANKS from 12 to 16)
module flitrx
  import flitrx_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         phy_valid,
  input  logic         phy_start,
  input  logic [511:0] phy_data,

  output logic         io_valid,
  input  logic         io_ready,
  output logic [255:0] io_data,
  output logic [1:0]   io_keep,
  output logic [9:0]   io_seq,
  output logic         io_committed,
  output logic         io_status_valid,
  output logic [9:0]   io_status_seq,
  output logic         io_status_cancel,

  output logic         cache_valid,
  input  logic         cache_ready,
  output logic [255:0] cache_data,
  output logic [1:0]   cache_keep,
  output logic [9:0]   cache_seq,
  output logic         cache_committed,
  output logic         cache_status_valid,
  output logic [9:0]   cache_status_seq,
  output logic         cache_status_cancel,

  output logic         mem_valid,
  input  logic         mem_ready,
  output logic [511:0] mem_data,
  output logic [3:0]   mem_keep,
  output logic [9:0]   mem_seq,
  output logic         mem_committed,
  output logic         mem_status_valid,
  output logic [9:0]   mem_status_seq,
  output logic         mem_status_cancel,

  output logic         tx_retry_valid,
  output logic [9:0]   tx_retry_seq,
  output logic [2:0]   tx_credit_io_slots,
  output logic         tx_credit_io_flits,
  output logic [2:0]   tx_credit_cache_slots,
  output logic         tx_credit_cache_flits,
  output logic [2:0]   tx_credit_mem_slots,
  output logic         tx_credit_mem_flits,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The flow stitches the chains, so the RTL only ties the outputs.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------------------
  // Resets

  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_reset_core (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_reset_reg (
    .clk        (reg_clk),
    .raw_rst_n  (reg_rst_n),
    .sync_rst_n (port_rst_n)
  );

  // ---------------------------------------------------------------------------------------
  // Front end

  logic                 beat_valid;
  logic [1:0]           beat_index;
  logic [3:0]           beat_slot;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 live_half_valid;
  logic                 live_half_index;
  logic [3:0]           live_flit_slot;
  logic [BEAT_BITS-1:0] live_beat_even;
  logic [BEAT_BITS-1:0] live_beat_odd;
  logic [SEQ_BITS-1:0]  live_seq;
  logic [DESC_BITS-1:0] live_desc;
  logic [DESC_BITS-1:0] live_desc_early;
  logic                 live_desc_early_valid;
  logic                 flit_start_valid;
  logic [3:0]           flit_start_slot;
  logic                 framing_error;

  rx_ingress u_rx_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .phy_valid        (phy_valid),
    .phy_start        (phy_start),
    .phy_data         (phy_data),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_slot        (beat_slot),
    .beat_data        (beat_data),
    .live_half_valid  (live_half_valid),
    .live_half_index  (live_half_index),
    .live_flit_slot   (live_flit_slot),
    .live_beat_even   (live_beat_even),
    .live_beat_odd    (live_beat_odd),
    .live_seq         (live_seq),
    .live_desc        (live_desc),
    .live_desc_early  (live_desc_early),
    .live_desc_early_valid (live_desc_early_valid),
    .flit_start_valid (flit_start_valid),
    .flit_start_slot  (flit_start_slot),
    .framing_error    (framing_error)
  );

  logic [15:0] live_remainder;
  logic        live_crc_ok;

  crc_check u_crc_check (
    .clk            (clk),
    .beat_data      (beat_data),
    .beat_odd       (beat_index[0]),
    .live_remainder (live_remainder),
    .live_crc_ok    (live_crc_ok)
  );

  logic              syndrome_valid;
  logic [3:0]        syndrome_slot;
  logic [2:0][7:0]   syndrome_s0;
  logic [2:0]        syndrome_s0_zero;
  logic [2:0]        syndrome_s1_zero;
  logic [2:0][24:0]  syndrome_s0_residue;
  logic [2:0][24:0]  syndrome_s1_residue;

  fec_syndrome u_fec_syndrome (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_slot           (beat_slot),
    .beat_data           (beat_data),
    .syndrome_valid      (syndrome_valid),
    .syndrome_slot       (syndrome_slot),
    .syndrome_s0         (syndrome_s0),
    .syndrome_s1_scaled  (),
    .syndrome_s0_zero    (syndrome_s0_zero),
    .syndrome_s1_zero    (syndrome_s1_zero),
    .syndrome_s0_residue (syndrome_s0_residue),
    .syndrome_s1_residue (syndrome_s1_residue)
  );

  logic                 fec_replay_valid;
  logic                 fec_corrects_half0;
  logic [2:0][3:0]      fec_write_beat_hot;
  logic [2:0][127:0]    fec_write_half_byte_hot;
  logic [2:0][7:0]      fec_write_magnitude;
  logic              fec_valid;
  logic [3:0]        fec_flit_slot;
  logic              fec_error;
  logic              fec_uncorrectable;
  logic [1:0]        fec_touches_half;
  logic [2:0][3:0]   fec_code_beat_hot;
  logic [2:0][127:0] fec_code_half_byte_hot;
  logic [2:0][7:0]   fec_code_magnitude;

  // The per-code index, byte, beat and lane outputs are not used by the replay engine. The copies
  // for the replay engine, the correction masks and the tracker stay open until those units take them.
  fec_locator u_fec_locator (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .syndrome_valid         (syndrome_valid),
    .syndrome_slot          (syndrome_slot),
    .syndrome_s0            (syndrome_s0),
    .syndrome_s0_zero       (syndrome_s0_zero),
    .syndrome_s1_zero       (syndrome_s1_zero),
    .syndrome_s0_residue    (syndrome_s0_residue),
    .syndrome_s1_residue    (syndrome_s1_residue),
    .fec_valid              (fec_valid),
    .fec_flit_slot          (fec_flit_slot),
    .fec_error              (fec_error),
    .fec_uncorrectable      (fec_uncorrectable),
    .fec_touches_half       (fec_touches_half),
    .fec_code_correct       (),
    .fec_code_uncorrectable (),
    .fec_code_index         (),
    .fec_code_byte          (),
    .fec_code_beat          (),
    .fec_code_lane          (),
    .fec_code_beat_hot      (fec_code_beat_hot),
    .fec_code_half_byte_hot (fec_code_half_byte_hot),
    .fec_code_magnitude     (fec_code_magnitude),
    .fec_replay_valid       (fec_replay_valid),
    .fec_flit_slot_hot      (),
    .fec_corrects_half0     (fec_corrects_half0),
    .fec_write_beat_hot     (fec_write_beat_hot),
    .fec_write_half_byte_hot (fec_write_half_byte_hot),
    .fec_write_magnitude    (fec_write_magnitude)
  );

  logic                 shadow_read_enable;
  logic [5:0]           shadow_read_row;
  logic [BEAT_BITS-1:0] shadow_read_data;

  shadow_queue u_shadow_queue (
    .clk          (clk),
    .write_enable (beat_valid),
    .write_row    ({beat_slot, beat_index}),
    .write_data   (beat_data),
    .read_enable  (shadow_read_enable),
    .read_row     (shadow_read_row),
    .read_data    (shadow_read_data)
  );

  logic                 replay_half_valid;
  logic                 replay_half_index;
  logic [3:0]           replay_flit_slot;
  logic [BEAT_BITS-1:0] replay_beat_even;
  logic [BEAT_BITS-1:0] replay_beat_odd;
  logic [SEQ_BITS-1:0]  replay_seq;
  logic [DESC_BITS-1:0] replay_desc;
  logic [1:0]           fec_recheck_ok;
  logic [DESC_BITS-1:0] replay_desc_next;
  logic                 fec_desc_touched;

  replay_engine u_replay_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_slot          (beat_slot),
    .shadow_read_enable (shadow_read_enable),
    .shadow_read_row    (shadow_read_row),
    .shadow_read_data   (shadow_read_data),
    .live_half_valid    (live_half_valid),
    .live_half_index    (live_half_index),
    .live_flit_slot     (live_flit_slot),
    .live_remainder     (live_remainder),
    .fec_valid              (fec_valid),
    .fec_code_beat_hot      (fec_code_beat_hot),
    .fec_code_half_byte_hot (fec_code_half_byte_hot),
    .fec_code_magnitude     (fec_code_magnitude),
    .replay_half_valid  (replay_half_valid),
    .replay_half_index  (replay_half_index),
    .replay_flit_slot   (replay_flit_slot),
    .replay_beat_even   (replay_beat_even),
    .replay_beat_odd    (replay_beat_odd),
    .replay_seq         (replay_seq),
    .replay_desc        (replay_desc),
    .replay_desc_next   (replay_desc_next),
    .fec_replay_valid   (fec_replay_valid),
    .fec_write_beat_hot (fec_write_beat_hot),
    .fec_write_half_byte_hot (fec_write_half_byte_hot),
    .fec_write_magnitude (fec_write_magnitude),
    .fec_desc_touched   (fec_desc_touched),
    .fec_recheck_ok     (fec_recheck_ok)
  );

  // ---------------------------------------------------------------------------------------
  // Tracker and write crossbar

  logic                write_live_load;
  logic                write_replay_load;
  logic                write_replay_rewind;
  logic                write_cancel;
  logic                write_release;
  logic                write_release_replay;
  logic                write_checkpoint;
  logic [SEQ_BITS-1:0] write_release_seq;
  logic [3:0]          write_release_tag;
  logic                write_release_match;
  logic                flit_done;
  logic [SEQ_BITS-1:0] flit_done_seq;
  logic                rewind_valid;
  logic [SEQ_BITS-1:0] rewind_seq;
  logic                status_valid;
  logic [SEQ_BITS-1:0] status_seq;
  logic [3:0]          status_tag;
  logic [3:0]          status_next_tag;
  logic                status_cancel;
  logic                event_crc_fail;
  logic                event_corrected;
  logic                event_uncorrectable;
  logic                event_retry;
  logic                event_cancel;
  logic                event_seq_drop;
  logic                event_protocol;
  logic [SEQ_BITS-1:0] expected_seq;
  logic                discard_mode;

  flit_tracker u_flit_tracker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .live_half_valid      (live_half_valid),
    .live_half_index      (live_half_index),
    .live_flit_slot       (live_flit_slot),
    .live_even_seq        (live_beat_even[SEQ_BITS-1:0]),
    .live_crc_ok          (live_crc_ok),
    .live_seq             (live_seq),
    .live_desc            (live_desc),
    .replay_half_valid    (replay_half_valid),
    .replay_half_index    (replay_half_index),
    .replay_flit_slot     (replay_flit_slot),
    .replay_seq           (replay_seq),
    .replay_desc          (replay_desc),
    .fec_valid            (fec_valid),
    .fec_flit_slot        (fec_flit_slot),
    .fec_error            (fec_error),
    .fec_uncorrectable    (fec_uncorrectable),
    .fec_touches_half     (fec_touches_half),
    .fec_recheck_ok       (fec_recheck_ok),
    .fec_desc_touched     (fec_desc_touched),
    .fec_corrects_half0   (fec_corrects_half0),
    .flit_start_valid     (flit_start_valid),
    .flit_start_slot      (flit_start_slot),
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
    .flit_done            (flit_done),
    .flit_done_seq        (flit_done_seq),
    .rewind_valid         (rewind_valid),
    .rewind_seq           (rewind_seq),
    .status_valid         (status_valid),
    .status_seq           (status_seq),
    .status_tag           (status_tag),
    .status_next_tag      (status_next_tag),
    .status_cancel        (status_cancel),
    .tx_retry_valid       (tx_retry_valid),
    .tx_retry_seq         (tx_retry_seq),
    .event_crc_fail       (event_crc_fail),
    .event_corrected      (event_corrected),
    .event_uncorrectable  (event_uncorrectable),
    .event_retry          (event_retry),
    .event_cancel         (event_cancel),
    .event_seq_drop       (event_seq_drop),
    .event_protocol       (event_protocol),
    .expected_seq         (expected_seq),
    .discard_mode         (discard_mode)
  );

  logic [NUM_BANKS-1:0]                bank_we;
  logic [NUM_BANKS-1:0][7:0]           bank_waddr;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] bank_wdata;
  logic [NUM_BANKS-1:0]                bank_we_next;
  logic                                piece_valid;
  logic [1:0]                          piece_channel;
  logic [2:0]                          piece_count;
  logic [PTR_BITS-1:0]                 piece_ptr;
  logic [SEQ_BITS-1:0]                 piece_seq;
  logic [SEQ_BITS-1:0]                 piece_seq_next;
  logic [3:0]                          piece_tag;
  logic                                piece_status_match;
  logic                                piece_committed;
  logic                                piece_run_start;
  logic [3:0][SLOT_BITS-1:0]           piece_slots;
  logic [2:0]                          rewind_mask;
  logic [2:0][PTR_BITS-1:0]            rewind_ptr;

  write_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_xbar (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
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
    .piece_seq_next       (piece_seq_next),
    .piece_tag            (piece_tag),
    .piece_status_match   (piece_status_match),
    .piece_committed      (piece_committed),
    .piece_run_start      (piece_run_start),
    .piece_slots          (piece_slots),
    .rewind_mask          (rewind_mask),
    .rewind_ptr           (rewind_ptr)
  );

  // ---------------------------------------------------------------------------------------
  // Receive buffer and read side

  logic [NUM_BANKS-1:0]                bank_re;
  logic [NUM_BANKS-1:0][7:0]           bank_raddr;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] bank_rdata;

  rxbuf #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rxbuf (
    .clk        (clk),
    .bank_we    (bank_we),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata),
    .bank_re    (bank_re),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata)
  );

  logic [2:0][3:0]            desc_left;
  logic [2:0][SEQ_BITS-1:0]   desc_seq;
  logic [2:0][3:0]            desc_tag;
  logic [2:0]                 desc_committed;
  logic [2:0]                 rewind_read;
  logic [2:0][2:0]            grant_count;
  logic [2:0][2:0]            forward_count;
  logic [2:0]                 place_free;
  logic [2:0]                 alloc_valid;
  logic [2:0]                 alloc_forward;
  logic [2:0][2:0]            alloc_count;
  logic [2:0][SEQ_BITS-1:0]   alloc_seq;
  logic [2:0][3:0]            alloc_tag;
  logic [2:0]                 alloc_committed;
  logic [2:0]                 forward_rest;
  logic [3:0][NUM_BANKS-1:0]  lane_select;
  logic [2:0][3:0]            lane_first;

  read_sched #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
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

  logic [255:0] fill_data_io;
  logic [255:0] fill_data_cache;
  logic [511:0] fill_data_mem;

  read_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_xbar (
    .clk             (clk),
    .bank_rdata      (bank_rdata),
    .lane_select     (lane_select),
    .lane_first      (lane_first),
    .fill_data_io    (fill_data_io),
    .fill_data_cache (fill_data_cache),
    .fill_data_mem   (fill_data_mem)
  );

  chan_out #(
    .PORT_SLOTS (IO_PORT_SLOTS)
  ) u_chan_io (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .valid              (io_valid),
    .ready              (io_ready),
    .data               (io_data),
    .keep               (io_keep),
    .seq                (io_seq),
    .committed          (io_committed),
    .status_valid       (io_status_valid),
    .status_seq         (io_status_seq),
    .status_cancel      (io_status_cancel)
  );

  chan_out #(
    .PORT_SLOTS (CACHE_PORT_SLOTS)
  ) u_chan_cache (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .valid              (cache_valid),
    .ready              (cache_ready),
    .data               (cache_data),
    .keep               (cache_keep),
    .seq                (cache_seq),
    .committed          (cache_committed),
    .status_valid       (cache_status_valid),
    .status_seq         (cache_status_seq),
    .status_cancel      (cache_status_cancel)
  );

  chan_out #(
    .PORT_SLOTS (MEM_PORT_SLOTS)
  ) u_chan_mem (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .valid              (mem_valid),
    .ready              (mem_ready),
    .data               (mem_data),
    .keep               (mem_keep),
    .seq                (mem_seq),
    .committed          (mem_committed),
    .status_valid       (mem_status_valid),
    .status_seq         (mem_status_seq),
    .status_cancel      (mem_status_cancel)
  );

  credit_return #(
    .NUM_BANKS (NUM_BANKS)
  ) u_credit_return (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .piece_valid           (piece_valid),
    .piece_channel         (piece_channel),
    .piece_count           (piece_count),
    .piece_seq             (piece_seq),
    .piece_seq_next        (piece_seq_next),
    .piece_tag             (piece_tag),
    .piece_committed       (piece_committed),
    .piece_status_match    (piece_status_match),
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
    .tx_credit_io_slots    (tx_credit_io_slots),
    .tx_credit_io_flits    (tx_credit_io_flits),
    .tx_credit_cache_slots (tx_credit_cache_slots),
    .tx_credit_cache_flits (tx_credit_cache_flits),
    .tx_credit_mem_slots   (tx_credit_mem_slots),
    .tx_credit_mem_flits   (tx_credit_mem_flits)
  );

  // flit_done after the last piece
  // credit_return opens a new entry for a piece whose tail entry is complete, so no piece may
  // follow the flit_done of its number. flit_done comes in number order, so every piece must
  // lie ahead of the last flit_done, within half the number range.
  logic                done_seen;
  logic [SEQ_BITS-1:0] done_last;
  logic [SEQ_BITS-1:0] piece_distance;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_seen <= 1'b0;
    end else if (flit_done) begin
      done_seen <= 1'b1;
    end
    if (flit_done) begin
      done_last <= flit_done_seq;
    end
  end

  assign piece_distance = piece_seq - done_last;

  assert property (@(posedge clk) disable iff (!core_rst_n)
                   flit_done && done_seen |-> flit_done_seq == done_last + 1'b1);
  assert property (@(posedge clk) disable iff (!core_rst_n)
                   piece_valid && done_seen |-> (piece_distance != '0) && !piece_distance[SEQ_BITS-1]);

  // ---------------------------------------------------------------------------------------
  // Counters and register port

  logic        request_level;
  logic [7:0]  address_hold;
  logic        write_hold;
  logic [15:0] wdata_hold;
  logic        acknowledge_level;
  logic        irq_level;
  logic [31:0] rdata_hold;

  err_counters u_err_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .event_crc_fail      (event_crc_fail),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_retry         (event_retry),
    .event_cancel        (event_cancel),
    .event_seq_drop      (event_seq_drop),
    .event_protocol      (event_protocol),
    .framing_error       (framing_error),
    .expected_seq        (expected_seq),
    .discard_mode        (discard_mode),
    .request_level       (request_level),
    .address_hold        (address_hold),
    .write_hold          (write_hold),
    .wdata_hold          (wdata_hold),
    .acknowledge_level   (acknowledge_level),
    .irq_level           (irq_level),
    .rdata_hold          (rdata_hold)
  );

  reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .request_level     (request_level),
    .address_hold      (address_hold),
    .write_hold        (write_hold),
    .wdata_hold        (wdata_hold),
    .acknowledge_level (acknowledge_level),
    .irq_level         (irq_level),
    .rdata_hold        (rdata_hold)
  );

endmodule
