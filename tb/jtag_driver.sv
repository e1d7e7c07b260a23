`timescale 1ns/1ps
// TAP driver on a stoppable 10 MHz test clock.
module jtag_driver (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int errors;
  bit running;

  initial begin
    errors = 0;
    running = 0;
    tck = 0;
    trst_n = 1;
    tms = 1;
    tdi = 0;
    #1 trst_n = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t tap: %s", $time, text);
  endfunction

  // CLOCK
  // A stop always leaves tck low.
  initial begin
    forever begin
      #50;
      if (running || tck) tck = ~tck;
    end
  end

  task automatic stop_clock();
    running = 0;
    wait (!tck);
  endtask

  // One TCK cycle; tdo is sampled at the rising edge, before the shift.
  task automatic step(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    running = 1;
    @(posedge tck);
    out = tdo;
    @(negedge tck);
  endtask

  task automatic move(input bit mode);
    bit out;
    step(mode, 1'b0, out);
  endtask

  // Reset with the clock stopped; the next edge is the first state step.
  // trst_n falls at 1 ns and again here, so the TAP resets even with tck stopped.
  task automatic reset_stopped();
    stop_clock();
    trst_n = 1;
    #30;
    trst_n = 0;
    #200;
    trst_n = 1;
    #30;
  endtask

  // SCANS
  // Both start and end in Run-Test/Idle.
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    move(1);
    move(1);
    move(0);
    move(0);
    for (int n = 0; n < 4; n++) begin
      step(n == 3, instruction[n], out);
      captured[n] = out;
    end
    move(1);
    move(0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit out;
    data_out = '0;
    move(1);
    move(0);
    move(0);
    for (int n = 0; n < length; n++) begin
      step(n == length - 1, data_in[n], out);
      data_out[n] = out;
    end
    move(1);
    move(0);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

endmodule
