// One correlator lane: despreading, coherent accumulation and its stage of the dump chain.
module correlator_lane
  import nanay_pkg::*;
#(
  parameter int CHAIN_W = 88
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         lane_number,

  input  logic               word_valid,
  input  logic               word_first,
  input  logic [7:0]         word_index,
  input  logic [127:0]       word_data,
  input  logic               grant_valid,
  input  logic [GRANT_W-1:0] grant_data,

  input  logic               chain_load,
  input  logic               chain_enable,
  input  logic [1:0]         strobe_index,
  input  logic [CHAIN_W-1:0] chain_in,
  output logic [CHAIN_W-1:0] chain_out
);

  // PENDING AND ACTIVE GRANT
  logic        grant_hit;
  logic        pass_start;
  logic        pending_valid;
  logic        active_valid;
  logic [1:0]  pending_mode;
  logic [14:0] pending_pn_i;
  logic [14:0] pending_pn_q;
  logic [5:0]  pending_walsh;
  logic [5:0]  pending_count;
  logic        pending_phase;
  logic [1:0]  pending_segment;
  logic [15:0] pending_tag;
  logic [3:0]  pending_shift;
  logic [1:0]  active_mode;
  logic [5:0]  active_walsh;
  logic        active_phase;
  logic [1:0]  active_segment;
  logic [15:0] active_tag;
  logic [3:0]  active_shift;

  assign grant_hit = grant_valid && grant_data[G_LANE +: 8] == lane_number;
  assign pass_start = word_valid & word_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (pass_start) begin
        active_valid <= pending_valid;
      end
      if (grant_hit) begin
        pending_valid <= grant_data[G_SEGMENT +: 2] != 2'd3;
      end else if (pass_start) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_hit) begin
      pending_mode <= grant_data[G_MODE +: 2];
      pending_pn_i <= grant_data[G_PN_I +: 15];
      pending_pn_q <= grant_data[G_PN_Q +: 15];
      pending_walsh <= grant_data[G_WALSH +: 6];
      pending_count <= grant_data[G_WALSH_CNT +: 6];
      pending_phase <= grant_data[G_PHASE];
      pending_segment <= grant_data[G_SEGMENT +: 2];
      pending_tag <= grant_data[G_TAG +: 16];
      pending_shift <= grant_data[G_NC_SHIFT +: 4];
    end
    if (pass_start) begin
      active_mode <= pending_mode;
      active_walsh <= pending_walsh;
      active_phase <= pending_phase;
      active_segment <= pending_segment;
      active_tag <= pending_tag;
      active_shift <= pending_shift;
    end
  end

  // SETTINGS OF THE CURRENT WORD
  // Word 0 runs on the pending grant directly, since it becomes active at that edge.
  logic        use_word;
  logic [1:0]  mode;
  logic [5:0]  walsh;
  logic        phase;
  logic [1:0]  segment;
  logic        evdo;
  logic [1:0]  segment_log;
  logic [1:0]  active_segment_log;

  assign use_word = word_valid & (word_first ? pending_valid : active_valid);
  assign mode = word_first ? pending_mode : active_mode;
  assign walsh = word_first ? pending_walsh : active_walsh;
  assign phase = word_first ? pending_phase : active_phase;
  assign segment = word_first ? pending_segment : active_segment;
  assign evdo = mode[1];

  // A 1x finger always integrates the whole pass.
  function automatic logic [1:0] segment_length(input logic [1:0] m, input logic [1:0] s);
    if (m == MODE_FINGER || s == 2'd3) return 2'd2;
    return s;
  endfunction

  assign segment_log = segment_length(mode, segment);
  assign active_segment_log = segment_length(active_mode, active_segment);

  // PN AND WALSH CODES
  logic [14:0] pn_i;
  logic [14:0] pn_q;
  logic [5:0]  walsh_count;
  logic [14:0] pn_i_now;
  logic [14:0] pn_q_now;
  logic [14:0] pn_i_next;
  logic [14:0] pn_q_next;
  logic [5:0]  count_now;
  logic [1:0]  neg_i;                 // per chip: code I times Walsh is -1
  logic [1:0]  neg_q;

  assign pn_i_now = word_first ? pending_pn_i : pn_i;
  assign pn_q_now = word_first ? pending_pn_q : pn_q;
  assign count_now = word_first ? pending_count : walsh_count;
  assign pn_i_next = pn_i_forward(pn_i_now);
  assign pn_q_next = pn_q_forward(pn_q_now);

  assign neg_i[0] = pn_i_now[0] ^ walsh_chip(walsh, count_now);
  assign neg_q[0] = pn_q_now[0] ^ walsh_chip(walsh, count_now);
  assign neg_i[1] = pn_i_next[0] ^ walsh_chip(walsh, count_now + 6'd1);
  assign neg_q[1] = pn_q_next[0] ^ walsh_chip(walsh, count_now + 6'd1);

  always_ff @(posedge clk) begin
    if (use_word) begin
      pn_i <= pn_i_forward(pn_i_next);
      pn_q <= pn_q_forward(pn_q_next);
      walsh_count <= count_now + 6'd2;
    end
  end

  // DESPREAD
  logic        in_burst;
  logic        add_word;
  logic signed [10:0] word_sum [4];   // I0, Q0, I1, Q1 of both chips

  assign in_burst = word_index >= 8'(BURST_FIRST_CHIP / 2) && word_index <= 8'(BURST_LAST_CHIP / 2);
  assign add_word = !evdo || in_burst;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      word_sum[2 * a] = '0;
      word_sum[2 * a + 1] = '0;
      for (int c = 0; c < 2; c++) begin
        logic [15:0] beat;
        logic signed [10:0] sample_i;
        logic signed [10:0] sample_q;
        beat = word_data[64 * a + 16 * (2 * c + int'(phase)) +: 16];
        sample_i = 11'(signed'(beat[7:0]));
        sample_q = 11'(signed'(beat[15:8]));
        word_sum[2 * a] = word_sum[2 * a] + (neg_i[c] ? -sample_i : sample_i) + (neg_q[c] ? -sample_q : sample_q);
        word_sum[2 * a + 1] = word_sum[2 * a + 1] + (neg_i[c] ? -sample_q : sample_q) + (neg_q[c] ? sample_i : -sample_i);
      end
    end
  end

  // SEGMENT START
  logic clear_word;

  always_comb begin
    if (evdo) begin
      clear_word = word_index == 8'd0;
    end else begin
      case (segment_log)
        2'd0: clear_word = word_index[5:0] == 6'd0;
        2'd1: clear_word = word_index[6:0] == 7'd0;
        default: clear_word = word_index == 8'd0;
      endcase
    end
  end

  // ACCUMULATORS
  logic gated_clk;
  logic sum_valid;
  logic sum_clear;
  logic signed [10:0] sum_reg [4];
  logic signed [18:0] acc [4];

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (use_word | sum_valid),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= use_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (use_word) begin
      sum_clear <= clear_word;
      for (int k = 0; k < 4; k++) begin
        sum_reg[k] <= add_word ? word_sum[k] : 11'sd0;
      end
    end
    if (sum_valid) begin
      for (int k = 0; k < 4; k++) begin
        acc[k] <= (sum_clear ? 19'sd0 : acc[k]) + 19'(sum_reg[k]);
      end
    end
  end

  // DUMP
  logic [1:0]  dump_shift;
  logic [15:0] dump_value [4];

  assign dump_shift = active_mode[1] ? 2'd0 : active_segment_log;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [19:0] rounded;
      rounded = 20'(acc[k]);
      if (dump_shift != 2'd0) begin
        rounded = rounded + (20'sd1 <<< (dump_shift - 2'd1));
      end
      rounded = rounded >>> dump_shift;
      if (rounded > 20'sd32767) begin
        dump_value[k] = 16'h7fff;
      end else if (rounded < -20'sd32768) begin
        dump_value[k] = 16'h8000;
      end else begin
        dump_value[k] = rounded[15:0];
      end
    end
  end

  // Dumps and first segment of the pass at strobe m (after word 64m + 63).
  logic has_dump;
  logic first_dump;

  always_comb begin
    if (active_mode[1]) begin
      has_dump = strobe_index == 2'd2;
      first_dump = 1'b1;
    end else begin
      case (active_segment_log)
        2'd0: begin
          has_dump = 1'b1;
          first_dump = strobe_index == 2'd0;
        end
        2'd1: begin
          has_dump = strobe_index[0];
          first_dump = strobe_index == 2'd1;
        end
        default: begin
          has_dump = strobe_index == 2'd3;
          first_dump = 1'b1;
        end
      endcase
    end
  end

  // DUMP CHAIN
  // Entry: {valid, dump, finger, first, nc_shift, tag, Q1, I1, Q0, I0}
  logic               chain_clk;
  logic [CHAIN_W-1:0] own_entry;

  assign own_entry = {active_valid, active_valid & has_dump, active_mode[0], first_dump,
                      active_shift, active_tag,
                      dump_value[3], dump_value[2], dump_value[1], dump_value[0]};

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  logic [1:0]         chain_flags;
  logic [CHAIN_W-3:0] chain_body;

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_flags <= 2'b00;
    end else begin
      chain_flags <= chain_load ? own_entry[CHAIN_W-1 -: 2] : chain_in[CHAIN_W-1 -: 2];
    end
  end

  always_ff @(posedge chain_clk) begin
    chain_body <= chain_load ? own_entry[CHAIN_W-3:0] : chain_in[CHAIN_W-3:0];
  end

  assign chain_out = {chain_flags, chain_body};

endmodule
