// Input registers of the broadcast and grant paths, and the slice reset.
module slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         rst_n_sync,

  input  logic         bcast_in_valid,
  input  logic         bcast_in_first,
  input  logic         bcast_in_last,
  input  logic [127:0] bcast_in_data,
  input  logic         grant_in_valid,
  input  logic [74:0]  grant_in_data,

  output logic         bcast_valid,
  output logic         bcast_first,
  output logic         bcast_last,
  output logic [127:0] bcast_data,
  output logic [7:0]   bcast_index,     // word number of the registered word
  output logic         grant_valid,
  output logic [74:0]  grant_data
);

  // RESET
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // CONTROL
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bcast_valid <= 1'b0;
      bcast_first <= 1'b0;
      bcast_last <= 1'b0;
      bcast_index <= 8'd0;
      grant_valid <= 1'b0;
    end else begin
      bcast_valid <= bcast_in_valid;
      bcast_first <= bcast_in_valid & bcast_in_first;
      bcast_last <= bcast_in_valid & bcast_in_last;
      grant_valid <= grant_in_valid;
      if (bcast_in_valid) begin
        bcast_index <= bcast_in_first ? 8'd0 : bcast_index + 8'd1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (bcast_in_valid) begin
      bcast_data <= bcast_in_data;
    end
    if (grant_in_valid) begin
      grant_data <= grant_in_data;
    end
  end

endmodule
