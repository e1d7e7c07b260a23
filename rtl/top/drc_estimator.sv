// Per-slot signal and noise sums of the EV-DO fingers and the DRC index.
module drc_estimator
  import nanay_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ctrl_drc,
  input  logic [15:0]     drc_noise,
  input  logic [255:0]    drc_thr,         // DRC_THR[i] in bits [16i+15:16i]
  input  logic            slot_tick,
  input  logic            drc_upd_valid,
  input  logic [33:0]     drc_upd_signal,
  input  logic [33:0]     drc_upd_noise,
  output logic            rep_valid,
  output logic [23:0]     rep_data
);

  localparam logic [31:0] SUM_MAX = 32'hFFFF_FFFF;

  // INPUT REGISTER
  logic          upd_valid;
  logic [31:0]   upd_signal;
  logic [31:0]   upd_noise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= drc_upd_valid & ctrl_drc;
    end
  end

  always_ff @(posedge clk) begin
    upd_signal <= (drc_upd_signal[33:32] != 2'b00) ? SUM_MAX : drc_upd_signal[31:0];
    upd_noise <= (drc_upd_noise[33:32] != 2'b00) ? SUM_MAX : drc_upd_noise[31:0];
  end

  // SLOT SUMS
  // The sums saturate at 2^32 - 1 because the compression covers 32 bits.
  logic [31:0]   sum_signal;
  logic [31:0]   sum_noise;
  logic [32:0]   next_signal;
  logic [32:0]   next_noise;

  assign next_signal = {1'b0, sum_signal} + {1'b0, upd_signal};
  assign next_noise = {1'b0, sum_noise} + {1'b0, upd_noise};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_signal <= '0;
      sum_noise <= '0;
    end else if (slot_tick) begin
      sum_signal <= upd_valid ? upd_signal : 32'd0;
      sum_noise <= upd_valid ? upd_noise : 32'd0;
    end else if (upd_valid) begin
      sum_signal <= next_signal[32] ? SUM_MAX : next_signal[31:0];
      sum_noise <= next_noise[32] ? SUM_MAX : next_noise[31:0];
    end
  end

  // SLOT COUNT
  logic [3:0]    slot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_tick) begin
      slot_count <= slot_count + 4'd1;
    end
  end

  // STAGE 1: SNAPSHOT AND NOISE FLOOR
  logic          stage1_valid;
  logic [31:0]   stage1_signal;
  logic [31:0]   stage1_noise;
  logic [3:0]    stage1_slot;
  logic [32:0]   noise_floor;

  assign noise_floor = {1'b0, sum_noise} + {17'd0, drc_noise};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= slot_tick & ctrl_drc;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_tick) begin
      stage1_signal <= sum_signal;
      stage1_noise <= noise_floor[32] ? SUM_MAX : noise_floor[31:0];
      stage1_slot <= slot_count;
    end
  end

  // STAGE 2: COMPRESSION
  logic          stage2_valid;
  logic          stage2_empty;
  logic [15:0]   stage2_signal;
  logic [15:0]   stage2_noise;
  logic [3:0]    stage2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_empty <= stage1_signal == 32'd0;
      stage2_signal <= compress_energy(stage1_signal);
      stage2_noise <= compress_energy(stage1_noise);
      stage2_slot <= stage1_slot;
    end
  end

  // STAGE 3: SINR AND THRESHOLDS
  logic signed [16:0]  sinr;
  logic [15:0]         at_or_below;

  assign sinr = $signed({1'b0, stage2_signal}) - $signed({1'b0, stage2_noise});

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      at_or_below[i] = $signed({drc_thr[16*i+15], drc_thr[16*i +: 16]}) <= sinr;
    end
  end

  logic          stage3_valid;
  logic          stage3_empty;
  logic [15:0]   stage3_below;
  logic [15:0]   stage3_sinr;
  logic [3:0]    stage3_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_empty <= stage2_empty;
      stage3_below <= at_or_below;
      stage3_slot <= stage2_slot;
      if (sinr > 17'sd32767) begin
        stage3_sinr <= 16'h7FFF;
      end else if (sinr < -17'sd32768) begin
        stage3_sinr <= 16'h8000;
      end else begin
        stage3_sinr <= sinr[15:0];
      end
    end
  end

  // STAGE 4: INDEX AND REPORT
  logic [4:0]    count;
  logic [3:0]    index;

  always_comb begin
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + {4'd0, stage3_below[i]};
    end
  end

  assign index = stage3_empty ? 4'd0 : (count[4] ? 4'd15 : count[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      rep_data <= {stage3_slot, stage3_sinr, index};
    end
  end

endmodule
