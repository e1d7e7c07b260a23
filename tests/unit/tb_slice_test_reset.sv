`timescale 1ns/1ps
// Slice reset release in functional and in test mode, seen on the broadcast output register.
module tb_slice_test_reset;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic bcast_out_valid;
  int   errors = 0;

  always #5 clk = ~clk;

  srch_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (2'd1),
    .bcast_in_valid   (1'b1),
    .bcast_in_first   (1'b0),
    .bcast_in_last    (1'b0),
    .bcast_in_data    (128'd0),
    .grant_in_valid   (1'b0),
    .grant_in_data    (75'd0),
    .bcast_out_valid  (bcast_out_valid),
    .bcast_out_first  (),
    .bcast_out_last   (),
    .bcast_out_data   (),
    .grant_out_valid  (),
    .grant_out_data   (),
    .result_out_valid (),
    .result_out_ready (1'b1),
    .result_out_data  (),
    .result_in_valid  (1'b0),
    .result_in_ready  (),
    .result_in_data   (58'd0),
    .room_out         (),
    .room_in          (1'b1),
    .mbist_start      (1'b0),
    .mbist_done       (),
    .mbist_fail       (),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  // RELEASE CHECK
  // With bcast_in_valid held high, the output register takes it at the first edge out of
  // reset. Functional mode adds the synchronizer's two edges, test mode adds none.
  task automatic reset_release(input bit mode, input int first_edge);
    int edges;
    test_mode = mode;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (edges < 6 && bcast_out_valid !== 1'b1) begin
      @(posedge clk);
      #1;
      edges++;
    end
    if (edges != first_edge) begin
      errors++;
      $display("MISMATCH test_mode %0d: bcast_out_valid rose %0d edges after the reset pin, expected %0d", mode, edges, first_edge);
    end else begin
      $display("test_mode %0d: bcast_out_valid rose %0d edges after the reset pin", mode, edges);
    end
  endtask

  // The self-check expects the synchronizer in test mode too, which must be reported.
  initial begin
    repeat (3) @(negedge clk);
    reset_release(1'b0, 3);
    reset_release(1'b1, $test$plusargs("expect_sync") ? 3 : 1);
    reset_release(1'b0, 3);
    if (errors == 0) $display("UNIT PASS slice test-mode reset");
    else $display("UNIT FAIL slice test-mode reset: %0d errors", errors);
    $finish;
  end

endmodule
