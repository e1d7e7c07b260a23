// Peak sorter rate on both result links at bin widths of two and more, with the lists checked.
module tb_peak_sorter_rate;

  localparam int MAX_RESULTS = 1024;          // per link and case
  localparam int BURST = 16;
  localparam int GAP = 4;
  localparam int FLOOR = 256;
  localparam int LIST_TIMEOUT = 4000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              win_open = 1'b0;
  logic              win_parity = 1'b0;
  logic [15:0]       win_start = '0;
  logic [12:0]       win_count = '0;
  logic [2:0]        win_bin_shift = '0;
  logic [15:0]       win_bin_thr = '0;
  logic [1:0]        srt_valid = 2'b00;
  logic [1:0]        srt_ready;
  logic [1:0][57:0]  srt_data;
  logic              list_done;
  logic              peak_valid;
  logic              peak_ready = 1'b1;
  logic [36:0]       peak_data;
  logic [31:0]       bist_rdata;

  always #5 clk = ~clk;

  peak_sorter dut (
    .clk, .rst_n,
    .win_open, .win_parity, .win_start, .win_count, .win_bin_shift, .win_bin_thr,
    .srt_w_valid (srt_valid[0]), .srt_w_ready (srt_ready[0]), .srt_w_data (srt_data[0]),
    .srt_e_valid (srt_valid[1]), .srt_e_ready (srt_ready[1]), .srt_e_data (srt_data[1]),
    .list_done, .peak_valid, .peak_ready, .peak_data,
    .bist_mode (1'b0), .bist_req (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_wdata (32'd0),
    .bist_rdata
  );

  string   link_name [2] = '{"W", "E"};
  int      errors;
  longint  cycle;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("MISMATCH %s", text);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // CASE STREAMS
  // Hypotheses go to the links in runs that alternate between W and E, each link in rising
  // order of h. Energies stay below 2048, where the compressed energy equals the energy.
  // The first result of every run stays above the floor. A run whose only kept result is
  // its last one flushes in the cycle after the run before, and the sorter refuses a result
  // when the other link's slot is full in that cycle.
  int            case_index;
  logic          case_parity;
  logic [15:0]   case_start;
  int            link_count [2];
  logic [11:0]   link_h [2][MAX_RESULTS];
  logic [31:0]   link_energy [2][MAX_RESULTS];
  logic [36:0]   expected [16];
  int            expected_count;

  task automatic build(input int count, input int shift, input int run);
    logic [15:0]  bin_c [128];
    logic [11:0]  bin_h [128];
    bit           bin_set [128];
    bit           bin_listed [128];

    link_count = '{0, 0};
    foreach (bin_set[b]) begin
      bin_set[b] = 0;
      bin_listed[b] = 0;
    end
    for (int h = 0; h < count; h++) begin
      automatic int l = (h / run) % 2;
      automatic int energy = $urandom_range(h % run == 0 ? FLOOR : 0, 2047);
      automatic int b = h >> shift;
      link_h[l][link_count[l]] = 12'(h);
      link_energy[l][link_count[l]] = 32'(energy);
      link_count[l]++;
      if (energy >= FLOOR && (!bin_set[b] || energy > bin_c[b])) begin
        bin_set[b] = 1;
        bin_c[b] = 16'(energy);
        bin_h[b] = 12'(h);
      end
    end

    // best 16 bins, larger c first, then smaller h
    expected_count = 0;
    for (int rank = 0; rank < 16; rank++) begin
      automatic int pick = -1;
      for (int b = 0; b < 128; b++) begin
        if (bin_set[b] && !bin_listed[b]
            && (pick < 0 || bin_c[b] > bin_c[pick] || (bin_c[b] == bin_c[pick] && bin_h[b] < bin_h[pick])))
          pick = b;
      end
      if (pick >= 0) begin
        bin_listed[pick] = 1;
        expected[rank] = {1'b0, 4'(rank), bin_c[pick], case_start + {4'd0, bin_h[pick]}};
        expected_count++;
      end
    end
    if (expected_count == 0) begin
      expected[0] = {1'b1, 36'd0};
      expected_count = 1;
    end else begin
      expected[expected_count - 1][36] = 1'b1;
    end
  endtask

  // RESULT LINKS
  // Both links start each burst in the same cycle, so that their flush slots fill together.
  // A burst waits until both links have sent the one before.
  bit            streaming;
  int            next [2];
  int            burst_left [2];
  int            gap_left;
  int            offered [2];
  int            refused [2];

  function automatic logic [57:0] result_word(input int l, input int index);
    return {2'd0, 8'd0, case_parity, 3'd0, link_h[l][index], link_energy[l][index]};
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (srt_valid[l]) begin
        offered[l]++;
        if (srt_ready[l]) begin
          next[l]++;
          burst_left[l]--;
        end else begin
          refused[l]++;
          if (refused[l] == 1)
            fail($sformatf("case %0d link %s cycle %0d: result h %0d offered and not taken", case_index,
                           link_name[l], cycle, link_h[l][next[l]]));
        end
      end
    end

    if (streaming && burst_left[0] == 0 && burst_left[1] == 0
        && (next[0] < link_count[0] || next[1] < link_count[1])) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        gap_left = GAP;
        for (int l = 0; l < 2; l++)
          burst_left[l] = (link_count[l] - next[l] < BURST) ? link_count[l] - next[l] : BURST;
      end
    end

    for (int l = 0; l < 2; l++) begin
      srt_valid[l] <= streaming && burst_left[l] > 0;
      if (burst_left[l] > 0) srt_data[l] <= result_word(l, next[l]);
    end
  end

  // PEAK LINK
  int            received;
  int            lists_done;

  always @(posedge clk) begin
    if (peak_valid && peak_ready) begin
      if (received >= expected_count) begin
        fail($sformatf("case %0d: extra peak entry %h", case_index, peak_data));
      end else if (peak_data !== expected[received]) begin
        fail($sformatf("case %0d entry %0d: rtl delay %h energy %h rank %0d last %0d, expected delay %h energy %h rank %0d last %0d",
                       case_index, received, peak_data[15:0], peak_data[31:16], peak_data[35:32], peak_data[36],
                       expected[received][15:0], expected[received][31:16], expected[received][35:32], expected[received][36]));
      end
      received <= received + 1;
    end
    if (list_done) lists_done <= lists_done + 1;
  end

  // CASES
  // With width_one set, every case runs at a bin width of one, where each result needs its
  // own table update and the rate check must report refused results.
  bit      width_one;
  int      total;

  task automatic run_case(input int count, input int shift, input int run);
    int  start_cycle;

    if (width_one) begin
      count = 128;
      shift = 0;
    end
    case_parity = 1'(case_index);
    case_start = 16'h4e20 + 16'(case_index * 16'h0800);
    build(count, shift, run);
    next = '{0, 0};
    burst_left = '{0, 0};
    offered = '{0, 0};
    refused = '{0, 0};
    gap_left = 0;
    received = 0;

    @(posedge clk);
    win_open <= 1'b1;
    win_parity <= case_parity;
    win_start <= case_start;
    win_count <= 13'(count);
    win_bin_shift <= 3'(shift);
    win_bin_thr <= 16'(FLOOR);
    @(posedge clk);
    win_open <= 1'b0;
    @(posedge clk);
    start_cycle = int'(cycle);
    streaming = 1;

    fork
      wait (lists_done == case_index + 1);
      repeat (2 * count + LIST_TIMEOUT) @(posedge clk);
    join_any
    disable fork;
    streaming = 0;
    @(posedge clk);

    if (lists_done != case_index + 1)
      fail($sformatf("case %0d: no list_done, %0d of %0d results sent, %0d of %0d entries", case_index,
                     next[0] + next[1], count, received, expected_count));
    else if (received != expected_count)
      fail($sformatf("case %0d: %0d entries, expected %0d", case_index, received, expected_count));
    for (int l = 0; l < 2; l++) begin
      if (refused[l] > 0)
        fail($sformatf("case %0d link %s: %0d of %0d offered cycles refused at bin width %0d", case_index,
                       link_name[l], refused[l], offered[l], 1 << shift));
    end
    $display("case %0d: bin width %0d, runs of %0d, %0d results, refused W %0d E %0d, %0d entries in %0d cycles",
             case_index, 1 << shift, run, count, refused[0], refused[1], received, int'(cycle) - start_cycle);
    total += count;
    case_index++;
  endtask

  initial begin
    width_one = $test$plusargs("width_one");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    run_case(256, 1, 2);          // width 2, each bin on one link
    run_case(512, 2, 4);          // width 4, each bin on one link
    run_case(1024, 4, 8);         // width 16, each bin split between the links

    if (errors == 0)
      $display("UNIT PASS tb_peak_sorter_rate: %0d cases, %0d results, each taken in the cycle it was offered", case_index, total);
    else
      $display("UNIT FAIL tb_peak_sorter_rate: %0d errors", errors);
    $finish;
  end

endmodule
