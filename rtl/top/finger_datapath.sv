// Finger datapath: interpolation, pilot filters, early-late loop and finger state.
module finger_datapath
  import nanay_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    fng_alpha,
  input  logic [3:0]    fng_el_shift,
  input  logic [7:0]    fng_el_thr,
  input  logic          ctrl_fingers,
  input  logic          fng_load,
  input  logic [3:0]    fng_load_finger,
  input  logic          fng_load_enable,
  input  logic          fng_load_evdo,
  input  logic [5:0]    fng_load_walsh,
  input  logic [17:0]   fng_load_pos,
  input  logic [14:0]   fng_load_pn_i,
  input  logic [14:0]   fng_load_pn_q,
  input  logic [15:0]   fng_load_half,
  input  logic          fq_req,
  input  logic [3:0]    fq_finger,
  output logic          fq_ack,
  output logic          fq_enable,
  output logic          fq_evdo,
  output logic [5:0]    fq_walsh,
  output logic [17:0]   fq_pos,
  output logic [14:0]   fq_pn_i,
  output logic [14:0]   fq_pn_q,
  output logic [15:0]   fq_half,
  input  logic          fw_req,
  input  logic [3:0]    fw_finger,
  input  logic [14:0]   fw_pn_i,
  input  logic [14:0]   fw_pn_q,
  input  logic [15:0]   fw_half,
  output logic          fw_ack,
  input  logic [11:0]   fw_cancel,
  output logic          upd_done,
  output logic [3:0]    upd_finger,
  input  logic          fres_valid,
  input  logic [57:0]   fres_data,
  output logic          drc_upd_valid,
  output logic [33:0]   drc_upd_signal,
  output logic [33:0]   drc_upd_noise,
  output logic          finger_valid,
  input  logic          finger_ready,
  output logic [85:0]   finger_data,
  input  logic          bist_mode,
  input  logic          bist_req,
  input  logic          bist_we,
  input  logic [5:0]    bist_addr,
  input  logic [63:0]   bist_wdata,
  output logic [63:0]   bist_rdata
);

  // STATE WORDS
  // Word 0: [17:0] position, [41:18] el, [42] enable, [43] evdo, [49:44] walsh
  // Word 1: filtered pilots {q1, i1, q0, i0}
  // Word 2: [14:0] pn_i, [29:15] pn_q, [45:30] half
  localparam logic [1:0] WORD_LOOP = 2'd0;
  localparam logic [1:0] WORD_PILOT = 2'd1;
  localparam logic [1:0] WORD_PN = 2'd2;

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_PRE_LOOP = 3'd1;
  localparam logic [2:0] TAG_PRE_PILOT = 3'd2;
  localparam logic [2:0] TAG_STEP = 3'd3;
  localparam logic [2:0] TAG_QUERY_LOOP = 3'd4;
  localparam logic [2:0] TAG_QUERY_PN = 3'd5;
  localparam logic [2:0] TAG_REPORT_LOOP = 3'd6;
  localparam logic [2:0] TAG_REPORT_PILOT = 3'd7;

  localparam int NF = FINGERS;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{ctrl_fingers, fres_data[55:38]};
  // verilator lint_on UNUSEDSIGNAL

  logic          sram_req;
  logic          sram_we;
  logic [5:0]    sram_addr;
  logic [63:0]   sram_wdata;
  logic [63:0]   sram_rdata;
  logic          sram_busy;
  logic [2:0]    read_tag;
  logic [2:0]    tag_issued;
  logic [2:0]    tag_back;

  // RESULT CAPTURE
  logic [1:0]          fres_kind;
  logic [1:0]          fres_sub;
  logic [3:0]          fres_finger;
  logic                fres_first;
  logic                fres_last;
  logic                group_open;
  logic [7:0][31:0]    bank;        // by {sub, antenna}: {Q, I}
  logic                job_go;

  assign fres_kind = fres_data[R_KIND +: 2];
  assign fres_sub = fres_data[R_TAG + 4 +: 2];
  assign fres_finger = fres_data[R_TAG +: 4];
  assign fres_first = fres_valid & ~group_open;
  assign fres_last = fres_valid && fres_kind == KIND_FINGER_ANT1 && fres_sub == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      job_go <= 1'b0;
    end else begin
      if (fres_last) begin
        group_open <= 1'b0;
      end else if (fres_valid) begin
        group_open <= 1'b1;
      end
      job_go <= fres_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fres_valid) begin
      bank[{fres_sub, fres_kind == KIND_FINGER_ANT1}] <= fres_data[R_VALUE +: 32];
    end
  end

  // FINGER FLAGS
  logic [NF-1:0] in_flight;        // written back, update not finished
  logic [NF-1:0] drop;             // loaded since the write-back: drop the update
  logic [NF-1:0] stale;            // loaded since the arbiter last read the finger
  logic [NF-1:0] step_pending;
  logic [NF-1:0] step_back;
  logic [NF-1:0] done_pending;
  logic [NF-1:0] report_pending;

  // STATE PRE-READ
  // Word 0 and word 1 are read while the group's words arrive. Only update
  // writes come first on the port, so both are back before the last word.
  logic [3:0]    form_finger;
  logic          form_drop;
  logic          need_loop;
  logic          need_pilot;
  logic          have_loop;
  logic          have_pilot;
  logic [49:0]   pre_loop;
  logic [63:0]   pre_pilot;
  logic          grant_pre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_loop <= 1'b0;
      need_pilot <= 1'b0;
      have_loop <= 1'b0;
      have_pilot <= 1'b0;
    end else begin
      if (fres_first) begin
        need_loop <= 1'b1;
        need_pilot <= 1'b1;
      end else if (grant_pre) begin
        if (need_loop) begin
          need_loop <= 1'b0;
        end else begin
          need_pilot <= 1'b0;
        end
      end
      if (job_go) begin
        have_loop <= 1'b0;
        have_pilot <= 1'b0;
      end else begin
        if (tag_back == TAG_PRE_LOOP) begin
          have_loop <= 1'b1;
        end
        if (tag_back == TAG_PRE_PILOT) begin
          have_pilot <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fres_first) begin
      form_finger <= fres_finger;
      form_drop <= drop[fres_finger];
    end
    if (tag_back == TAG_PRE_LOOP) begin
      pre_loop <= sram_rdata[49:0];
    end
    if (tag_back == TAG_PRE_PILOT) begin
      pre_pilot <= sram_rdata;
    end
  end

  // UPDATE ENGINE TIMING
  // phase[k] is high k cycles after the last word of a group. Groups end at
  // least eight cycles apart, and every register below is written in an
  // interval of phases no longer than eight, so groups never meet in it.
  logic [10:1]   phase_q;
  logic [10:0]   phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase[9:0];
    end
  end

  assign phase = {phase_q, job_go};

  // GROUP CONTEXT
  // The next group's pre-reads come back no earlier than four cycles after
  // its first word, so pre_loop is read up to phase 3 and pre_pilot up to
  // phase 4. The loop context is taken at phase 3 and used up to phase 10.
  logic [3:0]          job_finger;
  logic                job_drop;
  logic [3:0]          loop_finger;
  logic                loop_drop;
  logic [17:0]         loop_pos;
  logic signed [23:0]  loop_el;
  logic [7:0]          loop_mode;     // {walsh, evdo, enable}

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      job_finger <= form_finger;
      job_drop <= form_drop;
    end
    if (phase[3]) begin
      loop_finger <= job_finger;
      loop_drop <= job_drop;
      loop_pos <= pre_loop[17:0];
      loop_el <= pre_loop[41:18];
      loop_mode <= pre_loop[49:42];
    end
  end

  // INTERPOLATION
  // Step k (phase k, k < 6) interpolates between words k and k + 2, that is
  // early, on-time and late for antenna 0, then antenna 1. Words arrive in
  // the order of this index, so the next group writes word k no earlier than
  // phase k and each word is read in time.
  // ((4-f)*a + f*b) >>> 2 is computed as (4a + f*(b-a)) >>> 2.
  logic [2:0]          step;
  logic [1:0]          fraction;
  logic [31:0]         near_word;
  logic [31:0]         far_word;
  logic [1:0][15:0]    interp;        // {Q, I}

  assign step = {phase[4] | phase[5], phase[2] | phase[3], phase[1] | phase[3] | phase[5]};
  assign fraction = (phase[4] | phase[5]) ? loop_pos[1:0] : pre_loop[1:0];
  assign near_word = bank[step];
  assign far_word = bank[step + 3'd2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [16:0] delta;
      delta = 17'($signed(far_word[16*p +: 16])) - 17'($signed(near_word[16*p +: 16]));
      interp[p] <= 16'(($signed({near_word[16*p +: 16], 2'b00})
                        + (fraction[1] ? 19'($signed({delta, 1'b0})) : 19'sd0)
                        + (fraction[0] ? 19'($signed(delta)) : 19'sd0)) >>> 2);
    end
  end

  // PILOT FILTER
  // The on-time values of antenna 0 and 1 are in interp at phase 3 and 4.
  logic                pilot_antenna;
  logic [1:0][16:0]    innovation_now;
  logic [1:0][1:0][16:0] innovation;  // [antenna][component]
  logic [3:0][15:0]    pilot_next;    // i0, q0, i1, q1

  assign pilot_antenna = phase[4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      innovation_now[p] = 17'($signed(interp[p]))
                          - 17'($signed(pre_pilot[16 * (2 * pilot_antenna + p) +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (phase[3] || phase[4]) begin
      for (int p = 0; p < 2; p++) begin
        innovation[pilot_antenna][p] <= innovation_now[p];
        pilot_next[2 * pilot_antenna + p] <= 16'($signed(pre_pilot[16 * (2 * pilot_antenna + p) +: 16])
                                                 + ($signed(innovation_now[p]) >>> fng_alpha));
      end
    end
  end

  // SQUARERS
  // Two squarers in two stages: partial products of the high and low bytes,
  // then the sum of both squares. Interpolated values go in at phase 1 to 6,
  // the innovations at phase 7 and 8.
  logic [1:0][16:0]    square_in;
  logic [1:0][17:0]    part_hh;
  logic [1:0][17:0]    part_hl;
  logic [1:0][15:0]    part_ll;
  logic [34:0]         square_pair;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (phase[7] || phase[8]) begin
        square_in[p] = innovation[phase[8]][p];
      end else begin
        square_in[p] = 17'($signed(interp[p]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      part_hh[p] <= 18'($signed(square_in[p][16:8]) * $signed(square_in[p][16:8]));
      part_hl[p] <= 18'($signed(square_in[p][16:8]) * $signed({1'b0, square_in[p][7:0]}));
      part_ll[p] <= square_in[p][7:0] * square_in[p][7:0];
    end
    square_pair <= 35'($signed({part_hh[0], 16'd0})) + 35'($signed({part_hl[0], 9'd0})) + 35'(part_ll[0])
                   + 35'($signed({part_hh[1], 16'd0})) + 35'($signed({part_hl[1], 9'd0})) + 35'(part_ll[1]);
  end

  // ENERGY ACCUMULATOR
  // One adder serves three sums: early minus late energy (phase 3, 4, 7, 8),
  // on-time energy (5, 6) and innovation energy (9, 10).
  logic signed [34:0]  el_delta;
  logic                acc_subtract;
  logic [34:0]         acc_old;
  logic [34:0]         acc_new;

  assign acc_subtract = phase[7] | phase[8];

  always_comb begin
    acc_old = '0;
    if (phase[4] || phase[7] || phase[8]) begin
      acc_old = el_delta;
    end else if (phase[6]) begin
      acc_old = {1'b0, drc_upd_signal};
    end else if (phase[10]) begin
      acc_old = {1'b0, drc_upd_noise};
    end
  end

  assign acc_new = acc_old + (square_pair ^ {35{acc_subtract}}) + {34'd0, acc_subtract};

  always_ff @(posedge clk) begin
    if (phase[3] || phase[4] || phase[7] || phase[8]) begin
      el_delta <= acc_new;
    end
    if (phase[5] || phase[6]) begin
      drc_upd_signal <= acc_new[33:0];
    end
    if (phase[9] || phase[10]) begin
      drc_upd_noise <= acc_new[33:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drc_upd_valid <= 1'b0;
    end else begin
      drc_upd_valid <= phase[10] & loop_mode[1] & ~loop_drop;
    end
  end

  // LOOP ACCUMULATOR
  logic signed [34:0]  el_step;
  logic signed [35:0]  el_wide;
  logic signed [23:0]  el_sum;

  assign el_step = el_delta >>> fng_el_shift;
  assign el_wide = 36'(loop_el) + 36'(el_step);

  always_ff @(posedge clk) begin
    if (el_wide > 36'sd8388607) begin
      el_sum <= 24'sh7FFFFF;
    end else if (el_wide < -36'sd8388608) begin
      el_sum <= 24'sh800000;
    end else begin
      el_sum <= el_wide[23:0];
    end
  end

  // THRESHOLD, POSITION AND PN STEP
  // The stored PN states belong to chip delay (k-1) >> 1, so they take one
  // step whenever a move of p changes that delay.
  logic signed [24:0]  el_threshold;
  logic                move_early;
  logic                move_late;
  logic [17:0]         pos_next;
  logic [14:0]         chip_old;
  logic [14:0]         chip_new;
  logic [3:0]          wr_finger;
  logic                wr_step;
  logic                wr_back;
  logic [63:0]         wr_loop;

  assign el_threshold = $signed({9'd0, fng_el_thr, 8'd0});
  assign move_early = 25'($signed(el_sum)) > el_threshold;
  assign move_late = 25'($signed(el_sum)) < -el_threshold;
  assign pos_next = move_early ? loop_pos - 18'd1 : (move_late ? loop_pos + 18'd1 : loop_pos);
  assign chip_old = 15'((loop_pos[17:2] - 16'd1) >> 1);
  assign chip_new = 15'((pos_next[17:2] - 16'd1) >> 1);

  assign wr_finger = loop_finger;
  assign wr_step = chip_new != chip_old;
  assign wr_back = move_late;
  assign wr_loop = {14'd0, loop_mode, (move_early | move_late) ? 24'd0 : el_sum, pos_next};

  // STATE WRITE
  // A dropped update writes nothing and makes no report or DRC input, but it
  // still sends upd_done. The arbiter holds a loaded finger until the pass
  // granted before the load is back, so that a finger never has two passes out.
  logic          write_pilot;
  logic          write_loop;
  logic          stored;
  logic          skipped;

  assign write_pilot = phase[9] & ~loop_drop;
  assign write_loop = phase[10] & ~loop_drop;
  assign stored = write_loop;
  assign skipped = phase[10] & loop_drop;

  // PN STEP ENGINE
  logic [1:0]    step_state;        // 0 idle, 1 read out, 2 write
  logic [3:0]    step_finger;
  logic [3:0]    step_pick;
  logic [45:0]   step_word;         // PN words are zero above the half
  logic          step_want;
  logic          grant_step;

  always_comb begin
    step_pick = '0;
    for (int f = NF - 1; f >= 0; f--) begin
      if (step_pending[f]) begin
        step_pick = 4'(f);
      end
    end
  end

  assign step_want = (step_state == 2'd0 && step_pending != '0) || step_state == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_state <= 2'd0;
    end else begin
      case (step_state)
        2'd0: step_state <= grant_step ? 2'd1 : 2'd0;
        2'd1: step_state <= (tag_back == TAG_STEP) ? 2'd2 : 2'd1;
        default: step_state <= grant_step ? 2'd0 : 2'd2;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step_state == 2'd0 && grant_step) begin
      step_finger <= step_pick;
    end
    if (tag_back == TAG_STEP) begin
      step_word[45:30] <= sram_rdata[45:30];
      if (step_back[step_finger]) begin
        step_word[14:0] <= pn_i_back(sram_rdata[14:0]);
        step_word[29:15] <= pn_q_back(sram_rdata[29:15]);
      end else begin
        step_word[14:0] <= pn_i_forward(sram_rdata[14:0]);
        step_word[29:15] <= pn_q_forward(sram_rdata[29:15]);
      end
    end
  end

  // ARBITER QUERY AND WRITE-BACK
  // A request is taken when the engine is free and no acknowledge is out, so a
  // request held until its acknowledge is served once.
  logic          query_busy;
  logic [3:0]    query_finger;
  logic [FINGERS-1:0] loaded;
  logic          query_need_loop;
  logic          query_need_pn;
  logic [1:0]    query_back;
  logic          query_want;
  logic          grant_query;
  logic          write_busy;
  logic [3:0]    write_finger;
  logic [45:0]   write_word;
  logic          grant_write;
  logic          write_stale;
  logic          query_split;
  logic          load_hit;

  assign write_stale = stale[write_finger];
  assign query_split = query_busy & ~query_need_loop & query_need_pn;

  // A query's first read waits for a load of its finger, since a load that waits in the
  // pipeline behind the finger's last update is already known to the arbiter, which then
  // expects the query to read the loaded state.
  assign query_want = (query_need_loop | query_need_pn) & ~(query_need_loop & load_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_busy <= 1'b0;
      query_need_loop <= 1'b0;
      query_need_pn <= 1'b0;
      query_back <= '0;
      fq_ack <= 1'b0;
      write_busy <= 1'b0;
      fw_ack <= 1'b0;
    end else begin
      fq_ack <= 1'b0;
      if (!query_busy && !fq_ack && fq_req) begin
        query_busy <= 1'b1;
        query_need_loop <= 1'b1;
        query_need_pn <= 1'b1;
        query_back <= '0;
      end else if (query_busy) begin
        if (grant_query) begin
          if (query_need_loop) begin
            query_need_loop <= 1'b0;
          end else begin
            query_need_pn <= 1'b0;
          end
        end
        if (tag_back == TAG_QUERY_LOOP) begin
          query_back[0] <= 1'b1;
        end
        if (tag_back == TAG_QUERY_PN) begin
          query_back[1] <= 1'b1;
        end
        if (query_back == 2'b11) begin
          query_busy <= 1'b0;
          fq_ack <= 1'b1;
        end
      end
      fw_ack <= 1'b0;
      if (!write_busy && !fw_ack && fw_req) begin
        write_busy <= 1'b1;
      end else if (grant_write) begin
        write_busy <= 1'b0;
        fw_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!query_busy && !fq_ack && fq_req) begin
      query_finger <= fq_finger;
    end
    if (tag_back == TAG_QUERY_LOOP) begin
      fq_pos <= sram_rdata[17:0];
      fq_enable <= sram_rdata[42] & loaded[query_finger];
      fq_evdo <= sram_rdata[43];
      fq_walsh <= sram_rdata[49:44];
    end
    if (tag_back == TAG_QUERY_PN) begin
      fq_pn_i <= sram_rdata[14:0];
      fq_pn_q <= sram_rdata[29:15];
      fq_half <= sram_rdata[45:30];
    end
    if (!write_busy && !fw_ack && fw_req) begin
      write_finger <= fw_finger;
      write_word <= {fw_half, fw_pn_q, fw_pn_i};
    end
  end

  // SOFTWARE LOAD
  // A load waits while its finger is in the update pipeline or has a PN step
  // to go. A load that meets a pass written back and not yet returned marks
  // that pass's update to be dropped, because the update would start from the
  // state before the load.
  // A load never splits the two reads of a query, and a query never splits a
  // load. A load that lands after the arbiter's query of its finger makes the
  // write-back of that query stale. The stale write-back is acknowledged but
  // not written, which leaves the loaded PN state as if the load had waited
  // for the write-back, and the pass it belongs to is dropped.
  logic          load_pending;
  logic [1:0]    load_word;
  logic [3:0]    load_finger;
  logic [7:0]    load_mode;         // {walsh, evdo, enable}
  logic [17:0]   load_pos;
  logic [45:0]   load_pn;
  logic          load_blocked;
  logic          load_want;
  logic          grant_load;

  // The first word of a group is not in form_finger yet, so it blocks a load of its finger
  // by its own tag.
  assign load_blocked = ((group_open || phase[0]) && form_finger == load_finger)
                        || (fres_valid && fres_finger == load_finger)
                        || (phase[3:1] != '0 && job_finger == load_finger)
                        || (phase[10:4] != '0 && loop_finger == load_finger)
                        || step_pending[load_finger];
  assign load_want = load_pending && (load_word != 2'd0 || (!load_blocked && !query_split));
  assign load_hit = load_pending && load_finger == query_finger;

  // The SRAM keeps no reset value, so a finger counts as enabled only once software has
  // loaded it since the last reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (fng_load) begin
      loaded[fng_load_finger] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_word <= '0;
    end else if (fng_load) begin
      load_pending <= 1'b1;
      load_word <= '0;
    end else if (grant_load) begin
      load_word <= (load_word == 2'd2) ? 2'd0 : load_word + 2'd1;
      if (load_word == 2'd2) begin
        load_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fng_load) begin
      load_finger <= fng_load_finger;
      load_mode <= {fng_load_walsh, fng_load_evdo, fng_load_enable};
      load_pos <= fng_load_pos;
      load_pn <= {fng_load_half, fng_load_pn_q, fng_load_pn_i};
    end
  end

  // MBIST HALT
  // Updates that arrive during the march are not written but still mark reports, so the
  // link stops for good at the march's start, as the sorter's and the energy unit's do.
  logic          halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else if (bist_mode) begin
      halted <= 1'b1;
    end
  end

  // REPORT FETCH
  // A report reads the finger's words when it is sent. A write to that finger
  // between the two reads spoils the pair, so the report is fetched again.
  logic          report_busy;
  logic          report_need_loop;
  logic          report_need_pilot;
  logic [1:0]    report_back;
  logic          report_spoilt;
  logic [3:0]    report_finger;
  logic [3:0]    report_last;
  logic [3:0]    report_pick;
  logic          report_start;
  logic          report_want;
  logic          grant_report;
  logic [17:0]   report_pos;
  logic          report_hit;

  always_comb begin
    report_pick = report_last;
    for (int n = NF; n >= 1; n--) begin
      if (report_pending[(32'(report_last) + n) % NF]) begin
        report_pick = 4'((32'(report_last) + n) % NF);
      end
    end
  end

  assign report_start = !report_busy && !finger_valid && report_pending != '0;
  assign report_want = report_need_loop | report_need_pilot;
  assign report_hit = report_busy
                      && (((write_pilot || write_loop) && wr_finger == report_finger)
                          || (grant_load && load_finger == report_finger));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_busy <= 1'b0;
      report_need_loop <= 1'b0;
      report_need_pilot <= 1'b0;
      report_back <= '0;
      report_spoilt <= 1'b0;
      report_last <= 4'(NF - 1);
      finger_valid <= 1'b0;
    end else begin
      if (finger_valid && finger_ready) begin
        finger_valid <= 1'b0;
      end
      if (report_start) begin
        report_busy <= 1'b1;
        report_need_loop <= 1'b1;
        report_need_pilot <= 1'b1;
        report_back <= '0;
        report_spoilt <= 1'b0;
        report_last <= report_pick;
      end else if (report_busy) begin
        if (grant_report) begin
          if (report_need_loop) begin
            report_need_loop <= 1'b0;
          end else begin
            report_need_pilot <= 1'b0;
          end
        end
        if (report_hit) begin
          report_spoilt <= 1'b1;
        end
        if (tag_back == TAG_REPORT_LOOP) begin
          report_back[0] <= 1'b1;
        end
        if (tag_back == TAG_REPORT_PILOT) begin
          report_back[1] <= 1'b1;
        end
        if (report_back == 2'b11) begin
          report_busy <= 1'b0;
          finger_valid <= !report_spoilt;
        end
      end
      if (halted) begin
        finger_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_start) begin
      report_finger <= report_pick;
    end
    if (tag_back == TAG_REPORT_LOOP) begin
      report_pos <= sram_rdata[17:0];
    end
    if (tag_back == TAG_REPORT_PILOT) begin
      finger_data <= {sram_rdata, report_pos, report_finger};
    end
  end

  // FINGER FLAG UPDATES
  logic          load_first;

  assign load_first = grant_load && load_word == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      drop <= '0;
      stale <= '0;
      step_pending <= '0;
      step_back <= '0;
      done_pending <= '0;
      report_pending <= '0;
      upd_done <= 1'b0;
      upd_finger <= '0;
    end else begin
      if (grant_query && query_need_loop) begin
        stale[query_finger] <= 1'b0;
      end
      if (grant_write) begin
        in_flight[write_finger] <= 1'b1;
        drop[write_finger] <= write_stale;
      end
      if (fres_first) begin
        drop[fres_finger] <= 1'b0;
      end
      if (load_first) begin
        stale[load_finger] <= 1'b1;
        if (in_flight[load_finger] && !fw_cancel[load_finger]) begin
          drop[load_finger] <= 1'b1;
        end
      end
      // A replan cancels the pass of every finger that it had written back. That pass never
      // runs, so the finger expects no update and a drop armed against it is disarmed.
      for (int f = 0; f < NF; f++) begin
        if (fw_cancel[f]) begin
          in_flight[f] <= 1'b0;
          drop[f] <= 1'b0;
        end
      end
      if (skipped) begin
        done_pending[wr_finger] <= 1'b1;
        in_flight[wr_finger] <= 1'b0;
      end
      if (stored) begin
        report_pending[wr_finger] <= 1'b1;
        if (wr_step) begin
          step_pending[wr_finger] <= 1'b1;
          step_back[wr_finger] <= wr_back;
        end else begin
          done_pending[wr_finger] <= 1'b1;
          in_flight[wr_finger] <= 1'b0;
        end
      end
      if (step_state == 2'd2 && grant_step) begin
        step_pending[step_finger] <= 1'b0;
        done_pending[step_finger] <= 1'b1;
        in_flight[step_finger] <= 1'b0;
      end
      if (report_start) begin
        report_pending[report_pick] <= 1'b0;
      end
      if (report_busy && report_back == 2'b11 && (report_spoilt || report_hit)) begin
        report_pending[report_finger] <= 1'b1;
      end
      upd_done <= done_pending != '0;
      for (int f = NF - 1; f >= 0; f--) begin
        if (done_pending[f]) begin
          upd_finger <= 4'(f);
        end
      end
      if (done_pending != '0) begin
        for (int f = 0; f < NF; f++) begin
          if (done_pending[f] && (done_pending & ((NF)'(1) << f) - (NF)'(1)) == '0) begin
            done_pending[f] <= 1'b0;
          end
        end
      end
    end
  end

  // SRAM PORT
  // Fixed order: update writes, pre-reads, PN steps, loads, arbiter, reports.
  logic          port_free;

  assign port_free = !bist_mode && !sram_busy;

  always_comb begin
    grant_pre = 1'b0;
    grant_step = 1'b0;
    grant_query = 1'b0;
    grant_write = 1'b0;
    grant_load = 1'b0;
    grant_report = 1'b0;
    sram_req = 1'b0;
    sram_we = 1'b0;
    sram_addr = '0;
    sram_wdata = wr_loop;
    read_tag = TAG_NONE;
    if (!port_free) begin
      sram_req = 1'b0;
    end else if (write_pilot) begin
      sram_req = 1'b1;
      sram_we = 1'b1;
      sram_addr = {wr_finger, WORD_PILOT};
      sram_wdata = pilot_next;
    end else if (write_loop) begin
      sram_req = 1'b1;
      sram_we = 1'b1;
      sram_addr = {wr_finger, WORD_LOOP};
      sram_wdata = wr_loop;
    end else if (need_loop || need_pilot) begin
      grant_pre = 1'b1;
      sram_req = 1'b1;
      sram_addr = {form_finger, need_loop ? WORD_LOOP : WORD_PILOT};
      read_tag = need_loop ? TAG_PRE_LOOP : TAG_PRE_PILOT;
    end else if (step_want) begin
      grant_step = 1'b1;
      sram_req = 1'b1;
      if (step_state == 2'd2) begin
        sram_we = 1'b1;
        sram_addr = {step_finger, WORD_PN};
        sram_wdata = {18'd0, step_word};
      end else begin
        sram_addr = {step_pick, WORD_PN};
        read_tag = TAG_STEP;
      end
    end else if (load_want) begin
      grant_load = 1'b1;
      sram_req = 1'b1;
      sram_we = 1'b1;
      sram_addr = {load_finger, load_word};
      if (load_word == 2'd0) begin
        sram_wdata = {14'd0, load_mode, 24'd0, load_pos};
      end else if (load_word == 2'd1) begin
        sram_wdata = '0;
      end else begin
        sram_wdata = {18'd0, load_pn};
      end
    end else if (query_want) begin
      grant_query = 1'b1;
      sram_req = 1'b1;
      sram_addr = {query_finger, query_need_loop ? WORD_LOOP : WORD_PN};
      read_tag = query_need_loop ? TAG_QUERY_LOOP : TAG_QUERY_PN;
    end else if (write_busy) begin
      grant_write = 1'b1;
      sram_req = !write_stale;
      sram_we = 1'b1;
      sram_addr = {write_finger, WORD_PN};
      sram_wdata = {18'd0, write_word};
    end else if (report_want) begin
      grant_report = 1'b1;
      sram_req = 1'b1;
      sram_addr = {report_finger, report_need_loop ? WORD_LOOP : WORD_PILOT};
      read_tag = report_need_loop ? TAG_REPORT_LOOP : TAG_REPORT_PILOT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_issued <= TAG_NONE;
      tag_back <= TAG_NONE;
    end else begin
      tag_issued <= read_tag;
      tag_back <= tag_issued;
    end
  end

  sram_wrap_64x64 u_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (sram_req),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .busy       (sram_busy)
  );

  assign bist_rdata = sram_rdata;

  // LOAD RACE WINDOWS
  // Nothing reads these two flags. Each branch is taken only in the window of a finger load
  // race from the design review (V3, V4), so line coverage shows whether a bench reaches it.
  // verilator lint_off UNUSEDSIGNAL
  logic window_query_on_load;       // a query's first read meets a pending load of its finger
  logic window_load_on_first;       // a pending load meets the first result word of its finger
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    window_query_on_load = 1'b0;
    window_load_on_first = 1'b0;
    if (query_need_loop && load_hit) begin
      window_query_on_load = 1'b1;
    end
    if (load_pending && load_word == 2'd0 && fres_first && fres_finger == load_finger) begin
      window_load_on_first = 1'b1;
    end
  end

  // PROTOCOL CHECKS
  // word_needed marks the bank words that the engine has still to read.
  logic          checks_on;
  logic [7:0]    word_needed;

  assign word_needed = {phase[4:0] != '0, phase[3:0] != '0, phase[4:0] != '0, phase[3:0] != '0,
                        phase[2:0] != '0, phase[1:0] != '0, phase[0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !bist_mode) begin
      assert (!job_go || (have_loop && have_pilot))
        else $error("finger_datapath: finger state not read before the group ended");
      assert (!fres_first || (!need_loop && !need_pilot && !have_loop && !have_pilot))
        else $error("finger_datapath: result group started before the last one was taken");
      assert (!fres_valid || !group_open || fres_finger == form_finger)
        else $error("finger_datapath: result groups interleaved");
      assert (!(fres_last && phase[6:0] != '0))
        else $error("finger_datapath: result groups less than eight cycles apart");
      assert (!(fres_valid && word_needed[{fres_sub, fres_kind == KIND_FINGER_ANT1}]))
        else $error("finger_datapath: result word overwritten before the engine read it");
      assert (!(tag_back == TAG_PRE_LOOP && phase[2:0] != '0))
        else $error("finger_datapath: loop pre-read returned while the engine still reads the last one");
      assert (!(tag_back == TAG_PRE_PILOT && phase[3:0] != '0))
        else $error("finger_datapath: pilot pre-read returned while the engine still reads the last one");
      assert (!(fng_load && load_pending))
        else $error("finger_datapath: software load while the last one is pending");
      assert (!(step_state == 2'd0 && grant_step && stored && wr_step && wr_finger == step_pick))
        else $error("finger_datapath: PN step taken before it was stored");
      assert (!(grant_write && in_flight[write_finger]))
        else $error("finger_datapath: finger written back while a pass of it is out");
    end
  end

endmodule
