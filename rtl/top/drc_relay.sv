// DRC link relay stage and edge register holding the newest report.
module drc_relay (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rep_valid,
  input  logic [23:0]   rep_data,
  output logic          drc_valid,
  input  logic          drc_ready,
  output logic [23:0]   drc_data
);

  // RELAY REGISTER
  logic          relay_valid;
  logic [23:0]   relay_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
    end else begin
      relay_valid <= rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rep_valid) begin
      relay_data <= rep_data;
    end
  end

  // EDGE REGISTER
  // A newer report replaces the one that waits, so the data may change while valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drc_valid <= 1'b0;
    end else if (relay_valid) begin
      drc_valid <= 1'b1;
    end else if (drc_ready) begin
      drc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (relay_valid) begin
      drc_data <= relay_data;
    end
  end

endmodule
