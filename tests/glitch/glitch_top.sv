`timescale 1ns/1ps
// Runs the searcher's testbench with slice 1 as its netlist, and dumps that slice over a window.
module glitch_top;

  nanay_srch_tb tb ();

  // SDF
`ifdef GLITCH_SDF
  initial $sdf_annotate(`GLITCH_SDF, tb.dut.u_slice1, , "sdf_annotate.log", "TYPICAL");
`endif

  // PORT TRACE
  // The slice's outputs as the top samples them, for comparing a timed run with an untimed one.
  integer trace = 0;
  string trace_file;

  initial if ($value$plusargs("glitch_trace=%s", trace_file)) trace = $fopen(trace_file, "w");

  always @(posedge tb.clk) begin
    if (trace != 0 && tb.rst_n === 1'b1)
      $fdisplay(trace, "%0d %b %b %b %h %b %h %b %h %b %b %b %b %h", $time,
                tb.dut.u_slice1.bcast_out_valid, tb.dut.u_slice1.bcast_out_first,
                tb.dut.u_slice1.bcast_out_last, tb.dut.u_slice1.bcast_out_data,
                tb.dut.u_slice1.grant_out_valid, tb.dut.u_slice1.grant_out_data,
                tb.dut.u_slice1.result_out_valid, tb.dut.u_slice1.result_out_data,
                tb.dut.u_slice1.result_in_ready, tb.dut.u_slice1.room_out,
                tb.dut.u_slice1.mbist_done, tb.dut.u_slice1.mbist_fail, tb.dut.u_slice1.scan_out);
  end

  // WINDOW
  // Without +glitch_to_ns the bench runs to its own end, and nothing is dumped.
  real from_ns = 0;
  real to_ns = 0;
  string dump = "slice.vcd";

  initial begin
    if ($value$plusargs("glitch_to_ns=%f", to_ns)) begin
      void'($value$plusargs("glitch_from_ns=%f", from_ns));
      void'($value$plusargs("glitch_vcd=%s", dump));
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(0, tb.dut.u_slice1);
      $display("GLITCH window_start_ns %0d", $time);
      #(to_ns - from_ns);
      $dumpflush;
      $display("GLITCH window_end_ns %0d", $time);
      if (trace != 0) $fclose(trace);
      $finish;
    end
  end

endmodule
