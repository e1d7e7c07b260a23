`timescale 1ns/1ps
// Reference model and scoreboard of the peak, finger and DRC links.
module srch_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_sync,
  input  logic [31:0] sample_data,
  input  logic        finger_valid,
  input  logic        finger_ready,
  input  logic [85:0] finger_data,
  input  logic        peak_valid,
  input  logic        peak_ready,
  input  logic [36:0] peak_data,
  input  logic        drc_valid,
  input  logic        drc_ready,
  input  logic [23:0] drc_data
);
  import srch_bench_pkg::*;

  localparam int HIST = 16;                 // halves kept
  localparam int MAXH = 200;                // halves per session
  localparam int MAXS = 64;                 // slots per session
  localparam int MAX_COUNT = 1024;          // hypotheses per window
  localparam int EPOCHS = 8;
  localparam int FINGERS = 12;
  localparam int PENDING = 512;
  localparam int LATENCY = 1500;            // cycles from a half's last beat to its finger updates
  localparam int LOAD_OVERLAP = 200;        // cycles a load may wait for its finger's update pipeline
  localparam longint SUM_MAX = 64'hffff_ffff;

  int     errors;
  longint cycle;
  bit     armed = 0;                        // outputs judged once the core reset has acted
  int     reset_edges = 0;
  bit     verbose;

  // STREAM
  bit          synced;
  bit          frozen;
  longint      beat_abs;
  int          halves;                      // completed halves of this session
  logic [31:0] hist [HIST][1024];
  longint      done_time [MAXH];
  longint      sync_time [MAXS];
  int          syncs;

  // SEARCH
  int     ep_start [EPOCHS];
  int     ep_count [EPOCHS];
  int     ep_segment [EPOCHS];
  int     ep_evdo [EPOCHS];
  int     ep_nc_shift [EPOCHS];
  int     ep_bin_shift [EPOCHS];
  int     ep_thr [EPOCHS];
  int     ep_walsh [EPOCHS];
  int     ep_half [EPOCHS];
  longint ep_pos [EPOCHS];
  longint ep_time [EPOCHS];
  int     ep_first [EPOCHS];
  int     epochs;
  int     lists;
  longint list_end [4];
  longint list_begin;
  bit     in_list;
  int     entries;
  int     entry_delay [16];
  int     entry_energy [16];
  int     cache_c [HIST][MAX_COUNT];
  int     cache_half [HIST];
  int     cache_epoch [HIST];
  int     lists_checked;
  int     saturated_peaks;
  longint list_end_time;                    // end of the last list, for the dwell figure

  // FINGERS
  bit     fingers_on;
  int     fng_alpha;
  int     fng_el_shift;
  int     fng_el_thr;
  bit     f_enabled [FINGERS];
  bit     f_evdo [FINGERS];
  int     f_walsh [FINGERS];
  int     f_first [FINGERS];
  int     f_pos [FINGERS];
  int     f_filt [FINGERS][4];
  longint f_el [FINGERS];
  int     f_updated [FINGERS];              // half of the last update, -1 for none
  int     f_reported [FINGERS];             // half of the last report
  int     f_reports [FINGERS];
  int     f_load_pos [FINGERS];             // position of the last load
  longint f_load_time [FINGERS];
  bit     f_load_open [FINGERS];            // loaded in a running stream, no update reported since
  int     f_old_reported [FINGERS];         // last report before the load
  longint last_stall;                       // last cycle with finger_ready low
  int     h_pos [FINGERS][MAXH];
  int     h_filt [FINGERS][MAXH][4];
  bit     h_valid [FINGERS][MAXH];
  int     finger_reports;
  int     finger_skips;

  // DRC
  bit     drc_on;
  int     drc_noise;
  int     drc_thr [16];
  int     pend_half [PENDING];
  longint pend_time [PENDING];
  longint pend_signal [PENDING];
  longint pend_noise [PENDING];
  int     pending;
  int     drc_reports;
  int     drc_nonzero;
  bit     drc_mapped;
  int     drc_offset;
  int     drc_last_slot;
  int     drc_stale;

  // LINK HOLD STATE
  bit          peak_wait;
  logic [36:0] peak_held;
  bit          finger_wait;
  logic [85:0] finger_held;
  bit          drc_wait;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t ref: %s", $time, text);
  endfunction

  // SESSION
  function automatic void session_reset();
    synced = 0;
    frozen = 0;
    beat_abs = 0;
    halves = 0;
    syncs = 0;
    epochs = 0;
    lists = 0;
    in_list = 0;
    entries = 0;
    fingers_on = 0;
    drc_on = 0;
    pending = 0;
    drc_mapped = 0;
    drc_last_slot = -1;
    peak_wait = 0;
    finger_wait = 0;
    drc_wait = 0;
    for (int n = 0; n < HIST; n++) begin
      cache_half[n] = -1;
      cache_epoch[n] = -1;
    end
    for (int f = 0; f < FINGERS; f++) begin
      f_enabled[f] = 0;
      f_updated[f] = -1;
      f_reported[f] = -1;
      f_reports[f] = 0;
      f_load_open[f] = 0;
      for (int h = 0; h < MAXH; h++) h_valid[f][h] = 0;
    end
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    armed = 0;
    reset_edges = 0;
    verbose = $test$plusargs("verbose");
    lists_checked = 0;
    saturated_peaks = 0;
    finger_reports = 0;
    finger_skips = 0;
    drc_reports = 0;
    drc_nonzero = 0;
    drc_stale = 0;
    last_stall = 0;
    list_end_time = 0;
    fng_alpha = 4;
    fng_el_shift = 4;
    fng_el_thr = 4 << 8;
    drc_noise = 0;
    for (int n = 0; n < 16; n++) drc_thr[n] = 0;
    for (int n = 0; n < 4; n++) list_end[n] = 0;
    session_reset();
  end

  // CONFIGURATION FROM THE TEST
  // pos is the code position programmed for delay start at chip 0 of half base_half.
  function automatic void search_on(input int start, input int count, input int segment, input int evdo,
                                    input int nc_shift, input int bin_shift, input int thr,
                                    input int base_half, input longint pos, input int walsh);
    if (epochs == EPOCHS) begin
      fail("too many search epochs");
      return;
    end
    ep_start[epochs] = start;
    ep_count[epochs] = count;
    ep_segment[epochs] = segment > 2 ? 2 : segment;
    ep_evdo[epochs] = evdo;
    ep_nc_shift[epochs] = nc_shift;
    ep_bin_shift[epochs] = bin_shift;
    ep_thr[epochs] = thr < 1 ? 1 : thr;
    ep_walsh[epochs] = walsh;
    ep_half[epochs] = base_half;
    ep_pos[epochs] = pos;
    ep_time[epochs] = cycle;
    ep_first[epochs] = lists;
    epochs++;
  endfunction

  function automatic void finger_config(input int alpha, input int el_shift, input int el_thr_field);
    fng_alpha = alpha;
    fng_el_shift = el_shift;
    fng_el_thr = el_thr_field << 8;
  endfunction

  // A load in a running stream takes effect from half on, the half of its PN states, and the
  // finger's next update is the one of that half. Updates of the old state that are still to
  // leave may be dropped.
  function automatic void load_finger(input int f, input int pos, input bit evdo, input int half, input int walsh);
    if (f_load_open[f] && f_first[f] < halves && cycle - done_time[f_first[f]] > LATENCY &&
        last_stall < done_time[f_first[f]])
      fail($sformatf("finger %0d loaded again with no report of its update of half %0d, the half of its last load",
                     f, f_first[f]));
    f_load_open[f] = f_enabled[f] && halves > 0;
    f_enabled[f] = 1;
    f_evdo[f] = evdo;
    f_walsh[f] = walsh;
    f_first[f] = half;
    f_pos[f] = pos;
    f_el[f] = 0;
    for (int n = 0; n < 4; n++) f_filt[f][n] = 0;
    for (int h = half; h < MAXH; h++) h_valid[f][h] = 0;
    f_old_reported[f] = f_reported[f];
    f_updated[f] = half - 1;
    f_reported[f] = half - 1;
    f_load_pos[f] = pos;
    f_load_time[f] = cycle;
  endfunction

  function automatic void drc_config(input int noise, input int thr [16]);
    drc_noise = noise;
    for (int n = 0; n < 16; n++) drc_thr[n] = thr[n];
  endfunction

  function automatic void ctrl(input bit fingers, input bit drc);
    fingers_on = fingers;
    drc_on = drc;
  endfunction

  // Halves that complete from now on are not searched (MBIST drops beats).
  function automatic void freeze();
    frozen = 1;
  endfunction

  function automatic int half_written();
    if (!synced || beat_abs < 512) return -1;
    return int'((beat_abs - 512) / 1024);
  endfunction

  // SEARCH HYPOTHESIS
  function automatic int hypothesis_energy(input int e, input int h, input int half);
    longint acc_i [2];
    longint acc_q [2];
    longint sum;
    longint energy;
    longint pos;
    int delay;
    int phase;
    int shift;
    int length;
    int first;
    int last;
    int slot;
    logic [31:0] word;
    int pi;
    int pq;
    int si;
    int sq;
    int walsh_chip;
    delay = (ep_start[e] + h) & 16'hffff;
    phase = delay & 1;
    pos = ep_pos[e] + 512 * longint'(half - ep_half[e]) - (h >> 1);
    slot = half % HIST;
    if (ep_evdo[e]) begin
      first = 208;
      last = 303;
      shift = 0;
      length = 512;
    end else begin
      first = 0;
      last = 511;
      shift = ep_segment[e];
      length = 128 << shift;
    end
    sum = 0;
    for (int a = 0; a < 2; a++) begin
      acc_i[a] = 0;
      acc_q[a] = 0;
    end
    for (int n = 0; n < 512; n++) begin
      if (n >= first && n <= last) begin
        word = hist[slot][2 * n + phase];
        walsh_chip = walsh_sign(ep_walsh[e], pos + n - code_origin);
        pi = chip_i(pos + n) ? -walsh_chip : walsh_chip;
        pq = chip_q(pos + n) ? -walsh_chip : walsh_chip;
        for (int a = 0; a < 2; a++) begin
          si = sample_i(word, a);
          sq = sample_q(word, a);
          acc_i[a] += si * pi + sq * pq;
          acc_q[a] += sq * pi - si * pq;
        end
      end
      if (ep_evdo[e] ? n == last : ((n + 1) % length == 0)) begin
        energy = 0;
        for (int a = 0; a < 2; a++) begin
          energy += dump(acc_i[a], shift) ** 2;
          energy += dump(acc_q[a], shift) ** 2;
          acc_i[a] = 0;
          acc_q[a] = 0;
        end
        sum = sum + (energy >> ep_nc_shift[e]);
        if (sum > SUM_MAX) sum = SUM_MAX;
      end
    end
    return compress(sum);
  endfunction

  function automatic void fill_cache(input int e, input int half);
    int slot;
    slot = half % HIST;
    if (cache_half[slot] == half && cache_epoch[slot] == e) return;
    for (int h = 0; h < ep_count[e]; h++) cache_c[slot][h] = hypothesis_energy(e, h, half);
    cache_half[slot] = half;
    cache_epoch[slot] = e;
  endfunction

  // Expected list if the whole window had been measured in one half, for diagnostics.
  function automatic string single_half_list(input int e, input int half);
    int best_c [MAX_COUNT];
    int best_h [MAX_COUNT];
    int bin_total;
    int slot;
    int b;
    int pick;
    string text;
    slot = half % HIST;
    bin_total = (ep_count[e] + (1 << ep_bin_shift[e]) - 1) >> ep_bin_shift[e];
    for (int n = 0; n < bin_total; n++) best_c[n] = -1;
    for (int h = 0; h < ep_count[e]; h++) begin
      b = h >> ep_bin_shift[e];
      if (cache_c[slot][h] >= ep_thr[e] && cache_c[slot][h] > best_c[b]) begin
        best_c[b] = cache_c[slot][h];
        best_h[b] = h;
      end
    end
    text = $sformatf("half %0d:", half);
    for (int r = 0; r < 16; r++) begin
      pick = -1;
      for (int n = 0; n < bin_total; n++)
        if (best_c[n] >= 0 && (pick < 0 || best_c[n] > best_c[pick] ||
            (best_c[n] == best_c[pick] && best_h[n] < best_h[pick]))) pick = n;
      if (pick < 0) break;
      text = {text, $sformatf(" %0d/%0d", (ep_start[e] + best_h[pick]) & 16'hffff, best_c[pick])};
      best_c[pick] = -1;
    end
    return text;
  endfunction

  // PEAK LIST
  // Every hypothesis is measured in one half that was the newest complete half at some time
  // between the departure of the list two windows back and the arrival of this list.
  // Hypotheses go out in order of h, so the half cannot fall as h rises. The list passes
  // when some such assignment of halves gives exactly this list.
  function automatic void check_list();
    int e;
    int index;
    longint t_low;
    longint t_high;
    int cand [8];
    int cands;
    int listed [MAX_COUNT];
    int eh [16];
    bit marker;
    bit full;
    int bin_total;
    int b;
    int c;
    bit ok;
    bit reach [8];
    bit next_reach [8];
    bit any;
    bit allowed;
    string text;
    index = lists;
    e = -1;
    for (int n = 0; n < epochs; n++) if (ep_first[n] <= index) e = n;
    if (e < 0) begin
      fail("peak list while no search is enabled");
      return;
    end
    text = "";
    for (int n = 0; n < entries; n++) text = {text, $sformatf(" %0d/%0d", entry_delay[n], entry_energy[n])};

    // FORMAT
    marker = entries == 1 && entry_energy[0] == 0;
    if (marker && entry_delay[0] != 0) fail("empty list entry with a nonzero delay");
    bin_total = (ep_count[e] + (1 << ep_bin_shift[e]) - 1) >> ep_bin_shift[e];
    for (int n = 0; n < bin_total; n++) listed[n] = -1;
    if (!marker) begin
      for (int n = 0; n < entries; n++) begin
        eh[n] = (entry_delay[n] - ep_start[e]) & 16'hffff;
        if (eh[n] >= ep_count[e]) begin
          fail($sformatf("list %0d delay %0d outside the window:%s", index, entry_delay[n], text));
          return;
        end
        if (entry_energy[n] < ep_thr[e]) fail($sformatf("list %0d energy %0d below threshold", index, entry_energy[n]));
        b = eh[n] >> ep_bin_shift[e];
        if (listed[b] >= 0) fail($sformatf("list %0d holds bin %0d twice:%s", index, b, text));
        listed[b] = n;
        if (n > 0 && !(entry_energy[n] < entry_energy[n - 1] ||
                       (entry_energy[n] == entry_energy[n - 1] && eh[n] > eh[n - 1])))
          fail($sformatf("list %0d out of order:%s", index, text));
        if (entry_energy[n] == 45055) saturated_peaks++;
      end
    end
    full = !marker && entries == 16;

    // CANDIDATE HALVES
    t_high = list_begin;
    t_low = (index - ep_first[e] >= 2) ? list_end[(index - 2) % 4] : ep_time[e];
    cands = 0;
    for (int h = 0; h < halves; h++) begin
      if (done_time[h] > t_high) continue;
      if (h + 1 < halves && done_time[h + 1] + 16 <= t_low) continue;
      if (ep_evdo[e] && h % 2 != 0) continue;
      if (h < ep_half[e] || h <= halves - HIST) continue;
      if (cands == 8) begin
        fail($sformatf("list %0d: more than eight candidate halves", index));
        break;
      end
      cand[cands++] = h;
    end
    if (cands == 0) begin
      fail($sformatf("list %0d arrived with no half it could have been measured in:%s", index, text));
      return;
    end
    for (int n = 0; n < cands; n++) fill_cache(e, cand[n]);

    // ASSIGNMENT SEARCH
    for (int n = 0; n < cands; n++) reach[n] = 1;
    for (int h = 0; h < ep_count[e]; h++) begin
      b = h >> ep_bin_shift[e];
      any = 0;
      for (int n = 0; n < cands; n++) begin
        c = cache_c[cand[n] % HIST][h];
        if (marker) allowed = c < ep_thr[e];
        else if (listed[b] >= 0) begin
          if (h == eh[listed[b]]) allowed = c == entry_energy[listed[b]];
          else allowed = c < ep_thr[e] || c < entry_energy[listed[b]] ||
                         (c == entry_energy[listed[b]] && h > eh[listed[b]]);
        end else allowed = c < ep_thr[e] ||
                           (full && (c < entry_energy[15] || (c == entry_energy[15] && h > eh[15])));
        next_reach[n] = allowed && reach_upto(reach, n);
        any |= next_reach[n];
      end
      for (int n = 0; n < cands; n++) reach[n] = next_reach[n];
      if (!any) break;
    end
    ok = 0;
    for (int n = 0; n < cands; n++) ok |= reach[n];
    if (!ok) begin
      fail($sformatf("list %0d does not match the reference:%s", index, text));
      for (int n = 0; n < cands; n++) $display("    expected from %s", single_half_list(e, cand[n]));
    end else if (verbose) begin
      string halves_text;
      halves_text = "";
      for (int n = 0; n < cands; n++) halves_text = {halves_text, $sformatf(" %0d", cand[n])};
      $display("list %0d at %0d ok, halves%s:%s", index, cycle, halves_text, text);
    end
    lists_checked++;
  endfunction

  function automatic bit reach_upto(input bit reach [8], input int n);
    for (int k = 0; k <= n; k++) if (reach[k]) return 1;
    return 0;
  endfunction

  // FINGER UPDATE
  function automatic void finger_update(input int f, input int half);
    longint sum_i [4][2];
    longint sum_q [4][2];
    longint acc_i [2];
    longint acc_q [2];
    longint early_i;
    longint early_q;
    longint late_i;
    longint late_q;
    longint on_i [2];
    longint on_q [2];
    longint early_e;
    longint late_e;
    longint signal;
    longint noise;
    longint step;
    longint pos;
    int k;
    int frac;
    int delay;
    int first;
    int last;
    int shift;
    int slot;
    int pi;
    int pq;
    int si;
    int sq;
    int walsh_chip;
    logic [31:0] word;
    slot = half % HIST;
    k = f_pos[f] >> 2;
    frac = f_pos[f] & 3;
    first = f_evdo[f] ? 208 : 0;
    last = f_evdo[f] ? 303 : 511;
    shift = f_evdo[f] ? 0 : 2;
    for (int j = 0; j < 4; j++) begin
      delay = k - 1 + j;
      pos = code_origin + 256 + 512 * longint'(half) - (delay >> 1);
      for (int a = 0; a < 2; a++) begin
        acc_i[a] = 0;
        acc_q[a] = 0;
      end
      for (int n = first; n <= last; n++) begin
        word = hist[slot][2 * n + (delay & 1)];
        walsh_chip = walsh_sign(f_walsh[f], pos + n - code_origin);
        pi = chip_i(pos + n) ? -walsh_chip : walsh_chip;
        pq = chip_q(pos + n) ? -walsh_chip : walsh_chip;
        for (int a = 0; a < 2; a++) begin
          si = sample_i(word, a);
          sq = sample_q(word, a);
          acc_i[a] += si * pi + sq * pq;
          acc_q[a] += sq * pi - si * pq;
        end
      end
      for (int a = 0; a < 2; a++) begin
        sum_i[j][a] = dump(acc_i[a], shift);
        sum_q[j][a] = dump(acc_q[a], shift);
      end
    end
    early_e = 0;
    late_e = 0;
    signal = 0;
    noise = 0;
    for (int a = 0; a < 2; a++) begin
      early_i = ((4 - frac) * sum_i[0][a] + frac * sum_i[1][a]) >>> 2;
      early_q = ((4 - frac) * sum_q[0][a] + frac * sum_q[1][a]) >>> 2;
      on_i[a] = ((4 - frac) * sum_i[1][a] + frac * sum_i[2][a]) >>> 2;
      on_q[a] = ((4 - frac) * sum_q[1][a] + frac * sum_q[2][a]) >>> 2;
      late_i = ((4 - frac) * sum_i[2][a] + frac * sum_i[3][a]) >>> 2;
      late_q = ((4 - frac) * sum_q[2][a] + frac * sum_q[3][a]) >>> 2;
      early_e += early_i * early_i + early_q * early_q;
      late_e += late_i * late_i + late_q * late_q;
      signal += on_i[a] * on_i[a] + on_q[a] * on_q[a];
      noise += (on_i[a] - f_filt[f][2 * a]) ** 2 + (on_q[a] - f_filt[f][2 * a + 1]) ** 2;
    end
    if (f_evdo[f] && drc_on) begin
      if (pending == PENDING) fail("DRC pending list full");
      else begin
        pend_half[pending] = half;
        pend_time[pending] = done_time[half];
        pend_signal[pending] = signal;
        pend_noise[pending] = noise;
        pending++;
      end
    end
    for (int a = 0; a < 2; a++) begin
      f_filt[f][2 * a] = int'(sat(f_filt[f][2 * a] + ((on_i[a] - f_filt[f][2 * a]) >>> fng_alpha), 16));
      f_filt[f][2 * a + 1] = int'(sat(f_filt[f][2 * a + 1] + ((on_q[a] - f_filt[f][2 * a + 1]) >>> fng_alpha), 16));
    end
    step = (early_e - late_e) >>> fng_el_shift;
    if (verbose)
      $display("finger %0d half %0d: p %0d early %0d late %0d el %0d + %0d", f, half, f_pos[f], early_e, late_e,
               f_el[f], step);
    f_el[f] = sat(f_el[f] + step, 24);
    if (f_el[f] > fng_el_thr) begin
      f_pos[f] = (f_pos[f] - 1) & 18'h3ffff;
      f_el[f] = 0;
    end else if (f_el[f] < -fng_el_thr) begin
      f_pos[f] = (f_pos[f] + 1) & 18'h3ffff;
      f_el[f] = 0;
    end
    h_pos[f][half] = f_pos[f];
    for (int n = 0; n < 4; n++) h_filt[f][half][n] = f_filt[f][n];
    h_valid[f][half] = 1;
    f_updated[f] = half;
  endfunction

  function automatic void half_complete(input int half);
    if (!fingers_on) return;
    for (int f = 0; f < FINGERS; f++)
      if (f_enabled[f] && half >= f_first[f] && (!f_evdo[f] || half % 2 == 0)) finger_update(f, half);
  endfunction

  function automatic void check_finger(input logic [85:0] data);
    int f;
    int pos;
    int filt [4];
    int due;
    int found;
    int skipped;
    f = int'(data[3:0]);
    pos = int'(data[21:4]);
    for (int n = 0; n < 4; n++) filt[n] = int'($signed(data[22 + 16 * n +: 16]));
    finger_reports++;
    if (f >= FINGERS || !f_enabled[f]) begin
      fail($sformatf("report of finger %0d, which is not loaded", f));
      return;
    end
    found = -1;
    due = 0;
    skipped = -1;
    for (int h = f_reported[f] + 1; h < halves && h < MAXH; h++) begin
      if (!h_valid[f][h]) continue;
      due++;
      if (due == 1) skipped = h;
      if (h_pos[f][h] == pos && h_filt[f][h][0] == filt[0] && h_filt[f][h][1] == filt[1] &&
          h_filt[f][h][2] == filt[2] && h_filt[f][h][3] == filt[3]) begin
        found = h;
        break;
      end
    end
    // A report that leaves after a load and before the next update carries the loaded state.
    // One of the old state may still leave while the load waits for the finger's pipeline.
    if (found < 0 && f_load_open[f]) begin
      if (pos == f_load_pos[f] && filt[0] == 0 && filt[1] == 0 && filt[2] == 0 && filt[3] == 0) begin
        if (verbose) $display("finger %0d report of its load: p %0d", f, pos);
        return;
      end
      if (cycle - f_load_time[f] < LOAD_OVERLAP)
        for (int h = f_old_reported[f] + 1; h < f_first[f] && h < MAXH; h++)
          if (h_valid[f][h] && h_pos[f][h] == pos && h_filt[f][h][0] == filt[0] && h_filt[f][h][1] == filt[1] &&
              h_filt[f][h][2] == filt[2] && h_filt[f][h][3] == filt[3]) begin
            if (verbose) $display("finger %0d report of half %0d before its load: p %0d", f, h, pos);
            f_old_reported[f] = h;
            return;
          end
    end
    if (found < 0) begin
      if (f_load_open[f])
        fail($sformatf("finger %0d report p=%0d pilot %0d %0d %0d %0d after its load is not the update of half %0d",
                       f, pos, filt[0], filt[1], filt[2], filt[3], f_first[f]));
      else
        fail($sformatf("finger %0d report p=%0d pilot %0d %0d %0d %0d matches no update after half %0d",
                       f, pos, filt[0], filt[1], filt[2], filt[3], f_reported[f]));
      for (int h = f_reported[f] + 1; h < halves && h < MAXH; h++)
        if (h_valid[f][h])
          $display("    half %0d: p=%0d pilot %0d %0d %0d %0d", h, h_pos[f][h], h_filt[f][h][0],
                   h_filt[f][h][1], h_filt[f][h][2], h_filt[f][h][3]);
      f_reported[f] = f_updated[f];
      f_load_open[f] = 0;
      return;
    end
    // A report can only be replaced while the link is stalled.
    if (due > 1) begin
      finger_skips++;
      if (last_stall < done_time[skipped])
        fail($sformatf("finger %0d: %0d updates before half %0d were never reported", f, due - 1, found));
    end
    if (verbose) $display("finger %0d report of half %0d: p %0d", f, found, pos);
    f_reported[f] = found;
    f_reports[f]++;
    f_load_open[f] = 0;
  endfunction

  // Every update reported and each finger within tolerance of its target position.
  function automatic void finger_final(input int target [FINGERS], input int tolerance);
    int diff;
    for (int f = 0; f < FINGERS; f++) begin
      if (!f_enabled[f]) continue;
      if (f_reports[f] == 0) begin
        fail($sformatf("finger %0d never reported", f));
        continue;
      end
      if (f_reported[f] != f_updated[f])
        fail($sformatf("finger %0d: last report is of half %0d, last update of half %0d",
                       f, f_reported[f], f_updated[f]));
      diff = h_pos[f][f_reported[f]] - target[f];
      if (diff > tolerance || diff < -tolerance)
        fail($sformatf("finger %0d at %0d, path at %0d", f, h_pos[f][f_reported[f]], target[f]));
    end
  endfunction

  // DRC REPORT
  // Updates from halves that completed well before a slot boundary belong to its report.
  // Those completed just before it may fall on either side, so every split is tried.
  function automatic void check_drc(input logic [23:0] data);
    int slot;
    int index;
    int drc;
    int sinr;
    int must [PENDING];
    int may [16];
    int musts;
    int mays;
    bit previous_seen;
    longint t_slot;
    longint t_previous;
    longint s_sum;
    longint n_sum;
    int exp_sinr;
    int exp_drc;
    bit matched;
    int choice;
    int keep;
    drc = int'(data[3:0]);
    sinr = int'($signed(data[19:4]));
    slot = int'(data[23:20]);
    drc_reports++;
    if (!drc_mapped) begin
      drc_mapped = 1;
      drc_offset = (slot - (syncs - 1)) & 15;
    end
    index = -1;
    for (int m = syncs - 1; m >= 0 && m >= syncs - 16; m--)
      if (((m + drc_offset) & 15) == slot) begin
        index = m;
        break;
      end
    if (index < 0 || index <= drc_last_slot) begin
      fail($sformatf("DRC report of slot %0d is not newer than the last one", slot));
      return;
    end
    // The link keeps only the newest report.
    for (int m = syncs - 1; m > index; m--)
      if (sync_time[m] + 300 < cycle) begin
        drc_stale++;
        fail($sformatf("DRC report of slot %0d taken although slot %0d was reported long before",
                       slot, (m + drc_offset) & 15));
        break;
      end
    previous_seen = drc_last_slot == index - 1;
    t_slot = sync_time[index];
    t_previous = index > 0 ? sync_time[index - 1] : -1;
    musts = 0;
    mays = 0;
    for (int n = 0; n < pending; n++) begin
      if (pend_time[n] >= t_slot) continue;
      if (previous_seen && pend_time[n] < t_previous) must[musts++] = n;
      else if (!previous_seen && pend_time[n] < t_previous - LATENCY) continue;
      else if (!previous_seen && pend_time[n] < t_previous) begin
        if (mays < 16) may[mays++] = n;
      end else if (pend_time[n] < t_slot - LATENCY) must[musts++] = n;
      else if (mays < 16) may[mays++] = n;
      else fail("DRC: too many updates near a slot boundary");
    end
    if (mays > 12) mays = 12;

    // A split with signal must match drc and sinr exactly; an empty one only drc 0.
    matched = 0;
    choice = 0;
    for (int pass = 0; pass < 2 && !matched; pass++)
      for (int subset = 0; subset < (1 << mays) && !matched; subset++) begin
        s_sum = 0;
        n_sum = 0;
        for (int n = 0; n < musts; n++) begin
          s_sum += pend_signal[must[n]];
          n_sum += pend_noise[must[n]];
        end
        for (int n = 0; n < mays; n++)
          if (subset[n]) begin
            s_sum += pend_signal[may[n]];
            n_sum += pend_noise[may[n]];
          end
        if (s_sum == 0) begin
          matched = pass == 1 && drc == 0;
        end else if (pass == 0) begin
          if (s_sum > SUM_MAX) s_sum = SUM_MAX;
          n_sum += drc_noise;
          if (n_sum > SUM_MAX) n_sum = SUM_MAX;
          exp_sinr = compress(s_sum) - compress(n_sum);
          exp_drc = 0;
          for (int t = 0; t < 16; t++) if (drc_thr[t] <= exp_sinr) exp_drc++;
          if (exp_drc > 15) exp_drc = 15;
          matched = drc == exp_drc && sinr == int'(sat(exp_sinr, 16));
          if (matched && drc != 0) drc_nonzero++;
          if (!matched && verbose)
            $display("    drc slot %0d subset %0d: S=%0d N=%0d sinr %0d drc %0d", index, subset, s_sum, n_sum,
                     exp_sinr, exp_drc);
        end
        if (matched) choice = subset;
      end
    if (verbose)
      $display("DRC report of slot %0d (boundary %0d at %0d): drc %0d sinr %0d from %0d+%0d updates, split %b",
               slot, index, t_slot, drc, sinr, musts, mays, choice);
    if (!matched) begin
      fail($sformatf("DRC report slot %0d drc %0d sinr %0d matches no split of %0d+%0d updates",
                     slot, drc, sinr, musts, mays));
    end
    // Drop what this report took and what went to skipped reports.
    keep = 0;
    for (int n = 0; n < pending; n++) begin
      bit taken;
      taken = pend_time[n] < t_previous - LATENCY && !previous_seen;
      for (int k = 0; k < musts; k++) if (must[k] == n) taken = 1;
      for (int k = 0; k < mays; k++) if (may[k] == n && choice[k]) taken = 1;
      if (!matched && pend_time[n] < t_slot) taken = 1;
      if (!taken) begin
        pend_half[keep] = pend_half[n];
        pend_time[keep] = pend_time[n];
        pend_signal[keep] = pend_signal[n];
        pend_noise[keep] = pend_noise[n];
        keep++;
      end
    end
    pending = keep;
    drc_last_slot = index;
  endfunction

  // MONITOR
  // Sampled at the falling edge: the values the design takes at the next rising edge.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (reset_edges < 2) reset_edges++;
      if (armed && (finger_valid || peak_valid || drc_valid))
        fail($sformatf("valid out during core reset: finger %b peak %b drc %b", finger_valid, peak_valid, drc_valid));
      if (!armed || synced || halves > 0 || epochs > 0) session_reset();
      armed = reset_edges >= 2;
    end else if (armed) begin

      // SAMPLE STREAM
      if (sample_valid && !frozen) begin
        if (sample_sync) begin
          if (synced && beat_abs % 4096 != 0) fail("bench sent a sync off the slot grid");
          if (!synced) begin
            synced = 1;
            beat_abs = 0;
          end
          if (syncs < MAXS) sync_time[syncs++] = cycle;
        end
        if (synced) begin
          if (beat_abs >= 512) begin
            hist[int'(((beat_abs - 512) / 1024) % HIST)][int'((beat_abs - 512) % 1024)] = sample_data;
            if ((beat_abs - 512) % 1024 == 1023) begin
              if (halves < MAXH) begin
                if (verbose) $display("half %0d complete at %0d", halves, cycle);
                done_time[halves] = cycle;
                halves++;
                half_complete(halves - 1);
              end
            end
          end
          beat_abs++;
        end
      end

      // LINK HOLD
      if (peak_wait && (!peak_valid || peak_data != peak_held)) fail("peak entry changed or dropped before it was taken");
      if (finger_wait && (!finger_valid || finger_data != finger_held)) fail("finger report changed or dropped before it was taken");
      if (drc_wait && !drc_valid) fail("DRC report dropped before it was taken");
      peak_wait = peak_valid && !peak_ready;
      peak_held = peak_data;
      finger_wait = finger_valid && !finger_ready;
      finger_held = finger_data;
      drc_wait = drc_valid && !drc_ready;
      if (!finger_ready) last_stall = cycle;

      // PEAK LINK
      if (peak_valid && !in_list) begin
        in_list = 1;
        list_begin = cycle;
        entries = 0;
      end
      if (peak_valid && peak_ready) begin
        if (int'(peak_data[35:32]) != entries) fail($sformatf("peak entry rank %0d, expected %0d", peak_data[35:32], entries));
        if (entries < 16) begin
          entry_delay[entries] = int'(peak_data[15:0]);
          entry_energy[entries] = int'(peak_data[31:16]);
        end
        entries++;
        if (peak_data[36] || entries == 16) begin
          if (!peak_data[36]) fail("peak list longer than 16 entries");
          check_list();
          list_end[lists % 4] = cycle;
          list_end_time = cycle;
          lists++;
          in_list = 0;
        end
      end

      // FINGER LINK
      if (finger_valid && finger_ready) check_finger(finger_data);

      // DRC LINK
      if (drc_valid && drc_ready && !frozen) check_drc(drc_data);
    end
  end

endmodule
