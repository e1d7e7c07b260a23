`timescale 1ns/1ps
// Four-state run from an unknown start: no control output may be unknown once the resets are released.
module reset_x_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  always #4.2385 clk = ~clk;
  always #25 ring_clk = ~ring_clk;
  always #50 tck = ~tck;

  // DESIGN
  logic        rst_n;
  logic        ring_rst_n;
  logic        trst_n;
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

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"finger_valid", "peak_valid", "drc_valid", "ring_out_valid", "tdo"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {tdo, ring_out_valid, drc_valid, peak_valid, finger_valid};

  // STIMULUS
  // Data inputs stay unknown throughout. Only the valids, readies and test controls are known.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    sample_valid = 1'b0;
    sample_sync = 1'b0;
    sample_data = 'x;
    finger_ready = 1'b1;
    peak_ready = 1'b1;
    drc_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    tms = 1'b1;
    tdi = 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // CHECK
  time released;
  int unsigned samples;
  int unsigned unknown [OUTPUTS];
  time first [OUTPUTS];
  int unsigned failed;

  initial begin
    #400;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    released = $time;
    // The slowest clock (tck) gets four edges to bring reset through its synchronizers.
    #400;
    repeat (500) begin
      @(negedge clk);
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) first[index] = $time;
          unknown[index]++;
        end
      end
    end
    $display("         output unknown  first_ns");
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%15s %7d  %8s", names[index], unknown[index],
               unknown[index] == 0 ? "-" : $sformatf("%0d", first[index]));
      if (unknown[index] != 0) failed++;
    end
    $display("resets released at %0d ns, %0d samples", released, samples);
    if (failed != 0) $error("reset_x: FAIL, %0d outputs unknown", failed);
    else $display("reset_x: PASS");
    $finish;
  end

endmodule
