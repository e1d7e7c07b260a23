// Grant arbiter pass rate behind the sample buffer, at a beat per cycle and at the air rate.
module tb_grant_arbiter_rate;
  import nanay_pkg::*;

  localparam int TOTAL_LANES = SLICES * LANES;
  localparam longint SPAN = 640;              // cycles of the dwell target
  localparam int BAR = 4 * LANES;             // hypotheses of a 512-chip dwell per span
  localparam int AIR_GAP = 48;                // cycles per beat at the air rate
  localparam int HOLD_BEATS = 250;            // 12,000 cycles at the air rate
  localparam int QUERY_CYCLES = 5;
  localparam int WRITE_CYCLES = 2;
  localparam longint DRAIN_CYCLES = 80;       // last word to the slot freed
  localparam longint UPDATE_CYCLES = 200;     // last word to a finger's update stored
  localparam longint LIST_CYCLES = 16;
  localparam int ALIGN_LIMIT = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // BUFFER PORTS
  logic          sample_valid = 1'b0;
  logic          sample_sync = 1'b0;
  logic [31:0]   sample_data = '0;
  logic [15:0]   wr_half;
  logic [15:0]   rd_half;
  logic          rd_half_valid;
  logic          synced;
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
  logic [127:0]  bist_rdata;

  // ARBITER PORTS
  logic          ctrl_search = 1'b0;
  logic          ctrl_fingers = 1'b0;
  logic [12:0]   srch_count = 13'd128;
  logic [2:0]    bin_shift = 3'd1;
  logic [15:0]   srch_half = 16'd0;
  logic          srch_base_load = 1'b0;
  logic          room_west;
  logic          room_east;
  logic          win_open;
  logic          win_parity;
  logic [15:0]   win_start;
  logic [12:0]   win_count;
  logic [2:0]    win_bin_shift;
  logic [15:0]   win_bin_thr;
  logic          list_done = 1'b0;
  logic          fq_req;
  logic [3:0]    fq_finger;
  logic          fq_ack = 1'b0;
  logic          fq_enable = 1'b0;
  logic [17:0]   fq_pos = '0;
  logic [14:0]   fq_pn_i = '0;
  logic [14:0]   fq_pn_q = '0;
  logic [15:0]   fq_half = '0;
  logic          fw_req;
  logic [3:0]    fw_finger;
  logic [14:0]   fw_pn_i;
  logic [14:0]   fw_pn_q;
  logic [15:0]   fw_half;
  logic          fw_ack = 1'b0;
  logic          upd_done = 1'b0;
  logic [3:0]    upd_finger = '0;
  logic          fng_load = 1'b0;
  logic [3:0]    fng_load_finger = '0;
  logic          grant_valid;
  logic [GRANT_W-1:0] grant_data;
  logic          sched_idle;

  sample_buffer u_buffer (
    .clk, .rst_n, .sample_valid, .sample_sync, .sample_data,
    .write_stop (1'b0),
    .wr_half, .rd_half, .rd_half_valid, .synced, .slot_tick,
    .pass_req, .pass_half, .pass_started, .pass_stale, .pass_busy, .pass_left, .stream_full,
    .bcast_valid, .bcast_first, .bcast_last, .bcast_data,
    .bist_mode (2'b00), .bist_req (2'b00), .bist_we (2'b00), .bist_addr (18'd0), .bist_wdata (128'd0),
    .bist_rdata
  );

  grant_arbiter dut (
    .clk, .rst_n,
    .ctrl_search, .ctrl_fingers,
    .srch_start (16'd0), .srch_count, .srch_pn_i (15'd1), .srch_pn_q (15'd1), .srch_half,
    .srch_segment (2'd1), .srch_evdo (1'b0), .srch_walsh (6'd0), .srch_nc_shift (4'd0),
    .bin_shift, .bin_thr (16'd24000), .srch_base_load,
    .synced, .rd_half, .rd_half_valid,
    .pass_req, .pass_half, .pass_started, .pass_stale, .pass_busy, .pass_left, .stream_full,
    .room_west, .room_east,
    .win_open, .win_parity, .win_start, .win_count, .win_bin_shift, .win_bin_thr, .list_done,
    .fq_req, .fq_finger, .fq_ack, .fq_enable, .fq_evdo (1'b0), .fq_walsh (6'd0), .fq_pos,
    .fq_pn_i, .fq_pn_q, .fq_half,
    .fw_req, .fw_finger, .fw_pn_i, .fw_pn_q, .fw_half, .fw_ack,
    .upd_done, .upd_finger, .fng_load, .fng_load_finger,
    .grant_valid, .grant_data,
    .mbist_stop (1'b0), .sched_idle
  );

  // CHECKS
  longint cycle;
  int     errors;
  bit     wait_swap;
  bit     verbose = $test$plusargs("verbose");

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // SAMPLE STREAM
  // Beat 0 carries the slot sync, and so does every 4,096th beat after it. With align set, the
  // last beat of a half waits for a grant and a few cycles more, so that the swap lands in a
  // plan or in a requested pass. The offset changes from half to half.
  int     beat_gap = 1;
  bit     streaming;
  bit     align;
  int     gap_count;
  longint beats;
  int     half_beat;
  int     aligned_halves;
  int     align_wait;
  int     align_after;
  bit     align_granted;
  bit     stall;

  assign half_beat = int'((beats + 512) % 1024);

  always @(posedge clk) begin
    sample_valid <= 1'b0;
    sample_sync <= 1'b0;
    if (streaming) begin
      if (gap_count > 1) begin
        gap_count <= gap_count - 1;
      end else if (align && half_beat == 1023
                   && !(align_granted && align_after >= (aligned_halves * 29) % 160)
                   && align_wait < ALIGN_LIMIT) begin
        align_wait++;
        if (align_granted) align_after++;
        else if (grant_valid) align_granted = 1'b1;
      end else begin
        sample_valid <= 1'b1;
        sample_sync <= beats % 4096 == 0;
        sample_data <= 32'(beats);
        beats <= beats + 1;
        gap_count <= beat_gap;
        if (align && half_beat == 1023) begin
          if (verbose) $display("swap beat at cycle %0d, held %0d cycles, %0d after a grant", cycle, align_wait,
                                align_after);
          aligned_halves++;
        end
        align_wait = 0;
        align_after = 0;
        align_granted = 1'b0;
      end
    end
  end

  // With +wait_swap no pass starts in the last 250 beats of a half, as when a pass that could
  // meet the earliest swap waits for the write half to fill.
  assign stall = wait_swap && beats > 1024 && half_beat >= 1024 - HOLD_BEATS;

  // RESULT SLOTS
  // A slice keeps the results of two passes. A slot is taken with a pass's first word and
  // freed a drain time after its last, and room reaches the arbiter through the slices' registers.
  bit         slot_busy [2];
  longint     slot_free [2];
  bit         next_slot;
  bit         pass_slot;
  logic [3:0] room_pipe = '0;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_busy[s] && cycle >= slot_free[s]) slot_busy[s] = 1'b0;
    end
    if (bcast_valid && bcast_first) begin
      slot_busy[next_slot] = 1'b1;
      slot_free[next_slot] = 64'h7fff_ffff_ffff_ffff;
      pass_slot = next_slot;
      next_slot = !next_slot;
    end
    if (bcast_valid && bcast_last) slot_free[pass_slot] = cycle + DRAIN_CYCLES;
    room_pipe <= {room_pipe[2:0], !slot_busy[next_slot] && !stall};
  end

  assign room_west = room_pipe[3];
  assign room_east = room_pipe[3];

  // FINGER STATE MEMORY
  logic        finger_enable [FINGERS];
  logic [17:0] finger_pos [FINGERS];
  logic [14:0] finger_pn_i [FINGERS];
  logic [14:0] finger_pn_q [FINGERS];
  logic [15:0] finger_half [FINGERS];
  int          query_wait;
  int          query_finger;
  int          write_wait;
  int          write_finger;
  logic [45:0] write_word;

  always @(posedge clk) begin
    fq_ack <= 1'b0;
    if (query_wait > 0) begin
      query_wait--;
      if (query_wait == 0) begin
        fq_ack <= 1'b1;
        fq_enable <= finger_enable[query_finger];
        fq_pos <= finger_pos[query_finger];
        fq_pn_i <= finger_pn_i[query_finger];
        fq_pn_q <= finger_pn_q[query_finger];
        fq_half <= finger_half[query_finger];
      end
    end else if (fq_req && !fq_ack) begin
      query_finger = int'(fq_finger);
      query_wait = QUERY_CYCLES;
    end

    fw_ack <= 1'b0;
    if (write_wait > 0) begin
      write_wait--;
      if (write_wait == 0) begin
        fw_ack <= 1'b1;
        {finger_half[write_finger], finger_pn_q[write_finger], finger_pn_i[write_finger]} = write_word;
      end
    end else if (fw_req && !fw_ack) begin
      write_finger = int'(fw_finger);
      write_word = {fw_half, fw_pn_q, fw_pn_i};
      write_wait = WRITE_CYCLES;
    end
  end

  // UPDATES AND LISTS
  typedef struct {
    longint due;
    int     finger;
  } update_t;

  typedef struct {
    bit parity;
    int count;
    int returned;
  } window_t;

  update_t updates [$];
  window_t windows [$];
  longint  lists [$];

  always @(posedge clk) begin
    upd_done <= 1'b0;
    if (updates.size() != 0 && updates[0].due <= cycle) begin
      upd_done <= 1'b1;
      upd_finger <= 4'(updates[0].finger);
      void'(updates.pop_front());
    end
    list_done <= 1'b0;
    if (lists.size() != 0 && lists[0] <= cycle) begin
      list_done <= 1'b1;
      void'(lists.pop_front());
    end
    if (win_open) windows.push_back('{win_parity, int'(win_count), 0});
  end

  // GRANTS
  // A grant belongs to the pass whose first word follows it, and a later grant for the same
  // lane replaces an earlier one.
  bit          lane_granted [TOTAL_LANES];
  logic [1:0]  lane_mode [TOTAL_LANES];
  logic [1:0]  lane_segment [TOTAL_LANES];
  logic [15:0] lane_tag [TOTAL_LANES];
  logic [15:0] lane_half [TOTAL_LANES];
  logic [15:0] request_half;
  logic [15:0] started_half [$];
  logic [15:0] last_rd_half;

  // PHASES
  // Phase 1 runs at a beat per cycle and phase 2 at the air rate, each over whole halves.
  // Phase 3 is the long run at a beat per cycle of +base=never and +base=late.
  // A hypothesis counts over its dwell, 1/256 for every word its pass broadcasts, so a
  // 640-cycle span gets the part of each dwell that falls in it.
  string  phase_name [4] = '{"", "beat per cycle", "air rate", "long run"};
  int     phase;
  int     phase_halves [4];
  longint phase_cycles [4];
  longint phase_credit [4];
  longint phase_worst [4];
  longint phase_worst_end [4];
  longint phase_interval [4];
  int     phase_passes [4];
  int     phase_finger_passes [4];
  int     phase_refused [4];
  int     phase_replans [4];
  int     phase_withdraws [4];
  longint span_ring [SPAN];
  longint span_sum;
  longint last_first;
  int     dwell_hyps;
  int     pass_hyps;
  int     pass_fingers;
  int     pass_finger_list [$];
  bit     pass_replanned;
  bit     pass_parity;
  int     closing_window;
  logic [15:0] broadcast_half;
  logic [15:0] finger_seen [FINGERS];
  logic [15:0] checked_half;
  int     checked_phase;

  always @(posedge clk) begin
    longint credit;
    int slot;
    int position;

    if (rst_n) begin
      last_rd_half <= rd_half;

      // every pass is asked for the half that is read now
      if (pass_req) begin
        request_half = pass_half;
        if (pass_half !== last_rd_half)
          fail($sformatf("pass asked for half %0d while half %0d is read", pass_half, last_rd_half));
      end
      if (pass_started) started_half.push_back(request_half);
      if (pass_stale && phase != 0) phase_refused[phase]++;

      if (grant_valid) begin
        slot = int'(grant_data[G_LANE +: 8]);
        if (slot >= TOTAL_LANES) begin
          fail($sformatf("grant to lane %0d", slot));
        end else begin
          if (grant_data[G_SEGMENT +: 2] == 2'd3 && phase != 0) phase_withdraws[phase]++;
          if (lane_granted[slot]) pass_replanned = 1'b1;
          lane_granted[slot] = 1'b1;
          lane_mode[slot] = grant_data[G_MODE +: 2];
          lane_segment[slot] = grant_data[G_SEGMENT +: 2];
          lane_tag[slot] = grant_data[G_TAG +: 16];
          lane_half[slot] = pass_half;
        end
      end

      // a pass begins: count its lanes and drop the grants
      if (bcast_valid && bcast_first) begin
        if (started_half.size() == 0) begin
          fail("first word of a pass that was never started");
          broadcast_half = last_rd_half;
        end else begin
          broadcast_half = started_half.pop_front();
        end

        // At the air rate every finger is updated in every half. At a beat per cycle a finger
        // waits for its previous update to be stored and can slip to the next half, never two.
        if (checked_phase != 0 && broadcast_half != checked_half) begin
          for (int f = 0; f < FINGERS; f++) begin
            if (16'(checked_half - finger_seen[f]) > (checked_phase == 2 ? 16'd0 : 16'd1))
              fail($sformatf("finger %0d not granted since half %0d, now at half %0d", f, finger_seen[f],
                             checked_half));
          end
        end
        checked_phase = phase;
        checked_half = broadcast_half;

        pass_hyps = 0;
        pass_fingers = 0;
        for (int lane = 0; lane < TOTAL_LANES; lane++) begin
          if (lane_granted[lane] && lane_segment[lane] != 2'd3) begin
            if (lane_half[lane] != broadcast_half)
              fail($sformatf("lane %0d keeps a grant planned for half %0d in a pass of half %0d", lane,
                             lane_half[lane], broadcast_half));
            if (lane_mode[lane] == MODE_SEARCH || lane_mode[lane] == MODE_EVDO_SEARCH) begin
              pass_hyps++;
              pass_parity = lane_tag[lane][15];
            end else if (lane_tag[lane][5:4] == 2'd3) begin
              pass_fingers++;
              finger_seen[lane_tag[lane][3:0]] = broadcast_half;
              pass_finger_list.push_back(int'(lane_tag[lane][3:0]));
            end
          end
          lane_granted[lane] = 1'b0;
        end
        dwell_hyps = pass_hyps;
        if (verbose) $display("pass cycle %0d half %0d hypotheses %0d fingers %0d planned again %0d", cycle,
                              broadcast_half, pass_hyps, pass_fingers, pass_replanned);

        closing_window = -1;
        if (pass_hyps != 0) begin
          int w;
          for (w = 0; w < windows.size(); w++) begin
            if (windows[w].parity == pass_parity && windows[w].returned < windows[w].count) break;
          end
          if (w == windows.size()) begin
            fail($sformatf("%0d hypotheses of parity %0d with no open window", pass_hyps, pass_parity));
          end else begin
            windows[w].returned += pass_hyps;
            if (windows[w].returned > windows[w].count)
              fail($sformatf("window of %0d hypotheses gets %0d", windows[w].count, windows[w].returned));
            else if (windows[w].returned == windows[w].count) closing_window = w;
          end
        end

        if (phase != 0) begin
          phase_passes[phase]++;
          if (pass_fingers != 0) phase_finger_passes[phase]++;
          if (pass_replanned) phase_replans[phase]++;
          if (cycle - last_first > phase_interval[phase]) phase_interval[phase] = cycle - last_first;
        end
        pass_replanned = 1'b0;
        last_first = cycle;
      end

      // a pass ends: its results drain, finger updates and a finished window's list follow
      if (bcast_valid && bcast_last) begin
        foreach (pass_finger_list[u]) updates.push_back('{cycle + UPDATE_CYCLES + longint'(4 * u), pass_finger_list[u]});
        pass_finger_list.delete();
        if (closing_window >= 0) begin
          last_list = cycle;
          if (phase == 3) long_lists++;
          lists.push_back(cycle + DRAIN_CYCLES + (longint'(windows[closing_window].count) >> bin_shift) + LIST_CYCLES);
          windows.delete(closing_window);
          closing_window = -1;
        end
      end

      // dwell credit over the spans of the phase
      if (phase != 0) begin
        credit = bcast_valid ? longint'(dwell_hyps) : 0;
        position = int'(phase_cycles[phase] % SPAN);
        span_sum += credit - span_ring[position];
        span_ring[position] = credit;
        phase_cycles[phase]++;
        phase_credit[phase] += credit;
        if (phase_cycles[phase] >= SPAN && span_sum < phase_worst[phase]) begin
          phase_worst[phase] = span_sum;
          phase_worst_end[phase] = cycle;
        end
      end
    end
  end

  // LONG RUN PROGRESS
  // Past 1,100 halves at a beat per cycle a pass must still start within two halves, a window
  // must still close within four, and every finger must still be granted in every second half.
  localparam longint PASS_LIMIT = 2 * 1024;
  localparam longint LIST_LIMIT = 4 * 1024;
  localparam int LATE_HALVES = 24;            // halves run after SRCH_HALF is written late
  longint      last_list;
  int          long_lists;
  logic [15:0] long_half;

  always @(posedge clk) begin
    int late_fingers;
    logic [15:0] oldest;
    if (rst_n && phase == 3 && rd_half_valid && rd_half != long_half) begin
      long_half <= rd_half;
      if (cycle - last_first > PASS_LIMIT)
        fail($sformatf("long run: no pass for %0d cycles, now at half %0d", cycle - last_first, rd_half));
      if (cycle - last_list > LIST_LIMIT)
        fail($sformatf("long run: no window closed for %0d cycles, now at half %0d", cycle - last_list, rd_half));
      late_fingers = 0;
      oldest = rd_half;
      for (int f = 0; f < FINGERS; f++) begin
        if (16'(rd_half - finger_seen[f]) > 16'd2) begin
          late_fingers++;
          if (16'(rd_half - finger_seen[f]) > 16'(rd_half - oldest)) oldest = finger_seen[f];
        end
      end
      if (late_fingers != 0)
        fail($sformatf("long run: %0d fingers not granted since half %0d, now at half %0d", late_fingers, oldest,
                       rd_half));
    end
  end

  // The base registers are SRCH_PN_I, SRCH_PN_Q and SRCH_HALF. With +base=never they keep
  // their reset values. With +base=late SRCH_HALF is written 0 at the start, which the base
  // then follows, and written 0 again once the stream has run long_halves halves.
  task automatic write_base_half(input logic [15:0] half);
    srch_half <= half;
    srch_base_load <= 1'b1;
    @(posedge clk);
    srch_base_load <= 1'b0;
  endtask

  task automatic long_run(input string mode, input int long_halves);
    if (mode != "never" && mode != "late") fail($sformatf("unknown base mode %s", mode));
    if (mode == "late") write_base_half(16'd0);
    wait_swaps(3, 4 * 1024 * 2);
    last_first = cycle;
    last_list = cycle;
    long_half = rd_half;
    phase = 3;
    wait_swaps(long_halves, (longint'(long_halves) + 1) * 1024);
    if (mode == "late") begin
      if (verbose) $display("SRCH_HALF written 0 at half %0d, cycle %0d", rd_half, cycle);
      write_base_half(16'd0);
    end
    wait_swaps(LATE_HALVES, (LATE_HALVES + 1) * 1024 * 4);
    phase = 0;
    $display("RATE long run, base %s: %0d halves, %0d passes (%0d with fingers), %0d windows closed, last half %0d",
             mode, long_halves + LATE_HALVES, phase_passes[3], phase_finger_passes[3], long_lists, rd_half);
    if (long_lists == 0) fail("long run: no window closed");
    $display("UNIT %s tb_grant_arbiter_rate +base=%s: passes, windows and finger grants go on past %0d halves; %0d errors",
             errors == 0 ? "PASS" : "FAIL", mode, long_halves, errors);
  endtask

  // SEQUENCE
  int halves_full;
  int halves_air;
  int long_halves;
  string base_mode;

  task automatic wait_swaps(input int count, input longint limit);
    logic [15:0] seen;
    longint deadline;
    deadline = cycle + limit;
    for (int n = 0; n < count; n++) begin
      seen = rd_half;
      while ((rd_half == seen || !rd_half_valid) && cycle < deadline) @(posedge clk);
      if (cycle >= deadline) begin
        fail($sformatf("no half swap within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic run_phase(input int which, input int halves, input int gap);
    phase_worst[which] = 64'h7fff_ffff_ffff_ffff;
    span_sum = 0;
    foreach (span_ring[i]) span_ring[i] = 0;
    phase = which;
    wait_swaps(halves, (longint'(halves) + 1) * 1024 * longint'(gap));
    if (cycle - last_first > phase_interval[which]) phase_interval[which] = cycle - last_first;
    phase = 0;
    phase_halves[which] = halves;
  endtask

  function automatic string tenths(input longint scaled);
    return $sformatf("%0d.%0d", scaled / 10, scaled % 10);
  endfunction

  function automatic longint mean_tenths(input int which);
    return phase_cycles[which] == 0 ? 0 : phase_credit[which] * SPAN * 10 / 256 / phase_cycles[which];
  endfunction

  function automatic longint worst_tenths(input int which);
    return phase_cycles[which] < SPAN ? 0 : phase_worst[which] * 10 / 256;
  endfunction

  initial begin
    wait_swap = $test$plusargs("wait_swap");
    if (!$value$plusargs("halves_full=%d", halves_full)) halves_full = 12;
    if (!$value$plusargs("halves_air=%d", halves_air)) halves_air = 16;
    if ($value$plusargs("count=%d", srch_count)) begin
      while ((int'(srch_count) - 1) >> bin_shift >= 128) bin_shift++;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // twelve 1x fingers, due in every half
    for (int f = 0; f < FINGERS; f++) begin
      finger_enable[f] = 1'b1;
      finger_pos[f] = 18'(400 + 40 * f);
      finger_pn_i[f] = 15'(f + 1);
      finger_pn_q[f] = 15'(f + 2);
      finger_half[f] = 16'd0;
      finger_seen[f] = 16'hffff;
      fng_load <= 1'b1;
      fng_load_finger <= 4'(f);
      @(posedge clk);
    end
    fng_load <= 1'b0;
    ctrl_search <= 1'b1;
    ctrl_fingers <= 1'b1;
    streaming = 1'b1;

    if ($value$plusargs("base=%s", base_mode)) begin
      if (!$value$plusargs("long_halves=%d", long_halves)) long_halves = 1150;
      long_run(base_mode, long_halves);
      $finish;
    end

    // settle, then measure each rate over whole halves
    wait_swaps(3, 4 * 1024 * 2);
    run_phase(1, halves_full, 1);
    beat_gap = AIR_GAP;
    align = 1'b1;
    wait_swaps(1, 2 * 1024 * AIR_GAP);
    run_phase(2, halves_air, AIR_GAP);
    repeat (int'(SPAN)) @(posedge clk);

    // RESULTS
    // The mean must reach the bar. A pass carries at most 4 x LANES hypotheses, so passes
    // must also start at most 640 cycles apart, or the span between them falls short.
    for (int p = 1; p <= 2; p++) begin
      $display("RATE %s: %0d halves, %0d passes (%0d with fingers), %0d refused at a swap, %0d planned again, %0d withdraws",
               phase_name[p], phase_halves[p], phase_passes[p], phase_finger_passes[p], phase_refused[p],
               phase_replans[p], phase_withdraws[p]);
      $display("RATE %s: mean %s hypotheses per %0d cycles, worst span %s (ending at cycle %0d), passes at most %0d cycles apart",
               phase_name[p], tenths(mean_tenths(p)), SPAN, tenths(worst_tenths(p)), phase_worst_end[p],
               phase_interval[p]);
      if (phase_passes[p] < 2) fail($sformatf("%s: %0d passes", phase_name[p], phase_passes[p]));
      if (mean_tenths(p) < BAR * 10)
        fail($sformatf("%s: mean %s hypotheses per %0d cycles, below %0d", phase_name[p], tenths(mean_tenths(p)),
                       SPAN, BAR));
      if (phase_interval[p] > SPAN)
        fail($sformatf("%s: passes %0d cycles apart, more than %0d", phase_name[p], phase_interval[p], SPAN));
    end

    $display("UNIT %s tb_grant_arbiter_rate: %s hypotheses per %0d cycles at the air rate, %s at a beat per cycle, bar %0d (4 x LANES); passes at most %0d and %0d cycles apart, bar %0d; %0d errors",
             errors == 0 ? "PASS" : "FAIL", tenths(mean_tenths(2)), SPAN, tenths(mean_tenths(1)), BAR,
             phase_interval[2], phase_interval[1], SPAN, errors);
    $finish;
  end

endmodule
