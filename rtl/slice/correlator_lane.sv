// One correlator lane: code generation, despreading and coherent accumulation of one hypothesis.
module correlator_lane
  import nanay_pkg::*;
#(
  parameter int ENTRY_W = 82
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     grant_hit,
  input  logic [GRANT_W-1:0]       grant_data,
  input  logic                     pass_start,

  input  logic                     word_valid,
  input  logic [2:0]               segment_start,   // word opens a 128, 256 or 512-chip segment
  input  logic                     burst_start,
  input  logic                     in_burst,
  input  logic [127:0]             word_data,       // broadcast word, one stage later

  input  logic                     dump_load,
  input  logic [1:0]               strobe_index,
  output logic [ENTRY_W-1:0]       dump_entry,
  output logic [15:0]              tag
);

  // PENDING GRANT
  logic        pending_clk;
  logic        pending_valid;
  logic [1:0]  pending_mode;
  logic [14:0] pending_pn_i;
  logic [14:0] pending_pn_q;
  logic [5:0]  pending_walsh;
  logic [5:0]  pending_count;
  logic        pending_phase;
  logic [1:0]  pending_segment;
  logic [15:0] pending_tag;
  logic [3:0]  pending_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (grant_hit) begin
      pending_valid <= grant_data[G_SEGMENT +: 2] != 2'd3;
    end else if (pass_start) begin
      pending_valid <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (grant_hit),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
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

  // ACTIVE GRANT
  logic        active_clk;
  logic        active_valid;
  logic [1:0]  active_mode;
  logic [5:0]  active_walsh;
  logic        active_phase;
  logic [1:0]  active_segment;
  logic [3:0]  active_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (pass_start) begin
      active_valid <= pending_valid;
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_mode <= pending_mode;
    active_walsh <= pending_walsh;
    active_phase <= pending_phase;
    active_segment <= pending_segment;
    tag <= pending_tag;
    active_shift <= pending_shift;
  end

  // SEGMENT LENGTH
  // A 1x finger always integrates the whole pass.
  logic       evdo;
  logic       finger;
  logic [1:0] segment_log;

  assign evdo = active_mode[1];
  assign finger = active_mode[0];
  assign segment_log = (active_mode == MODE_FINGER || active_segment == 2'd3) ? 2'd2 : active_segment;

  // PN AND WALSH CODES
  // The codes advance by two chips per used word, and the grant's states are loaded at the pass start.
  logic        code_clk;
  logic        use_word;
  logic [14:0] pn_i;
  logic [14:0] pn_q;
  logic [5:0]  walsh_count;
  logic [14:0] pn_i_next;
  logic [14:0] pn_q_next;
  logic [1:0]  chip_i;                // code chips of the word, 1 for -1
  logic [1:0]  chip_q;
  logic [1:0]  chip_walsh;

  assign use_word = word_valid & active_valid;
  assign pn_i_next = pn_i_forward(pn_i);
  assign pn_q_next = pn_q_forward(pn_q);

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (pass_start | use_word),
    .test_enable (scan_en),
    .gclk        (code_clk)
  );

  // A pass starts at least three cycles after the last used word, so the load never meets a step.
  always_ff @(posedge code_clk) begin
    if (pass_start) begin
      pn_i <= pending_pn_i;
      pn_q <= pending_pn_q;
      walsh_count <= pending_count;
    end else begin
      pn_i <= pn_i_forward(pn_i_next);
      pn_q <= pn_q_forward(pn_q_next);
      walsh_count <= walsh_count + 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(pass_start && word_valid)) else $error("correlator_lane: pass start during a word");
  end

  assign chip_i = {pn_i_next[0], pn_i[0]};
  assign chip_q = {pn_q_next[0], pn_q[0]};
  assign chip_walsh = {walsh_chip(active_walsh, walsh_count + 6'd1), walsh_chip(active_walsh, walsh_count)};

  // DESPREAD
  // The lane keeps u = (I + Q) / 2 and v = (I - Q) / 2 of each antenna's despread sum: with codes of
  // +-1, every chip then adds +-I or +-Q to each of them. The energy unit turns them back into I and Q.
  // A negation is an inversion here and a carry-in at the accumulator.
  logic [7:0] term [4][2];            // accumulator k, chip c
  logic       negate [4][2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic same;
      logic sign;
      same = chip_i[c] == chip_q[c];
      sign = chip_i[c] ^ chip_walsh[c];
      for (int a = 0; a < 2; a++) begin
        logic [15:0] beat;
        beat = word_data[64 * a + 16 * (2 * c + int'(active_phase)) +: 16];
        negate[2 * a][c] = sign;
        negate[2 * a + 1][c] = sign ^ !same;
        term[2 * a][c] = (same ? beat[15:8] : beat[7:0]) ^ {8{negate[2 * a][c]}};
        term[2 * a + 1][c] = (same ? beat[7:0] : beat[15:8]) ^ {8{negate[2 * a + 1][c]}};
      end
    end
  end

  // ACCUMULATORS
  // An EV-DO lane adds the burst words alone and starts its sum at the first of them.
  logic               acc_clk;
  logic               acc_enable;
  logic               clear;
  logic signed [17:0] acc [4];        // u0, v0, u1, v1

  assign acc_enable = use_word & (!evdo | in_burst);
  assign clear = evdo ? burst_start : segment_start[segment_log];

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int k = 0; k < 4; k++) begin
      acc[k] <= (clear ? 18'sd0 : acc[k])
              + 18'(signed'(term[k][0])) + 18'(signed'(term[k][1]))
              + 18'(negate[k][0]) + 18'(negate[k][1]);
    end
  end

  // DUMP
  // Dumps and first segment of the pass at strobe m (after word 64m + 63).
  logic       has_dump;
  logic       first_dump;
  logic [1:0] round_shift;
  logic       dump_clk;

  always_comb begin
    round_shift = segment_log;
    if (evdo) begin
      has_dump = strobe_index == 2'd2;
      first_dump = 1'b1;
      round_shift = 2'd0;
    end else begin
      case (segment_log)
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

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_load),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  // Entry: {valid, dump, finger, first, nc_shift, round shift, v1, u1, v0, u0}
  always_ff @(posedge dump_clk) begin
    dump_entry <= {active_valid, active_valid & has_dump, finger, first_dump, active_shift, round_shift,
                   acc[3], acc[2], acc[1], acc[0]};
  end

endmodule
