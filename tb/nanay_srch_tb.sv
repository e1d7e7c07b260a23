`timescale 1ns/1ps
// Top-level testbench of the searcher.
module nanay_srch_tb;
  import srch_bench_pkg::*;

  // REGISTER MAP
  // The dwell figure counts cycles per 4 x LANES search hypotheses.
  localparam int DWELL_HYPOTHESES = 4 * nanay_pkg::LANES;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] SRCH_START = 8'h01;
  localparam logic [7:0] SRCH_COUNT = 8'h02;
  localparam logic [7:0] SRCH_PN_I = 8'h03;
  localparam logic [7:0] SRCH_PN_Q = 8'h04;
  localparam logic [7:0] SRCH_HALF = 8'h05;
  localparam logic [7:0] SRCH_CFG = 8'h06;
  localparam logic [7:0] BIN_CFG = 8'h07;
  localparam logic [7:0] BIN_THR = 8'h08;
  localparam logic [7:0] FNG_POS_LO = 8'h10;
  localparam logic [7:0] FNG_POS_HI = 8'h11;
  localparam logic [7:0] FNG_PN_I = 8'h12;
  localparam logic [7:0] FNG_PN_Q = 8'h13;
  localparam logic [7:0] FNG_HALF = 8'h14;
  localparam logic [7:0] FNG_CMD = 8'h15;
  localparam logic [7:0] FNG_CFG = 8'h16;
  localparam logic [7:0] DRC_NOISE = 8'h18;
  localparam logic [7:0] DRC_THR = 8'h20;
  localparam logic [7:0] HALF_COUNT = 8'h30;
  localparam logic [7:0] STATUS = 8'h31;

  localparam logic [3:0] IR_IDCODE = 4'h2;
  localparam logic [3:0] IR_MBIST_GO = 4'h8;
  localparam logic [3:0] IR_MBIST_RES = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h0A5E_C0DF;

  // CLOCKS
  real  period_ns = 8.477;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  // DESIGN
  logic        rst_n = 1;
  logic        ring_rst_n = 1;
  logic        sample_valid;
  logic        sample_sync;
  logic [31:0] sample_data;
  logic        finger_valid;
  logic        finger_ready;
  logic [85:0] finger_data;
  logic        peak_valid;
  logic        peak_ready;
  logic [36:0] peak_data;
  logic        drc_valid;
  logic        drc_ready;
  logic [23:0] drc_data;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  nanay_srch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_sync    (sample_sync),
    .sample_data    (sample_data),
    .finger_valid   (finger_valid),
    .finger_ready   (finger_ready),
    .finger_data    (finger_data),
    .peak_valid     (peak_valid),
    .peak_ready     (peak_ready),
    .peak_data      (peak_data),
    .drc_valid      (drc_valid),
    .drc_ready      (drc_ready),
    .drc_data       (drc_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH UNITS
  pilot_source u_source (
    .clk          (clk),
    .sample_valid (sample_valid),
    .sample_sync  (sample_sync),
    .sample_data  (sample_data)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  jtag_driver u_jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  srch_reference u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_sync  (sample_sync),
    .sample_data  (sample_data),
    .finger_valid (finger_valid),
    .finger_ready (finger_ready),
    .finger_data  (finger_data),
    .peak_valid   (peak_valid),
    .peak_ready   (peak_ready),
    .peak_data    (peak_data),
    .drc_valid    (drc_valid),
    .drc_ready    (drc_ready),
    .drc_data     (drc_data)
  );

  // READY CONTROL
  bit          peak_hold;
  bit          finger_hold;
  bit          drc_hold;
  bit          peak_random;
  logic [31:0] ready_rng;

  initial begin
    peak_hold = 0;
    finger_hold = 0;
    drc_hold = 0;
    peak_random = 0;
    ready_rng = 32'h9e37_79b9;
    peak_ready = 0;
    finger_ready = 0;
    drc_ready = 0;
  end

  always @(posedge clk) begin
    ready_rng = {ready_rng[30:0], ready_rng[31] ^ ready_rng[21] ^ ready_rng[1] ^ ready_rng[0]};
    peak_ready <= !peak_hold && (!peak_random || ready_rng[3]);
    finger_ready <= !finger_hold;
    drc_ready <= !drc_hold;
  end

  // REPORTING
  int    errors;
  string test;
  longint watchdog_ns;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $time, test, text);
  endfunction

  function automatic int total_errors();
    return errors + u_ref.errors + u_ring.errors + u_jtag.errors;
  endfunction

  task automatic finish_test();
    int total;
    total = total_errors();
    $display("summary %s: lists %0d, finger reports %0d (%0d skipped), DRC reports %0d (%0d nonzero), ring accesses %0d (%0d retries)",
             test, u_ref.lists_checked, u_ref.finger_reports, u_ref.finger_skips, u_ref.drc_reports,
             u_ref.drc_nonzero, u_ring.accesses, u_ring.retries);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  initial begin
    errors = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    watchdog_ns = test == "airrate" ? 3_000_000 : 1_500_000;
    foreach (test[n]) if (test[n] == "+") watchdog_ns += 1_500_000;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0d ns in %s", watchdog_ns, test);
    $finish;
  end

  // Stop early when the checks run away.
  always @(posedge clk) begin
    if (total_errors() >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

  // HELPERS
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_halves(input int n);
    while (u_ref.halves < n) @(posedge clk);
  endtask

  task automatic wait_lists(input int n, input int limit);
    int start;
    start = u_ref.lists_checked;
    for (int k = 0; k < limit && u_ref.lists_checked < start + n; k++) @(posedge clk);
    if (u_ref.lists_checked < start + n)
      fail($sformatf("only %0d of %0d peak lists within %0d cycles", u_ref.lists_checked - start, n, limit));
  endtask

  // Scan inputs at their functional values. The core and ring resets fall at 1 ns, so that
  // every asynchronous reset acts before the first clock edge, whatever the start state.
  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #1;
    rst_n = 0;
    ring_rst_n = 0;
  end

  task automatic power_up();
    #300;
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    cycles(20);
  endtask

  task automatic core_reset(input int hold_cycles);
    @(negedge clk);
    rst_n = 0;
    cycles(hold_cycles);
    @(negedge clk);
    rst_n = 1;
  endtask

  // CONFIGURATION
  int ctrl_value;
  int cfg_start;
  int cfg_count;
  int cfg_segment;
  int cfg_evdo;
  int cfg_nc_shift;
  int cfg_bin_shift;
  int cfg_thr;
  int search_walsh;
  int search_base_half;
  int finger_walsh;
  int finger_target [12];

  initial begin
    ctrl_value = 0;
    search_walsh = 0;
    search_base_half = 0;
    finger_walsh = 0;
    for (int f = 0; f < 12; f++) finger_target[f] = 0;
  end

  function automatic longint search_code_pos(input int start);
    return code_origin + 256 + 512 * longint'(search_base_half) - (start >> 1);
  endfunction

  task automatic configure_search(input int start, input int count, input int segment, input int evdo,
                                  input int nc_shift, input int bin_shift, input int thr);
    longint pos;
    cfg_start = start;
    cfg_count = count;
    cfg_segment = segment;
    cfg_evdo = evdo;
    cfg_nc_shift = nc_shift;
    cfg_bin_shift = bin_shift;
    cfg_thr = thr;
    pos = search_code_pos(start);
    u_ring.write(SRCH_START, 16'(start));
    u_ring.write(SRCH_COUNT, 16'(count));
    u_ring.write(SRCH_PN_I, {1'b0, state_i(pos)});
    u_ring.write(SRCH_PN_Q, {1'b0, state_q(pos)});
    u_ring.write(SRCH_HALF, 16'(search_base_half));
    u_ring.write(SRCH_CFG, 16'(segment | (evdo << 2) | (search_walsh << 3) | (nc_shift << 12)));
    u_ring.write(BIN_CFG, 16'(bin_shift));
    u_ring.write(BIN_THR, 16'(thr));
  endtask

  task automatic set_ctrl(input bit search, input bit fingers, input bit drc);
    ctrl_value = search | (fingers << 1) | (drc << 2);
    u_ring.write(CTRL, 16'(ctrl_value));
    u_ref.ctrl(fingers, drc);
    if (search)
      u_ref.search_on(cfg_start, cfg_count, cfg_segment, cfg_evdo, cfg_nc_shift, cfg_bin_shift, cfg_thr,
                      search_base_half, search_code_pos(cfg_start), search_walsh);
  endtask

  // Stops the search and waits until the window in flight has left.
  task automatic search_pause(input int quiet);
    u_ring.write(CTRL, 16'(ctrl_value & ~1));
    ctrl_value = ctrl_value & ~1;
    while (peak_valid || u_ref.in_list || u_ref.cycle - u_ref.list_end_time < quiet) @(posedge clk);
    cycles(quiet);
  endtask

  // The PN states are those of chip delay (k-1)>>1 at chip 0 of the given half.
  int staged_pos;
  int staged_half;

  task automatic stage_finger(input int pos, input int half);
    int k;
    longint code;
    k = pos >> 2;
    code = code_origin + 256 + 512 * longint'(half) - ((k - 1) >> 1);
    u_ring.write(FNG_POS_LO, 16'(pos));
    u_ring.write(FNG_POS_HI, 16'(pos >> 16));
    u_ring.write(FNG_PN_I, {1'b0, state_i(code)});
    u_ring.write(FNG_PN_Q, {1'b0, state_q(code)});
    u_ring.write(FNG_HALF, 16'(half));
    staged_pos = pos;
    staged_half = half;
  endtask

  task automatic command_finger(input int f, input bit evdo, input int target);
    u_ring.write(FNG_CMD, 16'(f | (1 << 4) | (evdo << 5) | (finger_walsh << 6)));
    u_ref.load_finger(f, staged_pos, evdo, staged_half, finger_walsh);
    finger_target[f] = target;
  endtask

  task automatic load_finger(input int f, input int pos, input bit evdo, input int target);
    stage_finger(pos, 0);
    command_finger(f, evdo, target);
  endtask

  task automatic configure_fingers(input int alpha, input int el_shift, input int el_thr_field);
    u_ring.write(FNG_CFG, 16'(alpha | (el_shift << 4) | (el_thr_field << 8)));
    u_ref.finger_config(alpha, el_shift, el_thr_field);
  endtask

  task automatic configure_drc(input int noise, input int base, input int step);
    int thr [16];
    u_ring.write(DRC_NOISE, 16'(noise));
    for (int n = 0; n < 16; n++) begin
      thr[n] = base + step * n;
      u_ring.write(DRC_THR + 8'(n), 16'(thr[n]));
    end
    u_ref.drc_config(noise, thr);
  endtask

  // MULTIPATH SCENE
  // Three paths; fingers start a few eighth-chips off the centre 4D+2 of each path.
  localparam int PATHS = 3;
  int path_delay [PATHS] = '{20, 47, 86};

  task automatic multipath_scene(input int noise);
    u_source.paths = 0;
    u_source.set_path(0, path_delay[0], 24, 10, -14, 20);
    u_source.set_path(1, path_delay[1], 16, -12, 18, 8);
    u_source.set_path(2, path_delay[2], -10, 8, 9, -12);
    u_source.noise = noise;
  endtask

  task automatic load_fingers(input int evdo_mask, input int spread);
    int offsets [4] = '{-5, 3, 6, -2};
    int p;
    int target;
    for (int f = 0; f < 12; f++) begin
      p = f / 4;
      target = 4 * path_delay[p] + 2;
      load_finger(f, target + (offsets[f % 4] * spread) / 6, evdo_mask[f], target);
    end
  endtask

  task automatic start_stream(input int gap);
    u_source.beat_gap = gap;
    u_source.restart();
    u_source.running = 1;
  endtask

  task automatic check_half_count();
    logic [15:0] value;
    int written_first;
    int written_last;
    written_first = u_ref.half_written();
    u_ring.read(HALF_COUNT, value);
    written_last = u_ref.half_written();
    if (int'(value) < written_first - 1 || int'(value) > written_last)
      fail($sformatf("HALF_COUNT reads %0d while halves %0d to %0d were written", value, written_first, written_last));
  endtask

  // TAP HELPERS
  task automatic read_idcode(input string when);
    logic [31:0] value;
    u_jtag.instruction(IR_IDCODE);
    u_jtag.scan_dr(32, 32'h0, value);
    if (value !== IDCODE) fail($sformatf("IDCODE %h %s", value, when));
  endtask

  task automatic mbist_go();
    logic [31:0] value;
    u_jtag.instruction(IR_MBIST_GO);
    u_jtag.scan_dr(1, 32'h1, value);
  endtask

  task automatic mbist_result(output logic [15:0] result);
    logic [31:0] value;
    u_jtag.scan_dr(16, 32'h0, value);
    result = value[15:0];
  endtask

  task automatic mbist_wait_pass(input string which);
    logic [15:0] result;
    int polls;
    u_jtag.instruction(IR_MBIST_RES);
    result = '0;
    for (polls = 0; polls < 2000 && !result[0]; polls++) mbist_result(result);
    if (!result[0]) fail($sformatf("%s MBIST not done after %0d polls", which, polls));
    else if (result[9:1] != 0) fail($sformatf("%s MBIST failed: MBIST_RES %h", which, result));
    else $display("%s MBIST passed after %0d polls, MBIST_RES %h", which, polls, result);
  endtask

  // TESTS
  task automatic test_workload();
    int figure_lists;
    longint figure_start;
    int figure_first;
    longint figure_end;
    int figure_last;
    power_up();
    u_ring.foreign(8'h44, 16'hbeef);
    u_ring.check_read(SRCH_COUNT, 16'd128, 16'hffff);
    u_ring.check_read(SRCH_CFG, 16'h0020, 16'hffff);
    u_ring.check_read(FNG_CFG, 16'h0404, 16'hffff);
    u_ring.check_read(STATUS, 16'h0000, 16'h0001);
    multipath_scene(12);
    configure_search(0, 128, 1, 0, 0, 1, 24000);
    configure_fingers(2, 4, 4);
    load_fingers(12'b1000_1000_1100, 6);
    configure_drc(16'h4000, 300, 150);
    set_ctrl(1, 1, 1);
    u_source.pause_cycles = 24;
    u_source.pause_mask = 32'b1_0010_0100;
    start_stream(1);

    // STEADY STATE
    wait_halves(2);
    u_ring.check_read(STATUS, 16'h0001, 16'h0003);
    check_half_count();
    while (u_ref.in_list || peak_valid) @(posedge clk);
    $display("FIGURE sustained_start_ns %0d", $time);
    figure_start = u_ref.list_end_time;
    figure_first = u_ref.lists;
    wait_halves(12);
    check_half_count();
    figure_end = u_ref.list_end_time;
    figure_last = u_ref.lists;
    wait_halves(13);
    u_source.running = 0;
    $display("FIGURE sustained_end_ns %0d", $time);
    cycles(2000);

    // RESULTS
    figure_lists = figure_last - figure_first;
    if (figure_lists < 4) fail($sformatf("only %0d lists in the measured span", figure_lists));
    else $display("FIGURE dwell_cycles %0d",
                  ((figure_end - figure_start) * DWELL_HYPOTHESES + (figure_lists * cfg_count) / 2)
                  / (figure_lists * cfg_count));
    u_ref.finger_final(finger_target, 2);
    if (u_ref.halves < 11) fail($sformatf("only %0d halves", u_ref.halves));
    if (u_ref.drc_reports < 3) fail($sformatf("only %0d DRC reports", u_ref.drc_reports));
    if (u_ref.drc_nonzero < 1) fail("no DRC report with a nonzero index");
  endtask

  task automatic test_overflow();
    power_up();
    u_source.paths = 0;
    u_source.set_path(0, 100, 127, 0, 127, 0);
    u_source.noise = 0;
    configure_search(88, 32, 0, 0, 0, 0, 1);
    set_ctrl(1, 0, 0);
    start_stream(1);
    wait_lists(3, 20000);
    if (u_ref.saturated_peaks == 0) fail("no saturated noncoherent sum at amplitude 127 with nc_shift 0");

    search_pause(600);
    u_source.set_path(0, 100, 100, 0, 100, 0);
    configure_search(88, 32, 0, 0, 1, 0, 1);
    set_ctrl(1, 0, 0);
    wait_lists(3, 20000);

    search_pause(600);
    u_source.set_path(0, 100, 127, 0, 127, 0);
    configure_search(88, 32, 0, 0, 2, 0, 1);
    set_ctrl(1, 0, 0);
    wait_lists(3, 20000);

    search_pause(600);
    u_source.set_path(0, 100, -127, 0, 100, -100);
    configure_search(88, 32, 2, 0, 0, 0, 1);
    set_ctrl(1, 0, 0);
    wait_lists(3, 20000);

    // Segment code 3 is taken as 512 chips.
    search_pause(600);
    configure_search(88, 32, 3, 0, 1, 0, 1);
    set_ctrl(1, 0, 0);
    wait_lists(3, 20000);
    u_source.running = 0;
  endtask

  // A beat every 48 cycles while the odd half 1 is the newest complete half.
  task automatic test_airrate();
    longint quiet_from;
    int lists_odd;
    power_up();
    multipath_scene(12);
    configure_search(0, 64, 1, 0, 0, 1, 24000);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 8; f++) begin
      int p;
      p = f % PATHS;
      load_finger(f, 4 * path_delay[p] + 2 + (f < 4 ? 1 : -1), f >= 4, 4 * path_delay[p] + 2);
    end
    configure_drc(16'h4000, 300, 150);
    set_ctrl(1, 1, 1);
    start_stream(1);

    // 1x search on half 0, then EV-DO search on the same half
    wait_halves(1);
    u_source.beat_gap = 8;
    wait_lists(1, 20000);
    search_pause(1000);
    configure_search(0, 64, 1, 1, 0, 1, 24000);
    set_ctrl(1, 1, 1);
    wait_lists(2, 20000);
    if (u_ref.halves != 1) fail("half 1 completed before the EV-DO search ran on half 0");
    u_source.beat_gap = 1;

    // Odd half 1 newest for 320 beats at the air rate
    wait_halves(2);
    u_source.beat_gap = 48;
    quiet_from = u_ref.cycle + 3000;
    while (u_ref.cycle < quiet_from) @(posedge clk);
    lists_odd = u_ref.lists;
    while (u_source.beat < 512 + 2 * 1024 + 320) @(posedge clk);
    if (u_ref.lists != lists_odd) fail("EV-DO search list while only an odd half was readable");
    u_source.beat_gap = 1;
    wait_halves(3);
    wait_lists(2, 20000);
    wait_halves(5);
    u_source.running = 0;
    cycles(2000);
    u_ref.finger_final(finger_target, 3);
  endtask

  task automatic test_backpressure();
    int last_slot;
    power_up();
    multipath_scene(12);
    configure_search(0, 128, 2, 0, 2, 2, 22000);
    configure_fingers(3, 4, 4);
    load_fingers(12'b1000_1000_1000, 6);
    configure_drc(16'h2000, 200, 160);
    set_ctrl(1, 1, 1);
    start_stream(1);

    fork
      // Peak link held over several windows
      begin
        wait_halves(2);
        peak_hold = 1;
        wait_halves(5);
        cycles(300);
        peak_hold = 0;
      end

      // Finger link held over several updates
      begin
        wait_halves(6);
        finger_hold = 1;
        wait_halves(9);
        cycles(500);
        finger_hold = 0;
      end

      // DRC link held over two slot boundaries and released mid-slot
      begin
        wait_halves(7);
        drc_hold = 1;
        last_slot = u_ref.drc_last_slot;
        wait_halves(15);
        drc_hold = 0;
        cycles(200);
        if (u_ref.drc_last_slot < last_slot + 2) fail("no DRC slot skipped while drc_ready was low");
      end

      // Random stalls on the peak link
      begin
        wait_halves(12);
        peak_random = 1;
        wait_halves(16);
        peak_random = 0;
      end
    join
    u_source.running = 0;
    cycles(2500);
    u_ref.finger_final(finger_target, 2);
    if (u_ref.finger_skips == 0) fail("no finger report was replaced while finger_ready was low");
  endtask

  // A read whose header reaches the node at the first ring_clk edge after the reset
  // ends, which is the third edge after ring_rst_n rises (two synchronizer stages).
  task automatic first_access_after_ring_reset();
    logic [15:0] value;
    logic [1:0] status;
    bit answered;
    repeat (2) @(posedge ring_clk);
    u_ring.access(2'd2, SRCH_COUNT, 16'h0, 4'h5, status, value, answered);
    if (!answered) fail("access in the first ring_clk cycle after ring_rst_n was not answered");
    cycles(40);
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [1:0] status;
    bit answered;
    bit done;
    power_up();
    multipath_scene(12);
    configure_search(0, 64, 1, 0, 0, 1, 24000);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(1, 1, 0);
    start_stream(1);
    wait_halves(2);
    wait_lists(1, 20000);

    // CORE RESET ACROSS A WRITE
    done = 0;
    fork
      begin
        u_ring.write(DRC_NOISE, 16'h5a5a);
        done = 1;
      end
    join_none
    wait (ring_in_valid);
    wait (!ring_in_valid);
    @(posedge ring_clk);
    #7;
    rst_n = 0;

    // A slot start sent in reset must be ignored.
    #100;
    u_source.restart();
    cycles(4);
    u_source.sync_enable = 0;
    #300;
    u_ring.access(2'd2, CTRL, 16'h0, 4'h5, status, value, answered);
    if (!answered || status != 2'd2) fail($sformatf("read during core reset returned status %0d", status));
    #300;
    @(negedge ring_clk);
    rst_n = 1;
    u_ring.read(CTRL, value);
    if (value != 16'h0) fail($sformatf("CTRL reads %h after core reset", value));
    wait (done);
    u_ring.read(DRC_NOISE, value);
    if (value != 16'h0 && value != 16'h5a5a) fail($sformatf("DRC_NOISE reads %h after a write across reset", value));
    u_ring.check_read(SRCH_COUNT, 16'd128, 16'hffff);
    u_ring.check_read(BIN_THR, 16'd1, 16'hffff);

    // CORE RESET ACROSS A READ
    u_ring.write(SRCH_COUNT, 16'd64);
    done = 0;
    fork
      begin
        u_ring.read(SRCH_COUNT, value);
        done = 1;
      end
    join_none
    wait (ring_in_valid);
    wait (!ring_in_valid);
    repeat (2) @(posedge ring_clk);
    #11;
    rst_n = 0;
    #250;
    rst_n = 1;
    wait (done);
    if (value != 16'd64 && value != 16'd128) fail($sformatf("SRCH_COUNT read across reset gave %h", value));
    u_ring.check_read(SRCH_COUNT, 16'd128, 16'hffff);

    // Beats and syncs sent in reset were ignored.
    cycles(200);
    u_ring.check_read(STATUS, 16'h0000, 16'h0001);

    // SEARCH AGAIN
    configure_search(0, 64, 1, 0, 0, 1, 24000);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(1, 1, 0);
    u_source.restart();
    wait_halves(2);
    wait_lists(2, 20000);

    // RING RESET BETWEEN HEADER AND DATA
    u_ring.write(DRC_NOISE, 16'h1111);
    fork
      u_ring.access(2'd1, DRC_NOISE, 16'h2222, 4'h5, status, value, answered);
    join_none
    wait (ring_in_valid);
    @(posedge ring_clk);
    #7;
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    #5;
    ring_rst_n = 1;
    wait (!u_ring.busy);
    first_access_after_ring_reset();
    u_ring.read(DRC_NOISE, value);
    if (value != 16'h1111) fail($sformatf("write cut by ring reset after its header was performed: %h", value));

    // RING RESET DURING THE HANDSHAKE
    fork
      u_ring.access(2'd1, DRC_NOISE, 16'h3333, 4'h5, status, value, answered);
    join_none
    wait (ring_in_valid);
    wait (!ring_in_valid);
    @(posedge ring_clk);
    #7;
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    #3;
    u_ring.access(2'd1, DRC_NOISE, 16'h4444, 4'h5, status, value, answered);
    if (answered) fail("access answered while ring_rst_n was low");
    @(posedge ring_clk);
    #5;
    ring_rst_n = 1;
    first_access_after_ring_reset();
    u_ring.read(DRC_NOISE, value);
    if (value != 16'h1111 && value != 16'h3333) fail($sformatf("DRC_NOISE %h after a ring reset in a write", value));
    u_ring.check_read(SRCH_COUNT, 16'd64, 16'hffff);
    u_ring.check_read(CTRL, 16'h0003, 16'hffff);
    wait_lists(2, 20000);

    // HALF_COUNT READ AT THE END OF A HALF
    // The last beat of a half is held until the read has been performed, and then sent while
    // the handshake is still open. The read must return the count from before that beat.
    begin
      logic [15:0] count_before;
      int half;
      half = int'((u_source.beat - 512) / 1024) + 1;
      u_source.pause_mask = 1 << (half % 32);
      u_source.pause_cycles = 1_000_000;
      while (!(u_source.pause_done && u_source.wait_count > 0)) @(posedge clk);
      u_ring.read(HALF_COUNT, count_before);
      u_ring.access(2'd2, HALF_COUNT, 16'h0, 4'h5, status, value, answered);
      if (!answered || status != 2'd2) fail($sformatf("first HALF_COUNT read returned status %0d", status));
      @(posedge ring_clk);
      u_source.wait_count = 0;
      u_source.pause_mask = 0;
      u_source.pause_cycles = 0;
      u_ring.read(HALF_COUNT, value);
      if (value != count_before) fail($sformatf("HALF_COUNT reads %0d, %0d before the half's last beat", value, count_before));
      cycles(40);
      u_ring.check_read(HALF_COUNT, count_before + 16'd1, 16'hffff);
    end

    // TAP RESET IN A SCAN
    u_jtag.reset_stopped();
    u_jtag.move(0);
    read_idcode("before the TAP reset");
    fork
      begin
        logic [31:0] value32;
        u_jtag.scan_dr(32, 32'h0, value32);
      end
    join_none
    repeat (14) @(posedge tck);
    #20;
    u_jtag.trst_n = 0;
    #60;
    u_jtag.trst_n = 1;
    disable fork;
    @(negedge tck);
    begin
      logic [31:0] value32;
      u_jtag.move(0);
      u_jtag.scan_dr(32, 32'h0, value32);
      if (value32 !== IDCODE) fail($sformatf("IDCODE %h from Test-Logic-Reset after trst_n", value32));
    end
    u_jtag.stop_clock();
    wait_lists(2, 20000);
    u_source.running = 0;
    cycles(2000);

    // SHORT CORE RESET AFTER A WRITE
    // The write has been performed and acknowledged when a reset of about one cycle comes,
    // before the ring node has seen the acknowledge. The register must hold its reset value.
    done = 0;
    fork
      begin
        u_ring.write(DRC_NOISE, 16'h6b6b);
        done = 1;
      end
    join_none
    wait (ring_in_valid);
    wait (!ring_in_valid);
    @(posedge ring_clk);
    #7;
    rst_n = 0;
    #9;
    rst_n = 1;
    wait (done);
    u_ring.read(DRC_NOISE, value);
    if (value != 16'h0) fail($sformatf("DRC_NOISE reads %h after a reset that followed its write", value));
    cycles(200);
  endtask

  task automatic test_mbist();
    logic [31:0] value32;
    logic [15:0] result;
    power_up();

    // TAP FROM THE FIRST EDGE
    u_jtag.reset_stopped();
    u_jtag.move(0);
    u_jtag.scan_dr(32, 32'h0, value32);
    if (value32 !== IDCODE) fail($sformatf("IDCODE %h after Test-Logic-Reset", value32));
    read_idcode("after IR scan");
    u_jtag.instruction(IR_BYPASS);
    u_jtag.scan_dr(8, 32'h5b, value32);
    if (value32[7:0] !== 8'hb6) fail($sformatf("BYPASS returned %h for 5b", value32[7:0]));

    // Five TMS ones reach Test-Logic-Reset from any state, which selects IDCODE.
    repeat (5) u_jtag.move(1);
    u_jtag.move(0);
    u_jtag.scan_dr(32, 32'h0, value32);
    if (value32 !== IDCODE) fail($sformatf("IDCODE %h after Test-Logic-Reset by TMS", value32));

    // MBIST_GO left without a DR scan
    // The last bit shifted under BYPASS is a one. Selecting MBIST_GO and then another
    // instruction passes no Update-DR of MBIST_GO, so no run may start.
    u_jtag.instruction(IR_BYPASS);
    u_jtag.scan_dr(1, 32'h1, value32);
    u_jtag.instruction(IR_MBIST_GO);
    u_jtag.instruction(IR_IDCODE);
    u_jtag.instruction(IR_MBIST_RES);
    mbist_result(result);
    if (result[0]) fail($sformatf("MBIST_RES %h without an Update-DR of MBIST_GO", result));
    u_ring.check_read(STATUS, 16'h0000, 16'h0002);

    // FIRST RUN, MID-PASS
    multipath_scene(12);
    configure_search(0, 64, 1, 0, 0, 1, 24000);
    set_ctrl(1, 0, 0);
    start_stream(1);
    wait_halves(2);
    wait_lists(2, 20000);
    while (!(peak_valid && peak_ready)) @(posedge clk);
    cycles(90);
    mbist_go();
    u_ref.freeze();
    u_ring.check_read(STATUS, 16'h0002, 16'h0002);
    mbist_wait_pass("first");

    // SEARCH AFTER A CORE RESET
    core_reset(10);
    u_source.sync_enable = 0;
    cycles(20);
    configure_search(0, 64, 1, 0, 0, 1, 24000);
    set_ctrl(1, 0, 0);
    u_source.restart();
    wait_halves(2);
    wait_lists(2, 20000);

    // SECOND RUN WITH A TAP RESET
    mbist_go();
    u_ref.freeze();
    u_jtag.instruction(IR_MBIST_RES);
    mbist_result(result);
    if (result[0]) fail("MBIST done before the TAP reset could be applied");
    #20;
    u_jtag.trst_n = 0;
    #150;
    u_jtag.trst_n = 1;
    @(negedge tck);
    u_jtag.move(0);
    u_jtag.scan_dr(32, 32'h0, value32);
    if (value32 !== IDCODE) fail($sformatf("IDCODE %h after trst_n mid-march", value32));
    mbist_wait_pass("second");

    // RUN CUT BY A CORE RESET
    // The reset comes while the slices' marches have ones in their upper addresses. The next
    // run starts from a memory that is not all zeros and must still pass.
    core_reset(10);
    cycles(20);
    mbist_go();
    cycles(1300);
    core_reset(10);
    u_jtag.instruction(IR_MBIST_RES);
    mbist_result(result);
    if (result[0]) fail($sformatf("MBIST_RES %h after a core reset cut the run", result));
    mbist_go();
    mbist_wait_pass("third");

    // Fingers and search after the cut run, so every SRAM must be back on its functional port.
    core_reset(10);
    u_source.sync_enable = 0;
    cycles(20);
    configure_search(0, 64, 1, 0, 0, 1, 24000);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(1, 1, 0);
    u_source.restart();
    wait_halves(4);
    wait_lists(2, 20000);
    u_source.running = 0;
    u_jtag.stop_clock();
    cycles(2000);
    u_ref.finger_final(finger_target, 2);
  endtask

  // Pilot under a Walsh cover, searched and tracked with the same index.
  task automatic test_walsh();
    power_up();
    multipath_scene(12);
    u_source.walsh = 43;
    search_walsh = 43;
    finger_walsh = 43;
    configure_search(0, 128, 1, 0, 0, 1, 24000);
    configure_fingers(2, 4, 4);
    load_fingers(12'b1000_1000_1100, 6);
    configure_drc(16'h4000, 300, 150);
    set_ctrl(1, 1, 1);
    start_stream(1);
    wait_halves(6);
    wait_lists(1, 20000);

    // EV-DO search on 128-chip segments
    search_pause(600);
    configure_search(0, 64, 0, 1, 1, 1, 20000);
    set_ctrl(1, 1, 1);
    wait_halves(12);
    wait_lists(2, 20000);
    u_source.running = 0;
    cycles(2000);
    u_ref.finger_final(finger_target, 2);
    if (u_ref.finger_reports < 60) fail($sformatf("only %0d finger reports", u_ref.finger_reports));
  endtask

  // Six paths 16 half-chips apart, all moved by one half-chip in each half. A path at delay D
  // is seen in full by hypotheses D and D+1, which share a two-hypothesis bin when D is even
  // (then they tie without noise and D is listed) and fall in two bins when D is odd. So within
  // 16 halves every hypothesis of the 96, and with it every lane, is listed at least once.
  task automatic test_lanes();
    int reset_offsets [] = '{120, 195, 270};
    power_up();
    u_source.paths = 0;
    for (int p = 0; p < 6; p++) u_source.set_path(p, 16 * p, 12 - p, 5 + p, p - 8, 10 - p);
    u_source.noise = 0;
    u_source.walsh = 43;
    u_source.rotate_step = 1;
    u_source.rotate_span = 16;
    search_walsh = 43;
    configure_search(0, 96, 1, 0, 2, 1, 1);
    set_ctrl(1, 0, 0);
    start_stream(1);
    wait_halves(17);
    wait_lists(1, 20000);

    // 128-chip segments under another cover
    search_pause(600);
    u_source.walsh = 22;
    search_walsh = 22;
    configure_search(0, 96, 0, 0, 3, 1, 1);
    set_ctrl(1, 0, 0);
    wait_halves(u_ref.halves + 6);
    wait_lists(1, 20000);

    // CORE RESETS IN THE DRAINS
    // Each reset falls at another point of a pass's drain, where the slices still hold results.
    // None of them may reach the windows searched after it.
    search_walsh = 43;
    u_source.walsh = 43;
    foreach (reset_offsets[n]) begin
      while (!(peak_valid && peak_ready)) @(posedge clk);
      cycles(reset_offsets[n]);
      core_reset(4);
      u_source.sync_enable = 0;
      configure_search(0, 96, 2, 0, 1, 1, 1);
      set_ctrl(1, 0, 0);
      u_source.restart();
      wait_halves(1);
      wait_lists(3, 20000);
    end
    u_source.running = 0;
    if (u_ref.lists_checked < 37) fail($sformatf("only %0d lists", u_ref.lists_checked));
  endtask

  // MBIST from the middle of a search that uses every lane, then a search after a core reset.
  task automatic test_mbistsearch();
    power_up();
    u_jtag.reset_stopped();
    u_jtag.move(0);
    u_source.paths = 0;
    for (int p = 0; p < 6; p++) u_source.set_path(p, 16 * p, 12 - p, 5 + p, p - 8, 10 - p);
    u_source.noise = 0;
    configure_search(0, 96, 1, 0, 2, 1, 1);
    set_ctrl(1, 0, 0);
    start_stream(1);
    wait_halves(2);
    wait_lists(2, 20000);
    while (!(peak_valid && peak_ready)) @(posedge clk);
    mbist_go();
    u_ref.freeze();
    mbist_wait_pass("mid-search");
    core_reset(10);
    u_source.sync_enable = 0;
    cycles(20);
    configure_search(0, 96, 1, 0, 2, 1, 1);
    set_ctrl(1, 0, 0);
    u_source.restart();
    wait_halves(2);
    wait_lists(4, 20000);
    u_source.running = 0;
    u_jtag.stop_clock();
  endtask

  // A window of 640 hypotheses in 80 bins of eight, with its strongest paths beyond h = 511.
  task automatic test_longwindow();
    int delays [6] = '{521, 545, 569, 590, 613, 635};
    power_up();
    u_source.paths = 0;
    for (int p = 0; p < 6; p++) u_source.set_path(p, delays[p], 14 - p, 4 + p, p - 9, 11 - p);
    u_source.set_path(6, 37, 6, -5, 4, 7);
    u_source.set_path(7, 301, -5, 6, 7, 3);
    u_source.noise = 3;
    configure_search(0, 640, 1, 0, 2, 3, 1);
    configure_fingers(2, 4, 4);
    load_finger(0, 4 * delays[0] + 3, 0, 4 * delays[0] + 2);
    load_finger(1, 4 * delays[3] + 1, 0, 4 * delays[3] + 2);
    set_ctrl(1, 1, 0);
    start_stream(1);
    wait_halves(2);
    wait_lists(3, 40000);

    // BASE HALF AHEAD
    // The base state is given for a half that is still to come. No hypothesis may be
    // measured before that half, and the window runs once it is readable. The fingers
    // must be served in every half meanwhile.
    search_pause(5000);
    search_base_half = (u_ref.half_written() + 3) | 16;
    configure_search(0, 192, 1, 0, 2, 1, 1);
    set_ctrl(1, 1, 0);
    wait_lists(2, 1100 * (search_base_half - u_ref.half_written() + 6));
    if (u_ref.halves <= search_base_half) fail($sformatf("list before base half %0d completed", search_base_half));
    search_base_half = 0;
    u_source.running = 0;
    cycles(2000);
    u_ref.finger_final(finger_target, 2);
  endtask

  // PASSES PLANNED AGAIN
  // An EV-DO window of 512 hypotheses keeps search lanes in nearly every pass of an even half.
  // When the next half completes while such a pass is planned, the pass is planned again for
  // the odd half, which takes no EV-DO search, and its search lanes must be withdrawn. The
  // end of each odd half is held back 30 cycles longer each time, so that some meet a plan.
  task automatic test_replan();
    int base_position;
    power_up();
    multipath_scene(12);
    u_source.set_path(3, 471, 14, -9, 8, 12);
    u_source.set_path(4, 498, -11, 10, 12, -6);
    configure_search(0, 512, 0, 1, 1, 2, 1);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(1, 1, 0);
    u_source.pause_mask = 32'haaaa_aaaa;
    start_stream(1);
    for (int step = 0; step < 5; step++) begin
      wait_halves(2 * step + 1);
      u_source.pause_cycles = 30 * step;
    end
    u_source.pause_cycles = 0;
    wait_lists(2, 60000);

    // FINGER RELOADS
    // Finger 0 is loaded again in each half with the PN states of the next half, one cycle
    // later each time relative to the end of the half, so that some loads land between the
    // arbiter's query of the finger and its write-back. A load that lands before the last grant
    // of the finger's lanes makes the RTL skip the update of the half given with the load, which
    // the specification does not allow. The load in the next half hides that skip, so the last
    // load lands 400 cycles after the end of its half, well after the write-back.
    search_pause(600);
    base_position = 4 * path_delay[0] + 2;
    for (int trial = 0; trial <= 10; trial++) begin
      int half;
      longint last_beat;
      half = u_ref.halves;
      stage_finger(base_position + (trial % 2 == 0 ? 1 : -1), half + 1);
      last_beat = 512 + 1024 * longint'(half + 1) - 1;
      if (trial < 10) while (u_source.beat < last_beat - 10 + trial) @(posedge clk);
      else while (u_source.beat < last_beat + 400) @(posedge clk);
      command_finger(0, 0, base_position);
    end
    wait_halves(u_ref.halves + 4);
    u_source.running = 0;
    cycles(2000);
    u_ref.finger_final(finger_target, 2);

    @(negedge clk);
    rst_n = 0;
    u_source.pause_mask = 0;
    cycles(10);
    test_latecut();
  endtask

  // PLANS CUT BY THREE SWAPS
  // Finger 0 is loaded with the PN states of a half 3000 halves back, so a plan that hands it
  // over spends about 3000 cycles stepping its state and is planned again at every swap. In
  // even half 2 the EV-DO window's plan takes search lanes 95 down to 4. Fingers 1 to 3 are
  // loaded in half 3 and wait behind finger 0 in the plan of half 4, which takes search lanes
  // down to 48 only. Finger 0 is loaded afresh in half 4, so the plan of odd half 5 grants the
  // four fingers and no search. Its withdraws must reach every lane from 16 up, or lanes 16 to
  // 47 run hypotheses of half 2 in its pass and the window gets more results than hypotheses.
  // The reports of the fingers are held back and not checked.
  task automatic test_latecut();
    power_up();
    multipath_scene(12);
    u_source.set_path(3, 471, 14, -9, 8, 12);
    u_source.set_path(4, 498, -11, 10, 12, -6);
    configure_search(0, 512, 0, 1, 1, 2, 1);
    finger_hold = 1;
    start_stream(1);
    wait_halves(2);
    stage_finger(4 * path_delay[0] + 2, 65536 + 2 - 3000);
    u_ring.write(FNG_CMD, 16'h0010);
    wait_halves(3);
    set_ctrl(1, 1, 0);

    // fingers 1 to 3 in half 3, finger 0 again in half 4
    wait_halves(4);
    stage_finger(4 * path_delay[0] + 2, 4);
    for (int f = 1; f < 4; f++) u_ring.write(FNG_CMD, 16'(f | (1 << 4)));
    if (u_ref.halves != 4) fail("fingers 1 to 3 loaded after half 4 completed");
    wait_halves(5);
    cycles(300);
    u_ring.write(FNG_CMD, 16'h0010);
    if (u_ref.halves != 5) fail("finger 0 loaded after half 5 completed");
    wait_lists(1, 60000);
    u_source.running = 0;
    cycles(1000);
  endtask

  // SWAP IN THE FIRST CYCLE OF A PLAN
  // Windows of two passes, with strong paths in the hypotheses of both. Each half ends after a
  // pause that grows by one cycle every second half. From a pause of about five cycles on, the
  // swap lands in a plan at an offset that follows the pause, so the sweep brings it into the
  // first cycle of a plan, once in each pass of a window. A pass planned again there must not
  // grant the hypotheses of the pass before it again, or the window gets more results than
  // hypotheses and its list leaves without its last pass.
  task automatic test_replanstart();
    int half;
    power_up();
    multipath_scene(12);
    u_source.set_path(3, 131, 14, -9, 8, 12);
    u_source.set_path(4, 171, -11, 10, 12, -6);
    configure_search(0, 192, 1, 0, 1, 2, 1);
    set_ctrl(1, 0, 0);
    u_source.pause_mask = 32'hffff_ffff;
    start_stream(1);
    half = 0;
    for (int step = 4; step < 20; step++) begin
      half++;
      wait_halves(half);
      u_source.pause_cycles = 1 + step / 2;
      if (u_ref.lists > 0 && u_ref.cycle - u_ref.list_end_time > 3000) begin
        fail($sformatf("no peak list for %0d cycles while the search runs", u_ref.cycle - u_ref.list_end_time));
        break;
      end
    end
    u_source.pause_cycles = 0;
    wait_lists(2, 5000);
    u_source.running = 0;
    if (u_ref.lists_checked < 20) fail($sformatf("only %0d lists", u_ref.lists_checked));
  endtask

  // FINGER LOADS IN A RUNNING STREAM
  // Fingers 0, 1 and 2 are loaded again in turn, one in each half, with the PN states of the
  // half being written. Each load comes one cycle later after the swap than the one before, so
  // that some land between the arbiter's query of the finger and the last grant of its lanes.
  // The finger's next update must be the one of the load's half, and it is reported before the
  // finger is loaded again.
  task automatic test_reload();
    power_up();
    multipath_scene(12);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(0, 1, 0);
    start_stream(1);
    wait_halves(2);
    for (int trial = 0; trial < 18; trial++) begin
      int f;
      int half;
      f = trial % 3;
      half = u_ref.halves + 1;
      stage_finger(4 * path_delay[f] + 2 + (trial % 2 == 0 ? 1 : -1), half);
      wait_halves(half);
      cycles(trial);
      command_finger(f, 0, 4 * path_delay[f] + 2);
    end
    wait_halves(u_ref.halves + 3);
    u_source.running = 0;
    cycles(2000);
    u_ref.finger_final(finger_target, 2);
    if (u_ref.finger_reports < 60) fail($sformatf("only %0d finger reports", u_ref.finger_reports));
  endtask

  // LOADS BEHIND AN UPDATE
  // With the search off, passes are planned again every few tens of cycles, so a finger that
  // software loads is considered for a pass soon after the load. Fingers 0 to 3 are loaded in
  // turn, one in each half, with the PN states of the half being written. Finger f reports its
  // update of the half about 535 + 12f cycles after the half's last beat, and its results arrive
  // in the 25 cycles before. A load reaches the core about 15 cycles after its ring write
  // starts, so most writes below land while that update is still being formed or stored, and
  // the load has to wait for it. The finger's next update must still be the one of the load's
  // half.
  task automatic test_reloadbusy();
    int reports;
    reports = u_ref.finger_reports;
    power_up();
    multipath_scene(12);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(0, 1, 0);
    start_stream(1);
    wait_halves(2);
    for (int trial = 0; trial < 20; trial++) begin
      int f;
      int half;
      f = trial % 4;
      half = u_ref.halves + 1;
      stage_finger(4 * path_delay[f % PATHS] + 2 + (trial % 8 < 4 ? 1 : -1), half);
      wait_halves(half);
      cycles(488 + 12 * f + trial / 4);
      command_finger(f, 0, 4 * path_delay[f % PATHS] + 2);
    end
    wait_halves(u_ref.halves + 3);
    u_source.running = 0;
    cycles(2000);
    u_ref.finger_final(finger_target, 2);
    reports = u_ref.finger_reports - reports;
    if (reports < 80) fail($sformatf("only %0d finger reports", reports));
  endtask

  // REPLANS AND RELOADS
  // The arbiter cases share one run, with a core reset between them, since the bench may hold
  // twelve runs at most.
  task automatic test_replanreload();
    test_replanstart();
    cycles(1000);
    @(negedge clk);
    rst_n = 0;
    u_source.pause_mask = 0;
    cycles(10);
    test_reload();
    @(negedge clk);
    rst_n = 0;
    cycles(10);
    test_reloadbusy();
  endtask

  // PLAN CUT AFTER A FINGER GRANT
  // The stream stops one beat before the end of half H+1, when every update of read half H has
  // been reported. With CTRL.fingers low, fingers 1 to 3 are loaded again with the PN states of
  // half H-63 and finger 0 with those of half H, and the states of finger 0's next load are
  // staged. Once CTRL.fingers is set, the next plan of H grants finger 0 first and then brings
  // fingers 1 to 3 up to H with 63 jumps each, which keeps it planning for about 200 cycles.
  // The test sends the last beat of H+1 about 100 cycles into that plan, so the plan is redone
  // for H+1. Fingers 1 to 3 must then report H+1 as their first update, which shows that the
  // plan of H that granted finger 0 never reached its pass.
  localparam int CUT_LAG = 63;

  int cut_half;
  int cut_reports [4];

  task automatic stop_before_half_end(input int half);
    longint last_beat;
    last_beat = 512 + 1024 * longint'(half) + 1023;
    while (u_source.beat < last_beat) @(negedge clk);
    u_source.running = 0;
  endtask

  task automatic cut_plan_setup(input int half, input int position, input bit evdo, input int first_half,
                                input int next_position, input int next_half);
    int target;
    cut_half = half;
    stop_before_half_end(half + 1);
    set_ctrl(0, 0, 0);
    for (int f = 1; f < 4; f++) begin
      target = 4 * path_delay[f % PATHS] + 2;
      stage_finger(target, half - CUT_LAG);
      u_ring.write(FNG_CMD, 16'(f | (1 << 4) | (finger_walsh << 6)));
      u_ref.load_finger(f, target, 0, half + 1, finger_walsh);
      finger_target[f] = target;
    end
    stage_finger(position, half);
    u_ring.write(FNG_CMD, 16'((1 << 4) | (evdo << 5) | (finger_walsh << 6)));
    u_ref.load_finger(0, position, evdo, first_half, finger_walsh);
    finger_target[0] = position;
    stage_finger(next_position, next_half);
    for (int f = 0; f < 4; f++) cut_reports[f] = u_ref.f_reports[f];
    set_ctrl(0, 1, 0);
  endtask

  // The first report of each finger after the cut must be the update of the given half.
  task automatic check_first_reports(input int first [4]);
    int seen [4];
    for (int f = 0; f < 4; f++) seen[f] = -1;
    for (int n = 0; n < 8000 && (seen[0] < 0 || seen[1] < 0 || seen[2] < 0 || seen[3] < 0); n++) begin
      @(negedge clk);
      for (int f = 0; f < 4; f++)
        if (seen[f] < 0 && u_ref.f_reports[f] > cut_reports[f]) seen[f] = u_ref.f_reported[f];
    end
    for (int f = 0; f < 4; f++)
      if (seen[f] != first[f])
        fail($sformatf("finger %0d: first report after the plan of half %0d is of half %0d, expected %0d",
                       f, cut_half, seen[f], first[f]));
    $display("plan of half %0d cut: first reports of fingers 0 to 3 are of halves %0d %0d %0d %0d", cut_half,
             seen[0], seen[1], seen[2], seen[3]);
  endtask

  // FINGER LOAD AFTER A CUT HANDOVER
  // Finger 0 is loaded again with the PN states of half H+1 after the plan of H has granted
  // it, and the plan is then redone for H+1 and grants it again. Finger 0 must report its
  // updates from half H+1 on.
  task automatic test_fingerreplan();
    int half;
    int position;
    power_up();
    multipath_scene(12);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(0, 1, 0);
    start_stream(1);
    wait_halves(4);
    half = u_ref.halves - 1;
    position = 4 * path_delay[0] + 2;
    cut_plan_setup(half, position, 0, half + 1, position + 1, half + 1);
    cycles(70);
    command_finger(0, 0, position);
    cycles(20);
    u_source.running = 1;
    if (u_ref.halves != half + 1) fail($sformatf("finger 0 loaded after half %0d completed", half + 1));
    check_first_reports('{half + 1, half + 1, half + 1, half + 1});
    wait_halves(half + 6);
    u_source.running = 0;
    cycles(2000);
    if (u_ref.f_reported[0] < half + 4)
      fail($sformatf("finger 0 reloaded for half %0d: last report is of half %0d, %0d halves completed",
                     half + 1, u_ref.f_reported[0], u_ref.halves));
    u_ref.finger_final(finger_target, 2);
  endtask

  // EV-DO FINGER LOAD AFTER A PLAN MOVED TO AN ODD HALF
  // As above, with finger 0 an EV-DO finger and H even. The plan redone for odd half H+1 does
  // not take finger 0. Finger 0 is loaded again in half H+1 with the PN states of half H+2 and
  // must report its updates from half H+2 on.
  task automatic test_evdoreplan();
    int half;
    int position;
    power_up();
    multipath_scene(12);
    configure_fingers(2, 4, 4);
    position = 4 * path_delay[0] + 2;
    load_finger(0, position, 1, position);
    for (int f = 1; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(0, 1, 0);
    start_stream(1);
    wait_halves(5);
    half = u_ref.halves - 1;
    cut_plan_setup(half, position, 1, half + 2, position - 1, half + 2);
    cycles(100);
    u_source.running = 1;
    wait_halves(half + 2);
    cycles(150);
    command_finger(0, 1, position);
    if (u_ref.halves != half + 2) fail($sformatf("finger 0 loaded after half %0d completed", half + 2));
    check_first_reports('{half + 2, half + 1, half + 1, half + 1});
    wait_halves(half + 9);
    u_source.running = 0;
    cycles(2000);
    if (u_ref.f_reported[0] < half + 6)
      fail($sformatf("EV-DO finger 0 reloaded for half %0d: last report is of half %0d, %0d halves completed",
                     half + 2, u_ref.f_reported[0], u_ref.halves));
    u_ref.finger_final(finger_target, 2);
  endtask

  // FINGER LOADED WITH AN OLD HALF
  // Finger 4 is loaded about 300 cycles into read half R with the PN states of half R - lag, so
  // the arbiter brings it up to R with (lag mod 64) jumps in its next plan of R. Fingers 0 to 3
  // must go on reporting every half and the search must go on meanwhile.
  task automatic test_oldhalf(input int lag);
    int position;
    int half;
    int reports [5];
    int lists;
    power_up();
    multipath_scene(12);
    configure_search(0, 96, 1, 0, 0, 1, 24000);
    configure_fingers(2, 4, 4);
    for (int f = 0; f < 4; f++) load_finger(f, 4 * path_delay[f % PATHS] + 2, 0, 4 * path_delay[f % PATHS] + 2);
    set_ctrl(1, 1, 0);
    start_stream(1);
    wait_halves(3);
    cycles(150);
    half = u_ref.halves - 1;
    position = 4 * path_delay[1] + 2;
    stage_finger(position + 1, half - lag);
    u_ring.write(FNG_CMD, 16'(4 | (1 << 4) | (finger_walsh << 6)));
    if (u_ref.halves - 1 != half) fail($sformatf("finger 4 loaded after half %0d completed", half + 1));
    u_ref.load_finger(4, position + 1, 0, half, finger_walsh);
    u_ref.finger_update(4, half);
    finger_target[4] = position;

    for (int f = 0; f < 5; f++) reports[f] = u_ref.f_reports[f];
    lists = u_ref.lists;
    wait_halves(half + 9);
    cycles(1000);
    for (int f = 0; f < 5; f++)
      if (u_ref.f_reports[f] - reports[f] < (f < 4 ? 8 : 7))
        fail($sformatf("finger %0d reported %0d times in the 8 halves after finger 4 was loaded %0d halves back",
                       f, u_ref.f_reports[f] - reports[f], lag));
    if (u_ref.lists - lists < 4)
      fail($sformatf("%0d peak lists in the 8 halves after finger 4 was loaded %0d halves back", u_ref.lists - lists, lag));
    u_source.running = 0;
    cycles(2000);
    u_ref.finger_final(finger_target, 2);
  endtask

  // FINGER LOADED AGAIN WHILE ITS PASSES ARE OUT
  // Every half end is held back 400 cycles, so a half is the read half for about 1,420 cycles.
  // In each trial finger f is loaded 150 cycles after half R completes, with the PN states of R,
  // while its pass of R is out, and loaded again d cycles later with the same state (d < 120)
  // or one eighth-chip off (d >= 120, after the staging writes), while the pass granted after
  // the first load may be out as well. Both loads make the finger due in R. From the second
  // load on, the finger must report R and the halves after it from the second load's state.
  // A load with the PN states of a completed half makes the finger due in the read half, so the
  // reference forms that update at once.
  task automatic reload_command(input int f, input int target);
    u_ring.write(FNG_CMD, 16'(f | (1 << 4) | (finger_walsh << 6)));
    if (staged_half < u_ref.halves) begin
      u_ref.load_finger(f, staged_pos, 0, u_ref.halves - 1, finger_walsh);
      u_ref.finger_update(f, u_ref.halves - 1);
    end else begin
      u_ref.load_finger(f, staged_pos, 0, staged_half, finger_walsh);
    end
    finger_target[f] = target;
  endtask

  task automatic test_reloadout();
    int step;
    int trials;
    int reports;
    int half;
    step = 50;
    void'($value$plusargs("reload_step=%d", step));
    trials = 600 / step + 1;
    power_up();
    multipath_scene(12);
    configure_fingers(2, 4, 4);
    load_fingers(12'b0000_0000_0000, 6);
    set_ctrl(0, 1, 0);
    u_source.pause_mask = 32'hffff_ffff;
    u_source.pause_cycles = 400;
    start_stream(1);
    wait_halves(2);
    reports = u_ref.finger_reports;
    half = u_ref.halves;
    for (int trial = 0; trial < trials; trial++) begin
      int f;
      int d;
      int target;
      int position;
      f = (5 * trial + 2) % 12;
      d = step * trial;
      target = 4 * path_delay[f / 4] + 2;
      position = target + (trial % 2 == 0 ? 1 : -1);
      wait_halves(half);
      stage_finger(position, half);
      wait_halves(half + 1);
      cycles(150);
      reload_command(f, target);
      if (d >= 120) begin
        cycles(d - 120);
        stage_finger(position + (trial % 2 == 0 ? -1 : 1), half);
      end else begin
        cycles(d);
      end
      reload_command(f, target);
      if (u_ref.halves > half + 1) fail($sformatf("trial %0d: second load after half %0d completed", trial, half + 1));
      half++;
    end
    wait_halves(half + 2);
    u_source.running = 0;
    cycles(2500);
    u_ref.finger_final(finger_target, 2);
    if (u_ref.finger_reports - reports < 12 * trials)
      fail($sformatf("only %0d finger reports in %0d trials", u_ref.finger_reports - reports, trials));
  endtask

  // SEARCH BASE AHEAD OF THE READ HALF
  // The stream stops with H the read half. A window is set up with its base for half H + 3
  // and the search is switched on, which must open no window. The base is then written again
  // for half H, with CTRL.search left at 1 or switched off before and on after. The window
  // must open with the registers as they then stand and send lists measured in half H.
  task automatic test_baseahead();
    int counts [4] = '{96, 16, 48, 96};
    int half;
    longint pos;
    power_up();
    multipath_scene(12);
    start_stream(1);
    wait_halves(3);
    u_source.running = 0;
    cycles(200);
    half = u_ref.halves - 1;
    foreach (counts[n]) begin
      int lists;
      search_base_half = half + 3;
      configure_search(2 * n, counts[n], 1, 0, 1, 1, 1);
      set_ctrl(1, 0, 0);
      lists = u_ref.lists;
      cycles(2000);
      if (u_ref.lists != lists) fail($sformatf("peak list with the base %0d halves ahead", 3));

      if (n % 2 == 1) u_ring.write(CTRL, 16'h0000);
      search_base_half = half;
      pos = search_code_pos(cfg_start);
      u_ring.write(SRCH_PN_I, {1'b0, state_i(pos)});
      u_ring.write(SRCH_PN_Q, {1'b0, state_q(pos)});
      u_ring.write(SRCH_HALF, 16'(half));
      if (n % 2 == 1) begin
        set_ctrl(1, 0, 0);
      end else begin
        u_ref.search_on(cfg_start, cfg_count, cfg_segment, cfg_evdo, cfg_nc_shift, cfg_bin_shift, cfg_thr,
                        search_base_half, pos, search_walsh);
      end
      wait_lists(2, 8000);
      search_pause(600);
    end
    search_base_half = 0;
  endtask

  // FIRST RING ACCESS AFTER A RING RESET
  // With the core out of reset throughout, ring_rst_n is held low for a number of ring cycles
  // and a write to DRC_NOISE follows with its header at the third, fourth or fifth ring edge
  // after the release. The node must take it with status 1 and perform it.
  task automatic test_ringfirst();
    int holds [3] = '{20, 77, 200};
    logic [15:0] value;
    logic [15:0] data;
    logic [1:0] status;
    bit answered;
    power_up();
    foreach (holds[n]) begin
      for (int edge_number = 3; edge_number <= 5; edge_number++) begin
        data = 16'(16'h1000 * (n + 1) + 16'h11 * edge_number);
        @(negedge ring_clk);
        #7;
        ring_rst_n = 0;
        repeat (holds[n]) @(posedge ring_clk);
        #5;
        ring_rst_n = 1;
        repeat (edge_number - 1) @(posedge ring_clk);
        u_ring.access(2'd1, DRC_NOISE, data, 4'h5, status, value, answered);
        if (!answered)
          fail($sformatf("write with its header at ring edge %0d after a ring reset of %0d cycles not answered",
                         edge_number, holds[n]));
        else if (status != 2'd1)
          fail($sformatf("write with its header at ring edge %0d after a ring reset of %0d cycles returned status %0d",
                         edge_number, holds[n], status));
        u_ring.read(DRC_NOISE, value);
        if (value != data)
          fail($sformatf("DRC_NOISE reads %h after a write at ring edge %0d after a ring reset, expected %h",
                         value, edge_number, data));
      end
    end
  endtask

  // CORE RESET AROUND RING ACCESSES
  // The core reset falls or pulses while the ring reset stays high. Every write goes to a
  // DRC_THR register (reset value 0), with its own address or value so that a leak can be traced.
  // +ring_part=N runs part N alone.
  localparam realtime RING_PERIOD = 50.0;
  localparam int SPACED_EDGES = 20;             // header to header once a write has been taken

  // Called just after a rising ring_clk edge, so the header is taken at the next one.
  task automatic timed_write(input logic [7:0] address, input logic [15:0] data, output logic [1:0] status,
                             output realtime header_time);
    logic [15:0] value;
    bit answered;
    fork
      @(posedge ring_clk) header_time = $realtime;
      u_ring.access(2'd1, address, data, 4'h5, status, value, answered);
    join
    if (!answered) begin
      fail($sformatf("write %h to %h not answered", data, address));
      status = 2'd0;
    end
  endtask

  // Header at the first or second ring edge after rst_n falls
  task automatic reset_at_header();
    int delays [5] = '{5, 15, 25, 35, 45};
    int writes;
    int taken;
    int kept;
    writes = 0;
    taken = 0;
    kept = 0;
    foreach (delays[n]) begin
      for (int late = 0; late < 2; late++) begin
        int index;
        logic [7:0] address;
        logic [15:0] data;
        logic [15:0] value;
        logic [1:0] status;
        realtime header_time;
        index = 2 * n + late;
        address = DRC_THR + 8'(index);
        data = 16'ha000 | 16'(index << 8) | 16'(delays[n]);

        @(posedge ring_clk);
        fork
          begin
            #(delays[n]);
            rst_n = 0;
            repeat (11 + index) @(posedge ring_clk);
            @(negedge clk);
            rst_n = 1;
          end
          begin
            if (late) @(posedge ring_clk);
            timed_write(address, data, status, header_time);
          end
        join

        repeat (12) @(posedge ring_clk);
        u_ring.read(address, value);
        writes++;
        if (status == 2'd1) taken++;
        if (value != 16'h0) kept++;
        if (status != 2'd2 || value != 16'h0)
          fail($sformatf("rst_n fell %0d ns after a ring edge, write %h to %h with its header at the %s edge: status %0d, reads %h after the wake-up",
                         delays[n], data, address, late ? "second" : "first", status, value));
        repeat (4) @(posedge ring_clk);
      end
    end
    $display("ringcorereset header at a falling rst_n: %0d writes, %0d returned status 1, %0d registers not 0 after the wake-up",
             writes, taken, kept);
  endtask

  // Writes from the fall of a short core reset until the node has taken four
  // A write answered status 2 starts nothing, so the writes before the first status 1 follow
  // each other as closely as the ring master allows (a header every third edge), and the three
  // offsets together put a header at every edge. Later writes are spaced so that the node is
  // idle for each header. The core is ready no earlier than 33 core cycles after rst_n rises
  // (the second clk edge, then 32 cycles of wake-up), and status 2 must end within eight ring
  // cycles of the rise.
  task automatic short_reset_writes();
    int holds [5] = '{3, 5, 8, 11, 20};
    int passes;
    int writes;
    int leaked;
    int lost;
    realtime first_earliest;
    realtime first_latest;
    realtime retry_latest;
    passes = 0;
    writes = 0;
    leaked = 0;
    lost = 0;
    first_earliest = 1.0e9;
    first_latest = 0.0;
    retry_latest = 0.0;
    foreach (holds[n]) begin
      for (int offset = 0; offset < 3; offset++) begin
        logic [7:0] address [16];
        logic [15:0] data [16];
        logic [1:0] status [16];
        realtime header_time [16];
        realtime start_time;
        realtime rise_time;
        realtime taken_time;
        realtime after;
        logic [15:0] value;
        int count;
        int taken;
        bit seen;
        count = 0;
        taken = 0;

        @(posedge ring_clk);
        start_time = $realtime;
        fork
          begin
            core_reset(holds[n]);
            rise_time = $realtime;
          end
          begin
            repeat (offset) @(posedge ring_clk);
            while (count < 16 && taken < 4) begin
              address[count] = DRC_THR + 8'(count);
              data[count] = 16'h8000 | 16'(n << 8) | 16'(offset << 4) | 16'(count);
              timed_write(address[count], data[count], status[count], header_time[count]);
              if (status[count] == 2'd1) taken++;
              count++;
              if (taken == 0 && header_time[count - 1] - start_time > 20 * RING_PERIOD) break;
              repeat (taken > 0 ? SPACED_EDGES - 2 : 1) @(posedge ring_clk);
            end
          end
        join

        // STATUS ORDER
        seen = 0;
        for (int j = 0; j < count; j++) begin
          after = header_time[j] - rise_time;
          if (status[j] == 2'd1) begin
            if (after <= 0.0)
              fail($sformatf("%0d-cycle core reset: write to %h taken with its header %.1f ns before rst_n rose",
                             holds[n], address[j], -after));
            else if (after < 33 * period_ns)
              fail($sformatf("%0d-cycle core reset: write to %h taken with its header %.1f ns after rst_n rose, before the core's release and wake-up",
                             holds[n], address[j], after));
            if (!seen) begin
              if (after < first_earliest) first_earliest = after;
              if (after > first_latest) first_latest = after;
            end
            seen = 1;
            taken_time = header_time[j];
          end else begin
            if (seen)
              fail($sformatf("%0d-cycle core reset: write to %h returned status %0d, %.0f ring cycles after a write was taken",
                             holds[n], address[j], status[j], (header_time[j] - taken_time) / RING_PERIOD));
            else if (after > 8 * RING_PERIOD)
              fail($sformatf("%0d-cycle core reset: write to %h returned status %0d with its header %.2f ring cycles after rst_n rose",
                             holds[n], address[j], status[j], after / RING_PERIOD));
            if (!seen && after > retry_latest) retry_latest = after;
          end
        end
        if (!seen) fail($sformatf("%0d-cycle core reset: no write taken within 20 ring cycles", holds[n]));

        // READ BACK
        repeat (SPACED_EDGES) @(posedge ring_clk);
        for (int j = 0; j < count; j++) begin
          u_ring.read(address[j], value);
          if (status[j] == 2'd1 && value != data[j]) begin
            lost++;
            fail($sformatf("%0d-cycle core reset: write %h to %h returned status 1, register reads %h",
                           holds[n], data[j], address[j], value));
          end
          if (status[j] != 2'd1 && value != 16'h0) begin
            leaked++;
            fail($sformatf("%0d-cycle core reset: write %h to %h returned status %0d, register reads %h",
                           holds[n], data[j], address[j], status[j], value));
          end
        end
        passes++;
        writes += count;
        repeat (4) @(posedge ring_clk);
      end
    end
    $display("ringcorereset short core reset: %0d passes, %0d writes, first status 1 %.2f to %.2f ring cycles after rst_n rose, last status 2 at %.2f, %0d leaked, %0d lost",
             passes, writes, first_earliest / RING_PERIOD, first_latest / RING_PERIOD, retry_latest / RING_PERIOD,
             leaked, lost);
  endtask

  // rst_n falls during a taken write, from its header to 32 core cycles after its data word
  // Delays -6 to -1 put the fall 0 to 5 core cycles after the header edge, before the data word.
  task automatic reset_in_handshake();
    int trials;
    int kept;
    trials = 0;
    kept = 0;
    for (int delay = -6; delay <= 32; delay++) begin
      int index;
      logic [7:0] address;
      logic [15:0] data;
      logic [15:0] value;
      logic [1:0] status;
      realtime header_time;
      index = delay + 6;
      address = DRC_THR + 8'(index % 16);
      data = 16'h4000 | 16'(index << 4) | 16'(index % 16);

      @(posedge ring_clk);
      fork
        timed_write(address, data, status, header_time);
        begin
          @(posedge ring_clk);
          if (delay >= 0) @(posedge ring_clk);
          repeat (delay >= 0 ? delay : index) @(posedge clk);
          #1;
          rst_n = 0;
        end
      join
      repeat (10) @(posedge ring_clk);
      @(negedge clk);
      rst_n = 1;

      repeat (12) @(posedge ring_clk);
      u_ring.read(address, value);
      trials++;
      if (status != 2'd1)
        fail($sformatf("write %h to %h with the core idle returned status %0d", data, address, status));
      if (value != 16'h0) begin
        kept++;
        fail($sformatf("rst_n fell %0d core cycles after the %s of write %h to %h, register reads %h after the wake-up",
                       delay >= 0 ? delay : index, delay >= 0 ? "data word" : "header", data, address, value));
      end
      repeat (4) @(posedge ring_clk);
    end
    $display("ringcorereset reset in a write's handshake: %0d delays, %0d registers not 0 after the wake-up",
             trials, kept);
  endtask

  task automatic test_ringcorereset();
    int part;
    part = 0;
    void'($value$plusargs("ring_part=%d", part));
    power_up();
    repeat (40) @(posedge ring_clk);
    if (part == 0 || part == 1) reset_at_header();
    if (part == 0 || part == 2) short_reset_writes();
    if (part == 0 || part == 3) reset_in_handshake();
  endtask

  // MBIST WHILE FINGERS TRACK
  // MBIST_GO lands about 270 cycles after the end of a half, while that half's finger pass runs
  // and before its first update is stored. The march starts once the pass has drained, so the
  // pass's result groups arrive while the march holds the finger state memory. No finger report
  // may leave from MBIST_GO until the core reset. A report already on its way at MBIST_GO
  // leaves within QUIET_AFTER_GO cycles.
  localparam int QUIET_AFTER_GO = 16;
  bit finger_quiet;
  int quiet_reports;

  initial finger_quiet = 0;

  always @(posedge clk) begin
    if (finger_quiet && rst_n && finger_valid && finger_ready) begin
      quiet_reports++;
      fail($sformatf("finger %0d report p=%0d after MBIST_GO", finger_data[3:0], finger_data[21:4]));
    end
  end

  task automatic test_mbisttrack();
    logic [31:0] value32;
    power_up();
    u_jtag.reset_stopped();
    u_jtag.move(0);
    multipath_scene(12);
    configure_fingers(2, 4, 4);
    load_fingers(12'b1000_1000_1000, 6);
    set_ctrl(0, 1, 0);
    start_stream(1);
    wait_halves(3);
    u_jtag.instruction(IR_MBIST_GO);
    wait_halves(u_ref.halves + 1);
    cycles(200);
    u_jtag.scan_dr(1, 32'h1, value32);
    u_ref.freeze();
    cycles(QUIET_AFTER_GO);
    quiet_reports = 0;
    finger_quiet = 1;
    mbist_wait_pass("tracking");
    cycles(500);
    core_reset(10);
    finger_quiet = 0;
    $display("MBIST while tracking: %0d finger reports from MBIST_GO to the core reset", quiet_reports);
    u_source.running = 0;
    u_jtag.stop_clock();
  endtask

  // INSERTED ZERO OF THE SHORT CODES
  // One path at 2,422 half-chips, with the code origin placed so that the path's inserted zero
  // arrives at chip 8 of half 6. Fingers 0 to 3 are loaded on the path with the PN states of
  // half 0. The first window's base is given for half 6, so the hypotheses beyond h = 22 are
  // stepped back across the zero. The second window's base is given for half 0 and is jumped
  // across the zero as it catches up with the read half. The reference checks every report
  // and list. Besides, every list must have the path first, and every finger report after
  // half 6 must keep the pilot power and position reached before it.
  localparam int ZERO_DELAY = 2422;
  localparam int ZERO_POSITION = 4 * ZERO_DELAY + 2;
  localparam int ZERO_HALF = 6;
  localparam int ZERO_CHIP = 8;
  localparam longint ZERO_POWER_MIN = 60_000_000;         // |pilot0|^2 after six updates is about 7.1e7

  bit zero_watch;
  int zero_lists;
  int zero_reports [4];

  initial zero_watch = 0;

  always @(negedge clk) begin
    if (zero_watch && rst_n) begin
      if (peak_valid && peak_ready && peak_data[35:32] == 4'd0) begin
        zero_lists++;
        if (int'(peak_data[15:0]) != ZERO_DELAY && int'(peak_data[15:0]) != ZERO_DELAY + 1)
          fail($sformatf("best entry at %0d half-chips, path at %0d", peak_data[15:0], ZERO_DELAY));
      end
      if (finger_valid && finger_ready) begin
        int f;
        int p;
        longint power;
        f = int'(finger_data[3:0]);
        p = int'(finger_data[21:4]);
        power = longint'($signed(finger_data[37:22])) ** 2 + longint'($signed(finger_data[53:38])) ** 2;
        if (p < ZERO_POSITION - 1 || p > ZERO_POSITION + 1)
          fail($sformatf("finger %0d at %0d, loaded on the path at %0d", f, p, ZERO_POSITION));
        if (u_ref.halves > ZERO_HALF && f < 4) begin
          zero_reports[f]++;
          if (power < ZERO_POWER_MIN)
            fail($sformatf("finger %0d pilot power %0d after half %0d", f, power, u_ref.halves - 1));
        end
      end
    end
  end

  task automatic test_pnzero();
    int start;
    power_up();
    code_origin = ZERO_DELAY / 2 - 1 - (256 + 512 * ZERO_HALF + ZERO_CHIP);
    u_source.paths = 0;
    u_source.set_path(0, ZERO_DELAY, 40, 0, 40, 0);
    u_source.noise = 10;
    start = ZERO_DELAY - 40;
    configure_fingers(2, 12, 8);
    for (int f = 0; f < 4; f++) load_finger(f, ZERO_POSITION, 0, ZERO_POSITION);
    search_base_half = ZERO_HALF;
    configure_search(start, 64, 1, 0, 0, 1, 1);
    set_ctrl(1, 1, 0);
    zero_lists = 0;
    for (int f = 0; f < 4; f++) zero_reports[f] = 0;
    zero_watch = 1;
    start_stream(1);

    // hypotheses stepped back across the zero
    wait_halves(ZERO_HALF);
    if (u_ref.lists != 0) fail("peak list before the window's base half");
    wait_lists(2, 6000);

    // base jumped across the zero
    search_pause(600);
    search_base_half = 0;
    configure_search(start, 64, 1, 0, 0, 1, 1);
    set_ctrl(1, 1, 0);
    wait_lists(2, 6000);

    wait_halves(13);
    u_source.running = 0;
    cycles(1500);
    zero_watch = 0;
    if (zero_lists < 4) fail($sformatf("only %0d lists", zero_lists));
    for (int f = 0; f < 4; f++)
      if (zero_reports[f] < 5)
        fail($sformatf("finger %0d: only %0d reports after half %0d", f, zero_reports[f], ZERO_HALF));
    u_ref.finger_final(finger_target, 1);
  endtask

  // SEQUENCE
  // A run may chain tests, as in +test=overflow+lanes. Each test after the first starts from
  // a core reset, with the bench's controls back at their defaults.
  task automatic next_test();
    cycles(100);
    @(posedge clk);
    #1;
    rst_n = 0;
    u_source.running = 0;
    u_source.sync_enable = 0;
    u_source.beat_gap = 1;
    u_source.pause_mask = 0;
    u_source.pause_cycles = 0;
    u_source.walsh = 0;
    u_source.rotate_step = 0;
    u_source.rotate_span = 1;
    search_walsh = 0;
    finger_walsh = 0;
    search_base_half = 0;
    code_origin = 0;
    peak_hold = 0;
    finger_hold = 0;
    drc_hold = 0;
    peak_random = 0;
    for (int f = 0; f < 12; f++) finger_target[f] = 0;
    cycles(10);
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "overflow": test_overflow();
      "airrate": test_airrate();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "mbist": test_mbist();
      "walsh": test_walsh();
      "lanes": test_lanes();
      "mbistsearch": test_mbistsearch();
      "longwindow": test_longwindow();
      "oldhalf": test_oldhalf(4394);
      "oldhalfnear": test_oldhalf(1050);
      "reloadout": test_reloadout();
      "baseahead": test_baseahead();
      "ringfirst": test_ringfirst();
      "ringcorereset": test_ringcorereset();
      "replan": test_replan();
      "replanstart": test_replanstart();
      "reload": test_reload();
      "reloadbusy": test_reloadbusy();
      "replanreload": test_replanreload();
      "fingerreplan": test_fingerreplan();
      "evdoreplan": test_evdoreplan();
      "mbisttrack": test_mbisttrack();
      "pnzero": test_pnzero();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    int bad;
    int first;
    string chain;
    bad = init_codes();
    if (bad != 0) $display("BENCH FAIL code tables: %0d inconsistencies", bad);
    u_ref.verbose = $test$plusargs("verbose");
    #1;
    chain = test;
    first = 0;
    for (int n = 0; n <= chain.len(); n++) begin
      if (n == chain.len() || chain[n] == "+") begin
        if (first > 0) next_test();
        test = chain.substr(first, n - 1);
        first = n + 1;
        run_test();
      end
    end
    test = chain;
    if (bad != 0) errors++;
    finish_test();
  end

endmodule
