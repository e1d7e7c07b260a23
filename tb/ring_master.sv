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
  task automatic take_ring();
    wait (!busy);
    busy = 1;
    accesses++;
    @(negedge ring_clk);
  endtask

  task automatic finish_access(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                               input logic [3:0] node, output logic [1:0] status, output logic [15:0] rdata,
                               output bit answered);
    logic [15:0] header;
    logic [15:0] back_header;
    logic [15:0] back_data;
    bit header_seen;
    bit data_seen;
    header = {2'b00, op, node, address};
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
  endtask

  // SERVERS
  // The accesses run in these processes and the ring tasks below only pass on the request,
  // because the simulator expands a task with timing controls at every call and the test
  // sequence makes several hundred. The caller frees the ring once it has the result, so the
  // ring passes between callers as before. A second call of a task before the first has ended fails.
  bit          single_go = 0;
  logic [1:0]  single_op;
  logic [7:0]  single_address;
  logic [15:0] single_data;
  logic [3:0]  single_node;
  logic [1:0]  single_status;
  logic [15:0] single_rdata;
  bit          single_answered;

  always begin
    wait (single_go);
    take_ring();
    finish_access(single_op, single_address, single_data, single_node, single_status, single_rdata,
                  single_answered);
    single_go = 0;
  end

  bit          write_go = 0;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  bit          write_held;                // the ring is still taken at the end

  always begin
    logic [1:0] status;
    logic [15:0] rdata;
    bit answered;
    wait (write_go);
    write_held = 1;
    for (int n = 0; n < 400; n++) begin
      take_ring();
      finish_access(2'd1, write_address, write_data, NODE, status, rdata, answered);
      if (!answered) begin
        fail($sformatf("write %h to %h not answered", write_data, write_address));
        break;
      end
      if (status == 2'd1) break;
      busy = 0;
      retries++;
      repeat (2) @(negedge ring_clk);
      if (n == 399) begin
        write_held = 0;
        fail($sformatf("write to %h kept returning retry", write_address));
      end
    end
    write_go = 0;
  end

  bit          read_go = 0;
  logic [7:0]  read_address;
  bit          read_check;                // compare with read_expected under read_mask
  logic [15:0] read_expected;
  logic [15:0] read_mask;
  logic [15:0] read_value;
  bit          read_held;

  always begin
    logic [1:0] status;
    bit answered;
    wait (read_go);
    read_held = 1;
    read_value = 16'hxxxx;
    for (int n = 0; n < 400; n++) begin
      take_ring();
      finish_access(2'd2, read_address, 16'h0, NODE, status, read_value, answered);
      if (!answered) begin
        fail($sformatf("read of %h not answered", read_address));
        break;
      end
      if (status == 2'd1) break;
      busy = 0;
      retries++;
      repeat (2) @(negedge ring_clk);
      if (n == 399) begin
        read_held = 0;
        fail($sformatf("read of %h kept returning retry", read_address));
      end
    end
    if (read_check && (read_value & read_mask) !== (read_expected & read_mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", read_address, read_value, read_expected,
                     read_mask));
    read_go = 0;
  end

  // RING TASKS
  task automatic access(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                        input logic [3:0] node, output logic [1:0] status, output logic [15:0] rdata,
                        output bit answered);
    if (single_go) fail("access started while another was in progress");
    single_op = op;
    single_address = address;
    single_data = data;
    single_node = node;
    single_go = 1;
    wait (!single_go);
    status = single_status;
    rdata = single_rdata;
    answered = single_answered;
    busy = 0;
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    if (write_go) fail("write started while another was in progress");
    write_address = address;
    write_data = data;
    write_go = 1;
    wait (!write_go);
    if (write_held) busy = 0;
  endtask

  task automatic read_or_check(input logic [7:0] address, input bit check, input logic [15:0] expected,
                               input logic [15:0] mask, output logic [15:0] data);
    if (read_go) fail("read started while another was in progress");
    read_address = address;
    read_check = check;
    read_expected = expected;
    read_mask = mask;
    read_go = 1;
    wait (!read_go);
    data = read_value;
    if (read_held) busy = 0;
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    read_or_check(address, 0, 16'h0, 16'h0, data);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] data;
    read_or_check(address, 1, expected, mask, data);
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
