// Pass scheduler: finger lanes first, then search hypotheses, one grant per cycle.
module grant_arbiter
  import nanay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ctrl_search,
  input  logic                 ctrl_fingers,
  input  logic [15:0]          srch_start,
  input  logic [12:0]          srch_count,
  input  logic [14:0]          srch_pn_i,
  input  logic [14:0]          srch_pn_q,
  input  logic [15:0]          srch_half,
  input  logic [1:0]           srch_segment,
  input  logic                 srch_evdo,
  input  logic [5:0]           srch_walsh,
  input  logic [3:0]           srch_nc_shift,
  input  logic [2:0]           bin_shift,
  input  logic [15:0]          bin_thr,
  input  logic                 srch_base_load,

  input  logic                 synced,
  input  logic [15:0]          rd_half,
  input  logic                 rd_half_valid,
  output logic                 pass_req,
  output logic [15:0]          pass_half,
  input  logic                 pass_started,
  input  logic                 pass_stale,
  input  logic                 pass_busy,
  input  logic [7:0]           pass_left,
  input  logic                 stream_full,
  input  logic                 room_west,
  input  logic                 room_east,

  output logic                 win_open,
  output logic                 win_parity,
  output logic [15:0]          win_start,
  output logic [12:0]          win_count,
  output logic [2:0]           win_bin_shift,
  output logic [15:0]          win_bin_thr,
  input  logic                 list_done,

  output logic                 fq_req,
  output logic [3:0]           fq_finger,
  input  logic                 fq_ack,
  input  logic                 fq_enable,
  input  logic                 fq_evdo,
  input  logic [5:0]           fq_walsh,
  input  logic [17:0]          fq_pos,
  input  logic [14:0]          fq_pn_i,
  input  logic [14:0]          fq_pn_q,
  input  logic [15:0]          fq_half,

  output logic                 fw_req,
  output logic [3:0]           fw_finger,
  output logic [14:0]          fw_pn_i,
  output logic [14:0]          fw_pn_q,
  output logic [15:0]          fw_half,
  input  logic                 fw_ack,
  output logic [11:0]          fw_cancel,

  input  logic                 upd_done,
  input  logic [3:0]           upd_finger,
  input  logic                 fng_load,
  input  logic [3:0]           fng_load_finger,

  output logic                 grant_valid,
  output logic [GRANT_W-1:0]   grant_data,

  input  logic                 mbist_stop,
  output logic                 sched_idle
);

  localparam int TOTAL_LANES = SLICES * LANES;
  localparam logic [7:0] ALL_LANES = 8'(TOTAL_LANES);
  localparam logic [3:0] SETTLE = 4'd10;      // room reflects the started pass after this

  // A plan takes about one cycle per lane and its pass reads about six cycles after the last
  // grant. The lead is counted in words of the running pass, which come three in four cycles
  // while the stream carries a beat every cycle.
  localparam logic [7:0] LEAD_SLOW = 8'(TOTAL_LANES + 6);
  localparam logic [7:0] LEAD_FULL = 8'((TOTAL_LANES + 6) * 3 / 4);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PLAN,
    S_WITHDRAW,
    S_READY,
    S_WAIT
  } state_t;

  typedef enum logic [1:0] {
    Q_ASK,
    Q_HELD,
    Q_DONE
  } query_state_t;

  typedef enum logic [1:0] {
    G_IDLE,
    G_JUMP,
    G_GRANT,
    G_WRITE
  } finger_state_t;

  typedef enum logic [1:0] {
    E_START,
    E_JUMP,
    E_GRANT,
    E_DONE
  } search_state_t;

  state_t        state;
  query_state_t  qstate;
  finger_state_t gstate;
  search_state_t sstate;

  // PLAN STATE
  logic [15:0] plan_half;
  logic        plan_empty;
  logic [3:0]  qfinger;                       // finger being queried
  logic [3:0]  gfinger;                       // finger being granted
  logic [1:0]  sub;
  logic [7:0]  low;                           // next finger lane
  logic [7:0]  top;                           // lowest search lane granted so far
  logic [7:0]  reach_low;                     // lanes below this one hold grants of the pass
  logic [7:0]  reach_top;                     // and so do the lanes from this one up
  logic [7:0]  withdraw_lane;
  logic        withdraw_high;
  logic        write_done;
  logic [11:0] planned;                       // fingers written back in this plan
  logic [11:0] pending;                       // granted, update not yet done
  logic [11:0] fresh;
  logic [11:0] reloaded;                      // loaded since its last query started
  logic [11:0] checked;                       // resolved for checked_half
  logic [15:0] checked_half;
  logic [1:0]  since_grant;
  logic [3:0]  settle;

  // FINGER WORK REGISTERS
  logic        work_evdo;
  logic [5:0]  work_walsh;
  logic [6:0]  work_delay;                    // low bits of k - 1, the delay of sub 0
  logic [14:0] work_pn_i;
  logic [14:0] work_pn_q;
  logic [15:0] work_half;

  // WINDOW AND SEQUENCER
  logic        window_active;
  logic        parity;
  logic [1:0]  outstanding;
  logic [6:0]  window_start;
  logic [12:0] window_count;
  logic [1:0]  window_segment;
  logic        window_evdo;
  logic [5:0]  window_walsh;
  logic [3:0]  window_nc_shift;
  logic [12:0] seq_h;
  logic [15:0] seq_half;
  logic [14:0] seq_pn_i;
  logic [14:0] seq_pn_q;
  logic        snap_active;
  logic [12:0] snap_h;
  logic [15:0] snap_half;
  logic [14:0] snap_pn_i;
  logic [14:0] snap_pn_q;
  logic [14:0] base_pn_i;
  logic [14:0] base_pn_q;
  logic [15:0] base_half;

  // DECISIONS
  logic [15:0] finger_age;
  logic [11:0] checked_now;
  logic        finger_skip;
  logic        finger_due;
  logic [5:0]  seq_lag;
  logic [15:0] base_age;
  logic        base_behind;
  logic        search_ok;
  logic        window_latch;
  logic        lead_ok;
  logic        plan_start;
  logic        window_open;
  logic        last_hypothesis;
  logic        swapped;
  logic        engine_free;
  logic        replan;
  logic [7:0]  lane_floor;
  logic        finger_grant;
  logic        search_grant;
  logic        withdraw_grant;
  logic        finger_last;
  logic        finger_booked;
  logic        handover;
  logic        query_checked;
  logic [11:0] checked_mark;
  logic        query_start;
  logic        requery;
  logic        query_next;
  logic        fingers_done;
  logic        plan_done;
  logic        request_ok;

  assign checked_now = checked & {12{checked_half == plan_half}};
  assign finger_skip = qstate == Q_ASK & ~fq_req & (pending[qfinger] | checked_now[qfinger] | ~ctrl_fingers);
  assign finger_age = plan_half - fq_half;
  assign finger_due = fq_enable & (~fq_evdo | ~plan_half[0]) & ~finger_age[15]
                      & (fresh[qfinger] | finger_age != 16'd0);

  assign seq_lag = 6'(plan_half - seq_half);
  assign base_age = rd_half - base_half;
  assign base_behind = ~base_age[15] & base_age != 16'd0;
  assign search_ok = window_active & (~window_evdo | ~plan_half[0]);

  // A window starts from the base, so it opens only once the base stands at the read half. A
  // base ahead of it opens nothing and can still be written again.
  assign window_latch = ~window_active & ctrl_search & outstanding <= 2'd1 & srch_count != 13'd0
                        & base_age == 16'd0;
  assign last_hypothesis = seq_h + 13'd1 == window_count;

  // Planning starts once the running pass is close enough to its end that the plan just fits.
  assign lead_ok = ~pass_busy | pass_left <= (stream_full ? LEAD_FULL : LEAD_SLOW);
  assign plan_start = state == S_IDLE & ~mbist_stop & synced & rd_half_valid & settle == 4'd0
                      & room_west & room_east & lead_ok;
  assign window_open = plan_start & window_latch;

  // A swap makes the plan useless. Grants stop at once, and the plan restarts for the new half
  // when no finger handshake is open.
  assign swapped = plan_half != rd_half;
  assign engine_free = ~fq_req & ~fw_req;
  assign replan = (state == S_PLAN || state == S_WITHDRAW || state == S_READY) && swapped
                  && engine_free || state == S_WAIT && pass_stale;

  // The passes of a discarded plan never run, so the datapath forgets their write-backs. A
  // finger counts as planned from its write-back on, since a swap can stop the grants before
  // its first lane.
  assign fw_cancel = planned & {12{replan}};

  // LANE SLOTS
  // Fingers fill lanes upwards from 0 and search lanes downwards from the top. Search keeps
  // four lanes free for every finger that may still be due.
  always_comb begin
    lane_floor = low;
    if (gstate == G_JUMP || gstate == G_GRANT) begin
      lane_floor = lane_floor + 8'(3'd4 - 3'(sub));
    end
    if (qstate != Q_DONE) begin
      lane_floor = lane_floor + {2'd0, 4'd12 - qfinger, 2'd0};
    end
  end

  assign finger_grant = state == S_PLAN & ~swapped & gstate == G_GRANT;
  assign search_grant = state == S_PLAN & ~swapped & sstate == E_GRANT & ~finger_grant
                        & top > lane_floor;
  assign finger_last = finger_grant & sub == 2'd3;

  // A load that lands during a query may or may not be in the state read, so the finger is
  // queried again. A load after the handover is not in it, so the datapath drops the pass and
  // the finger stays due in the load's half. It is still pending until the dropped pass is
  // back, because the datapath tracks one pass per finger.
  assign finger_booked = finger_last & ~reloaded[gfinger];
  assign query_start = state == S_PLAN & ~swapped & qstate == Q_ASK & ~finger_skip & ~fq_req;
  assign requery = state == S_PLAN & ~swapped & qstate == Q_HELD & reloaded[qfinger];
  assign handover = state == S_PLAN & ~swapped & qstate == Q_HELD & ~reloaded[qfinger] & finger_due
                    & gstate == G_IDLE;
  assign query_next = state == S_PLAN & ~swapped
                      & (finger_skip | qstate == Q_HELD & ~reloaded[qfinger] & (~finger_due | handover));
  assign query_checked = query_next & qstate == Q_HELD & ~finger_due;
  assign fingers_done = qstate == Q_DONE & gstate == G_IDLE;
  assign plan_done = fingers_done & (sstate == E_DONE | sstate == E_GRANT & top == low);

  // WITHDRAWS
  // Lanes of a discarded plan that the new plan leaves free lie between low and top, below
  // reach_low or from reach_top up.
  assign withdraw_grant = state == S_WITHDRAW & ~swapped & withdraw_lane < top
                          & (withdraw_high | withdraw_lane < reach_low);

  always_comb begin
    checked_mark = '0;
    if (finger_booked) begin
      checked_mark[gfinger] = 1'b1;
    end
    if (query_checked) begin
      checked_mark[qfinger] = 1'b1;
    end
  end

  assign request_ok = since_grant >= 2'd2 & room_west & room_east & rd_half_valid & ~swapped;

  // FSM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      qstate <= Q_DONE;
      gstate <= G_IDLE;
      sstate <= E_DONE;
      fq_req <= 1'b0;
      fw_req <= 1'b0;
      grant_valid <= 1'b0;
      pass_req <= 1'b0;
      win_open <= 1'b0;
      window_active <= 1'b0;
      parity <= 1'b1;
      outstanding <= 2'd0;
      pending <= '0;
      fresh <= '0;
      reloaded <= '0;
      checked <= '0;
      checked_half <= 16'd0;
      since_grant <= 2'd0;
      settle <= 4'd0;
    end else begin
      grant_valid <= finger_grant | search_grant | withdraw_grant;
      pass_req <= 1'b0;
      win_open <= 1'b0;

      if (grant_valid) begin
        since_grant <= 2'd0;
      end else if (since_grant != 2'd3) begin
        since_grant <= since_grant + 2'd1;
      end

      if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end

      outstanding <= outstanding + 2'(window_open) - 2'(list_done);

      // finger bookkeeping
      if (replan) begin
        pending <= pending & ~planned;
      end
      if (finger_last) begin
        pending[gfinger] <= 1'b1;
      end
      if (finger_booked) begin
        fresh[gfinger] <= 1'b0;
      end
      if (query_start) begin
        reloaded[qfinger] <= 1'b0;
      end
      if (checked_mark != '0) begin
        checked_half <= plan_half;
        checked <= checked_now | checked_mark;
      end
      if (upd_done) begin
        pending[upd_finger] <= 1'b0;
      end
      // A load leaves pending alone, so the finger is granted again only once its last pass
      // is back.
      if (fng_load) begin
        fresh[fng_load_finger] <= 1'b1;
        reloaded[fng_load_finger] <= 1'b1;
        checked[fng_load_finger] <= 1'b0;
      end

      // query engine
      if (state == S_PLAN && qstate == Q_ASK && !finger_skip) begin
        if (fq_req && fq_ack) begin
          fq_req <= 1'b0;
          qstate <= Q_HELD;
        end else if (!swapped) begin
          fq_req <= 1'b1;
        end
      end
      if (query_next) begin
        qstate <= qfinger == 4'd11 ? Q_DONE : Q_ASK;
      end
      if (requery) begin
        qstate <= Q_ASK;
      end

      // finger grant engine
      if (fw_req && fw_ack) begin
        fw_req <= 1'b0;
      end
      case (gstate)
        G_IDLE: begin
          if (handover) begin
            gstate <= G_JUMP;
          end
        end
        G_JUMP: begin
          if (work_half == plan_half && !swapped) begin
            fw_req <= 1'b1;
            gstate <= G_GRANT;
          end
        end
        G_GRANT: begin
          if (finger_last) begin
            gstate <= G_WRITE;
          end
        end
        default: begin
          if (write_done || fw_ack) begin
            gstate <= G_IDLE;
          end
        end
      endcase

      // search engine
      case (sstate)
        E_START: begin
          if (search_ok && seq_h != window_count) begin
            sstate <= E_JUMP;
          end else begin
            sstate <= E_DONE;
          end
        end
        E_JUMP: begin
          if (seq_half == plan_half) begin
            sstate <= E_GRANT;
          end
        end
        E_GRANT: begin
          if (search_grant && last_hypothesis) begin
            window_active <= 1'b0;
            sstate <= E_DONE;
          end
        end
        default: begin
        end
      endcase

      // pass
      case (state)
        S_IDLE: begin
          if (plan_start) begin
            state <= S_PLAN;
            qstate <= Q_ASK;
            sstate <= E_START;
            if (window_latch) begin
              window_active <= 1'b1;
              parity <= ~parity;
              win_open <= 1'b1;
            end
          end
        end

        S_PLAN: begin
          if (plan_done && !swapped) begin
            state <= S_WITHDRAW;
          end
        end

        S_WITHDRAW: begin
          if (withdraw_high && withdraw_lane >= top && !swapped) begin
            state <= S_READY;
          end
        end

        S_READY: begin
          if (mbist_stop || (plan_empty && !swapped)) begin
            state <= S_IDLE;
            settle <= SETTLE;
          end else if (request_ok) begin
            pass_req <= 1'b1;
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (pass_started) begin
            state <= S_IDLE;
            settle <= SETTLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (replan) begin
        state <= S_PLAN;
        qstate <= Q_ASK;
        gstate <= G_IDLE;
        sstate <= E_START;
        if (sstate != E_START) begin
          window_active <= snap_active;
        end
      end
    end
  end

  assign pass_half = plan_half;
  assign sched_idle = state == S_IDLE & ~pass_busy;

  // PLAN REGISTERS
  always_ff @(posedge clk) begin
    if (plan_start || replan) begin
      plan_half <= rd_half;
      qfinger <= 4'd0;
      sub <= 2'd0;
      low <= 8'd0;
      top <= ALL_LANES;
      planned <= '0;
      plan_empty <= 1'b1;
      withdraw_high <= 1'b0;
    end else begin
      if (query_next && qfinger != 4'd11) begin
        qfinger <= qfinger + 4'd1;
      end
      if (handover) begin
        gfinger <= qfinger;
      end
      if (fw_req) begin
        planned[gfinger] <= 1'b1;
      end
      if (finger_grant) begin
        sub <= sub + 2'd1;
        low <= low + 8'd1;
        plan_empty <= 1'b0;
      end
      if (search_grant) begin
        top <= top - 8'd1;
        plan_empty <= 1'b0;
      end
      if (state == S_PLAN) begin
        withdraw_lane <= low;
      end else if (withdraw_grant) begin
        withdraw_lane <= withdraw_lane + 8'd1;
      end else if (state == S_WITHDRAW && !withdraw_high) begin
        withdraw_high <= 1'b1;
        if (withdraw_lane < reach_top) begin
          withdraw_lane <= reach_top;
        end
      end
    end

    if (plan_start) begin
      reach_low <= 8'd0;
      reach_top <= ALL_LANES;
    end else begin
      if (finger_grant && low >= reach_low) begin
        reach_low <= low + 8'd1;
      end
      if (search_grant && top <= reach_top) begin
        reach_top <= top - 8'd1;
      end
    end

    if (gstate == G_JUMP) begin
      write_done <= 1'b0;
    end else if (fw_req && fw_ack) begin
      write_done <= 1'b1;
    end
  end

  // FINGER STATE
  always_ff @(posedge clk) begin
    if (handover) begin
      work_evdo <= fq_evdo;
      work_walsh <= fq_walsh;
      work_delay <= fq_pos[8:2] - 7'd1;
      work_pn_i <= fq_pn_i;
      work_pn_q <= fq_pn_q;
      // The codes repeat every 64 halves, so the walk starts at most 63 halves before the plan's
      // half however old the stored one is. A longer walk would be restarted by every swap.
      work_half <= plan_half - 16'(finger_age[5:0]);
    end else if (gstate == G_JUMP && work_half != plan_half) begin
      work_pn_i <= pn_i_jump(work_pn_i);
      work_pn_q <= pn_q_jump(work_pn_q);
      work_half <= work_half + 16'd1;
    end
  end

  assign fq_finger = qfinger;
  assign fw_finger = gfinger;
  assign fw_pn_i = work_pn_i;
  assign fw_pn_q = work_pn_q;
  assign fw_half = plan_half;

  // SEARCH SEQUENCER
  // The base state follows the read half one jump at a time, so a new window starts near it.
  // Until the first half is read the base takes the register values, so the reset values of
  // SRCH_PN_I, SRCH_PN_Q and SRCH_HALF count as programmed.
  logic base_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_loaded <= 1'b0;
    end else if (srch_base_load || rd_half_valid) begin
      base_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srch_base_load || !base_loaded) begin
      base_pn_i <= srch_pn_i;
      base_pn_q <= srch_pn_q;
      base_half <= srch_half;
    end else if (rd_half_valid && base_behind) begin
      base_pn_i <= pn_i_jump(base_pn_i);
      base_pn_q <= pn_q_jump(base_pn_q);
      base_half <= base_half + 16'd1;
    end

    if (window_open) begin
      window_start <= srch_start[6:0];
      window_count <= srch_count;
      // Segment code 3 withdraws a lane in a grant, so a window set to 3 takes 512 chips.
      window_segment <= srch_segment == 2'd3 ? 2'd2 : srch_segment;
      window_evdo <= srch_evdo;
      window_walsh <= srch_walsh;
      window_nc_shift <= srch_nc_shift;
      win_start <= srch_start;
      win_count <= srch_count;
      win_bin_shift <= bin_shift;
      win_bin_thr <= bin_thr;
      seq_h <= 13'd0;
      seq_half <= base_half;
      seq_pn_i <= base_pn_i;
      seq_pn_q <= base_pn_q;
    // The snapshot is only taken in the first cycle of a plan, so a replan in that cycle
    // keeps the position, which is still the one the plan started from.
    end else if (replan && sstate != E_START) begin
      seq_h <= snap_h;
      seq_half <= snap_half;
      seq_pn_i <= snap_pn_i;
      seq_pn_q <= snap_pn_q;
    end else if (sstate == E_START) begin
      snap_active <= window_active;
      snap_h <= seq_h;
      snap_half <= seq_half;
      snap_pn_i <= seq_pn_i;
      snap_pn_q <= seq_pn_q;
      // A window held up for many halves, as while the links have no room, likewise walks at
      // most 63 halves to the plan's half.
      seq_half <= plan_half - 16'(seq_lag);
    end else if (sstate == E_JUMP && seq_half != plan_half) begin
      seq_pn_i <= pn_i_jump(seq_pn_i);
      seq_pn_q <= pn_q_jump(seq_pn_q);
      seq_half <= seq_half + 16'd1;
    end else if (search_grant) begin
      seq_h <= seq_h + 13'd1;
      if (seq_h[0]) begin
        seq_pn_i <= pn_i_back(seq_pn_i);
        seq_pn_q <= pn_q_back(seq_pn_q);
      end
    end
  end

  assign win_parity = parity;

  // GRANT WORD
  // Sub j of a finger sits (k - 1 + j) >> 1 chips late, so its state is the stored one
  // stepped back by 0, 1 or 2 chips.
  logic [6:0]  sub_delay;
  logic [1:0]  sub_back;
  logic [14:0] sub_pn_i;
  logic [14:0] sub_pn_q;
  logic [6:0]  hyp_delay;

  assign sub_delay = work_delay + 7'(sub);
  assign sub_back = 2'((3'(work_delay[0]) + 3'(sub)) >> 1);
  assign hyp_delay = window_start + seq_h[6:0];

  always_comb begin
    sub_pn_i = work_pn_i;
    sub_pn_q = work_pn_q;
    if (sub_back != 2'd0) begin
      sub_pn_i = pn_i_back(sub_pn_i);
      sub_pn_q = pn_q_back(sub_pn_q);
    end
    if (sub_back == 2'd2) begin
      sub_pn_i = pn_i_back(sub_pn_i);
      sub_pn_q = pn_q_back(sub_pn_q);
    end
  end

  always_ff @(posedge clk) begin
    if (finger_grant) begin
      grant_data[G_LANE +: 8] <= low;
      grant_data[G_MODE +: 2] <= work_evdo ? MODE_EVDO_FINGER : MODE_FINGER;
      grant_data[G_PN_I +: 15] <= sub_pn_i;
      grant_data[G_PN_Q +: 15] <= sub_pn_q;
      grant_data[G_WALSH +: 6] <= work_walsh;
      grant_data[G_WALSH_CNT +: 6] <= 6'd0 - sub_delay[6:1];
      grant_data[G_PHASE] <= sub_delay[0];
      grant_data[G_SEGMENT +: 2] <= 2'd2;
      grant_data[G_TAG +: 16] <= {10'd0, sub, gfinger};
      grant_data[G_NC_SHIFT +: 4] <= 4'd0;
    end else begin
      grant_data[G_LANE +: 8] <= withdraw_grant ? withdraw_lane : top - 8'd1;
      grant_data[G_MODE +: 2] <= window_evdo ? MODE_EVDO_SEARCH : MODE_SEARCH;
      grant_data[G_PN_I +: 15] <= seq_pn_i;
      grant_data[G_PN_Q +: 15] <= seq_pn_q;
      grant_data[G_WALSH +: 6] <= window_walsh;
      grant_data[G_WALSH_CNT +: 6] <= 6'd0 - hyp_delay[6:1];
      grant_data[G_PHASE] <= hyp_delay[0];
      grant_data[G_SEGMENT +: 2] <= withdraw_grant ? 2'd3 : window_segment;
      grant_data[G_TAG +: 16] <= {parity, 3'd0, seq_h[11:0]};
      grant_data[G_NC_SHIFT +: 4] <= window_nc_shift;
    end
  end

endmodule
