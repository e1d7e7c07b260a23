`timescale 1ns/1ps
// MBIST of the whole searcher against words corrupted in the SRAM models' arrays.
module tb_sram_faults;

  localparam logic [3:0] IR_MBIST_GO = 4'h8;
  localparam logic [3:0] IR_MBIST_RES = 4'h9;
  localparam int SRAMS = 12;

  // CLOCKS AND DESIGN
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic [8:0] scan_out;

  always #4.2385 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  nanay_srch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (1'b0),
    .sample_sync    (1'b0),
    .sample_data    (32'd0),
    .finger_valid   (),
    .finger_ready   (1'b1),
    .finger_data    (),
    .peak_valid     (),
    .peak_ready     (1'b1),
    .peak_data      (),
    .drc_valid      (),
    .drc_ready      (1'b1),
    .drc_data       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  jtag_driver u_jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // SRAMS
  // Index, name and MBIST_RES unit of each SRAM. Unit bits 2 to 9 of MBIST_RES are the two
  // sample SRAMs, the finger state, the peak bins and the four slices.
  string sram_name [SRAMS] = '{"sample0", "sample1", "finger", "peak",
                               "slice0.a", "slice0.b", "slice1.a", "slice1.b",
                               "slice2.a", "slice2.b", "slice3.a", "slice3.b"};
  int    sram_unit [SRAMS] = '{0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 7, 7};

  int          errors = 0;
  int          run_number = 0;
  int          skip_fault = -1;   // self-check: expected as failing but left intact
  logic [11:0] armed = '0;        // corrupt in this run
  int          fired_run [SRAMS];  // last run in which each SRAM was corrupted

  function automatic void fail(input string text);
    errors++;
    $display("MISMATCH %0t: %s", $time, text);
  endfunction

  // FAULT INJECTION
  // The first element of March C- writes zeros upwards and the second reads them back from
  // address 0. Once the macro takes the zero write of its last address, three words low,
  // in the middle and high in the array get one bit set, before any of them is read again.
  // A march that never writes its last address is never corrupted, and the check of the
  // injectors below reports it.
  `define SRAM_FAULT(INDEX, MACRO, DEPTH, WIDTH) \
    always @(posedge clk) begin \
      if (armed[INDEX] && fired_run[INDEX] != run_number && MACRO.A_BIST_EN && MACRO.A_BIST_MEN \
          && MACRO.A_BIST_WEN && MACRO.A_BIST_ADDR == DEPTH - 1 && MACRO.A_BIST_DIN == '0) begin \
        fired_run[INDEX] = run_number; \
        @(negedge clk); \
        for (int w = 0; w < 3; w++) begin \
          int offset; \
          int address; \
          offset = (INDEX * DEPTH) / 48; \
          address = w == 0 ? 1 + offset : (w == 1 ? DEPTH / 2 + offset : DEPTH - 1 - offset); \
          MACRO.i_SRAM_1P_behavioral_bm_bist.memory[address][(5 * INDEX + 11 * w) % WIDTH] = 1'b1; \
        end \
      end \
    end

  `SRAM_FAULT(0, dut.u_sample_buffer.g_ant[0].u_sram.u_sram, 512, 64)
  `SRAM_FAULT(1, dut.u_sample_buffer.g_ant[1].u_sram.u_sram, 512, 64)
  `SRAM_FAULT(2, dut.u_finger_datapath.u_state.u_sram, 64, 64)
  `SRAM_FAULT(3, dut.u_peak_sorter.u_bins.u_sram, 256, 32)
  `SRAM_FAULT(4, dut.u_slice0.u_energy_unit.u_sram_a.u_sram, 256, 32)
  `SRAM_FAULT(5, dut.u_slice0.u_energy_unit.u_sram_b.u_sram, 256, 32)
  `SRAM_FAULT(6, dut.u_slice1.u_energy_unit.u_sram_a.u_sram, 256, 32)
  `SRAM_FAULT(7, dut.u_slice1.u_energy_unit.u_sram_b.u_sram, 256, 32)
  `SRAM_FAULT(8, dut.u_slice2.u_energy_unit.u_sram_a.u_sram, 256, 32)
  `SRAM_FAULT(9, dut.u_slice2.u_energy_unit.u_sram_b.u_sram, 256, 32)
  `SRAM_FAULT(10, dut.u_slice3.u_energy_unit.u_sram_a.u_sram, 256, 32)
  `SRAM_FAULT(11, dut.u_slice3.u_energy_unit.u_sram_b.u_sram, 256, 32)

  // RESULT CROSSING
  // The TAP takes all ten result bits through one synchronizer, so a capture can pair done
  // with fail bits from a few core cycles earlier or later. Where the bits enter the TAP, done
  // may rise only after the fail bits have held for RESULT_MARGIN core cycles, and the fail
  // bits may change only after done has been low as long. Without delays the synchronizer
  // output cannot show that race, so it is checked for consistency alone: while done is seen,
  // the fail bits are the run's final ones.
  localparam real CLK_NS = 8.477;
  localparam int  RESULT_MARGIN = 2;

  logic [8:0] run_fail;            // final fail bits of the run in progress
  logic [9:0] result_seen;
  realtime    fail_change_ns;
  realtime    done_fall_ns;
  int         order_errors;

  initial begin
    run_fail = '0;
    result_seen = 'x;
    fail_change_ns = -1.0e6;
    done_fall_ns = -1.0e6;
    order_errors = 0;
  end

  always @(dut.u_jtag_tap.mbist_result) begin
    logic [9:0] now;
    now = dut.u_jtag_tap.mbist_result;
    if (now[9:1] !== result_seen[9:1]) begin
      if (now[0] === 1'b1 || result_seen[0] === 1'b1) begin
        order_errors++;
        fail($sformatf("fail bits %03h -> %03h while done is %b, was %b", result_seen[9:1], now[9:1], now[0],
                       result_seen[0]));
      end else if ($realtime - done_fall_ns < RESULT_MARGIN * CLK_NS - 0.1) begin
        order_errors++;
        fail($sformatf("fail bits changed %.1f ns after done fell", $realtime - done_fall_ns));
      end
      fail_change_ns = $realtime;
    end
    if (now[0] === 1'b1 && result_seen[0] !== 1'b1 && $realtime - fail_change_ns < RESULT_MARGIN * CLK_NS - 0.1) begin
      order_errors++;
      fail($sformatf("done rose %.1f ns after the fail bits changed", $realtime - fail_change_ns));
    end
    if (now[0] !== 1'b1 && result_seen[0] === 1'b1) done_fall_ns = $realtime;
    result_seen = now;
  end

  // Every TCK edge is a possible Capture-DR.
  logic       sync_done;
  logic [8:0] sync_fail;

  always @(posedge tck) begin
    logic [9:0] now;
    now = dut.u_jtag_tap.result;
    if (now[0] === 1'b1 && sync_done !== 1'b1 && now[9:1] !== run_fail)
      fail($sformatf("TAP synchronizer shows done with fail bits %03h, the run's final ones are %03h", now[9:1], run_fail));
    else if (now[0] === 1'b1 && sync_done === 1'b1 && now[9:1] !== sync_fail)
      fail($sformatf("TAP synchronizer shows done while the fail bits go from %03h to %03h", sync_fail, now[9:1]));
    sync_done = now[0];
    sync_fail = now[9:1];
  end

  // MBIST RUNS
  task automatic mbist_run(input logic [11:0] corrupt);
    logic [31:0] value;
    logic [7:0]  expected;
    int          polls;
    expected = '0;
    for (int s = 0; s < SRAMS; s++) if (corrupt[s]) expected[sram_unit[s]] = 1'b1;
    run_number++;
    armed = corrupt;
    run_fail = {expected, expected != 0};
    if (skip_fault >= 0) armed[skip_fault] = 1'b0;

    u_jtag.instruction(IR_MBIST_GO);
    u_jtag.scan_dr(1, 32'h1, value);
    u_jtag.instruction(IR_MBIST_RES);
    value = '0;
    for (polls = 0; polls < 400 && !value[0]; polls++) u_jtag.scan_dr(16, 32'h0, value);

    for (int s = 0; s < SRAMS; s++) begin
      if (armed[s] && fired_run[s] != run_number) fail($sformatf("%s: the march never wrote its last word in the first element", sram_name[s]));
    end
    if (!value[0]) fail($sformatf("MBIST not done after %0d polls", polls));
    else if (value[9:2] !== expected || value[1] !== (expected != 0))
      fail($sformatf("corrupted %03h: MBIST_RES %03h, expected units %02h", corrupt, value[9:0], expected));
    else $display("corrupted %03h: MBIST_RES %03h after %0d polls", corrupt, value[9:0], polls);
    armed = '0;
  endtask

  initial begin
    for (int s = 0; s < SRAMS; s++) fired_run[s] = 0;
    void'($value$plusargs("skip_fault=%d", skip_fault));
  end

  // SEQUENCE
  // Each slice SRAM is corrupted in a run of its own, apart from its partner, and every unit
  // is seen once failing and once passing.
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #300;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    u_jtag.reset_stopped();
    u_jtag.move(0);

    mbist_run(12'b0010_0001_0101);   // sample0, finger, slice0.a, slice2.b
    mbist_run(12'b1000_0100_1010);   // sample1, peak, slice1.a, slice3.b
    mbist_run(12'b0101_1010_0000);   // slice0.b, slice1.b, slice2.a, slice3.a

    // CORE RESET UNDER POLLING
    // The last run failed. A core reset falls while MBIST_RES is captured back to back, and
    // every capture must read done 0 or done with the run's fail bits.
    fork
      begin
        logic [31:0] value;
        for (int poll = 0; poll < 6; poll++) begin
          u_jtag.scan_dr(16, 32'h0, value);
          if (value[0] && value[9:1] !== run_fail)
            fail($sformatf("poll %0d around a core reset: MBIST_RES %03h, done with fail bits other than %03h",
                           poll, value[9:0], run_fail));
        end
        if (value[9:0] !== 10'h000) fail($sformatf("MBIST_RES %03h after a core reset", value[9:0]));
      end
      begin
        #4_137;
        rst_n = 1'b0;
        #230;
        rst_n = 1'b1;
      end
    join
    if (order_errors == 0) $display("result crossing: done and fail bits kept %0d core cycles apart", RESULT_MARGIN);

    if (errors == 0 && u_jtag.errors == 0) $display("UNIT PASS sram faults: 3 MBIST runs, all 12 SRAMs corrupted once");
    else $display("UNIT FAIL sram faults: %0d errors", errors + u_jtag.errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
