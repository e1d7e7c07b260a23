// Result link stage: merges own results with those of the outer slice.
module result_link
  import nanay_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                own_valid,
  output logic                own_ready,
  input  logic [RESULT_W-1:0] own_data,
  input  logic                own_room,

  input  logic                result_in_valid,
  output logic                result_in_ready,
  input  logic [RESULT_W-1:0] result_in_data,
  input  logic                room_in,

  output logic                result_out_valid,
  input  logic                result_out_ready,
  output logic [RESULT_W-1:0] result_out_data,
  output logic                room_out
);

  // OUTER SKID BUFFER
  logic [RESULT_W-1:0] skid [2];
  logic                skid_write;
  logic                skid_read;
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic                skid_push;
  logic                skid_pop;
  logic                outer_valid;
  logic [RESULT_W-1:0] outer_data;

  assign skid_push = result_in_valid & result_in_ready;
  assign outer_valid = skid_count != 2'd0;
  assign outer_data = skid[skid_read];
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
      result_in_ready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count_next;
      result_in_ready <= skid_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write] <= result_in_data;
    end
  end

  // SOURCE SELECT
  // The source changes only after the last word of a group, so a finger's eight words stay together.
  function automatic logic group_end(input logic [1:0] kind, input logic [1:0] sub);
    return kind != KIND_FINGER_ANT0 && (kind != KIND_FINGER_ANT1 || sub == 2'd3);
  endfunction

  logic                locked;
  logic                locked_outer;
  logic                prefer_outer;
  logic                select_outer;
  logic                select_valid;
  logic [RESULT_W-1:0] select_data;
  logic                out_free;
  logic                take;

  always_comb begin
    if (locked) begin
      select_outer = locked_outer;
    end else begin
      select_outer = outer_valid && (!own_valid || prefer_outer);
    end
  end

  assign select_valid = select_outer ? outer_valid : own_valid;
  assign select_data = select_outer ? outer_data : own_data;
  assign out_free = !result_out_valid || result_out_ready;
  assign take = out_free & select_valid;
  assign own_ready = take & !select_outer;
  assign skid_pop = take & select_outer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_outer <= 1'b0;
      prefer_outer <= 1'b0;
      result_out_valid <= 1'b0;
      room_out <= 1'b0;
    end else begin
      if (take) begin
        locked <= !group_end(select_data[R_KIND +: 2], select_data[R_TAG + 4 +: 2]);
        locked_outer <= select_outer;
        prefer_outer <= !select_outer;
      end
      if (out_free) begin
        result_out_valid <= select_valid;
      end
      room_out <= own_room & room_in;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (take) begin
      result_out_data <= select_data;
    end
  end

endmodule
