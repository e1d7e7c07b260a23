`timescale 1ns/1ps
// Synthetic multipath pilot on the chipx2 sample stream.
module pilot_source (
  input  logic        clk,
  output logic        sample_valid,
  output logic        sample_sync,
  output logic [31:0] sample_data
);
  import srch_bench_pkg::*;

  localparam int MAX_PATHS = 12;

  // CONTROLS
  bit      running;
  bit      sync_enable;
  int      beat_gap;                  // cycles per beat
  int      pause_cycles;              // gap before the last beat of a paused half
  int      pause_mask;                // bit n: pause before the end of half n (mod 32)
  int      paths;
  int      path_delay [MAX_PATHS];    // half-chips
  int      gain_re [MAX_PATHS][2];
  int      gain_im [MAX_PATHS][2];
  int      noise;                     // peak noise per component
  int      walsh;                     // Walsh cover of every path, 0 for none
  int      rotate_step;               // delay added per half, in half-chips
  int      rotate_span;               // halves per rotation cycle
  longint  beat;                      // beats since the last timeline start
  longint  beats_sent;
  int      wait_count;
  bit      pause_done;
  logic [31:0] rng;

  initial begin
    running = 0;
    sync_enable = 0;
    beat_gap = 1;
    pause_cycles = 0;
    pause_mask = 0;
    paths = 0;
    noise = 0;
    walsh = 0;
    rotate_step = 0;
    rotate_span = 1;
    beat = 0;
    beats_sent = 0;
    wait_count = 0;
    pause_done = 0;
    rng = 32'h1234_5678;
    for (int p = 0; p < MAX_PATHS; p++) begin
      path_delay[p] = 0;
      for (int a = 0; a < 2; a++) begin
        gain_re[p][a] = 0;
        gain_im[p][a] = 0;
      end
    end
    sample_valid = 0;
    sample_sync = 0;
    sample_data = 0;
  end

  // Next beat is the first half-chip of a slot.
  function automatic void restart();
    beat = 0;
    sync_enable = 1;
    wait_count = 0;
    pause_done = 0;
  endfunction

  function automatic void set_path(input int p, input int delay,
                                   input int re0, input int im0, input int re1, input int im1);
    path_delay[p] = delay;
    gain_re[p][0] = re0;
    gain_im[p][0] = im0;
    gain_re[p][1] = re1;
    gain_im[p][1] = im1;
    if (p >= paths) paths = p + 1;
  endfunction

  function automatic int next_noise();
    int r;
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    if (noise == 0) return 0;
    r = int'(rng[15:0] % (2 * noise + 1)) - noise;
    return r;
  endfunction

  function automatic int clip8(input int v);
    if (v > 127) return 127;
    if (v < -128) return -128;
    return v;
  endfunction

  // Delays move by rotate_step at the start of every half, over rotate_span halves.
  function automatic int rotation(input longint b);
    if (b < 512) return 0;
    return rotate_step * int'(((b - 512) / 1024) % rotate_span);
  endfunction

  // SAMPLE OF ONE BEAT
  // The Walsh count of a chip is its system time modulo 64, so chip 0 of every half has count 0.
  function automatic logic [31:0] make_beat(input longint b);
    int acc_i [2];
    int acc_q [2];
    longint chip;
    int pi;
    int pq;
    int walsh_chip;
    logic [31:0] word;
    for (int a = 0; a < 2; a++) begin
      acc_i[a] = 0;
      acc_q[a] = 0;
    end
    for (int p = 0; p < paths; p++) begin
      chip = (b - path_delay[p] - rotation(b) + 64'sd65536) >>> 1;
      chip = chip - 32768;
      walsh_chip = walsh_sign(walsh, chip);
      pi = chip_i(chip + code_origin) ? -walsh_chip : walsh_chip;
      pq = chip_q(chip + code_origin) ? -walsh_chip : walsh_chip;
      for (int a = 0; a < 2; a++) begin
        acc_i[a] += gain_re[p][a] * pi - gain_im[p][a] * pq;
        acc_q[a] += gain_re[p][a] * pq + gain_im[p][a] * pi;
      end
    end
    for (int a = 0; a < 2; a++) begin
      word[16 * a +: 8] = 8'(clip8(acc_i[a] + next_noise()));
      word[16 * a + 8 +: 8] = 8'(clip8(acc_q[a] + next_noise()));
    end
    return word;
  endfunction

  function automatic bit pause_here(input longint b);
    longint half;
    if (b < 512 || pause_cycles == 0) return 0;
    if (((b - 512) % 1024) != 1023) return 0;
    half = (b - 512) / 1024;
    return pause_mask[int'(half % 32)];
  endfunction

  // STREAM
  // Bench state is updated with blocking assignments, the port with nonblocking ones.
  always @(posedge clk) begin
    if (!running) begin
      sample_valid <= 1'b0;
      sample_sync <= 1'b0;
    end else if (wait_count > 0) begin
      wait_count = wait_count - 1;
      sample_valid <= 1'b0;
      sample_sync <= 1'b0;
    end else if (pause_here(beat) && !pause_done) begin
      pause_done = 1'b1;
      wait_count = pause_cycles - 1;
      sample_valid <= 1'b0;
      sample_sync <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
      sample_sync <= sync_enable && (beat % 4096 == 0);
      sample_data <= make_beat(beat);
      beat = beat + 1;
      beats_sent = beats_sent + 1;
      pause_done = 1'b0;
      wait_count = beat_gap - 1;
    end
  end

endmodule
