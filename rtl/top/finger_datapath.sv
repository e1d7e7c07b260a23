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
  logic [3:0][1:0][31:0] bank;      // [sub][antenna] = {Q, I}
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
      bank[fres_sub][fres_kind == KIND_FINGER_ANT1] <= fres_data[R_VALUE +: 32];
    end
  end

  // FINGER FLAGS
  logic [NF-1:0] in_flight;        // granted, update not stored yet
  logic [NF-1:0] drop;             // loaded while in flight: drop the next update
  logic [NF-1:0] drop_done;        // the dropped update still answers with upd_done
  logic [NF-1:0] done_dropped;     // done_pending set by a dropped update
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

  // UPDATE PIPELINE TIMING
  // stage[k] is high k cycles after the last word of a group. Groups are at
  // least eight cycles apart, so every stage register lives long enough.
  logic [11:2]   stage_q;
  logic [11:1]   stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= stage[10:1];
    end
  end

  assign stage = {stage_q, job_go};

  // STAGE 1: CONTEXT AND DIFFERENCES
  logic [3:0]                  ctx_finger;
  logic                        ctx_drop;
  logic [17:0]                 ctx_pos;
  logic signed [23:0]          ctx_el;
  logic                        ctx_enable;
  logic                        ctx_evdo;
  logic [5:0]                  ctx_walsh;
  logic [3:0][15:0]            ctx_filt;      // i0, q0, i1, q1
  logic [2:0][3:0][15:0]       base;          // [early, ontime, late][component]
  logic [2:0][3:0][16:0]       delta;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      ctx_finger <= form_finger;
      ctx_drop <= form_drop;
      ctx_pos <= pre_loop[17:0];
      ctx_el <= pre_loop[41:18];
      ctx_enable <= pre_loop[42];
      ctx_evdo <= pre_loop[43];
      ctx_walsh <= pre_loop[49:44];
      ctx_filt <= pre_pilot;
      for (int t = 0; t < 3; t++) begin
        for (int c = 0; c < 4; c++) begin
          base[t][c] <= bank[t][c >> 1][16*(c & 1) +: 16];
          delta[t][c] <= 17'($signed(bank[t+1][c >> 1][16*(c & 1) +: 16]))
                         - 17'($signed(bank[t][c >> 1][16*(c & 1) +: 16]));
        end
      end
    end
  end

  // STAGE 2: INTERPOLATION
  // ((4-f)*a + f*b) >>> 2 is computed as (4a + f*(b-a)) >>> 2.
  logic [2:0][3:0][15:0]       interp;        // [early, ontime, late][component]

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      for (int t = 0; t < 3; t++) begin
        for (int c = 0; c < 4; c++) begin
          interp[t][c] <= 16'(($signed({base[t][c], 2'b00})
                               + (ctx_pos[1] ? 19'($signed({delta[t][c], 1'b0})) : 19'sd0)
                               + (ctx_pos[0] ? 19'($signed(delta[t][c])) : 19'sd0)) >>> 2);
        end
      end
    end
  end

  // STAGE 3: INNOVATION
  logic [3:0][16:0]            innovation;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      for (int c = 0; c < 4; c++) begin
        innovation[c] <= 17'($signed(interp[1][c])) - 17'($signed(ctx_filt[c]));
      end
    end
  end

  // STAGE 4: PILOT FILTER
  logic [3:0][15:0]            filt_next;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      for (int c = 0; c < 4; c++) begin
        filt_next[c] <= 16'($signed(ctx_filt[c]) + ($signed(innovation[c]) >>> fng_alpha));
      end
    end
  end

  // SQUARERS
  // Eight squarers in two stages: partial products of the high and low bytes,
  // then their sum. Early and late go in at stage 3, on-time and innovation at 4.
  logic [7:0][16:0]            square_in;
  logic [7:0][17:0]            part_hh;
  logic [7:0][17:0]            part_hl;
  logic [7:0][15:0]            part_ll;
  logic [7:0][32:0]            square;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (stage[4]) begin
        square_in[c] = 17'($signed(interp[1][c]));
        square_in[c+4] = innovation[c];
      end else begin
        square_in[c] = 17'($signed(interp[0][c]));
        square_in[c+4] = 17'($signed(interp[2][c]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      part_hh[s] <= 18'($signed(square_in[s][16:8]) * $signed(square_in[s][16:8]));
      part_hl[s] <= 18'($signed(square_in[s][16:8]) * $signed({1'b0, square_in[s][7:0]}));
      part_ll[s] <= square_in[s][7:0] * square_in[s][7:0];
      square[s] <= 33'(35'($signed({part_hh[s], 16'd0})) + 35'($signed({part_hl[s], 9'd0})) + 35'(part_ll[s]));
    end
  end

  // STAGE 5 AND 6: ENERGY SUMS
  logic [34:0]                 sum_low;
  logic [34:0]                 sum_high;
  logic [34:0]                 early_energy;
  logic [34:0]                 late_energy;
  logic signed [34:0]          el_delta;

  assign sum_low = 35'(square[0]) + 35'(square[1]) + 35'(square[2]) + 35'(square[3]);
  assign sum_high = 35'(square[4]) + 35'(square[5]) + 35'(square[6]) + 35'(square[7]);

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      early_energy <= sum_low;
      late_energy <= sum_high;
    end
    if (stage[6]) begin
      el_delta <= $signed(early_energy) - $signed(late_energy);
      drc_upd_signal <= sum_low[33:0];
      drc_upd_noise <= sum_high[33:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drc_upd_valid <= 1'b0;
    end else begin
      drc_upd_valid <= stage[6] & ctx_evdo & ~ctx_drop;
    end
  end

  // STAGE 7 AND 8: LOOP ACCUMULATOR
  logic signed [34:0]          el_step;
  logic signed [35:0]          el_wide;
  logic signed [23:0]          el_sum;

  assign el_wide = 36'(ctx_el) + 36'(el_step);

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      el_step <= el_delta >>> fng_el_shift;
    end
    if (stage[8]) begin
      if (el_wide > 36'sd8388607) begin
        el_sum <= 24'sh7FFFFF;
      end else if (el_wide < -36'sd8388608) begin
        el_sum <= 24'sh800000;
      end else begin
        el_sum <= el_wide[23:0];
      end
    end
  end

  // STAGE 9: THRESHOLD, POSITION AND PN STEP
  // The stored PN states belong to chip delay (k-1) >> 1, so they take one
  // step whenever a move of p changes that delay.
  logic signed [24:0]  el_threshold;
  logic                move_early;
  logic                move_late;
  logic [17:0]         pos_next;
  logic [14:0]         chip_old;
  logic [14:0]         chip_new;

  assign el_threshold = $signed({9'd0, fng_el_thr, 8'd0});
  assign move_early = 25'($signed(el_sum)) > el_threshold;
  assign move_late = 25'($signed(el_sum)) < -el_threshold;
  assign pos_next = move_early ? ctx_pos - 18'd1 : (move_late ? ctx_pos + 18'd1 : ctx_pos);
  assign chip_old = 15'((ctx_pos[17:2] - 16'd1) >> 1);
  assign chip_new = 15'((pos_next[17:2] - 16'd1) >> 1);

  logic [3:0]    wr_finger;
  logic          wr_drop;
  logic          wr_step;
  logic          wr_back;
  logic [63:0]   wr_loop;
  logic [63:0]   wr_pilot;

  always_ff @(posedge clk) begin
    if (stage[9]) begin
      wr_finger <= ctx_finger;
      wr_drop <= ctx_drop;
      wr_step <= chip_new != chip_old;
      wr_back <= move_late;
      wr_loop <= {14'd0, ctx_walsh, ctx_evdo, ctx_enable,
                  (move_early | move_late) ? 24'd0 : el_sum, pos_next};
      wr_pilot <= filt_next;
    end
  end

  // STAGE 10 AND 11: STATE WRITE
  // A dropped update writes nothing and makes no report or DRC input. It
  // still sends upd_done unless the arbiter has written the finger back
  // again since the load, because the arbiter may have marked the finger
  // pending after it saw the load.
  logic          write_pilot;
  logic          write_loop;
  logic          stored;
  logic          skipped;

  assign write_pilot = stage[10] & ~wr_drop;
  assign write_loop = stage[11] & ~wr_drop;
  assign stored = write_loop;
  assign skipped = stage[11] & wr_drop;

  // PN STEP ENGINE
  logic [1:0]    step_state;        // 0 idle, 1 read out, 2 write
  logic [3:0]    step_finger;
  logic [3:0]    step_pick;
  logic [63:0]   step_word;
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
      step_word <= sram_rdata;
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
  logic          query_need_loop;
  logic          query_need_pn;
  logic [1:0]    query_back;
  logic          query_want;
  logic          grant_query;
  logic          write_busy;
  logic [3:0]    write_finger;
  logic [63:0]   write_word;
  logic          grant_write;
  logic          write_stale;
  logic          query_split;

  assign write_stale = stale[write_finger];
  assign query_split = query_busy & ~query_need_loop & query_need_pn;

  assign query_want = query_need_loop | query_need_pn;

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
      fq_enable <= sram_rdata[42];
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
      write_word <= {18'd0, fw_half, fw_pn_q, fw_pn_i};
    end
  end

  // SOFTWARE LOAD
  // A load waits while its finger is in the update pipeline or has a PN step
  // to go. A load that meets a granted pass marks that pass's update to be
  // dropped, because the update would start from the state before the load.
  // A load never splits the two reads of a query, and a query never splits a
  // load. A load that lands after the arbiter's query of its finger makes the
  // write-back of that query stale. The stale write-back is acknowledged but
  // not written, which leaves the loaded PN state as if the load had waited
  // for the write-back, and the pass it belongs to is dropped.
  logic          load_pending;
  logic [1:0]    load_word;
  logic [3:0]    load_finger;
  logic [63:0]   load_loop;
  logic [63:0]   load_pn;
  logic          load_blocked;
  logic          load_want;
  logic          grant_load;
  logic          ctx_active;

  assign ctx_active = stage[11:1] != '0;
  assign load_blocked = (group_open && form_finger == load_finger)
                        || (ctx_active && ctx_finger == load_finger)
                        || step_pending[load_finger];
  assign load_want = load_pending && (load_word != 2'd0 || (!load_blocked && !query_split));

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
      load_loop <= {14'd0, fng_load_walsh, fng_load_evdo, fng_load_enable, 24'd0, fng_load_pos};
      load_pn <= {18'd0, fng_load_half, fng_load_pn_q, fng_load_pn_i};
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
      drop_done <= '0;
      done_dropped <= '0;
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
        if (write_stale) begin
          drop[write_finger] <= 1'b1;
          drop_done[write_finger] <= 1'b1;
        end else begin
          in_flight[write_finger] <= 1'b1;
          drop_done[write_finger] <= 1'b0;
          if (done_dropped[write_finger]) begin
            done_pending[write_finger] <= 1'b0;
            done_dropped[write_finger] <= 1'b0;
          end
        end
      end
      if (fres_first) begin
        drop[fres_finger] <= 1'b0;
      end
      if (load_first) begin
        stale[load_finger] <= 1'b1;
        if (in_flight[load_finger]) begin
          drop[load_finger] <= 1'b1;
          drop_done[load_finger] <= 1'b1;
          in_flight[load_finger] <= 1'b0;
        end
      end
      if (skipped && drop_done[wr_finger]) begin
        done_pending[wr_finger] <= 1'b1;
        done_dropped[wr_finger] <= 1'b1;
        drop_done[wr_finger] <= 1'b0;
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
            done_dropped[f] <= 1'b0;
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
      sram_wdata = wr_pilot;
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
        sram_wdata = step_word;
      end else begin
        sram_addr = {step_pick, WORD_PN};
        read_tag = TAG_STEP;
      end
    end else if (load_want) begin
      grant_load = 1'b1;
      sram_req = 1'b1;
      sram_we = 1'b1;
      sram_addr = {load_finger, load_word};
      sram_wdata = (load_word == 2'd0) ? load_loop : ((load_word == 2'd1) ? 64'd0 : load_pn);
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
      sram_wdata = write_word;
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

  // PROTOCOL CHECKS
  logic          checks_on;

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
      assert (!(fres_last && stage[7:1] != '0))
        else $error("finger_datapath: result groups less than eight cycles apart");
      assert (!(fng_load && load_pending))
        else $error("finger_datapath: software load while the last one is pending");
      assert (!(step_state == 2'd0 && grant_step && stored && wr_step && wr_finger == step_pick))
        else $error("finger_datapath: PN step taken before it was stored");
    end
  end

endmodule
