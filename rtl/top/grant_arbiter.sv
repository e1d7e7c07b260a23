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
  input  logic [15:0]          wr_half,
  input  logic [15:0]          rd_half,
  input  logic                 rd_half_valid,
  output logic                 pass_req,
  output logic [15:0]          pass_half,
  input  logic                 pass_started,
  input  logic                 pass_stale,
  input  logic                 pass_busy,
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
  localparam logic [7:0] LAST_LANE = 8'(TOTAL_LANES - 1);
  localparam logic [3:0] SETTLE = 4'd10;      // room reflects the started pass after this

  typedef enum logic [3:0] {
    S_IDLE,
    S_QUERY,
    S_CHECK,
    S_FJUMP,
    S_FWRITE,
    S_FGRANT,
    S_SSTART,
    S_SJUMP,
    S_SGRANT,
    S_READY,
    S_WAIT
  } state_t;

  state_t state;

  // PLAN STATE
  logic [15:0] plan_half;
  logic [7:0]  lane;
  logic [3:0]  finger;
  logic [1:0]  sub;
  logic [11:0] planned;                       // fingers granted in this plan
  logic [11:0] forced_set;                    // fingers of a discarded plan
  logic        forced;
  logic        plan_evdo;
  logic        plan_empty;
  logic [1:0]  since_grant;
  logic [3:0]  settle;
  logic [11:0] pending;
  logic [11:0] fresh;

  // FINGER WORK REGISTERS
  logic        work_enable;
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
  logic        seq_ahead;
  logic [15:0] base_age;
  logic        finger_due;
  logic        finger_skip;
  logic        search_ok;
  logic        window_latch;
  logic        plan_start;
  logic        stale_half;
  logic        request_ok;
  logic [15:0] retarget_half;
  logic        last_hypothesis;
  logic        window_open;

  assign finger_age = plan_half - work_half;
  assign seq_ahead = 16'(plan_half - seq_half) >= 16'h8000;
  assign base_age = rd_half - base_half;

  assign finger_skip = forced ? ~forced_set[finger] : (pending[finger] | ~ctrl_fingers);
  assign finger_due = forced
                      | (work_enable & (~work_evdo | ~plan_half[0]) & ~finger_age[15]
                         & (fresh[finger] | finger_age != 16'd0));

  assign search_ok = window_active & (~window_evdo | ~plan_half[0]) & ~seq_ahead;
  assign window_latch = ~window_active & ctrl_search & outstanding <= 2'd1 & srch_count != 13'd0;
  assign plan_start = state == S_IDLE & ~mbist_stop & synced & rd_half_valid & settle == 4'd0
                      & room_west & room_east;
  assign window_open = plan_start & window_latch;
  assign last_hypothesis = seq_h + 13'd1 == window_count;

  assign stale_half = plan_half != rd_half & plan_half != wr_half;
  assign request_ok = since_grant == 2'd3 & ~pass_busy & room_west & room_east & rd_half_valid
                      & plan_half == rd_half;
  assign retarget_half = (plan_evdo && rd_half[0] != plan_half[0]) ? rd_half + 16'd1 : rd_half;

  // FSM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      forced <= 1'b0;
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
      since_grant <= 2'd0;
      settle <= 4'd0;
    end else begin
      grant_valid <= 1'b0;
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

      if (upd_done) begin
        pending[upd_finger] <= 1'b0;
      end
      if (fng_load) begin
        pending[fng_load_finger] <= 1'b0;
        fresh[fng_load_finger] <= 1'b1;
      end

      outstanding <= outstanding + 2'(window_open) - 2'(list_done);

      case (state)
        S_IDLE: begin
          if (plan_start) begin
            state <= S_QUERY;
            forced <= 1'b0;
            if (window_latch) begin
              window_active <= 1'b1;
              parity <= ~parity;
              win_open <= 1'b1;
            end
          end
        end

        S_QUERY: begin
          if (finger_skip) begin
            if (finger == 4'd11) begin
              state <= S_SSTART;
            end
          end else if (fq_req && fq_ack) begin
            fq_req <= 1'b0;
            state <= S_CHECK;
          end else begin
            fq_req <= 1'b1;
          end
        end

        S_CHECK: begin
          if (finger_due) begin
            state <= S_FJUMP;
          end else if (finger == 4'd11) begin
            state <= S_SSTART;
          end else begin
            state <= S_QUERY;
          end
        end

        S_FJUMP: begin
          if (work_half == plan_half) begin
            state <= S_FWRITE;
            fw_req <= 1'b1;
          end
        end

        S_FWRITE: begin
          if (fw_ack) begin
            fw_req <= 1'b0;
            state <= S_FGRANT;
          end
        end

        S_FGRANT: begin
          grant_valid <= 1'b1;
          if (sub == 2'd3) begin
            pending[finger] <= 1'b1;
            fresh[finger] <= 1'b0;
            state <= finger == 4'd11 ? S_SSTART : S_QUERY;
          end
        end

        S_SSTART: begin
          if (search_ok && seq_h != window_count) begin
            state <= S_SJUMP;
          end else begin
            state <= S_READY;
          end
        end

        S_SJUMP: begin
          if (seq_half == plan_half) begin
            state <= S_SGRANT;
          end
        end

        S_SGRANT: begin
          grant_valid <= 1'b1;
          if (last_hypothesis) begin
            window_active <= 1'b0;
          end
          if (last_hypothesis || lane == LAST_LANE) begin
            state <= S_READY;
          end
        end

        S_READY: begin
          if (mbist_stop || (plan_empty && !forced)) begin
            state <= S_IDLE;
            settle <= SETTLE;
          end else if (stale_half) begin
            state <= S_QUERY;
            forced <= 1'b1;
            window_active <= snap_active;
          end else if (request_ok) begin
            pass_req <= 1'b1;
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (pass_started) begin
            state <= S_IDLE;
            settle <= SETTLE;
          end else if (pass_stale) begin
            state <= S_QUERY;
            forced <= 1'b1;
            window_active <= snap_active;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign pass_half = plan_half;
  assign sched_idle = state == S_IDLE & ~pass_busy;

  // PLAN REGISTERS
  // A discarded plan is reissued for a later half with the same fingers and hypotheses, so
  // every lane that holds one of its grants is granted again. A plan with EV-DO lanes keeps
  // the parity of its half.
  always_ff @(posedge clk) begin
    case (state)
      S_IDLE: begin
        plan_half <= rd_half;
        lane <= 8'd0;
        finger <= 4'd0;
        sub <= 2'd0;
        planned <= '0;
        plan_evdo <= 1'b0;
        plan_empty <= 1'b1;
      end
      S_QUERY: begin
        if (finger_skip && finger != 4'd11) begin
          finger <= finger + 4'd1;
        end
      end
      S_CHECK: begin
        if (!finger_due && finger != 4'd11) begin
          finger <= finger + 4'd1;
        end
      end
      S_FGRANT: begin
        lane <= lane + 8'd1;
        sub <= sub + 2'd1;
        planned[finger] <= 1'b1;
        plan_evdo <= plan_evdo | work_evdo;
        plan_empty <= 1'b0;
        if (sub == 2'd3 && finger != 4'd11) begin
          finger <= finger + 4'd1;
        end
      end
      S_SGRANT: begin
        lane <= lane + 8'd1;
        plan_evdo <= plan_evdo | window_evdo;
        plan_empty <= 1'b0;
      end
      S_READY, S_WAIT: begin
        if ((state == S_READY && stale_half) || (state == S_WAIT && pass_stale)) begin
          plan_half <= retarget_half;
          lane <= 8'd0;
          finger <= 4'd0;
          sub <= 2'd0;
          forced_set <= planned;
          planned <= '0;
          plan_evdo <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // FINGER STATE
  always_ff @(posedge clk) begin
    if (state == S_QUERY && fq_req && fq_ack) begin
      work_enable <= fq_enable;
      work_evdo <= fq_evdo;
      work_walsh <= fq_walsh;
      work_delay <= fq_pos[8:2] - 7'd1;
      work_pn_i <= fq_pn_i;
      work_pn_q <= fq_pn_q;
      work_half <= fq_half;
    end else if (state == S_FJUMP && work_half != plan_half) begin
      work_pn_i <= pn_i_jump(work_pn_i);
      work_pn_q <= pn_q_jump(work_pn_q);
      work_half <= work_half + 16'd1;
    end
  end

  assign fq_finger = finger;
  assign fw_finger = finger;
  assign fw_pn_i = work_pn_i;
  assign fw_pn_q = work_pn_q;
  assign fw_half = plan_half;

  // SEARCH SEQUENCER
  // The base state follows the read half one jump at a time, so a new window starts near it.
  // The base takes the register values until software first writes them, so the reset
  // values of SRCH_PN_I, SRCH_PN_Q and SRCH_HALF count as programmed.
  logic base_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_loaded <= 1'b0;
    end else if (srch_base_load) begin
      base_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srch_base_load || !base_loaded) begin
      base_pn_i <= srch_pn_i;
      base_pn_q <= srch_pn_q;
      base_half <= srch_half;
    end else if (rd_half_valid && !base_age[15] && base_age != 16'd0) begin
      base_pn_i <= pn_i_jump(base_pn_i);
      base_pn_q <= pn_q_jump(base_pn_q);
      base_half <= base_half + 16'd1;
    end

    if (window_open) begin
      window_start <= srch_start[6:0];
      window_count <= srch_count;
      window_segment <= srch_segment;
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
    end else if (state == S_SSTART) begin
      snap_active <= window_active;
      snap_h <= seq_h;
      snap_half <= seq_half;
      snap_pn_i <= seq_pn_i;
      snap_pn_q <= seq_pn_q;
    end else if (state == S_SJUMP && seq_half != plan_half) begin
      seq_pn_i <= pn_i_jump(seq_pn_i);
      seq_pn_q <= pn_q_jump(seq_pn_q);
      seq_half <= seq_half + 16'd1;
    end else if (state == S_SGRANT) begin
      seq_h <= seq_h + 13'd1;
      if (seq_h[0]) begin
        seq_pn_i <= pn_i_back(seq_pn_i);
        seq_pn_q <= pn_q_back(seq_pn_q);
      end
    end else if ((state == S_READY && stale_half) || (state == S_WAIT && pass_stale)) begin
      seq_h <= snap_h;
      seq_half <= snap_half;
      seq_pn_i <= snap_pn_i;
      seq_pn_q <= snap_pn_q;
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
  assign sub_back = 2'((2'(work_delay[0]) + 2'(sub)) >> 1);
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
    if (state == S_FGRANT) begin
      grant_data[G_LANE +: 8] <= lane;
      grant_data[G_MODE +: 2] <= work_evdo ? MODE_EVDO_FINGER : MODE_FINGER;
      grant_data[G_PN_I +: 15] <= sub_pn_i;
      grant_data[G_PN_Q +: 15] <= sub_pn_q;
      grant_data[G_WALSH +: 6] <= work_walsh;
      grant_data[G_WALSH_CNT +: 6] <= 6'd0 - sub_delay[6:1];
      grant_data[G_PHASE] <= sub_delay[0];
      grant_data[G_SEGMENT +: 2] <= 2'd2;
      grant_data[G_TAG +: 16] <= {10'd0, sub, finger};
      grant_data[G_NC_SHIFT +: 4] <= 4'd0;
    end else begin
      grant_data[G_LANE +: 8] <= lane;
      grant_data[G_MODE +: 2] <= window_evdo ? MODE_EVDO_SEARCH : MODE_SEARCH;
      grant_data[G_PN_I +: 15] <= seq_pn_i;
      grant_data[G_PN_Q +: 15] <= seq_pn_q;
      grant_data[G_WALSH +: 6] <= window_walsh;
      grant_data[G_WALSH_CNT +: 6] <= 6'd0 - hyp_delay[6:1];
      grant_data[G_PHASE] <= hyp_delay[0];
      grant_data[G_SEGMENT +: 2] <= window_segment;
      grant_data[G_TAG +: 16] <= {parity, 3'd0, seq_h[11:0]};
      grant_data[G_NC_SHIFT +: 4] <= window_nc_shift;
    end
  end

endmodule
