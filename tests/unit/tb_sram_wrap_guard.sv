// Guard cycles of the 512x64 SRAM wrapper around every change of A_BIST_EN, seen at the macro's pins.
module tb_sram_wrap_guard;

  localparam int TOGGLES = 2000;        // per random phase
  localparam int WORDS = 24;            // directed write-then-read words per mode
  localparam int ACCEPT_LIMIT = 8;      // cycles a directed request may wait

  // CLOCK AND DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic        bist_mode = 1'b0;
  logic        bist_req = 1'b0;
  logic        bist_we = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic        busy;

  always #5 clk = ~clk;

  sram_wrap_512x64 dut (
    .clk, .rst_n,
    .req, .we, .addr, .wdata, .rdata,
    .bist_mode, .bist_req, .bist_we, .bist_addr, .bist_wdata,
    .busy
  );

  bit  self_check;
  int  errors = 0;
  int  toggles = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", text);
  endtask

  // RANDOM SOURCE
  // The bench keeps its own generator and seed, so the stimulus is the same under every
  // simulator seed.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [63:0] span;
    span = 64'(high - low) + 1;
    return low + int'(random64() % span);
  endfunction

  // GUARD AT THE MACRO PINS
  // Each edge is judged on the pin values that the macro samples there. When A_BIST_EN differs
  // from the edge before, neither that edge nor the one before may carry an enable.
  int          cycle = 0;
  int          changes = 0;
  int          guard_edges = 0;
  int          guarded_cycle = -2;
  logic        en_last = 1'b0;
  logic        men_last = 1'b0;
  logic        bist_men_last = 1'b0;

  // REFERENCE ARRAY
  logic [63:0] model [512];
  bit          known [512];
  bit          written_in_bist [512];
  bit          read_pending [2];
  logic [63:0] read_expect [2];
  logic [8:0]  read_address [2];
  int          accesses = 0;
  int          reads_checked = 0;
  int          reads_across = 0;
  bit          read_across [2];

  always @(posedge clk) begin
    logic en;
    logic men;
    logic bist_men;
    logic func_taken;
    logic bist_taken;
    logic [8:0] a;

    en = dut.u_sram.A_BIST_EN;
    men = dut.u_sram.A_MEN;
    bist_men = dut.u_sram.A_BIST_MEN;

    if (rst_n) begin
      cycle++;
      if ($isunknown({en, men, bist_men, busy}))
        fail($sformatf("cycle %0d: A_BIST_EN %b, A_MEN %b, A_BIST_MEN %b, busy %b", cycle, en, men, bist_men, busy));

      // GUARD
      if (en !== en_last) begin
        changes++;
        guard_edges += guarded_cycle == cycle - 1 ? 1 : 2;
        guarded_cycle = cycle;
        if (men || bist_men)
          fail($sformatf("cycle %0d: A_MEN %b, A_BIST_MEN %b at the first edge after A_BIST_EN went to %b",
                         cycle, men, bist_men, en));
        if (men_last || bist_men_last)
          fail($sformatf("cycle %0d: A_MEN %b, A_BIST_MEN %b at the last edge before A_BIST_EN went to %b",
                         cycle - 1, men_last, bist_men_last, en));
      end

      // ENABLES FROM ACCEPTED REQUESTS
      func_taken = req && !busy && !en;
      bist_taken = bist_req && !busy && en;
      if (men !== func_taken || bist_men !== bist_taken)
        fail($sformatf("cycle %0d: A_MEN %b, A_BIST_MEN %b with req %b, bist_req %b, busy %b, A_BIST_EN %b",
                       cycle, men, bist_men, req, bist_req, busy, en));

      // READ DATA
      // rdata holds a read from two edges back: the macro's output register, then the wrapper's.
      if (read_pending[1]) begin
        if (rdata !== read_expect[1])
          fail($sformatf("cycle %0d: read of %03h returned %016h, expected %016h",
                         cycle, read_address[1], rdata, read_expect[1]));
        else begin
          reads_checked++;
          if (read_across[1]) reads_across++;
        end
      end
      read_pending[1] = read_pending[0];
      read_expect[1] = read_expect[0];
      read_address[1] = read_address[0];
      read_across[1] = read_across[0];
      read_pending[0] = 1'b0;

      if (func_taken || bist_taken) begin
        accesses++;
        a = en ? bist_addr : addr;
        if (en ? bist_we : we) begin
          model[a] = en ? bist_wdata : wdata;
          known[a] = 1'b1;
          written_in_bist[a] = en;
        end else if (known[a]) begin
          read_pending[0] = 1'b1;
          read_expect[0] = model[a];
          read_address[0] = a;
          read_across[0] = written_in_bist[a] != en;
        end
      end
    end

    en_last = en;
    men_last = men;
    bist_men_last = bist_men;
  end

  // SELF-CHECK
  // One enable is forced onto the macro's A_MEN pin in the first cycle after A_BIST_EN rises.
  // The force goes to the pin and not to the wrapper's men, because the wrapper's own
  // assertion would stop the simulation before the bench reports. The macro ignores A_MEN
  // while A_BIST_EN is high, so the array and the read data stay as they were.
  initial begin
    self_check = $test$plusargs("self_check");
    if (self_check) begin
      @(posedge dut.u_sram.A_BIST_EN);
      @(negedge clk);
      force dut.u_sram.A_MEN = 1'b1;
      @(negedge clk);
      release dut.u_sram.A_MEN;
    end
  end

  // DIRECTED ACCESSES
  // A request is held until the wrapper takes it. busy comes from flops alone, so its value
  // at the falling edge is the one that the next rising edge sees.
  task automatic access(input bit bist, input bit write, input logic [8:0] address, input logic [63:0] data);
    int waited;
    @(negedge clk);
    req = !bist;
    bist_req = bist;
    we = write;
    bist_we = write;
    addr = address;
    bist_addr = address;
    wdata = data;
    bist_wdata = data;
    for (waited = 0; waited < ACCEPT_LIMIT && (busy || dut.u_sram.A_BIST_EN !== bist); waited++) @(negedge clk);
    if (waited == ACCEPT_LIMIT)
      fail($sformatf("%s request to %03h not taken in %0d cycles", bist ? "BIST" : "functional", address, ACCEPT_LIMIT));
    @(negedge clk);
    req = 1'b0;
    bist_req = 1'b0;
  endtask

  task automatic set_mode(input bit mode);
    @(negedge clk);
    bist_mode = mode;
    toggles++;
  endtask

  function automatic logic [63:0] pattern(input int word, input bit bist);
    return {16'(word), bist ? 16'hb157 : 16'h0f0f, 32'h5a3c_c3a5};
  endfunction

  // RANDOM CYCLES
  // Both ports get a fresh command every cycle, most of them within the low 32 words so that
  // reads find written data. bist_mode then toggles after 1 to 40 cycles, mostly few.
  task automatic random_cycles(input bit every_cycle);
    int spacing;
    for (int t = 0; t < TOGGLES; t++) begin
      spacing = random_range(0, 3) != 0 ? random_range(1, 6) : random_range(7, 40);
      repeat (spacing) begin
        @(negedge clk);
        req = every_cycle || random_range(0, 3) != 0;
        bist_req = every_cycle || random_range(0, 3) != 0;
        we = random64() % 3 == 0;
        bist_we = random64() % 3 == 0;
        addr = 9'(random_range(0, 7) == 0 ? random64() : random64() % 32);
        bist_addr = 9'(random_range(0, 7) == 0 ? random64() : random64() % 32);
        wdata = random64();
        bist_wdata = random64();
      end
      bist_mode = !bist_mode;
      toggles++;
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = 64'(seed) * 64'h2545_f491_4f6c_dd1d + 1;
    foreach (known[a]) begin
      known[a] = 1'b0;
      written_in_bist[a] = 1'b0;
    end
    read_pending = '{1'b0, 1'b0};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // WRITE THEN READ IN BOTH MODES
    for (int w = 0; w < WORDS; w++) access(0, 1, 9'(w), pattern(w, 0));
    for (int w = 0; w < WORDS; w++) access(0, 0, 9'(w), 'x);
    set_mode(1);
    for (int w = 0; w < WORDS; w++) access(1, 0, 9'(w), 'x);
    for (int w = 0; w < WORDS; w++) access(1, 1, 9'(256 + w), pattern(w, 1));
    for (int w = 0; w < WORDS; w++) access(1, 0, 9'(256 + w), 'x);
    set_mode(0);
    for (int w = 0; w < WORDS; w++) access(0, 0, 9'(256 + w), 'x);
    repeat (3) @(negedge clk);
    if (reads_checked != 4 * WORDS)
      fail($sformatf("%0d directed reads matched, expected %0d", reads_checked, 4 * WORDS));

    // REQUESTS EVERY CYCLE, THEN RANDOM REQUESTS
    random_cycles(1);
    random_cycles(0);
    @(negedge clk);
    req = 1'b0;
    bist_req = 1'b0;
    repeat (4) @(negedge clk);

    if (changes != toggles)
      fail($sformatf("%0d changes of A_BIST_EN for %0d toggles of bist_mode", changes, toggles));
    if (reads_across == 0)
      fail("no read of a word written in the other mode");

    if (errors == 0)
      $display("UNIT PASS tb_sram_wrap_guard: %0d changes of A_BIST_EN, no enable at the %0d edges next to them, %0d accesses, %0d reads matched (%0d across modes)",
               changes, guard_edges, accesses, reads_checked, reads_across);
    else
      $display("UNIT FAIL tb_sram_wrap_guard: %0d errors", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("UNIT FAIL tb_sram_wrap_guard: watchdog");
    $finish;
  end

endmodule
