// Searcher top: shared units, the register ring, the TAP and four slices.
module nanay_srch
  import nanay_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          sample_valid,
  input  logic          sample_sync,
  input  logic [31:0]   sample_data,

  output logic          finger_valid,
  input  logic          finger_ready,
  output logic [85:0]   finger_data,
  output logic          peak_valid,
  input  logic          peak_ready,
  output logic [36:0]   peak_data,
  output logic          drc_valid,
  input  logic          drc_ready,
  output logic [23:0]   drc_data,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // SCAN CHAINS
  // Chains 0 to 3 run through slices 1 and 0, chains 4 to 7 through slices 2 and 3. The
  // top's own registers are stitched in behind them in the layout.
  logic [3:0] slice_scan_out [4];

  assign scan_out = {1'b0, slice_scan_out[3], slice_scan_out[0]};

  // REGISTER RING AND CONFIGURATION
  logic          cfg_req;
  logic          cfg_we;
  logic [7:0]    cfg_addr;
  logic [15:0]   cfg_wdata;
  logic          cfg_ack;
  logic          cfg_ready;
  logic [15:0]   cfg_rdata;

  logic          ctrl_search;
  logic          ctrl_fingers;
  logic          ctrl_drc;
  logic [15:0]   srch_start;
  logic [15:0]   srch_count;
  logic [14:0]   srch_pn_i;
  logic [14:0]   srch_pn_q;
  logic [15:0]   srch_half;
  logic [1:0]    srch_segment;
  logic          srch_evdo;
  logic [5:0]    srch_walsh;
  logic [3:0]    srch_nc_shift;
  logic [2:0]    bin_shift;
  logic [15:0]   bin_thr;
  logic          srch_base_load;
  logic [3:0]    fng_alpha;
  logic [3:0]    fng_el_shift;
  logic [7:0]    fng_el_thr;
  logic          fng_load;
  logic [3:0]    fng_load_finger;
  logic          fng_load_enable;
  logic          fng_load_evdo;
  logic [5:0]    fng_load_walsh;
  logic [17:0]   fng_load_pos;
  logic [14:0]   fng_load_pn_i;
  logic [14:0]   fng_load_pn_q;
  logic [15:0]   fng_load_half;
  logic [15:0]   drc_noise;
  logic [255:0]  drc_thr;

  logic [15:0]   wr_half;
  logic          synced;
  logic          mbist_running;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_ready      (cfg_ready),
    .cfg_rdata      (cfg_rdata)
  );

  config_regs u_config_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_ready       (cfg_ready),
    .cfg_rdata       (cfg_rdata),
    .half_count      (wr_half),
    .buffer_synced   (synced),
    .mbist_running   (mbist_running),
    .ctrl_search     (ctrl_search),
    .ctrl_fingers    (ctrl_fingers),
    .ctrl_drc        (ctrl_drc),
    .srch_start      (srch_start),
    .srch_count      (srch_count),
    .srch_pn_i       (srch_pn_i),
    .srch_pn_q       (srch_pn_q),
    .srch_half       (srch_half),
    .srch_segment    (srch_segment),
    .srch_evdo       (srch_evdo),
    .srch_walsh      (srch_walsh),
    .srch_nc_shift   (srch_nc_shift),
    .bin_shift       (bin_shift),
    .bin_thr         (bin_thr),
    .srch_base_load  (srch_base_load),
    .fng_alpha       (fng_alpha),
    .fng_el_shift    (fng_el_shift),
    .fng_el_thr      (fng_el_thr),
    .fng_load        (fng_load),
    .fng_load_finger (fng_load_finger),
    .fng_load_enable (fng_load_enable),
    .fng_load_evdo   (fng_load_evdo),
    .fng_load_walsh  (fng_load_walsh),
    .fng_load_pos    (fng_load_pos),
    .fng_load_pn_i   (fng_load_pn_i),
    .fng_load_pn_q   (fng_load_pn_q),
    .fng_load_half   (fng_load_half),
    .drc_noise       (drc_noise),
    .drc_thr         (drc_thr)
  );

  // TAP AND MBIST
  logic          mbist_go;
  logic [9:0]    mbist_result;
  logic          mbist_stop;
  logic          sched_idle;

  logic [1:0]    buf_bist_mode;
  logic [1:0]    buf_bist_req;
  logic [1:0]    buf_bist_we;
  logic [17:0]   buf_bist_addr;
  logic [127:0]  buf_bist_wdata;
  logic [127:0]  buf_bist_rdata;
  logic          fng_bist_mode;
  logic          fng_bist_req;
  logic          fng_bist_we;
  logic [5:0]    fng_bist_addr;
  logic [63:0]   fng_bist_wdata;
  logic [63:0]   fng_bist_rdata;
  logic          srt_bist_mode;
  logic          srt_bist_req;
  logic          srt_bist_we;
  logic [7:0]    srt_bist_addr;
  logic [31:0]   srt_bist_wdata;
  logic [31:0]   srt_bist_rdata;
  logic          slice_mbist_start;
  logic [3:0]    slice_mbist_done;
  logic [3:0]    slice_mbist_fail;

  jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_go     (mbist_go),
    .mbist_result (mbist_result)
  );

  top_mbist u_mbist_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .mbist_go           (mbist_go),
    .mbist_result       (mbist_result),
    .mbist_running      (mbist_running),
    .mbist_stop         (mbist_stop),
    .sched_idle         (sched_idle),
    .slice_mbist_start  (slice_mbist_start),
    .slice_mbist_done   (slice_mbist_done),
    .slice_mbist_fail   (slice_mbist_fail),
    .bist_mode_sample0  (buf_bist_mode[0]),
    .bist_req_sample0   (buf_bist_req[0]),
    .bist_we_sample0    (buf_bist_we[0]),
    .bist_addr_sample0  (buf_bist_addr[8:0]),
    .bist_wdata_sample0 (buf_bist_wdata[63:0]),
    .bist_rdata_sample0 (buf_bist_rdata[63:0]),
    .bist_mode_sample1  (buf_bist_mode[1]),
    .bist_req_sample1   (buf_bist_req[1]),
    .bist_we_sample1    (buf_bist_we[1]),
    .bist_addr_sample1  (buf_bist_addr[17:9]),
    .bist_wdata_sample1 (buf_bist_wdata[127:64]),
    .bist_rdata_sample1 (buf_bist_rdata[127:64]),
    .bist_mode_finger   (fng_bist_mode),
    .bist_req_finger    (fng_bist_req),
    .bist_we_finger     (fng_bist_we),
    .bist_addr_finger   (fng_bist_addr),
    .bist_wdata_finger  (fng_bist_wdata),
    .bist_rdata_finger  (fng_bist_rdata),
    .bist_mode_peak     (srt_bist_mode),
    .bist_req_peak      (srt_bist_req),
    .bist_we_peak       (srt_bist_we),
    .bist_addr_peak     (srt_bist_addr),
    .bist_wdata_peak    (srt_bist_wdata),
    .bist_rdata_peak    (srt_bist_rdata)
  );

  // SAMPLE BUFFER
  logic [15:0]   rd_half;
  logic          rd_half_valid;
  logic          slot_tick;
  logic          pass_req;
  logic [15:0]   pass_half;
  logic          pass_started;
  logic          pass_stale;
  logic          pass_busy;
  logic [7:0]    pass_left;
  logic          stream_full;
  logic          bcast_valid;
  logic          bcast_first;
  logic          bcast_last;
  logic [127:0]  bcast_data;

  sample_buffer u_sample_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid),
    .sample_sync   (sample_sync),
    .sample_data   (sample_data),
    .write_stop    (mbist_stop),
    .wr_half       (wr_half),
    .rd_half       (rd_half),
    .rd_half_valid (rd_half_valid),
    .synced        (synced),
    .slot_tick     (slot_tick),
    .pass_req      (pass_req),
    .pass_half     (pass_half),
    .pass_started  (pass_started),
    .pass_stale    (pass_stale),
    .pass_busy     (pass_busy),
    .pass_left     (pass_left),
    .stream_full   (stream_full),
    .bcast_valid   (bcast_valid),
    .bcast_first   (bcast_first),
    .bcast_last    (bcast_last),
    .bcast_data    (bcast_data),
    .bist_mode     (buf_bist_mode),
    .bist_req      (buf_bist_req),
    .bist_we       (buf_bist_we),
    .bist_addr     (buf_bist_addr),
    .bist_wdata    (buf_bist_wdata),
    .bist_rdata    (buf_bist_rdata)
  );

  // ARBITER
  logic                 room_west;
  logic                 room_east;
  logic                 win_open;
  logic                 win_parity;
  logic [15:0]          win_start;
  logic [12:0]          win_count;
  logic [2:0]           win_bin_shift;
  logic [15:0]          win_bin_thr;
  logic                 list_done;
  logic                 fq_req;
  logic [3:0]           fq_finger;
  logic                 fq_ack;
  logic                 fq_enable;
  logic                 fq_evdo;
  logic [5:0]           fq_walsh;
  logic [17:0]          fq_pos;
  logic [14:0]          fq_pn_i;
  logic [14:0]          fq_pn_q;
  logic [15:0]          fq_half;
  logic                 fw_req;
  logic [3:0]           fw_finger;
  logic [14:0]          fw_pn_i;
  logic [14:0]          fw_pn_q;
  logic [15:0]          fw_half;
  logic                 fw_ack;
  logic [11:0]          fw_cancel;
  logic                 upd_done;
  logic [3:0]           upd_finger;
  logic                 grant_valid;
  logic [GRANT_W-1:0]   grant_data;

  // SRCH_COUNT is at most 4,096, so its upper bits are dropped here.
  grant_arbiter u_grant_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_search     (ctrl_search),
    .ctrl_fingers    (ctrl_fingers),
    .srch_start      (srch_start),
    .srch_count      (srch_count[12:0]),
    .srch_pn_i       (srch_pn_i),
    .srch_pn_q       (srch_pn_q),
    .srch_half       (srch_half),
    .srch_segment    (srch_segment),
    .srch_evdo       (srch_evdo),
    .srch_walsh      (srch_walsh),
    .srch_nc_shift   (srch_nc_shift),
    .bin_shift       (bin_shift),
    .bin_thr         (bin_thr),
    .srch_base_load  (srch_base_load),
    .synced          (synced),
    .rd_half         (rd_half),
    .rd_half_valid   (rd_half_valid),
    .pass_req        (pass_req),
    .pass_half       (pass_half),
    .pass_started    (pass_started),
    .pass_stale      (pass_stale),
    .pass_busy       (pass_busy),
    .pass_left       (pass_left),
    .stream_full     (stream_full),
    .room_west       (room_west),
    .room_east       (room_east),
    .win_open        (win_open),
    .win_parity      (win_parity),
    .win_start       (win_start),
    .win_count       (win_count),
    .win_bin_shift   (win_bin_shift),
    .win_bin_thr     (win_bin_thr),
    .list_done       (list_done),
    .fq_req          (fq_req),
    .fq_finger       (fq_finger),
    .fq_ack          (fq_ack),
    .fq_enable       (fq_enable),
    .fq_evdo         (fq_evdo),
    .fq_walsh        (fq_walsh),
    .fq_pos          (fq_pos),
    .fq_pn_i         (fq_pn_i),
    .fq_pn_q         (fq_pn_q),
    .fq_half         (fq_half),
    .fw_req          (fw_req),
    .fw_finger       (fw_finger),
    .fw_pn_i         (fw_pn_i),
    .fw_pn_q         (fw_pn_q),
    .fw_half         (fw_half),
    .fw_ack          (fw_ack),
    .fw_cancel       (fw_cancel),
    .upd_done        (upd_done),
    .upd_finger      (upd_finger),
    .fng_load        (fng_load),
    .fng_load_finger (fng_load_finger),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .mbist_stop      (mbist_stop),
    .sched_idle      (sched_idle)
  );

  // SLICES
  // Slices 1 and 2 sit beside the top and take the broadcast and grants from it. The outer
  // slices 0 and 3 take them from the inner slices' output registers.
  logic [3:0]                 slice_bcast_valid;
  logic [3:0]                 slice_bcast_first;
  logic [3:0]                 slice_bcast_last;
  logic [3:0][BCAST_W-1:0]    slice_bcast_data;
  logic [3:0]                 slice_grant_valid;
  logic [3:0][GRANT_W-1:0]    slice_grant_data;
  logic [3:0]                 slice_result_valid;
  logic [3:0]                 slice_result_ready;
  logic [3:0][RESULT_W-1:0]   slice_result_data;
  logic [3:0]                 slice_in_valid;
  logic [3:0]                 slice_in_ready;
  logic [3:0][RESULT_W-1:0]   slice_in_data;
  logic [3:0]                 slice_room_out;
  logic [3:0]                 slice_room_in;
  logic [3:0]                 bcast_in_valid;
  logic [3:0]                 bcast_in_first;
  logic [3:0]                 bcast_in_last;
  logic [3:0][BCAST_W-1:0]    bcast_in_data;
  logic [3:0]                 grant_in_valid;
  logic [3:0][GRANT_W-1:0]    grant_in_data;

  assign bcast_in_valid = {slice_bcast_valid[2], bcast_valid, bcast_valid, slice_bcast_valid[1]};
  assign bcast_in_first = {slice_bcast_first[2], bcast_first, bcast_first, slice_bcast_first[1]};
  assign bcast_in_last = {slice_bcast_last[2], bcast_last, bcast_last, slice_bcast_last[1]};
  assign bcast_in_data = {slice_bcast_data[2], bcast_data, bcast_data, slice_bcast_data[1]};
  assign grant_in_valid = {slice_grant_valid[2], grant_valid, grant_valid, slice_grant_valid[1]};
  assign grant_in_data = {slice_grant_data[2], grant_data, grant_data, slice_grant_data[1]};

  assign slice_in_valid = {1'b0, slice_result_valid[3], slice_result_valid[0], 1'b0};
  assign slice_in_data = {{RESULT_W{1'b0}}, slice_result_data[3], slice_result_data[0],
                          {RESULT_W{1'b0}}};
  assign slice_room_in = {1'b1, slice_room_out[3], slice_room_out[0], 1'b1};
  assign room_west = slice_room_out[1];
  assign room_east = slice_room_out[2];

  logic west_ready;
  logic east_ready;

  assign slice_result_ready = {slice_in_ready[2], east_ready, west_ready, slice_in_ready[1]};

  srch_slice u_slice0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (2'd0),
    .bcast_in_valid   (bcast_in_valid[0]),
    .bcast_in_first   (bcast_in_first[0]),
    .bcast_in_last    (bcast_in_last[0]),
    .bcast_in_data    (bcast_in_data[0]),
    .grant_in_valid   (grant_in_valid[0]),
    .grant_in_data    (grant_in_data[0]),
    .bcast_out_valid  (slice_bcast_valid[0]),
    .bcast_out_first  (slice_bcast_first[0]),
    .bcast_out_last   (slice_bcast_last[0]),
    .bcast_out_data   (slice_bcast_data[0]),
    .grant_out_valid  (slice_grant_valid[0]),
    .grant_out_data   (slice_grant_data[0]),
    .result_out_valid (slice_result_valid[0]),
    .result_out_ready (slice_result_ready[0]),
    .result_out_data  (slice_result_data[0]),
    .result_in_valid  (slice_in_valid[0]),
    .result_in_ready  (slice_in_ready[0]),
    .result_in_data   (slice_in_data[0]),
    .room_out         (slice_room_out[0]),
    .room_in          (slice_room_in[0]),
    .mbist_start      (slice_mbist_start),
    .mbist_done       (slice_mbist_done[0]),
    .mbist_fail       (slice_mbist_fail[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_out[1]),
    .scan_out         (slice_scan_out[0])
  );

  srch_slice u_slice1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (2'd1),
    .bcast_in_valid   (bcast_in_valid[1]),
    .bcast_in_first   (bcast_in_first[1]),
    .bcast_in_last    (bcast_in_last[1]),
    .bcast_in_data    (bcast_in_data[1]),
    .grant_in_valid   (grant_in_valid[1]),
    .grant_in_data    (grant_in_data[1]),
    .bcast_out_valid  (slice_bcast_valid[1]),
    .bcast_out_first  (slice_bcast_first[1]),
    .bcast_out_last   (slice_bcast_last[1]),
    .bcast_out_data   (slice_bcast_data[1]),
    .grant_out_valid  (slice_grant_valid[1]),
    .grant_out_data   (slice_grant_data[1]),
    .result_out_valid (slice_result_valid[1]),
    .result_out_ready (slice_result_ready[1]),
    .result_out_data  (slice_result_data[1]),
    .result_in_valid  (slice_in_valid[1]),
    .result_in_ready  (slice_in_ready[1]),
    .result_in_data   (slice_in_data[1]),
    .room_out         (slice_room_out[1]),
    .room_in          (slice_room_in[1]),
    .mbist_start      (slice_mbist_start),
    .mbist_done       (slice_mbist_done[1]),
    .mbist_fail       (slice_mbist_fail[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (slice_scan_out[1])
  );

  srch_slice u_slice2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (2'd2),
    .bcast_in_valid   (bcast_in_valid[2]),
    .bcast_in_first   (bcast_in_first[2]),
    .bcast_in_last    (bcast_in_last[2]),
    .bcast_in_data    (bcast_in_data[2]),
    .grant_in_valid   (grant_in_valid[2]),
    .grant_in_data    (grant_in_data[2]),
    .bcast_out_valid  (slice_bcast_valid[2]),
    .bcast_out_first  (slice_bcast_first[2]),
    .bcast_out_last   (slice_bcast_last[2]),
    .bcast_out_data   (slice_bcast_data[2]),
    .grant_out_valid  (slice_grant_valid[2]),
    .grant_out_data   (slice_grant_data[2]),
    .result_out_valid (slice_result_valid[2]),
    .result_out_ready (slice_result_ready[2]),
    .result_out_data  (slice_result_data[2]),
    .result_in_valid  (slice_in_valid[2]),
    .result_in_ready  (slice_in_ready[2]),
    .result_in_data   (slice_in_data[2]),
    .room_out         (slice_room_out[2]),
    .room_in          (slice_room_in[2]),
    .mbist_start      (slice_mbist_start),
    .mbist_done       (slice_mbist_done[2]),
    .mbist_fail       (slice_mbist_fail[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (slice_scan_out[2])
  );

  srch_slice u_slice3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (2'd3),
    .bcast_in_valid   (bcast_in_valid[3]),
    .bcast_in_first   (bcast_in_first[3]),
    .bcast_in_last    (bcast_in_last[3]),
    .bcast_in_data    (bcast_in_data[3]),
    .grant_in_valid   (grant_in_valid[3]),
    .grant_in_data    (grant_in_data[3]),
    .bcast_out_valid  (slice_bcast_valid[3]),
    .bcast_out_first  (slice_bcast_first[3]),
    .bcast_out_last   (slice_bcast_last[3]),
    .bcast_out_data   (slice_bcast_data[3]),
    .grant_out_valid  (slice_grant_valid[3]),
    .grant_out_data   (slice_grant_data[3]),
    .result_out_valid (slice_result_valid[3]),
    .result_out_ready (slice_result_ready[3]),
    .result_out_data  (slice_result_data[3]),
    .result_in_valid  (slice_in_valid[3]),
    .result_in_ready  (slice_in_ready[3]),
    .result_in_data   (slice_in_data[3]),
    .room_out         (slice_room_out[3]),
    .room_in          (slice_room_in[3]),
    .mbist_start      (slice_mbist_start),
    .mbist_done       (slice_mbist_done[3]),
    .mbist_fail       (slice_mbist_fail[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_out[2]),
    .scan_out         (slice_scan_out[3])
  );

  // RESULTS
  logic                 srt_w_valid;
  logic                 srt_w_ready;
  logic [RESULT_W-1:0]  srt_w_data;
  logic                 srt_e_valid;
  logic                 srt_e_ready;
  logic [RESULT_W-1:0]  srt_e_data;
  logic                 fres_valid;
  logic [RESULT_W-1:0]  fres_data;

  result_merge u_result_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .west_valid  (slice_result_valid[1]),
    .west_ready  (west_ready),
    .west_data   (slice_result_data[1]),
    .east_valid  (slice_result_valid[2]),
    .east_ready  (east_ready),
    .east_data   (slice_result_data[2]),
    .srt_w_valid (srt_w_valid),
    .srt_w_ready (srt_w_ready),
    .srt_w_data  (srt_w_data),
    .srt_e_valid (srt_e_valid),
    .srt_e_ready (srt_e_ready),
    .srt_e_data  (srt_e_data),
    .fres_valid  (fres_valid),
    .fres_data   (fres_data)
  );

  peak_sorter u_peak_sorter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .win_open      (win_open),
    .win_parity    (win_parity),
    .win_start     (win_start),
    .win_count     (win_count),
    .win_bin_shift (win_bin_shift),
    .win_bin_thr   (win_bin_thr),
    .srt_w_valid   (srt_w_valid),
    .srt_w_ready   (srt_w_ready),
    .srt_w_data    (srt_w_data),
    .srt_e_valid   (srt_e_valid),
    .srt_e_ready   (srt_e_ready),
    .srt_e_data    (srt_e_data),
    .list_done     (list_done),
    .peak_valid    (peak_valid),
    .peak_ready    (peak_ready),
    .peak_data     (peak_data),
    .bist_mode     (srt_bist_mode),
    .bist_req      (srt_bist_req),
    .bist_we       (srt_bist_we),
    .bist_addr     (srt_bist_addr),
    .bist_wdata    (srt_bist_wdata),
    .bist_rdata    (srt_bist_rdata)
  );

  // FINGERS AND DRC
  logic          drc_upd_valid;
  logic [33:0]   drc_upd_signal;
  logic [33:0]   drc_upd_noise;
  logic          rep_valid;
  logic [23:0]   rep_data;

  finger_datapath u_finger_datapath (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fng_alpha       (fng_alpha),
    .fng_el_shift    (fng_el_shift),
    .fng_el_thr      (fng_el_thr),
    .ctrl_fingers    (ctrl_fingers),
    .fng_load        (fng_load),
    .fng_load_finger (fng_load_finger),
    .fng_load_enable (fng_load_enable),
    .fng_load_evdo   (fng_load_evdo),
    .fng_load_walsh  (fng_load_walsh),
    .fng_load_pos    (fng_load_pos),
    .fng_load_pn_i   (fng_load_pn_i),
    .fng_load_pn_q   (fng_load_pn_q),
    .fng_load_half   (fng_load_half),
    .fq_req          (fq_req),
    .fq_finger       (fq_finger),
    .fq_ack          (fq_ack),
    .fq_enable       (fq_enable),
    .fq_evdo         (fq_evdo),
    .fq_walsh        (fq_walsh),
    .fq_pos          (fq_pos),
    .fq_pn_i         (fq_pn_i),
    .fq_pn_q         (fq_pn_q),
    .fq_half         (fq_half),
    .fw_req          (fw_req),
    .fw_finger       (fw_finger),
    .fw_pn_i         (fw_pn_i),
    .fw_pn_q         (fw_pn_q),
    .fw_half         (fw_half),
    .fw_ack          (fw_ack),
    .fw_cancel       (fw_cancel),
    .upd_done        (upd_done),
    .upd_finger      (upd_finger),
    .fres_valid      (fres_valid),
    .fres_data       (fres_data),
    .drc_upd_valid   (drc_upd_valid),
    .drc_upd_signal  (drc_upd_signal),
    .drc_upd_noise   (drc_upd_noise),
    .finger_valid    (finger_valid),
    .finger_ready    (finger_ready),
    .finger_data     (finger_data),
    .bist_mode       (fng_bist_mode),
    .bist_req        (fng_bist_req),
    .bist_we         (fng_bist_we),
    .bist_addr       (fng_bist_addr),
    .bist_wdata      (fng_bist_wdata),
    .bist_rdata      (fng_bist_rdata)
  );

  drc_estimator u_drc_estimator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ctrl_drc       (ctrl_drc),
    .drc_noise      (drc_noise),
    .drc_thr        (drc_thr),
    .slot_tick      (slot_tick),
    .drc_upd_valid  (drc_upd_valid),
    .drc_upd_signal (drc_upd_signal),
    .drc_upd_noise  (drc_upd_noise),
    .rep_valid      (rep_valid),
    .rep_data       (rep_data)
  );

  // The relay sits at the east edge, 3.5 mm from the core's reset synchronizer, so it
  // releases the core reset through a synchronizer of its own, as each slice does.
  logic drc_rst_n;

  reset_sync u_drc_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (drc_rst_n)
  );

  drc_relay u_drc_relay (
    .clk       (clk),
    .rst_n     (drc_rst_n),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .drc_valid (drc_valid),
    .drc_ready (drc_ready),
    .drc_data  (drc_data)
  );

  // GRANT LEAD CHECK
  // Every lane must hold its grant before the pass's first word is read.
  logic [2:0] grant_age;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_age <= 3'd7;
    end else if (grant_valid) begin
      grant_age <= 3'd0;
    end else if (grant_age != 3'd7) begin
      grant_age <= grant_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && pass_started) begin
      assert (grant_age >= 3'd3)
        else $error("nanay_srch: pass started within four cycles of a grant");
    end
  end

  // GRANT LATENCY CHECK
  // A grant must reach its lane within four cycles of the arbiter's grant register, by plan
  // two cycles for the inner slices and three for the outer ones. The last of these cycles
  // lies inside the slice, whose own check ties every lane load to the cycle after its input
  // register, so here each grant is timed to that register (grant_out) and one is added. A
  // grant is looked up among the last three issued, and one that is older counts as five.
  localparam int GRANT_LIMIT = 4;

  function automatic int lane_cycles(input logic [GRANT_W-1:0] data,
                                     input logic [3:1][GRANT_W:0] history);
    for (int d = 1; d <= 3; d++) begin
      if (history[d] == {1'b1, data}) return d + 1;
    end
    return GRANT_LIMIT + 1;
  endfunction

  let issued(d) = $past({grant_valid, grant_data}, d);

  for (genvar s = 0; s < 4; s++) begin : g_grant_latency
    localparam int PLANNED = (s == 1 || s == 2) ? 2 : 3;
    let cycles = lane_cycles(slice_grant_data[s], {issued(3), issued(2), issued(1)});

    // The latency is reported at the first grant of each burst, and no largest value is kept.
    // Synthesis refuses a concurrent assertion whose action writes a variable and builds the
    // action of an immediate one, which changes the netlist. The pass action also runs in
    // cycles without a grant.
    grant_in_time: assert property (@(posedge clk) disable iff (!core_rst_n)
                                     slice_grant_valid[s] |-> cycles <= GRANT_LIMIT)
      begin
        if ($sampled(slice_grant_valid[s]) && !$past(slice_grant_valid[s])) begin
          $info("nanay_srch: slice %0d, grant to lane latency %0d cycles", s, cycles);
        end
      end
      else $error("nanay_srch: a grant reached the lanes of slice %0d after more than %0d cycles", s, GRANT_LIMIT);

    grant_as_planned: assert property (@(posedge clk) disable iff (!core_rst_n)
                                       slice_grant_valid[s] |-> cycles == PLANNED)
      else $error("nanay_srch: a grant reached the lanes of slice %0d after %0d cycles, planned %0d", s, cycles,
                  PLANNED);

    // Every grant must also arrive. A reset in the last two cycles still holds core_rst_n low
    // at this edge, because it leaves through two synchronizer stages.
    grant_arrives: assert property (@(posedge clk) disable iff (!core_rst_n)
                                    $past(grant_valid, PLANNED - 1)
                                    |-> slice_grant_valid[s] && slice_grant_data[s] == $past(grant_data, PLANNED - 1))
      else $error("nanay_srch: a grant is missing from the input register of slice %0d", s);
  end

endmodule
