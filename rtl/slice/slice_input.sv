// Input registers of the broadcast and grant paths, the lanes' word stage, and the slice reset.
module slice_input
  import nanay_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  output logic                  rst_n_sync,
  input  logic [7:0]            lane_base,

  input  logic                  bcast_in_valid,
  input  logic                  bcast_in_first,
  input  logic                  bcast_in_last,
  input  logic [127:0]          bcast_in_data,
  input  logic                  grant_in_valid,
  input  logic [74:0]           grant_in_data,

  output logic                  bcast_valid,
  output logic                  bcast_first,
  output logic                  bcast_last,
  output logic [127:0]          bcast_data,
  output logic [7:0]            bcast_index,     // word number of the registered word
  output logic                  grant_valid,
  output logic [74:0]           grant_data,
  output logic [LANES-1:0]      grant_hit,       // one bit per lane, with grant_data

  output logic                  word_valid,      // one cycle after bcast_valid
  output logic [2:0]            segment_start,
  output logic                  burst_start,
  output logic                  in_burst,
  output logic [127:0]          word_data
);

  // RESET
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // GRANT DECODE
  logic [7:0]       grant_offset;
  logic [LANES-1:0] hit_next;

  assign grant_offset = grant_in_data[G_LANE +: 8] - lane_base;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      hit_next[k] = grant_in_valid && grant_offset == 8'(k);
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bcast_valid <= 1'b0;
      bcast_first <= 1'b0;
      bcast_last <= 1'b0;
      bcast_index <= 8'd0;
      grant_valid <= 1'b0;
      grant_hit <= '0;
      word_valid <= 1'b0;
    end else begin
      bcast_valid <= bcast_in_valid;
      bcast_first <= bcast_in_valid & bcast_in_first;
      bcast_last <= bcast_in_valid & bcast_in_last;
      grant_valid <= grant_in_valid;
      grant_hit <= hit_next;
      if (bcast_in_valid) begin
        bcast_index <= bcast_in_first ? 8'd0 : bcast_index + 8'd1;
      end
      word_valid <= bcast_valid;
    end
  end

  // DATA
  logic bcast_clk;
  logic grant_clk;

  clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (bcast_in_valid),
    .test_enable (scan_en),
    .gclk        (bcast_clk)
  );

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_in_valid),
    .test_enable (scan_en),
    .gclk        (grant_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data <= bcast_in_data;
  end

  always_ff @(posedge grant_clk) begin
    grant_data <= grant_in_data;
  end

  // LANE WORD
  // The lanes take each word one stage behind the forwarded one, so that a pass start has loaded
  // their grants before its first word.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (bcast_valid),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= bcast_data;
    segment_start <= {bcast_index == 8'd0, bcast_index[6:0] == 7'd0, bcast_index[5:0] == 6'd0};
    burst_start <= bcast_index == 8'(BURST_FIRST_CHIP / 2);
    in_burst <= bcast_index >= 8'(BURST_FIRST_CHIP / 2) && bcast_index <= 8'(BURST_LAST_CHIP / 2);
  end

endmodule
