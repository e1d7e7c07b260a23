// Memory BIST of the two 256x32 slice SRAMs, run side by side.
module mbist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic        fail,
  output logic        bist_mode_a,
  output logic        bist_req_a,
  output logic        bist_we_a,
  output logic [7:0]  bist_addr_a,
  output logic [31:0] bist_wdata_a,
  input  logic [31:0] bist_rdata_a,
  output logic        bist_mode_b,
  output logic        bist_req_b,
  output logic        bist_we_b,
  output logic [7:0]  bist_addr_b,
  output logic [31:0] bist_wdata_b,
  input  logic [31:0] bist_rdata_b
);

  logic done_a;
  logic done_b;
  logic fail_a;
  logic fail_b;

  // MARCHES
  // The wrappers' busy is not brought out of the slice's units, so the marches rely on their settle time.
  mbist_march #(.ADDR_W(8), .DATA_W(32)) u_march_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .done       (done_a),
    .fail       (fail_a),
    .bist_mode  (bist_mode_a),
    .bist_req   (bist_req_a),
    .bist_we    (bist_we_a),
    .bist_addr  (bist_addr_a),
    .bist_wdata (bist_wdata_a),
    .bist_rdata (bist_rdata_a),
    .busy       (1'b0)
  );

  mbist_march #(.ADDR_W(8), .DATA_W(32)) u_march_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .done       (done_b),
    .fail       (fail_b),
    .bist_mode  (bist_mode_b),
    .bist_req   (bist_req_b),
    .bist_we    (bist_we_b),
    .bist_addr  (bist_addr_b),
    .bist_wdata (bist_wdata_b),
    .bist_rdata (bist_rdata_b),
    .busy       (1'b0)
  );

  // RESULT
  // fail settles a cycle before done rises, and done falls at start before fail clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= done_a & done_b & ~start;
      fail <= fail_a | fail_b;
    end
  end

endmodule
