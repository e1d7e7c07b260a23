// Search slice: LANES correlator lanes with their energy unit and result link.
module srch_slice
  import nanay_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,

  input  logic         bcast_in_valid,
  input  logic         bcast_in_first,
  input  logic         bcast_in_last,
  input  logic [127:0] bcast_in_data,
  input  logic         grant_in_valid,
  input  logic [74:0]  grant_in_data,

  output logic         bcast_out_valid,
  output logic         bcast_out_first,
  output logic         bcast_out_last,
  output logic [127:0] bcast_out_data,
  output logic         grant_out_valid,
  output logic [74:0]  grant_out_data,

  output logic         result_out_valid,
  input  logic         result_out_ready,
  output logic [57:0]  result_out_data,
  input  logic         result_in_valid,
  output logic         result_in_ready,
  input  logic [57:0]  result_in_data,
  output logic         room_out,
  input  logic         room_in,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int ENTRY_W = 82;

  // INPUT REGISTERS
  logic             rst_n_sync;
  logic [7:0]       lane_base;
  logic [7:0]       word_index;
  logic [LANES-1:0] grant_hit;
  logic             word_valid;
  logic [2:0]       segment_start;
  logic             burst_start;
  logic             in_burst;
  logic [127:0]     word_data;

  assign lane_base = 8'(slice_id) * 8'(LANES);

  slice_input u_slice_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n_sync     (rst_n_sync),
    .lane_base      (lane_base),
    .bcast_in_valid (bcast_in_valid),
    .bcast_in_first (bcast_in_first),
    .bcast_in_last  (bcast_in_last),
    .bcast_in_data  (bcast_in_data),
    .grant_in_valid (grant_in_valid),
    .grant_in_data  (grant_in_data),
    .bcast_valid    (bcast_out_valid),
    .bcast_first    (bcast_out_first),
    .bcast_last     (bcast_out_last),
    .bcast_data     (bcast_out_data),
    .bcast_index    (word_index),
    .grant_valid    (grant_out_valid),
    .grant_data     (grant_out_data),
    .grant_hit      (grant_hit),
    .word_valid     (word_valid),
    .segment_start  (segment_start),
    .burst_start    (burst_start),
    .in_burst       (in_burst),
    .word_data      (word_data)
  );

  // LANES
  logic                          dump_load;
  logic [1:0]                    strobe_index;
  logic [LANES-1:0][ENTRY_W-1:0] lane_entry;
  logic [LANES-1:0][15:0]        lane_tag;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    correlator_lane #(.ENTRY_W(ENTRY_W)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .scan_en       (scan_en),
      .grant_hit     (grant_hit[k]),
      .grant_data    (grant_out_data),
      .pass_start    (bcast_out_first),
      .word_valid    (word_valid),
      .segment_start (segment_start),
      .burst_start   (burst_start),
      .in_burst      (in_burst),
      .word_data     (word_data),
      .dump_load     (dump_load),
      .strobe_index  (strobe_index),
      .dump_entry    (lane_entry[k]),
      .tag           (lane_tag[k])
    );

    // LANE LOAD CHECK
    // A lane must load its pending grant in the cycle after the input register held a grant
    // for it, and at no other time. The gated pending fields line up with the grant word from
    // G_MODE upwards; pending_valid is left out because a pass start also clears it. The lane
    // is named by its path from the module, because Verilator resolves no relative name in $past.
    let granted = grant_out_valid && grant_out_data[G_LANE +: 8] - lane_base == 8'(k);
    let pending = {g_lane[k].u_lane.pending_shift, g_lane[k].u_lane.pending_tag, g_lane[k].u_lane.pending_segment,
                   g_lane[k].u_lane.pending_phase, g_lane[k].u_lane.pending_count, g_lane[k].u_lane.pending_walsh,
                   g_lane[k].u_lane.pending_pn_q, g_lane[k].u_lane.pending_pn_i, g_lane[k].u_lane.pending_mode};

    lane_loads: assert property (@(posedge clk) disable iff (!rst_n_sync)
                                 $past(granted) |-> pending === $past(grant_out_data[GRANT_W-1:G_MODE]))
      else $error("srch_slice: lane %0d of slice %0d did not load its grant in the cycle after the input register",
                  k, slice_id);

    lane_holds: assert property (@(posedge clk) disable iff (!rst_n_sync)
                                 !$past(granted) |-> pending === $past(pending))
      else $error("srch_slice: lane %0d of slice %0d loaded without a grant in the input register", k, slice_id);
  end

  // ENERGY UNIT
  logic                own_room;
  logic                own_valid;
  logic                own_ready;
  logic [RESULT_W-1:0] own_data;
  logic                bist_mode_a;
  logic                bist_req_a;
  logic                bist_we_a;
  logic [7:0]          bist_addr_a;
  logic [31:0]         bist_wdata_a;
  logic [31:0]         bist_rdata_a;
  logic                bist_mode_b;
  logic                bist_req_b;
  logic                bist_we_b;
  logic [7:0]          bist_addr_b;
  logic [31:0]         bist_wdata_b;
  logic [31:0]         bist_rdata_b;

  energy_unit #(.ENTRY_W(ENTRY_W)) u_energy_unit (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .lane_base    (lane_base),
    .word_valid   (bcast_out_valid),
    .word_first   (bcast_out_first),
    .word_index   (word_index),
    .dump_load    (dump_load),
    .strobe_index (strobe_index),
    .lane_entry   (lane_entry),
    .lane_tag     (lane_tag),
    .own_room     (own_room),
    .own_valid    (own_valid),
    .own_ready    (own_ready),
    .own_data     (own_data),
    .bist_mode_a  (bist_mode_a),
    .bist_req_a   (bist_req_a),
    .bist_we_a    (bist_we_a),
    .bist_addr_a  (bist_addr_a),
    .bist_wdata_a (bist_wdata_a),
    .bist_rdata_a (bist_rdata_a),
    .bist_mode_b  (bist_mode_b),
    .bist_req_b   (bist_req_b),
    .bist_we_b    (bist_we_b),
    .bist_addr_b  (bist_addr_b),
    .bist_wdata_b (bist_wdata_b),
    .bist_rdata_b (bist_rdata_b)
  );

  // RESULT LINK
  result_link u_result_link (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .own_valid        (own_valid),
    .own_ready        (own_ready),
    .own_data         (own_data),
    .own_room         (own_room),
    .result_in_valid  (result_in_valid),
    .result_in_ready  (result_in_ready),
    .result_in_data   (result_in_data),
    .room_in          (room_in),
    .result_out_valid (result_out_valid),
    .result_out_ready (result_out_ready),
    .result_out_data  (result_out_data),
    .room_out         (room_out)
  );

  // MBIST
  mbist_engine u_mbist_engine (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .start        (mbist_start),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_mode_a  (bist_mode_a),
    .bist_req_a   (bist_req_a),
    .bist_we_a    (bist_we_a),
    .bist_addr_a  (bist_addr_a),
    .bist_wdata_a (bist_wdata_a),
    .bist_rdata_a (bist_rdata_a),
    .bist_mode_b  (bist_mode_b),
    .bist_req_b   (bist_req_b),
    .bist_we_b    (bist_we_b),
    .bist_addr_b  (bist_addr_b),
    .bist_wdata_b (bist_wdata_b),
    .bist_rdata_b (bist_rdata_b)
  );

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 4'b0000;

endmodule
