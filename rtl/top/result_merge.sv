// Splits the two slice result links into sorter inputs and the finger stream.
module result_merge
  import nanay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 west_valid,
  output logic                 west_ready,
  input  logic [RESULT_W-1:0]  west_data,
  input  logic                 east_valid,
  output logic                 east_ready,
  input  logic [RESULT_W-1:0]  east_data,

  output logic                 srt_w_valid,
  input  logic                 srt_w_ready,
  output logic [RESULT_W-1:0]  srt_w_data,
  output logic                 srt_e_valid,
  input  logic                 srt_e_ready,
  output logic [RESULT_W-1:0]  srt_e_data,

  output logic                 fres_valid,
  output logic [RESULT_W-1:0]  fres_data
);

  // INPUT BUFFERS
  // Two entries per link let the ready go out of a register.
  logic [1:0]                 in_valid;
  logic [1:0]                 in_ready;
  logic [1:0][RESULT_W-1:0]   in_data;
  logic [1:0]                 head_valid;
  logic [1:0][RESULT_W-1:0]   head_data;
  logic [1:0]                 pop;

  assign in_valid = {east_valid, west_valid};
  assign in_data = {east_data, west_data};
  assign west_ready = in_ready[0];
  assign east_ready = in_ready[1];

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [1:0]               count;
    logic [RESULT_W-1:0]      entry0;
    logic [RESULT_W-1:0]      entry1;
    logic                     push;
    logic [1:0]               count_next;

    assign push = in_valid[l] & in_ready[l];
    assign count_next = count + 2'(push) - 2'(pop[l]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
        in_ready[l] <= 1'b0;
      end else begin
        count <= count_next;
        in_ready[l] <= count_next != 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[l]) begin
        entry0 <= push && count == 2'd1 ? in_data[l] : entry1;
      end else if (push && count == 2'd0) begin
        entry0 <= in_data[l];
      end
      if (push && count_next == 2'd2) begin
        entry1 <= in_data[l];
      end
      if (pop[l] && push && count == 2'd2) begin
        entry1 <= in_data[l];
      end
    end

    assign head_valid[l] = count != 2'd0;
    assign head_data[l] = entry0;
  end

  // ROUTING
  // The finger stream belongs to one link from the first word of a group to its last
  // (kind 2, sub 3), so groups of the two links never mix.
  logic [1:0] is_finger;
  logic [1:0] group_end;
  logic       owned;
  logic       owner;
  logic       favour;
  logic [1:0] finger_take;
  logic [1:0] search_take;
  logic [1:0] srt_free;

  for (genvar l = 0; l < 2; l++) begin : g_kind
    assign is_finger[l] = head_data[l][R_KIND +: 2] != KIND_ENERGY;
    assign group_end[l] = head_data[l][R_KIND +: 2] == KIND_FINGER_ANT1
                          & head_data[l][R_TAG + 4 +: 2] == 2'd3;
  end

  // The finger datapath reads a group's state in the cycle after its last
  // word, so a new group waits two idle cycles after the previous one ends.
  logic [1:0] finger_rest;

  always_comb begin
    finger_take = 2'b00;
    if (owned) begin
      finger_take[owner] = head_valid[owner] & is_finger[owner];
    end else if (finger_rest != 2'd0) begin
      finger_take = 2'b00;
    end else if (head_valid[favour] && is_finger[favour]) begin
      finger_take[favour] = 1'b1;
    end else if (head_valid[~favour] && is_finger[~favour]) begin
      finger_take[~favour] = 1'b1;
    end
  end

  assign srt_free = {~srt_e_valid | srt_e_ready, ~srt_w_valid | srt_w_ready};
  assign search_take = head_valid & ~is_finger & srt_free;
  assign pop = finger_take | search_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      owner <= 1'b0;
      finger_rest <= 2'd0;
      favour <= 1'b0;
      fres_valid <= 1'b0;
      srt_w_valid <= 1'b0;
      srt_e_valid <= 1'b0;
    end else begin
      fres_valid <= |finger_take;
      if (finger_take != 2'b00 && group_end[finger_take[1]]) begin
        finger_rest <= 2'd2;
      end else if (finger_rest != 2'd0) begin
        finger_rest <= finger_rest - 2'd1;
      end
      if (finger_take != 2'b00) begin
        owner <= finger_take[1];
        owned <= ~group_end[finger_take[1]];
        if (group_end[finger_take[1]]) begin
          favour <= ~finger_take[1];
        end
      end
      if (search_take[0]) begin
        srt_w_valid <= 1'b1;
      end else if (srt_w_ready) begin
        srt_w_valid <= 1'b0;
      end
      if (search_take[1]) begin
        srt_e_valid <= 1'b1;
      end else if (srt_e_ready) begin
        srt_e_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fres_data <= head_data[finger_take[1]];
    if (search_take[0]) begin
      srt_w_data <= head_data[0];
    end
    if (search_take[1]) begin
      srt_e_data <= head_data[1];
    end
  end

endmodule
