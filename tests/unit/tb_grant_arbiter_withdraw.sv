// Grant arbiter withdraws after a pass is planned three and more times.
module tb_grant_arbiter_withdraw;
  import nanay_pkg::*;

  localparam int TOTAL_LANES = SLICES * LANES;
  localparam int MAX_PLANS = 8;
  localparam longint STEP_LIMIT = 4000;       // cycles for any one step of a variant
  localparam longint RUN_LIMIT = 200000;
  localparam longint UPDATE_CYCLES = 300;     // pass start to a finger's update stored
  localparam longint READY_CYCLES = 30;       // quiet cycles of a plan that waits for room
  localparam logic [15:0] FIRST_HALF = 16'd4;

  localparam logic [3:0] CUT_SEARCH = 4'd1;   // after count search grants of the plan
  localparam logic [3:0] CUT_FINGER = 4'd2;   // after count finger grants
  localparam logic [3:0] CUT_WITHDRAW = 4'd3; // after count withdraws
  localparam logic [3:0] CUT_REQUEST = 4'd4;  // at the pass request, so the buffer refuses the pass
  localparam logic [3:0] CUT_READY = 4'd5;    // while the plan waits for room

  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] count;
    logic [3:0] step;                         // halves added to the read half
  } cut_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ARBITER PORTS
  logic          ctrl_search = 1'b0;
  logic          ctrl_fingers = 1'b0;
  logic          srch_evdo = 1'b1;
  logic [15:0]   rd_half = FIRST_HALF;
  logic          rd_half_valid = 1'b0;
  logic          pass_req;
  logic [15:0]   pass_half;
  logic          pass_started;
  logic          pass_stale;
  logic          pass_busy;
  logic [7:0]    pass_left;
  logic          room = 1'b1;
  logic          win_open;
  logic          win_parity;
  logic [15:0]   win_start;
  logic [12:0]   win_count;
  logic [2:0]    win_bin_shift;
  logic [15:0]   win_bin_thr;
  logic          fq_req;
  logic [3:0]    fq_finger;
  logic          fq_ack = 1'b0;
  logic          fq_enable = 1'b0;
  logic          fq_evdo = 1'b0;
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
  logic [11:0]   fw_cancel;
  logic          upd_done = 1'b0;
  logic [3:0]    upd_finger = '0;
  logic          fng_load = 1'b0;
  logic [3:0]    fng_load_finger = '0;
  logic          grant_valid;
  logic [GRANT_W-1:0] grant_data;
  logic          sched_idle;

  // The window is far longer than any variant, so every plan of an even half can fill its
  // lanes with search and no list is ever due.
  grant_arbiter dut (
    .clk, .rst_n,
    .ctrl_search, .ctrl_fingers,
    .srch_start (16'd0), .srch_count (13'd4000), .srch_pn_i (15'd1), .srch_pn_q (15'd1),
    .srch_half (FIRST_HALF), .srch_segment (2'd2), .srch_evdo, .srch_walsh (6'd0), .srch_nc_shift (4'd0),
    .bin_shift (3'd5), .bin_thr (16'd0), .srch_base_load (1'b0),
    .synced (1'b1), .rd_half, .rd_half_valid,
    .pass_req, .pass_half, .pass_started, .pass_stale, .pass_busy, .pass_left, .stream_full (1'b1),
    .room_west (room), .room_east (room),
    .win_open, .win_parity, .win_start, .win_count, .win_bin_shift, .win_bin_thr, .list_done (1'b0),
    .fq_req, .fq_finger, .fq_ack, .fq_enable, .fq_evdo, .fq_walsh (6'd0), .fq_pos,
    .fq_pn_i, .fq_pn_q, .fq_half,
    .fw_req, .fw_finger, .fw_pn_i, .fw_pn_q, .fw_half, .fw_ack, .fw_cancel,
    .upd_done, .upd_finger, .fng_load, .fng_load_finger,
    .grant_valid, .grant_data,
    .mbist_stop (1'b0), .sched_idle
  );

  // CHECKS
  longint cycle;
  int     errors;
  int     variant;
  bit     self_check;
  bit     verbose = $test$plusargs("verbose");

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("MISMATCH variant %0d cycle %0d: %s", variant, cycle, text);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  int unsigned random_state;

  function automatic int next_random(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  // PASS START
  // As in the sample buffer: a request waits for the running pass and two idle cycles, and the
  // pass starts only if its half is still the read half. Every fourth cycle is a write.
  logic        request_pending;
  logic [15:0] request_half;
  logic        reading;
  logic [7:0]  read_word;
  logic [1:0]  read_phase;
  logic [1:0]  read_gap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      reading <= 1'b0;
      read_word <= 8'd0;
      read_phase <= 2'd0;
      read_gap <= 2'd0;
      pass_started <= 1'b0;
      pass_stale <= 1'b0;
    end else begin
      pass_started <= 1'b0;
      pass_stale <= 1'b0;
      read_phase <= read_phase + 2'd1;
      if (reading && read_phase != 2'd3) begin
        read_word <= read_word + 8'd1;
        if (read_word == 8'd255) begin
          reading <= 1'b0;
          read_gap <= 2'd2;
        end
      end
      if (!reading && read_gap != 2'd0) read_gap <= read_gap - 2'd1;
      if (request_pending && !reading && read_gap == 2'd0) begin
        request_pending <= 1'b0;
        if (request_half == rd_half) begin
          pass_started <= 1'b1;
          reading <= 1'b1;
          read_word <= 8'd0;
        end else begin
          pass_stale <= 1'b1;
        end
      end
      if (pass_req) begin
        request_pending <= 1'b1;
        request_half <= pass_half;
      end
    end
  end

  assign pass_busy = reading;
  assign pass_left = reading ? 8'd255 - read_word : 8'd0;

  // FINGER STATE MEMORY
  logic        finger_enable [FINGERS];
  logic        finger_evdo [FINGERS];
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
    fw_ack <= 1'b0;
    if (!rst_n) begin
      query_wait = 0;
      write_wait = 0;
    end else begin
      if (query_wait > 0) begin
        query_wait--;
        if (query_wait == 0) begin
          fq_ack <= 1'b1;
          fq_enable <= finger_enable[query_finger];
          fq_evdo <= finger_evdo[query_finger];
          fq_pos <= finger_pos[query_finger];
          fq_pn_i <= finger_pn_i[query_finger];
          fq_pn_q <= finger_pn_q[query_finger];
          fq_half <= finger_half[query_finger];
        end
      end else if (fq_req && !fq_ack) begin
        query_finger = int'(fq_finger);
        query_wait = 2 + next_random(6);
      end

      if (write_wait > 0) begin
        write_wait--;
        if (write_wait == 0) begin
          fw_ack <= 1'b1;
          {finger_half[write_finger], finger_pn_q[write_finger], finger_pn_i[write_finger]} = write_word;
        end
      end else if (fw_req && !fw_ack) begin
        write_finger = int'(fw_finger);
        write_word = {fw_half, fw_pn_q, fw_pn_i};
        write_wait = 1 + next_random(3);
      end
    end
  end

  // FINGER UPDATES
  typedef struct {
    longint due;
    int     finger;
  } update_t;

  update_t updates [$];

  always @(posedge clk) begin
    upd_done <= 1'b0;
    if (rst_n && updates.size() != 0 && updates[0].due <= cycle) begin
      upd_done <= 1'b1;
      upd_finger <= 4'(updates[0].finger);
      void'(updates.pop_front());
    end
  end

  // LANE SCOREBOARD
  // Grants belong to the next pass until it starts, and a later grant for a lane replaces an
  // earlier one. A plan is told by the half it was made for, which every replan changes.
  bit          lane_live [TOTAL_LANES];       // holds a grant that is not a withdraw
  int          lane_plan [TOTAL_LANES];
  bit          lane_touched [TOTAL_LANES];
  int          plan_count;
  logic [15:0] plan_half [MAX_PLANS];
  int          plan_search [MAX_PLANS];
  int          plan_fingers [MAX_PLANS];
  int          plan_withdraws [MAX_PLANS];
  int          plan_lowest [MAX_PLANS];        // lowest search lane
  bit          plan_granted [MAX_PLANS][TOTAL_LANES];
  bit          live_before [MAX_PLANS][TOTAL_LANES];
  int          plan_before [MAX_PLANS][TOTAL_LANES];
  bit          requested;
  logic [15:0] requested_half;
  longint      last_grant;
  int          completions;
  bit          was_idle;
  bit          drop_withdraws;
  bit          lane_last_sub [TOTAL_LANES];   // finger lane of sub 3, which marks the update
  int          lane_finger [TOTAL_LANES];

  // best case of the running variant
  int          case_plans;
  int          case_left;
  int          case_deep;
  string       case_text;

  function automatic void clear_pass();
    plan_count = 0;
    requested = 1'b0;
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      lane_live[lane] = 1'b0;
      lane_touched[lane] = 1'b0;
    end
  endfunction

  function automatic int plan_of(input logic [15:0] half);
    if (plan_count != 0 && plan_half[plan_count - 1] == half) return plan_count - 1;
    if (plan_count == MAX_PLANS) begin
      fail($sformatf("more than %0d plans for one pass", MAX_PLANS));
      return MAX_PLANS - 1;
    end
    plan_half[plan_count] = half;
    plan_search[plan_count] = 0;
    plan_fingers[plan_count] = 0;
    plan_withdraws[plan_count] = 0;
    plan_lowest[plan_count] = TOTAL_LANES;
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      plan_granted[plan_count][lane] = 1'b0;
      live_before[plan_count][lane] = lane_live[lane];
      plan_before[plan_count][lane] = lane_plan[lane];
    end
    plan_count++;
    return plan_count - 1;
  endfunction

  function automatic void take_grant();
    int lane;
    int plan;
    lane = int'(grant_data[G_LANE +: 8]);
    last_grant = cycle;
    if (lane >= TOTAL_LANES) begin
      fail($sformatf("grant to lane %0d", lane));
      return;
    end
    if (requested) fail($sformatf("grant to lane %0d after the pass request for half %0d", lane, requested_half));
    plan = plan_of(pass_half);

    if (grant_data[G_SEGMENT +: 2] == 2'd3) begin
      plan_withdraws[plan]++;
      if (lane_live[lane] && lane_plan[lane] == plan)
        fail($sformatf("withdraw of lane %0d, which the current plan for half %0d granted", lane, pass_half));
      if (!lane_touched[lane])
        fail($sformatf("withdraw of lane %0d, which no plan of this pass granted", lane));
      if (!drop_withdraws) lane_live[lane] = 1'b0;
      return;
    end

    if (lane_live[lane] && lane_plan[lane] == plan)
      fail($sformatf("lane %0d granted twice by the plan for half %0d", lane, pass_half));
    lane_last_sub[lane] = 1'b0;
    if (grant_data[G_MODE +: 2] == MODE_FINGER || grant_data[G_MODE +: 2] == MODE_EVDO_FINGER) begin
      plan_fingers[plan]++;
      lane_last_sub[lane] = grant_data[G_TAG + 4 +: 2] == 2'd3;
      lane_finger[lane] = int'(grant_data[G_TAG +: 4]);
    end else begin
      plan_search[plan]++;
      if (lane < plan_lowest[plan]) plan_lowest[plan] = lane;
    end
    lane_live[lane] = 1'b1;
    lane_plan[lane] = plan;
    lane_touched[lane] = 1'b1;
    plan_granted[plan][lane] = 1'b1;
  endfunction

  // A plan is complete at its pass request, or when it goes idle with no grant of its own.
  // The lanes that earlier plans held and the last one left free are counted, and among them
  // those of the first plan that lie below the search lanes of every later plan.
  function automatic void complete(input int last);
    int left;
    int deep;
    int shallow;
    bit later_search;
    string text;
    if (last < 0) return;
    completions++;
    left = 0;
    deep = 0;
    shallow = TOTAL_LANES;
    later_search = 1'b0;
    for (int plan = 1; plan < last; plan++) begin
      if (plan_search[plan] != 0) later_search = 1'b1;
      if (plan_lowest[plan] < shallow) shallow = plan_lowest[plan];
    end
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      if (live_before[last][lane] && !plan_granted[last][lane]) begin
        left++;
        if (plan_before[last][lane] == 0 && later_search && lane < shallow) deep++;
      end
    end
    text = "halves";
    for (int plan = 0; plan <= last; plan++) text = $sformatf("%s %0d", text, plan_half[plan]);
    text = {text, ", search lanes"};
    for (int plan = 0; plan <= last; plan++) text = $sformatf("%s %0d", text, plan_search[plan]);
    text = {text, ", finger lanes"};
    for (int plan = 0; plan <= last; plan++) text = $sformatf("%s %0d", text, plan_fingers[plan]);
    text = {text, ", withdraws"};
    for (int plan = 0; plan <= last; plan++) text = $sformatf("%s %0d", text, plan_withdraws[plan]);
    if (last + 1 > case_plans && case_plans < 3 || last + 1 >= 3 && (deep > case_deep || deep == case_deep && left > case_left)) begin
      case_plans = last + 1;
      case_left = left;
      case_deep = deep;
      case_text = text;
    end
  endfunction

  // One mismatch per check, for all lanes that still hold a grant of another plan.
  function automatic void stale_lanes(input int plan, input string where);
    int count;
    int lowest;
    int highest;
    count = 0;
    for (int lane = 0; lane < TOTAL_LANES; lane++) begin
      if (lane_live[lane] && lane_plan[lane] != plan) begin
        if (count == 0) lowest = lane;
        highest = lane;
        count++;
      end
    end
    if (count != 0)
      fail($sformatf("%0d lanes, %0d to %0d, still hold grants of discarded plans %s (lane %0d from the plan for half %0d)",
                     count, lowest, highest, where, lowest, plan_half[lane_plan[lowest]]));
  endfunction

  always @(posedge clk) begin
    int plan;
    if (!rst_n) begin
      was_idle = 1'b1;
    end else begin
      if (grant_valid) take_grant();

      // every lane holds a grant of the requested plan, a withdraw or nothing
      if (pass_req) begin
        requested = 1'b1;
        requested_half = pass_half;
        if (plan_count == 0 || plan_half[plan_count - 1] != pass_half) begin
          fail($sformatf("pass requested for half %0d with no grant of its plan", pass_half));
          plan = -1;
        end else begin
          plan = plan_count - 1;
        end
        stale_lanes(plan, $sformatf("in the pass requested for half %0d", pass_half));
        complete(plan);
      end

      // A plan that goes idle without a request must leave no grant behind, because the next
      // plan starts afresh and withdraws nothing that came before it.
      if (sched_idle && !was_idle) begin
        stale_lanes(-1, "with the arbiter idle");
        complete(plan_count - 1);
      end
      was_idle = sched_idle;

      if (pass_stale) requested = 1'b0;

      // the pass takes the grants, and its fingers' updates follow
      if (pass_started) begin
        for (int lane = 0; lane < TOTAL_LANES; lane++) begin
          if (lane_live[lane] && lane_plan[lane] == plan_count - 1 && lane_last_sub[lane])
            updates.push_back('{cycle + UPDATE_CYCLES + longint'(2 * updates.size()), lane_finger[lane]});
        end
        clear_pass();
      end
    end
  end

  // DRIVER
  int  cuts_made;
  int  total_cuts;
  int  total_left;
  int  total_deep;
  int  variants_run;
  bit  broken;

  task automatic step_wait(input string what, input longint deadline);
    @(negedge clk);
    if (cycle >= deadline) begin
      fail($sformatf("%s: not within %0d cycles", what, STEP_LIMIT));
      broken = 1'b1;
    end
  endtask

  function automatic int current_plan();
    if (plan_count != 0 && plan_half[plan_count - 1] == rd_half) return plan_count - 1;
    return -1;
  endfunction

  function automatic int count_of(input int counts [MAX_PLANS]);
    return current_plan() >= 0 ? counts[current_plan()] : 0;
  endfunction

  function automatic bit cut_due(input cut_t cut);
    int plan;
    plan = current_plan();
    case (cut.kind)
      CUT_SEARCH: return plan >= 0 && plan_search[plan] >= int'(cut.count);
      CUT_FINGER: return plan >= 0 && plan_fingers[plan] >= int'(cut.count);
      CUT_WITHDRAW: return plan >= 0 && plan_withdraws[plan] >= int'(cut.count);
      CUT_REQUEST: return requested && requested_half == rd_half;
      CUT_READY: return plan >= 0 && !requested && cycle - last_grant >= READY_CYCLES;
      default: return 1'b0;
    endcase
  endfunction

  task automatic make_cut(input cut_t cut, input bit next_ready);
    longint deadline;
    int delay;
    deadline = cycle + STEP_LIMIT;
    while (!broken && !cut_due(cut))
      step_wait($sformatf("cut %0d (kind %0d, count %0d)", cuts_made + 1, cut.kind, cut.count), deadline);
    if (broken) return;
    // Requests and room waits are cut at once, grant counts a cycle or two later.
    delay = cut.kind == CUT_REQUEST || cut.kind == CUT_READY ? 0 : next_random(3);
    repeat (delay) @(negedge clk);
    if (verbose)
      $display("cut %0d at cycle %0d: half %0d to %0d after %0d search, %0d finger and %0d withdrawing grants of the plan",
               cuts_made + 1, cycle, rd_half, rd_half + 16'(cut.step), count_of(plan_search), count_of(plan_fingers),
               count_of(plan_withdraws));
    rd_half = rd_half + 16'(cut.step);
    cuts_made++;
    room = !next_ready;
  endtask

  task automatic reset_bench(input int fingers, input int evdo_fingers, input int unsigned seed);
    rst_n = 1'b0;
    random_state = seed;
    rd_half_valid = 1'b0;
    rd_half = FIRST_HALF;
    room = 1'b1;
    ctrl_search = 1'b1;
    ctrl_fingers = fingers != 0;
    updates.delete();
    clear_pass();
    cuts_made = 0;
    broken = 1'b0;
    drop_withdraws = 1'b0;
    case_plans = 0;
    case_left = 0;
    case_deep = 0;
    case_text = "";
    for (int f = 0; f < FINGERS; f++) begin
      finger_enable[f] = f < fingers;
      finger_evdo[f] = f < evdo_fingers;
      finger_pos[f] = 18'(400 + 40 * f);
      finger_pn_i[f] = 15'(f + 1);
      finger_pn_q[f] = 15'(f + 2);
      finger_half[f] = FIRST_HALF;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int f = 0; f < fingers; f++) begin
      fng_load = 1'b1;
      fng_load_finger = 4'(f);
      @(negedge clk);
    end
    fng_load = 1'b0;
    rd_half_valid = 1'b1;
  endtask

  // With prepare set, a first pass takes every due finger in the first half and the room is
  // held until their updates are stored, so that the next plan of that half is search alone.
  task automatic run_variant(input string name, input int fingers, input int evdo_fingers, input bit prepare,
                             input cut_t first, input cut_t second, input cut_t third, input cut_t fourth,
                             input int unsigned seed, input bit drop_last);
    longint deadline;
    int checks;
    int cut_total;
    int errors_before;
    cut_t cuts [4];
    cuts = '{first, second, third, fourth};
    cut_total = 0;
    while (cut_total < 4 && cuts[cut_total].kind != 4'd0) cut_total++;
    variant++;
    errors_before = errors;
    reset_bench(fingers, evdo_fingers, seed);
    deadline = cycle + STEP_LIMIT;

    if (prepare) begin
      while (!broken && !pass_started) step_wait("first pass", deadline);
      room = 1'b0;
      deadline = cycle + STEP_LIMIT;
      while (!broken && (updates.size() != 0 || reading)) step_wait("updates of the first pass", deadline);
      room = 1'b1;
    end

    for (int c = 0; c < cut_total && !broken; c++) begin
      make_cut(cuts[c], c + 1 < cut_total && cuts[c + 1].kind == CUT_READY);
    end
    drop_withdraws = drop_last;

    // the last plan completes
    checks = completions;
    deadline = cycle + STEP_LIMIT;
    while (!broken && completions == checks) step_wait("completion of the last plan", deadline);
    repeat (20) @(negedge clk);
    drop_withdraws = 1'b0;

    variants_run++;
    total_cuts += cuts_made;
    if (!broken && (case_plans < 3 || case_deep == 0 || cuts_made < 2))
      fail($sformatf("%s: no triple cut with first-plan lanes left below later search lanes (%0d plans, %0d cuts, %0d deep lanes)",
                     name, case_plans, cuts_made, case_deep));
    else if (!broken) begin
      total_left += case_left;
      total_deep += case_deep;
    end
    $display("variant %0d, %s: %0d cuts; %s; %0d lanes left to withdraw, %0d of the first plan below later search lanes; %0d errors",
             variant, name, cuts_made, case_text, case_left, case_deep, errors - errors_before);
  endtask

  function automatic cut_t cut_of(input logic [3:0] kind, input int count, input int step);
    return {kind, 8'(count), 4'(step)};
  endfunction

  initial begin
    cut_t none;
    none = cut_of(4'd0, 0, 0);
    self_check = $test$plusargs("self_check");
    fork
      begin
        wait (cycle >= RUN_LIMIT);
        fail($sformatf("bench still running after %0d cycles", RUN_LIMIT));
        $display("UNIT FAIL tb_grant_arbiter_withdraw: %0d errors", errors);
        $finish;
      end
    join_none

    // NO FINGERS
    // Search lanes only in even halves. The second plan is made two halves on, as after a
    // resync of the stream, and the last plan for an odd half grants nothing but withdraws.
    // For the self-check the scoreboard ignores the withdraws of the first variant's last plan.
    run_variant("no fingers, both cuts in search", 0, 0, 1'b0,
                cut_of(CUT_SEARCH, 80, 2), cut_of(CUT_SEARCH, 30, 1), none, none, 32'd11, self_check);
    run_variant("no fingers, one search lane in the second plan", 0, 0, 1'b0,
                cut_of(CUT_SEARCH, 45, 2), cut_of(CUT_SEARCH, 1, 1), none, none, 32'd23, 1'b0);
    run_variant("no fingers, three cuts", 0, 0, 1'b0,
                cut_of(CUT_SEARCH, 90, 2), cut_of(CUT_SEARCH, 60, 2), cut_of(CUT_SEARCH, 20, 1), none, 32'd37, 1'b0);

    // FINGERS
    // The first plan follows a finger pass of the same half and is search alone. The odd
    // halves carry finger lanes, so their plans are cut among fingers or withdraws.
    run_variant("twelve fingers, odd plan cut among its fingers", 12, 0, 1'b1,
                cut_of(CUT_SEARCH, 80, 1), cut_of(CUT_FINGER, 8, 1), cut_of(CUT_SEARCH, 20, 1), none, 32'd41, 1'b0);
    run_variant("four fingers, odd plan cut in its withdraws", 4, 0, 1'b1,
                cut_of(CUT_SEARCH, 70, 1), cut_of(CUT_WITHDRAW, 10, 1), cut_of(CUT_SEARCH, 30, 1), none, 32'd53, 1'b0);
    run_variant("twelve fingers, then cuts at the request and in the wait for room", 12, 0, 1'b1,
                cut_of(CUT_SEARCH, 85, 2), cut_of(CUT_SEARCH, 20, 1), cut_of(CUT_REQUEST, 0, 1), cut_of(CUT_READY, 0, 1),
                32'd67, 1'b0);
    run_variant("six EV-DO and six 1x fingers", 12, 6, 1'b1,
                cut_of(CUT_SEARCH, 75, 1), cut_of(CUT_FINGER, 8, 1), cut_of(CUT_SEARCH, 15, 1), none, 32'd79, 1'b0);
    run_variant("four fingers, three cuts", 4, 0, 1'b1,
                cut_of(CUT_SEARCH, 88, 2), cut_of(CUT_SEARCH, 40, 2), cut_of(CUT_SEARCH, 10, 1), none, 32'd97, 1'b0);

    // For the self-check a run with a single cut must be reported as missing its case.
    if (self_check) begin
      run_variant("self-check, a single cut", 0, 0, 1'b0, cut_of(CUT_SEARCH, 60, 1), none, none, none, 32'd5, 1'b0);
    end

    if (errors == 0)
      $display("UNIT PASS tb_grant_arbiter_withdraw: %0d variants, %0d cuts, %0d lanes left to withdraw after two or more cuts (%0d of the first plan below later search lanes), each withdrawn; 0 errors",
               variants_run, total_cuts, total_left, total_deep);
    else
      $display("UNIT FAIL tb_grant_arbiter_withdraw: %0d errors", errors);
    $finish;
  end

endmodule
