// Peak sorter: per-bin best search result and the sorted peak list of a window.
module peak_sorter
  import nanay_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          win_open,
  input  logic          win_parity,
  input  logic [15:0]   win_start,
  input  logic [12:0]   win_count,
  input  logic [2:0]    win_bin_shift,
  input  logic [15:0]   win_bin_thr,
  input  logic          srt_w_valid,
  output logic          srt_w_ready,
  input  logic [57:0]   srt_w_data,
  input  logic          srt_e_valid,
  output logic          srt_e_ready,
  input  logic [57:0]   srt_e_data,
  output logic          list_done,
  output logic          peak_valid,
  input  logic          peak_ready,
  output logic [36:0]   peak_data,
  input  logic          bist_mode,
  input  logic          bist_req,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [31:0]   bist_wdata,
  output logic [31:0]   bist_rdata
);

  // WINDOWS
  // Each parity has its own window context, bin half and used flags. Only
  // the scan is shared, and it takes the windows in the order they opened.
  logic [1:0]          win_valid;
  logic [1:0][15:0]    win_start_q;
  logic [1:0][12:0]    win_count_q;
  logic [1:0][2:0]     win_shift_q;
  logic [1:0][15:0]    win_floor_q;     // BIN_THR taken as at least 1
  logic [1:0][12:0]    received;
  logic [1:0]          collected;       // every result taken and past the compression stage
  logic [1:0]          drained;         // and written to the table
  logic                scan_parity;     // oldest open window
  logic                scanning;
  logic                scan_done;
  logic                list_busy;

  // INPUT QUEUES
  // Two entries per link, so ready can come from a register at full rate.
  // The energy is compressed before it is queued.
  logic [1:0]          in_valid;
  logic [1:0][57:0]    in_data;
  logic [1:0]          in_ready;
  logic [1:0][1:0]     queue_count;
  logic [1:0][28:0]    queue_head;      // {parity, h, c}
  logic [1:0][28:0]    queue_tail;
  logic [1:0][28:0]    queue_entry;
  logic [1:0]          pop;
  logic [1:0]          push;

  assign in_valid = {srt_e_valid, srt_w_valid};
  assign in_data = {srt_e_data, srt_w_data};
  assign srt_w_ready = in_ready[0];
  assign srt_e_ready = in_ready[1];

  // PIPELINE REGISTERS PER LINK
  // The top bit of every bin number is the window parity.
  logic [1:0]          hyp_valid;
  logic [1:0]          hyp_parity;
  logic [1:0][11:0]    hyp_h;
  logic [1:0][15:0]    hyp_c;
  logic [1:0]          cmp_valid;
  logic [1:0]          cmp_keep;
  logic [1:0][11:0]    cmp_h;
  logic [1:0][7:0]     cmp_bin;
  logic [1:0][15:0]    cmp_c;
  logic [1:0]          fold_valid;
  logic [1:0][11:0]    fold_h;
  logic [1:0][7:0]     fold_bin;
  logic [1:0][15:0]    fold_c;
  logic [1:0]          slot_valid;
  logic [1:0][11:0]    slot_h;
  logic [1:0][7:0]     slot_bin;
  logic [1:0][15:0]    slot_c;
  logic [1:0]          slot_take;
  logic [1:0]          cmp_advance;
  logic [1:0]          fold_push;
  logic [1:0]          fold_flush;
  logic [1:0]          same_bin;
  logic [1:0]          cmp_better;

  for (genvar l = 0; l < 2; l++) begin : g_link

    // QUEUE
    logic head_parity;
    logic head_ok;

    assign push[l] = in_valid[l] & in_ready[l];
    assign queue_entry[l] = {in_data[l][R_TAG+15], in_data[l][R_TAG +: 12],
                             compress_energy(in_data[l][R_VALUE +: 32])};
    assign head_parity = queue_head[l][28];
    assign head_ok = (queue_count[l] != 2'd0) && win_valid[head_parity] && !collected[head_parity];
    assign pop[l] = head_ok & (~hyp_valid[l] | cmp_advance[l]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[l] <= '0;
        in_ready[l] <= 1'b0;
      end else begin
        queue_count[l] <= queue_count[l] + {1'b0, push[l]} - {1'b0, pop[l]};
        in_ready[l] <= (queue_count[l] + {1'b0, push[l]} - {1'b0, pop[l]}) != 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (push[l] && (queue_count[l] == 2'd0 || (queue_count[l] == 2'd1 && pop[l]))) begin
        queue_head[l] <= queue_entry[l];
      end else if (pop[l]) begin
        queue_head[l] <= queue_tail[l];
      end
      if (push[l]) begin
        queue_tail[l] <= queue_entry[l];
      end
    end

    // COMPRESSION STAGE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hyp_valid[l] <= 1'b0;
        cmp_valid[l] <= 1'b0;
      end else begin
        if (pop[l]) begin
          hyp_valid[l] <= 1'b1;
        end else if (cmp_advance[l]) begin
          hyp_valid[l] <= 1'b0;
        end
        if (cmp_advance[l]) begin
          cmp_valid[l] <= hyp_valid[l];
        end
      end
    end

    logic [6:0]  bin_wide;

    assign bin_wide = 7'(hyp_h[l] >> win_shift_q[hyp_parity[l]]);

    always_ff @(posedge clk) begin
      if (pop[l]) begin
        hyp_parity[l] <= head_parity;
        hyp_h[l] <= queue_head[l][27:16];
        hyp_c[l] <= queue_head[l][15:0];
      end
      if (cmp_advance[l] && hyp_valid[l]) begin
        cmp_keep[l] <= hyp_c[l] >= win_floor_q[hyp_parity[l]];
        cmp_h[l] <= hyp_h[l];
        cmp_bin[l] <= {hyp_parity[l], bin_wide};
        cmp_c[l] <= hyp_c[l];
      end
    end

    // FOLD REGISTER
    // A result of another bin pushes the fold to its flush slot, which the
    // bin engine empties. A fold of a collected window is flushed on its own.
    // Only a full slot holds the pipeline.
    assign same_bin[l] = fold_valid[l] && fold_bin[l] == cmp_bin[l];
    assign cmp_better[l] = (cmp_c[l] > fold_c[l]) || (cmp_c[l] == fold_c[l] && cmp_h[l] < fold_h[l]);
    assign fold_push[l] = cmp_valid[l] & cmp_keep[l] & fold_valid[l] & ~same_bin[l];
    assign cmp_advance[l] = ~fold_push[l] | ~slot_valid[l] | slot_take[l];
    assign fold_flush[l] = fold_valid[l] & collected[fold_bin[l][7]] & (~slot_valid[l] | slot_take[l]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fold_valid[l] <= 1'b0;
        slot_valid[l] <= 1'b0;
      end else begin
        if (cmp_valid[l] && cmp_keep[l] && cmp_advance[l]) begin
          fold_valid[l] <= 1'b1;
        end else if (fold_flush[l]) begin
          fold_valid[l] <= 1'b0;
        end
        if ((fold_push[l] && cmp_advance[l]) || fold_flush[l]) begin
          slot_valid[l] <= 1'b1;
        end else if (slot_take[l]) begin
          slot_valid[l] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (cmp_valid[l] && cmp_keep[l] && cmp_advance[l] && (!same_bin[l] || cmp_better[l])) begin
        fold_h[l] <= cmp_h[l];
        fold_bin[l] <= cmp_bin[l];
        fold_c[l] <= cmp_c[l];
      end
      if ((fold_push[l] && cmp_advance[l]) || fold_flush[l]) begin
        slot_h[l] <= fold_h[l];
        slot_bin[l] <= fold_bin[l];
        slot_c[l] <= fold_c[l];
      end
    end

  end

  // BIN ENGINE
  // A bin without an entry in this window is written at once. A filled bin
  // takes a read, a wait for the registered data and a conditional write.
  logic [255:0]  bin_used;
  logic [1:0]    engine_state;      // 0 idle, 1 read issued, 2 data back
  logic          engine_turn;
  logic          engine_pick;
  logic          engine_start;
  logic          engine_write;
  logic [11:0]   engine_h;
  logic [7:0]    engine_bin;
  logic [15:0]   engine_c;
  logic [11:0]   pick_h;
  logic [7:0]    pick_bin;
  logic [15:0]   pick_c;
  logic          pick_used;
  logic          engine_wins;
  logic          scan_first;

  logic          sram_req;
  logic          sram_we;
  logic [7:0]    sram_addr;
  logic [31:0]   sram_wdata;
  logic [31:0]   sram_rdata;
  logic          sram_busy;

  assign engine_start = (engine_state == 2'd0) && (slot_valid != 2'b00) && !scan_first;
  assign engine_pick = (slot_valid == 2'b11) ? engine_turn : slot_valid[1];
  assign slot_take[0] = engine_start & ~engine_pick;
  assign slot_take[1] = engine_start & engine_pick;
  assign pick_h = slot_h[engine_pick];
  assign pick_bin = slot_bin[engine_pick];
  assign pick_c = slot_c[engine_pick];
  assign pick_used = bin_used[pick_bin];
  assign engine_wins = (engine_c > sram_rdata[15:0])
                       || (engine_c == sram_rdata[15:0] && engine_h < sram_rdata[27:16]);
  assign engine_write = (engine_state == 2'd2) && engine_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= 2'd0;
      engine_turn <= 1'b0;
    end else begin
      if (engine_start) begin
        engine_turn <= ~engine_pick;
      end
      case (engine_state)
        2'd0: engine_state <= (engine_start && pick_used) ? 2'd1 : 2'd0;
        2'd1: engine_state <= 2'd2;
        default: engine_state <= 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_h <= pick_h;
      engine_bin <= pick_bin;
      engine_c <= pick_c;
    end
  end

  // SCAN
  // Every used bin of the oldest window up to its last one is read in order
  // and cleared. The scan shares the port with the engine of the other
  // window. A scan read that lost the port holds the next engine start, so
  // neither side starves. The hold comes from a register to keep the bin
  // flag lookup off the engine's start path.
  logic [6:0]    scan_index;
  logic [6:0]    scan_last;
  logic [7:0]    scan_bin;
  logic          scan_go;
  logic          scan_step;
  logic          scan_read;
  logic          scan_waited;
  logic          scan_want;
  logic [1:0]    scan_pending;
  logic          scan_end;
  logic [12:0]   last_h;
  logic [12:0]   last_bin_wide;

  assign scan_go = !scanning && !list_busy && win_valid[scan_parity] && drained[scan_parity];
  assign last_h = win_count_q[scan_parity] - 13'd1;
  assign last_bin_wide = last_h >> win_shift_q[scan_parity];
  assign scan_bin = {scan_parity, scan_index};
  assign scan_want = scanning && !scan_end && bin_used[scan_bin];
  assign scan_first = scan_waited;
  assign scan_step = scanning && !scan_end && (!bin_used[scan_bin] || (!engine_start && !engine_write));
  assign scan_read = scan_step && bin_used[scan_bin];
  assign scan_done = scanning && scan_end && (scan_pending == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_parity <= 1'b0;
      scan_index <= '0;
      scan_end <= 1'b0;
      scan_pending <= '0;
      scan_last <= '0;
      scan_waited <= 1'b0;
    end else begin
      scan_pending <= {scan_pending[0], scan_read};
      scan_waited <= scan_want && !scan_step;
      if (scan_go) begin
        scanning <= 1'b1;
        scan_index <= '0;
        scan_end <= win_count_q[scan_parity] == 13'd0;
        scan_last <= (last_bin_wide > 13'd127) ? 7'd127 : last_bin_wide[6:0];
      end else if (scan_done) begin
        scanning <= 1'b0;
        scan_parity <= ~scan_parity;
      end else if (win_valid == 2'b00 && win_open) begin
        scan_parity <= win_parity;
      end else if (scan_step) begin
        scan_index <= scan_index + 7'd1;
        scan_end <= scan_index == scan_last;
      end
    end
  end

  // BIN VALID FLAGS
  // The engine and the scan never touch the same half, so both may act in one
  // cycle. The scan looks at each flag once, so the half is cleared as a whole
  // when its scan is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_used <= '0;
    end else begin
      if (scan_done) begin
        bin_used[128 * scan_parity +: 128] <= '0;
      end
      if (engine_start && !pick_used) begin
        bin_used[pick_bin] <= 1'b1;
      end
    end
  end

  // MBIST HALT
  // MBIST can start while results are still on their way here, so the sorter stops for
  // good at its start and drops them; a core reset follows MBIST anyway.
  logic          halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else if (bist_mode) begin
      halted <= 1'b1;
    end
  end

  // SRAM ACCESS
  always_comb begin
    sram_req = 1'b0;
    sram_we = 1'b0;
    sram_addr = scan_bin;
    sram_wdata = {4'd0, engine_h, engine_c};
    if (engine_start) begin
      sram_req = 1'b1;
      sram_we = !pick_used;
      sram_addr = pick_bin;
      sram_wdata = {4'd0, pick_h, pick_c};
    end else if (engine_write) begin
      sram_req = 1'b1;
      sram_we = 1'b1;
      sram_addr = engine_bin;
    end else if (scan_read) begin
      sram_req = 1'b1;
    end
    if (halted || bist_mode) begin
      sram_req = 1'b0;
    end
  end

  sram_wrap_256x32 u_bins (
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

  // WINDOW STATE
  // A window is collected once all its results have passed the compression
  // stage, and drained once its folds, slots and engine work are written.
  logic [1:0][1:0]  pop_count;
  logic [1:0]       pipe_clear;
  logic [1:0]       table_clear;

  for (genvar p = 0; p < 2; p++) begin : g_window
    always_comb begin
      pop_count[p] = 2'd0;
      pipe_clear[p] = 1'b1;
      table_clear[p] = !(engine_state != 2'd0 && engine_bin[7] == 1'(p));
      for (int l = 0; l < 2; l++) begin
        if (pop[l] && queue_head[l][28] == 1'(p)) begin
          pop_count[p] = pop_count[p] + 2'd1;
        end
        if ((hyp_valid[l] && hyp_parity[l] == 1'(p)) || (cmp_valid[l] && cmp_bin[l][7] == 1'(p))) begin
          pipe_clear[p] = 1'b0;
        end
        if ((fold_valid[l] && fold_bin[l][7] == 1'(p)) || (slot_valid[l] && slot_bin[l][7] == 1'(p))) begin
          table_clear[p] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_valid[p] <= 1'b0;
        received[p] <= '0;
        collected[p] <= 1'b0;
        drained[p] <= 1'b0;
      end else if (win_open && win_parity == 1'(p)) begin
        win_valid[p] <= 1'b1;
        received[p] <= '0;
        collected[p] <= 1'b0;
        drained[p] <= 1'b0;
      end else if (scan_done && scan_parity == 1'(p)) begin
        win_valid[p] <= 1'b0;
        collected[p] <= 1'b0;
        drained[p] <= 1'b0;
      end else if (win_valid[p]) begin
        received[p] <= received[p] + {11'd0, pop_count[p]};
        if (received[p] == win_count_q[p] && pipe_clear[p]) begin
          collected[p] <= 1'b1;
        end
        if (collected[p] && table_clear[p]) begin
          drained[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (win_open && win_parity == 1'(p)) begin
        win_start_q[p] <= win_start;
        win_count_q[p] <= win_count;
        win_shift_q[p] <= win_bin_shift;
        win_floor_q[p] <= (win_bin_thr == 16'd0) ? 16'd1 : win_bin_thr;
      end
    end
  end

  // SORTED LIST
  // Insertion keeps the list in falling order of {c, -h}. The scan inserts in
  // rising order of h, because bin h ranges do not overlap, so an entry of
  // equal c stays above the new one and only c is compared. The list is sent
  // by rank and not shifted.
  logic [15:0][15:0]   list_c;
  logic [15:0][11:0]   list_h;
  logic [15:0]         list_above;
  logic                insert;
  logic [15:0]         insert_c;
  logic [11:0]         insert_h;
  logic [4:0]          list_count;
  logic [4:0]          send_left;
  logic [3:0]          send_rank;
  logic [15:0]         send_start;
  logic                send_empty;
  logic                send_load;

  assign insert = scan_pending[1];
  assign insert_c = sram_rdata[15:0];
  assign insert_h = sram_rdata[27:16];
  assign send_load = list_busy && send_left != 5'd0 && (!peak_valid || peak_ready);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      list_above[i] = 5'(i) < list_count && list_c[i] >= insert_c;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if (!scanning && !list_busy) begin
      list_count <= '0;
    end else if (insert && list_count != 5'd16) begin
      list_count <= list_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      for (int i = 0; i < 16; i++) begin
        if (!list_above[i]) begin
          if (i == 0 || list_above[i-1]) begin
            list_c[i] <= insert_c;
            list_h[i] <= insert_h;
          end else begin
            list_c[i] <= list_c[i-1];
            list_h[i] <= list_h[i-1];
          end
        end
      end
    end
  end

  // PEAK LINK
  logic          last_taken;

  assign last_taken = peak_valid && peak_ready && peak_data[36];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_busy <= 1'b0;
      send_left <= '0;
      send_rank <= '0;
      send_empty <= 1'b0;
      peak_valid <= 1'b0;
      list_done <= 1'b0;
    end else begin
      list_done <= last_taken;
      if (scan_done) begin
        list_busy <= 1'b1;
        send_left <= (list_count == 5'd0) ? 5'd1 : list_count;
        send_empty <= list_count == 5'd0;
        send_rank <= '0;
      end else begin
        if (last_taken) begin
          list_busy <= 1'b0;
        end
        if (send_load) begin
          send_left <= send_left - 5'd1;
          send_rank <= send_rank + 4'd1;
        end
      end
      if (halted) begin
        peak_valid <= 1'b0;
      end else if (send_load) begin
        peak_valid <= 1'b1;
      end else if (peak_ready) begin
        peak_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_done) begin
      send_start <= win_start_q[scan_parity];
    end
    if (send_load) begin
      if (send_empty) begin
        peak_data <= {1'b1, 36'd0};
      end else begin
        peak_data <= {send_left == 5'd1, send_rank, list_c[send_rank], send_start + {4'd0, list_h[send_rank]}};
      end
    end
  end

  // PROTOCOL CHECKS
  logic          checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= !(halted || bist_mode);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(win_open && win_valid[win_parity]))
        else $error("peak_sorter: a window opened while its parity is in use");
      assert (!(pop[0] && received[queue_head[0][28]] == win_count_q[queue_head[0][28]])
              && !(pop[1] && received[queue_head[1][28]] == win_count_q[queue_head[1][28]]))
        else $error("peak_sorter: more results than hypotheses in a window");
      assert (!(engine_start && scan_read))
        else $error("peak_sorter: scan and engine on the port together");
      assert (!(sram_req && sram_busy))
        else $error("peak_sorter: bin access during the BIST switch");
      for (int i = 0; i < 16; i++) begin
        assert (!(insert && 5'(i) < list_count && list_c[i] == insert_c && list_h[i] >= insert_h))
          else $error("peak_sorter: list insertion not in rising order of h");
      end
    end
  end

endmodule
