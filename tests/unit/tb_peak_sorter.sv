// Peak sorter against the reference model's peak lists.
module tb_peak_sorter;

  localparam int MAX_WINDOWS = 16;
  localparam int MAX_RESULTS = 8192;
  localparam int MAX_PEAKS = 256;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          win_open;
  logic          win_parity;
  logic [15:0]   win_start;
  logic [12:0]   win_count;
  logic [2:0]    win_bin_shift;
  logic [15:0]   win_bin_thr;
  logic          srt_w_valid;
  logic          srt_w_ready;
  logic [57:0]   srt_w_data;
  logic          srt_e_valid;
  logic          srt_e_ready;
  logic [57:0]   srt_e_data;
  logic          list_done;
  logic          peak_valid;
  logic          peak_ready;
  logic [36:0]   peak_data;
  logic [31:0]   bist_rdata;

  always #5 clk = ~clk;

  peak_sorter dut (
    .clk, .rst_n,
    .win_open, .win_parity, .win_start, .win_count, .win_bin_shift, .win_bin_thr,
    .srt_w_valid, .srt_w_ready, .srt_w_data,
    .srt_e_valid, .srt_e_ready, .srt_e_data,
    .list_done, .peak_valid, .peak_ready, .peak_data,
    .bist_mode (1'b0), .bist_req (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_wdata (32'd0),
    .bist_rdata
  );

  // VECTORS
  int            windows;
  logic          window_parity [MAX_WINDOWS];
  logic [15:0]   window_start [MAX_WINDOWS];
  logic [12:0]   window_count [MAX_WINDOWS];
  logic [2:0]    window_shift [MAX_WINDOWS];
  logic [15:0]   window_thr [MAX_WINDOWS];
  int            window_results [MAX_WINDOWS];
  int            window_taken [MAX_WINDOWS];
  int            link_count [2];
  logic [57:0]   link_data [2][MAX_RESULTS];
  int            link_next [2][MAX_WINDOWS];    // next result of each window on each link
  int            link_stop [2][MAX_WINDOWS];
  int            peak_count;
  logic [36:0]   peak_word [MAX_PEAKS];
  int            peak_window [MAX_PEAKS];

  string   dir;
  string   line;
  int      fd;
  int      link;
  logic          parity;
  logic [15:0]   start;
  logic [12:0]   count;
  logic [2:0]    shift;
  logic [15:0]   thr;
  logic [57:0]   data;
  logic [36:0]   word;

  initial begin
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    fd = $fopen({dir, "/peak_windows.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL tb_peak_sorter: cannot open %s/peak_windows.txt", dir);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      case (line[0])
        "O": begin
          void'($sscanf(line, "O %h %h %h %h %h", parity, start, count, shift, thr));
          window_parity[windows] = parity;
          window_start[windows] = start;
          window_count[windows] = count;
          window_shift[windows] = shift;
          window_thr[windows] = thr;
          for (int l = 0; l < 2; l++) begin
            link_next[l][windows] = link_count[l];
            link_stop[l][windows] = link_count[l];
          end
          windows++;
        end
        "R": begin
          void'($sscanf(line, "R %d %h", link, data));
          link_data[link][link_count[link]] = data;
          link_count[link]++;
          link_stop[link][windows - 1] = link_count[link];
          window_results[windows - 1]++;
        end
        "L": begin
          void'($sscanf(line, "L %h", word));
          peak_word[peak_count] = word;
          peak_window[peak_count] = windows - 1;
          peak_count++;
        end
        default: ;
      endcase
    end
    $fclose(fd);
  end

  // WINDOW OPENING
  // Window n opens once the list of window n-2 has left, while results of window n-1 may still come.
  int lists_done;
  int opened;

  always @(posedge clk) begin
    if (!rst_n) begin
      win_open <= 1'b0;
      opened <= 0;
    end else begin
      win_open <= 1'b0;
      if (!win_open && opened < windows && lists_done >= opened - 1) begin
        win_open <= 1'b1;
        win_parity <= window_parity[opened];
        win_start <= window_start[opened];
        win_count <= window_count[opened];
        win_bin_shift <= window_shift[opened];
        win_bin_thr <= window_thr[opened];
        opened <= opened + 1;
      end
    end
  end

  // RESULT LINKS
  // Each link mixes the results of the open windows at random.
  int sent_window [2];
  int mixed;                                    // results sent while the previous window had some left

  function automatic bit results_left(input int w);
    return link_next[0][w] < link_stop[0][w] || link_next[1][w] < link_stop[1][w];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      srt_w_valid <= 1'b0;
      srt_e_valid <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        automatic logic valid = (l == 0) ? srt_w_valid : srt_e_valid;
        automatic logic ready = (l == 0) ? srt_w_ready : srt_e_ready;
        automatic int pick = -1;
        automatic int choices = 0;
        automatic logic next;
        if (valid && ready) window_taken[sent_window[l]]++;
        if (!valid || ready) begin
          for (int w = 0; w < windows; w++) begin
            if (w < opened && link_next[l][w] < link_stop[l][w]) begin
              choices++;
              if ($urandom_range(1, choices) == 1) pick = w;
            end
          end
          next = pick >= 0 && $urandom_range(0, 99) < 80;
          if (next) begin
            sent_window[l] = pick;
            if (pick > 0 && results_left(pick - 1)) mixed++;
          end
          if (l == 0) begin
            srt_w_valid <= next;
            if (next) srt_w_data <= link_data[l][link_next[l][pick]];
          end else begin
            srt_e_valid <= next;
            if (next) srt_e_data <= link_data[l][link_next[l][pick]];
          end
          if (next) link_next[l][pick]++;
        end
      end
    end
  end

  // PEAK LINK
  int errors;
  int taken;
  int stall;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("MISMATCH %s", text);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      peak_ready <= 1'b0;
      stall <= 0;
    end else begin
      if (stall > 0) begin
        stall <= stall - 1;
        peak_ready <= 1'b0;
      end else if ($urandom_range(0, 299) == 0) begin
        stall <= 60;
        peak_ready <= 1'b0;
      end else begin
        peak_ready <= $urandom_range(0, 99) < 70;
      end

      if (peak_valid && peak_ready) begin
        if (taken < peak_count && window_taken[peak_window[taken]] != window_results[peak_window[taken]])
          fail($sformatf("window %0d entry %0d sent after %0d of its %0d results", peak_window[taken], taken,
                         window_taken[peak_window[taken]], window_results[peak_window[taken]]));
        if (taken >= peak_count) begin
          fail($sformatf("extra peak entry %h", peak_data));
        end else if (peak_data !== peak_word[taken]) begin
          fail($sformatf("window %0d entry %0d: rtl delay %h energy %h rank %0d last %0d, model delay %h energy %h rank %0d last %0d",
                         peak_window[taken], taken, peak_data[15:0], peak_data[31:16], peak_data[35:32], peak_data[36],
                         peak_word[taken][15:0], peak_word[taken][31:16], peak_word[taken][35:32], peak_word[taken][36]));
        end
        taken <= taken + 1;
      end

      if (list_done) begin
        if (taken == 0 || !peak_word[taken - 1][36] || peak_window[taken - 1] != lists_done)
          fail($sformatf("list_done for window %0d after entry %0d", lists_done, taken));
        lists_done <= lists_done + 1;
      end
    end
  end

  // RUN
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (lists_done == windows && windows > 0);
      repeat (200000) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);
    if (lists_done != windows) fail($sformatf("timeout: %0d of %0d lists done, %0d of %0d entries", lists_done, windows, taken, peak_count));
    if (taken != peak_count) fail($sformatf("%0d entries taken, model has %0d", taken, peak_count));
    if (mixed == 0) fail("no window's results mixed with those of the window before");
    if (errors == 0) $display("UNIT PASS tb_peak_sorter: %0d windows, %0d entries, %0d results mixed with the window before", windows, taken, mixed);
    else $display("UNIT FAIL tb_peak_sorter: %0d errors", errors);
    $finish;
  end

endmodule
