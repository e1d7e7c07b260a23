`timescale 1ns/1ps
// Register ring master: sends accesses and checks what the node returns.
module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam logic [3:0] NODE = 4'h5;

  int  errors;
  int  accesses;
  int  retries;
  bit  expect_out;                    // a returned word is due at this edge
  bit  armed = 0;                     // ring reset has acted
  int  reset_edges = 0;
  bit  busy;

  initial begin
    errors = 0;
    accesses = 0;
    retries = 0;
    expect_out = 0;
    armed = 0;
    reset_edges = 0;
    busy = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0t ring: %s", $time, text);
  endfunction

  // IDLE AND RESET CHECKS
  // The ring is driven and sampled at the falling edge, half a cycle away from the node's edge.
  // Outputs are judged from the second edge in reset on, once the reset has acted.
  always @(negedge ring_clk) begin
    if (!ring_rst_n && reset_edges < 2) reset_edges++;
    armed = reset_edges >= 2;
    if (armed && !ring_rst_n && ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
    if (armed && ring_rst_n && ring_out_valid && !expect_out)
      fail($sformatf("unexpected word %h on ring_out", ring_out_data));
  end

  // ONE ACCESS
  // The node returns each word one ring_clk cycle after it took it.
  // answered is 0 when nothing came back.
  task automatic access(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                        input logic [3:0] node, output logic [1:0] status, output logic [15:0] rdata,
                        output bit answered);
    logic [15:0] header;
    logic [15:0] back_header;
    logic [15:0] back_data;
    bit header_seen;
    bit data_seen;
    wait (!busy);
    busy = 1;
    accesses++;
    header = {2'b00, op, node, address};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    expect_out = 1;
    @(negedge ring_clk);
    ring_in_data = data;
    header_seen = ring_out_valid;
    back_header = ring_out_data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    data_seen = ring_out_valid;
    back_data = ring_out_data;
    #1 expect_out = 0;
    answered = header_seen && data_seen;
    status = back_header[15:14];
    rdata = back_data;
    if (header_seen != data_seen)
      fail($sformatf("access %h returned %0d of its two words", header, header_seen + data_seen));
    if (answered && back_header[13:0] != header[13:0])
      fail($sformatf("header %h came back as %h", header, back_header));
    if (answered && node != NODE && (back_header != header || back_data != data))
      fail($sformatf("word for node %0h changed: %h %h -> %h %h", node, header, data, back_header, back_data));
    if (answered && node == NODE && status != 2'd1 && status != 2'd2)
      fail($sformatf("access %h returned status %0d", header, status));
    if (answered && node == NODE && op == 2'd1 && back_data != data)
      fail($sformatf("write data %h came back as %h", data, back_data));
    busy = 0;
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [1:0] status;
    logic [15:0] rdata;
    bit answered;
    for (int n = 0; n < 400; n++) begin
      access(2'd1, address, data, NODE, status, rdata, answered);
      if (!answered) begin
        fail($sformatf("write %h to %h not answered", data, address));
        return;
      end
      if (status == 2'd1) return;
      retries++;
      repeat (2) @(negedge ring_clk);
    end
    fail($sformatf("write to %h kept returning retry", address));
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    logic [1:0] status;
    bit answered;
    data = 16'hxxxx;
    for (int n = 0; n < 400; n++) begin
      access(2'd2, address, 16'h0, NODE, status, data, answered);
      if (!answered) begin
        fail($sformatf("read of %h not answered", address));
        return;
      end
      if (status == 2'd1) return;
      retries++;
      repeat (2) @(negedge ring_clk);
    end
    fail($sformatf("read of %h kept returning retry", address));
  endtask

  task automatic check_read(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // A word for another node passes unchanged.
  task automatic foreign(input logic [7:0] address, input logic [15:0] data);
    logic [1:0] status;
    logic [15:0] rdata;
    bit answered;
    access(2'd1, address, data, 4'h3, status, rdata, answered);
    if (!answered) fail("word for another node was not forwarded");
  endtask

endmodule
