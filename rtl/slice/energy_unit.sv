// Energy of dumped lanes, noncoherent sums in two SRAMs, and the result drain.
module energy_unit
  import nanay_pkg::*;
#(
  parameter int ENTRY_W = 82
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          lane_base,

  input  logic                word_valid,
  input  logic                word_first,
  input  logic [7:0]          word_index,

  output logic                dump_load,
  output logic [1:0]          strobe_index,
  input  logic [LANES-1:0][ENTRY_W-1:0] lane_entry,
  input  logic [LANES-1:0][15:0]        lane_tag,

  output logic                own_room,
  output logic                own_valid,
  input  logic                own_ready,
  output logic [RESULT_W-1:0] own_data,

  input  logic                bist_mode_a,
  input  logic                bist_req_a,
  input  logic                bist_we_a,
  input  logic [7:0]          bist_addr_a,
  input  logic [31:0]         bist_wdata_a,
  output logic [31:0]         bist_rdata_a,
  input  logic                bist_mode_b,
  input  logic                bist_req_b,
  input  logic                bist_we_b,
  input  logic [7:0]          bist_addr_b,
  input  logic [31:0]         bist_wdata_b,
  output logic [31:0]         bist_rdata_b
);

  localparam int LANE_W = $clog2(LANES);
  localparam int FIFO_DEPTH = 4;

  // PASS SLOTS
  // Pass results live in slot 0 or 1, taken in turn; a slot is busy from its pass's first word
  // until its results are drained.
  logic       pass_start;
  logic       next_slot;
  logic       pass_slot;
  logic [1:0] slot_busy;
  logic [1:0] slot_ready;
  logic       drain_slot;
  logic       drain_finish;
  logic       final_done;
  logic       nc_slot;

  assign pass_start = word_valid & word_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
      pass_slot <= 1'b0;
      slot_busy <= 2'b00;
      slot_ready <= 2'b00;
      drain_slot <= 1'b0;
    end else begin
      if (drain_finish) begin
        slot_busy[drain_slot] <= 1'b0;
        slot_ready[drain_slot] <= 1'b0;
        drain_slot <= !drain_slot;
      end
      if (final_done) begin
        slot_ready[nc_slot] <= 1'b1;
      end
      if (pass_start) begin
        pass_slot <= next_slot;
        next_slot <= !next_slot;
        slot_busy[next_slot] <= 1'b1;
      end
    end
  end

  assign own_room = !slot_busy[next_slot];

  always_ff @(posedge clk) begin
    if (rst_n && pass_start) begin
      assert (!slot_busy[next_slot]) else $error("energy_unit: pass started without room");
    end
  end

  // STROBE AND READOUT TIMING
  // The lanes load their dump registers two cycles after the strobe word, once the last
  // accumulation has settled. The readout then selects one lane per cycle, and the head
  // stage holds its rounded sums one cycle later.
  logic              strobe_1;
  logic              strobe_2;
  logic [1:0]        strobe_index_1;
  logic              strobe_slot_1;
  logic              strobe_slot_2;
  logic              read_run;
  logic [LANE_W-1:0] read_lane;
  logic              head_run;
  logic [LANE_W-1:0] head_lane;
  logic [1:0]        nc_index;
  logic [2:0]        final_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_1 <= 1'b0;
      strobe_2 <= 1'b0;
      read_run <= 1'b0;
      head_run <= 1'b0;
      final_wait <= 3'd0;
    end else begin
      strobe_1 <= word_valid && word_index[5:0] == 6'd63;
      strobe_2 <= strobe_1;
      if (strobe_2) begin
        read_run <= 1'b1;
      end else if (read_lane == LANE_W'(LANES - 1)) begin
        read_run <= 1'b0;
      end
      head_run <= read_run;
      if (head_run && head_lane == LANE_W'(LANES - 1) && nc_index == 2'd3) begin
        final_wait <= 3'd6;
      end else if (final_wait != 3'd0) begin
        final_wait <= final_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    strobe_index_1 <= word_index[7:6];
    strobe_index <= strobe_index_1;
    strobe_slot_1 <= pass_slot;
    strobe_slot_2 <= strobe_slot_1;
    if (strobe_2) begin
      read_lane <= '0;
      nc_index <= strobe_index;
      nc_slot <= strobe_slot_2;
    end else if (read_run) begin
      read_lane <= read_lane + LANE_W'(1);
    end
    head_lane <= read_lane;
  end

  assign dump_load = strobe_2;
  assign final_done = final_wait == 3'd1;

  // A new dump must never land while the last one is still being read out.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(strobe_2 && read_run)) else $error("energy_unit: dump loaded during the readout");
    end
  end

  // READOUT AND ROUNDING
  // A lane holds u = (I + Q) / 2 and v = (I - Q) / 2 of each antenna as raw 18-bit sums. Here they
  // become I = u + v and Q = u - v, rounded and saturated to 16 bits, once for all lanes.
  logic [ENTRY_W-1:0] read_entry;
  logic [1:0]         read_round;
  logic               entry_valid;
  logic               entry_dump;
  logic               entry_finger;
  logic               entry_first;
  logic [3:0]         entry_shift;
  logic [15:0]        entry_tag;
  logic [63:0]        entry_sums;

  assign read_entry = lane_entry[read_lane];
  assign read_round = read_entry[73:72];

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) return 16'h7fff;
    if (value < -20'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    {entry_valid, entry_dump, entry_finger, entry_first, entry_shift} <= read_entry[81:74];
    entry_tag <= lane_tag[read_lane];
    for (int a = 0; a < 2; a++) begin
      logic signed [19:0] u;
      logic signed [19:0] v;
      logic signed [19:0] half;
      u = 20'(signed'(read_entry[36 * a +: 18]));
      v = 20'(signed'(read_entry[36 * a + 18 +: 18]));
      half = read_round == 2'd0 ? 20'sd0 : 20'sd1 <<< (read_round - 2'd1);
      entry_sums[32 * a +: 16] <= saturate16((u + v + half) >>> read_round);
      entry_sums[32 * a + 16 +: 16] <= saturate16((u - v + half) >>> read_round);
    end
  end

  // LANE MASKS
  logic [LANES-1:0] lane_granted [2];
  logic [LANES-1:0] lane_finger [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_granted[0] <= '0;
      lane_granted[1] <= '0;
    end else begin
      if (pass_start) begin
        lane_granted[next_slot] <= '0;
      end
      if (head_run && nc_index == 2'd0) begin
        lane_granted[nc_slot][head_lane] <= entry_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_run && nc_index == 2'd0) begin
      lane_finger[nc_slot][head_lane] <= entry_finger;
    end
  end

  // NC ACCESS AT THE HEAD
  // Lane j keeps its words in SRAM j%2. Each lane reads at the head and writes five cycles later,
  // an odd distance, so the read of one lane and the write of another never meet in one SRAM.
  // The head slot carries the tag (first strobe), a finger's word 0, or the running-sum read.
  logic        head_finger;
  logic        head_read;
  logic        head_tag;
  logic        head_access;
  logic        head_write;
  logic        head_mem;
  logic [7:0]  head_addr;
  logic [31:0] head_wdata;

  assign head_finger = head_run & entry_valid & entry_dump & entry_finger;
  assign head_read = head_run & entry_valid & entry_dump & !entry_finger & !entry_first;
  assign head_tag = head_run & entry_valid & (nc_index == 2'd0) & !head_finger & !head_read;
  assign head_access = head_finger | head_read | head_tag;
  assign head_write = head_finger | head_tag;
  assign head_mem = head_lane[0];
  assign head_addr = {nc_slot, 5'(head_lane >> 1), head_tag ? 2'd2 : 2'd0};
  assign head_wdata = head_tag ? {16'd0, entry_tag} : entry_sums[31:0];

  // SQUARES AND SUM
  logic               p1_valid;
  logic               p2_valid;
  logic               p3_valid;
  logic               p4_valid;
  logic               p5_valid;
  logic               p1_finger;
  logic               p2_finger;
  logic               p3_finger;
  logic               p4_finger;
  logic               p5_finger;
  logic               p1_first;
  logic               p2_first;
  logic [3:0]         p1_shift;
  logic [3:0]         p2_shift;
  logic [3:0]         p3_shift;
  logic [LANE_W-1:0]  p1_lane;
  logic [LANE_W-1:0]  p2_lane;
  logic [LANE_W-1:0]  p3_lane;
  logic [LANE_W-1:0]  p4_lane;
  logic [LANE_W-1:0]  p5_lane;
  logic [31:0]        p1_word;
  logic [31:0]        p2_word;
  logic [31:0]        p3_word;
  logic [31:0]        p4_word;
  logic [15:0]        high_square [4];
  logic signed [16:0] cross_product [4];
  logic [15:0]        low_square [4];
  logic [30:0]        square [4];
  logic [32:0]        energy;
  logic [32:0]        energy_shifted;
  logic [31:0]        running_sum;
  logic [31:0]        p4_running_sum;
  logic [31:0]        p5_wdata;
  logic [31:0]        rdata_a;
  logic [31:0]        rdata_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
    end else begin
      p1_valid <= head_run & entry_valid & entry_dump;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
    end
  end

  // Each 16-bit square is split into byte products: x^2 = h^2 << 16 + h*l << 9 + l^2.
  always_ff @(posedge clk) begin
    p1_finger <= entry_finger;
    p1_first <= entry_first;
    p1_shift <= entry_shift;
    p1_lane <= head_lane;
    p1_word <= entry_sums[63:32];
    for (int k = 0; k < 4; k++) begin
      logic signed [7:0] high;
      logic [7:0] low;
      high = signed'(entry_sums[16 * k + 8 +: 8]);
      low = entry_sums[16 * k +: 8];
      high_square[k] <= 16'(16'(high) * 16'(high));
      cross_product[k] <= high * signed'({1'b0, low});
      low_square[k] <= low * low;
    end

    p2_finger <= p1_finger;
    p2_first <= p1_first;
    p2_shift <= p1_shift;
    p2_lane <= p1_lane;
    p2_word <= p1_word;
    for (int k = 0; k < 4; k++) begin
      square[k] <= 31'(({16'd0, high_square[k]} << 16) + (32'(cross_product[k]) << 9) + {16'd0, low_square[k]});
    end

    p3_finger <= p2_finger;
    p3_shift <= p2_shift;
    p3_lane <= p2_lane;
    p3_word <= p2_word;
    energy <= 33'(square[0]) + 33'(square[1]) + 33'(square[2]) + 33'(square[3]);
    running_sum <= p2_first ? 32'd0 : (p2_lane[0] ? rdata_b : rdata_a);

    p4_finger <= p3_finger;
    p4_lane <= p3_lane;
    p4_word <= p3_word;
    energy_shifted <= energy >> p3_shift;
    p4_running_sum <= running_sum;

    p5_finger <= p4_finger;
    p5_lane <= p4_lane;
    if (p4_finger) begin
      p5_wdata <= p4_word;
    end else begin
      p5_wdata <= (34'(p4_running_sum) + 34'(energy_shifted) > 34'hffff_ffff) ? 32'hffff_ffff
                : p4_running_sum + energy_shifted[31:0];
    end
  end

  // Write of the new sum (search) or word 1 (finger).
  logic       tail_write;
  logic       tail_mem;
  logic [7:0] tail_addr;

  assign tail_write = p5_valid;
  assign tail_mem = p5_lane[0];
  assign tail_addr = {nc_slot, 5'(p5_lane >> 1), p5_finger ? 2'd1 : 2'd0};

  // DRAIN
  // Results leave in lane order: tag read, then one word (search) or two (finger).
  // The drain takes an SRAM only in cycles that the NC updates leave free.
  logic              drain_run;
  logic [LANE_W-1:0] drain_lane;
  logic [1:0]        drain_step;
  logic              drain_granted;
  logic              drain_is_finger;
  logic              drain_mem;
  logic              drain_mem_free;
  logic              drain_issue;
  logic              drain_lane_done;
  logic [7:0]        drain_addr;
  logic [1:0]        drain_kind;
  logic              return_1_valid;
  logic              return_1_tag;
  logic [1:0]        return_1_kind;
  logic [LANE_W-1:0] return_1_lane;
  logic              return_2_valid;
  logic              return_2_tag;
  logic [1:0]        return_2_kind;
  logic [LANE_W-1:0] return_2_lane;
  logic [15:0]       drain_tag;
  logic [2:0]        fifo_count;
  logic [2:0]        in_flight;
  logic              credit;
  logic              nc_use_a;
  logic              nc_use_b;

  assign nc_use_a = (head_access & !head_mem) | (tail_write & !tail_mem);
  assign nc_use_b = (head_access & head_mem) | (tail_write & tail_mem);

  assign drain_granted = lane_granted[drain_slot][drain_lane];
  assign drain_is_finger = lane_finger[drain_slot][drain_lane];
  assign drain_mem = drain_lane[0];
  assign drain_mem_free = drain_mem ? !nc_use_b : !nc_use_a;
  assign in_flight = 3'(return_1_valid & !return_1_tag) + 3'(return_2_valid & !return_2_tag);
  assign credit = fifo_count + in_flight < 3'(FIFO_DEPTH);
  assign drain_issue = drain_run & drain_granted & drain_mem_free & (drain_step == 2'd0 | credit);
  assign drain_lane_done = drain_run & (!drain_granted
                         | (drain_issue & drain_step == 2'd1 & !drain_is_finger)
                         | (drain_issue & drain_step == 2'd2));
  assign drain_finish = drain_lane_done & drain_lane == LANE_W'(LANES - 1);
  assign drain_addr = {drain_slot, 5'(drain_lane >> 1), drain_step == 2'd0 ? 2'd2 : (drain_step == 2'd2 ? 2'd1 : 2'd0)};
  assign drain_kind = drain_step == 2'd2 ? KIND_FINGER_ANT1 : (drain_is_finger ? KIND_FINGER_ANT0 : KIND_ENERGY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_run <= 1'b0;
      drain_lane <= '0;
      drain_step <= 2'd0;
      return_1_valid <= 1'b0;
      return_2_valid <= 1'b0;
    end else begin
      if (!drain_run) begin
        drain_run <= slot_ready[drain_slot];
        drain_lane <= '0;
        drain_step <= 2'd0;
      end else if (drain_lane_done) begin
        drain_run <= !drain_finish;
        drain_lane <= drain_lane + LANE_W'(1);
        drain_step <= 2'd0;
      end else if (drain_issue) begin
        drain_step <= drain_step + 2'd1;
      end
      return_1_valid <= drain_issue;
      return_2_valid <= return_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_1_tag <= drain_step == 2'd0;
    return_1_kind <= drain_kind;
    return_1_lane <= drain_lane;
    return_2_tag <= return_1_tag;
    return_2_kind <= return_1_kind;
    return_2_lane <= return_1_lane;
  end

  // RESULT FIFO
  logic [RESULT_W-1:0] fifo [FIFO_DEPTH];
  logic [1:0]          fifo_write;
  logic [1:0]          fifo_read;
  logic                fifo_push;
  logic                fifo_pop;
  logic [31:0]         return_data;

  assign return_data = return_2_lane[0] ? rdata_b : rdata_a;
  assign fifo_push = return_2_valid & !return_2_tag;
  // MBIST takes the SRAMs from the middle of any traffic, so the unit stops
  // for good once it starts: results in flight are lost until the next reset.
  logic halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else if (bist_mode_a || bist_mode_b) begin
      halted <= 1'b1;
    end
  end

  assign fifo_pop = own_valid & own_ready;
  assign own_valid = fifo_count != 3'd0 && !halted;
  assign own_data = fifo[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (return_2_valid & return_2_tag) begin
      drain_tag <= return_data[15:0];
    end
    if (fifo_push) begin
      fifo[fifo_write] <= {return_2_kind, lane_base + 8'(return_2_lane), drain_tag, return_data};
    end
  end

  // SRAMS
  logic        req_a;
  logic        we_a;
  logic [7:0]  addr_a;
  logic [31:0] wdata_a;
  logic        busy_a;
  logic        req_b;
  logic        we_b;
  logic [7:0]  addr_b;
  logic [31:0] wdata_b;
  logic        busy_b;

  always_comb begin
    req_a = 1'b0;
    we_a = 1'b0;
    addr_a = drain_addr;
    wdata_a = p5_wdata;
    if (head_access && !head_mem) begin
      req_a = 1'b1;
      we_a = head_write;
      addr_a = head_addr;
      wdata_a = head_wdata;
    end else if (tail_write && !tail_mem) begin
      req_a = 1'b1;
      we_a = 1'b1;
      addr_a = tail_addr;
    end else if (drain_issue && !drain_mem) begin
      req_a = 1'b1;
    end
    if (halted || bist_mode_a) begin
      req_a = 1'b0;
    end

    req_b = 1'b0;
    we_b = 1'b0;
    addr_b = drain_addr;
    wdata_b = p5_wdata;
    if (head_access && head_mem) begin
      req_b = 1'b1;
      we_b = head_write;
      addr_b = head_addr;
      wdata_b = head_wdata;
    end else if (tail_write && tail_mem) begin
      req_b = 1'b1;
      we_b = 1'b1;
      addr_b = tail_addr;
    end else if (drain_issue && drain_mem) begin
      req_b = 1'b1;
    end
    if (halted || bist_mode_b) begin
      req_b = 1'b0;
    end
  end

  sram_wrap_256x32 u_sram_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req_a),
    .we         (we_a),
    .addr       (addr_a),
    .wdata      (wdata_a),
    .rdata      (rdata_a),
    .bist_mode  (bist_mode_a),
    .bist_req   (bist_req_a),
    .bist_we    (bist_we_a),
    .bist_addr  (bist_addr_a),
    .bist_wdata (bist_wdata_a),
    .busy       (busy_a)
  );

  sram_wrap_256x32 u_sram_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req_b),
    .we         (we_b),
    .addr       (addr_b),
    .wdata      (wdata_b),
    .rdata      (rdata_b),
    .bist_mode  (bist_mode_b),
    .bist_req   (bist_req_b),
    .bist_we    (bist_we_b),
    .bist_addr  (bist_addr_b),
    .bist_wdata (bist_wdata_b),
    .busy       (busy_b)
  );

  assign bist_rdata_a = rdata_a;
  assign bist_rdata_b = rdata_b;

  // Functional traffic must be idle while the BIST switch guard is up.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(busy_a && req_a)) else $error("energy_unit: access to SRAM a during the BIST guard");
      assert (!(busy_b && req_b)) else $error("energy_unit: access to SRAM b during the BIST guard");
    end
  end

endmodule
