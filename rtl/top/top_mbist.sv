// Memory BIST of the top SRAMs and the slices, started from the TAP.
module top_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // TAP (tck domain) and result
  input  logic        mbist_go,
  output logic [9:0]  mbist_result,     // {fail per unit, fail, done}
  output logic        mbist_running,

  // scheduler and buffer
  output logic        mbist_stop,
  input  logic        sched_idle,

  // slices
  output logic        slice_mbist_start,
  input  logic [3:0]  slice_mbist_done,
  input  logic [3:0]  slice_mbist_fail,

  // sample buffer SRAM 0
  output logic        bist_mode_sample0,
  output logic        bist_req_sample0,
  output logic        bist_we_sample0,
  output logic [8:0]  bist_addr_sample0,
  output logic [63:0] bist_wdata_sample0,
  input  logic [63:0] bist_rdata_sample0,

  // sample buffer SRAM 1
  output logic        bist_mode_sample1,
  output logic        bist_req_sample1,
  output logic        bist_we_sample1,
  output logic [8:0]  bist_addr_sample1,
  output logic [63:0] bist_wdata_sample1,
  input  logic [63:0] bist_rdata_sample1,

  // finger state SRAM
  output logic        bist_mode_finger,
  output logic        bist_req_finger,
  output logic        bist_we_finger,
  output logic [5:0]  bist_addr_finger,
  output logic [63:0] bist_wdata_finger,
  input  logic [63:0] bist_rdata_finger,

  // peak sorter SRAM
  output logic        bist_mode_peak,
  output logic        bist_req_peak,
  output logic        bist_we_peak,
  output logic [7:0]  bist_addr_peak,
  output logic [31:0] bist_wdata_peak,
  input  logic [31:0] bist_rdata_peak
);

  localparam logic [5:0] DRAIN_CYCLES = 6'd63;
  localparam logic [3:0] IGNORE_CYCLES = 4'd15;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    STOPPING,
    TESTING,
    FINISH
  } state_t;

  // START REQUEST
  // The request is synchronized inverted, so the synchronizer's reset value reads as a
  // request already high and one held through a core reset is not taken as new.
  logic go_n;
  logic go;
  logic go_last;
  logic go_rise;

  sync_2ff u_go_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~mbist_go),
    .q     (go_n)
  );

  assign go = ~go_n;
  assign go_rise = go & ~go_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_last <= 1'b1;
    end else begin
      go_last <= go;
    end
  end

  // SEQUENCE
  state_t     state;
  logic [5:0] drain_count;
  logic [3:0] ignore_count;
  logic [2:0] settle_count;
  logic       march_start;
  logic [3:0] march_done;
  logic [3:0] march_fail;
  logic       all_done;

  assign all_done = (&march_done) & (&slice_mbist_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= '0;
      ignore_count <= '0;
      settle_count <= '0;
      mbist_stop <= 1'b0;
      mbist_running <= 1'b0;
      march_start <= 1'b0;
      slice_mbist_start <= 1'b0;
    end else begin
      march_start <= 1'b0;
      slice_mbist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (go_rise) begin
            // The stop stays on after the test, since the block needs a core reset before it searches again.
            mbist_stop <= 1'b1;
            mbist_running <= 1'b1;
            drain_count <= '0;
            state <= STOPPING;
          end
        end
        STOPPING: begin
          // Wait for the scheduler to go idle and then for the passes in flight to leave.
          if (!sched_idle) begin
            drain_count <= '0;
          end else if (drain_count != DRAIN_CYCLES) begin
            drain_count <= drain_count + 6'd1;
          end else begin
            march_start <= 1'b1;
            slice_mbist_start <= 1'b1;
            ignore_count <= '0;
            state <= TESTING;
          end
        end
        TESTING: begin
          // The slices' done may still show the last run for a few cycles after the start.
          if (ignore_count != IGNORE_CYCLES) begin
            ignore_count <= ignore_count + 4'd1;
          end else if (all_done) begin
            settle_count <= '0;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (settle_count != SETTLE_CYCLES - 3'd1) begin
            settle_count <= settle_count + 3'd1;
          end else begin
            mbist_running <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MARCHES
  mbist_march #(.ADDR_W(9), .DATA_W(64)) u_march_sample0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (march_start),
    .done       (march_done[0]),
    .fail       (march_fail[0]),
    .bist_mode  (bist_mode_sample0),
    .bist_req   (bist_req_sample0),
    .bist_we    (bist_we_sample0),
    .bist_addr  (bist_addr_sample0),
    .bist_wdata (bist_wdata_sample0),
    .bist_rdata (bist_rdata_sample0),
    .busy       (1'b0)
  );

  mbist_march #(.ADDR_W(9), .DATA_W(64)) u_march_sample1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (march_start),
    .done       (march_done[1]),
    .fail       (march_fail[1]),
    .bist_mode  (bist_mode_sample1),
    .bist_req   (bist_req_sample1),
    .bist_we    (bist_we_sample1),
    .bist_addr  (bist_addr_sample1),
    .bist_wdata (bist_wdata_sample1),
    .bist_rdata (bist_rdata_sample1),
    .busy       (1'b0)
  );

  mbist_march #(.ADDR_W(6), .DATA_W(64)) u_march_finger (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (march_start),
    .done       (march_done[2]),
    .fail       (march_fail[2]),
    .bist_mode  (bist_mode_finger),
    .bist_req   (bist_req_finger),
    .bist_we    (bist_we_finger),
    .bist_addr  (bist_addr_finger),
    .bist_wdata (bist_wdata_finger),
    .bist_rdata (bist_rdata_finger),
    .busy       (1'b0)
  );

  mbist_march #(.ADDR_W(8), .DATA_W(32)) u_march_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (march_start),
    .done       (march_done[3]),
    .fail       (march_fail[3]),
    .bist_mode  (bist_mode_peak),
    .bist_req   (bist_req_peak),
    .bist_we    (bist_we_peak),
    .bist_addr  (bist_addr_peak),
    .bist_wdata (bist_wdata_peak),
    .bist_rdata (bist_rdata_peak),
    .busy       (1'b0)
  );

  // RESULT
  // The TAP samples all ten bits at once, so done must never change close to a fail bit. Done
  // rises SETTLE_CYCLES after the fail bits are written, and a core reset clears it at once.
  // The fail bits have no reset: they hold through a core reset and are cleared SETTLE_CYCLES
  // after its release.
  logic [7:0] unit_fail;
  logic       any_fail;
  logic       result_done;
  logic [2:0] wake_count;
  logic       fail_clear;
  logic       fail_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (wake_count != SETTLE_CYCLES) begin
      wake_count <= wake_count + 3'd1;
    end
  end

  assign fail_clear = (wake_count == SETTLE_CYCLES - 3'd1) | march_start;
  assign fail_write = (state == TESTING) & (ignore_count == IGNORE_CYCLES) & all_done;

  always_ff @(posedge clk) begin
    if (fail_clear) begin
      unit_fail <= '0;
      any_fail <= 1'b0;
    end else if (fail_write) begin
      unit_fail <= {slice_mbist_fail, march_fail};
      any_fail <= |{slice_mbist_fail, march_fail};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
    end else if (state == IDLE && go_rise) begin
      result_done <= 1'b0;
    end else if (state == FINISH && settle_count == SETTLE_CYCLES - 3'd1) begin
      result_done <= 1'b1;
    end
  end

  assign mbist_result = {unit_fail, any_fail, result_done};

  // CHECKS
  done_after_fail: assert property (@(posedge clk) disable iff (!rst_n)
    result_done |-> $stable(mbist_result[9:1]) && $past($stable(mbist_result[9:1]))
                    && $past($stable(mbist_result[9:1]), 2) && $past($stable(mbist_result[9:1]), 3))
    else $error("top_mbist: done high within four cycles of a change of the fail bits");

  start_when_stopped: assert property (@(posedge clk) disable iff (!rst_n)
    march_start |-> mbist_stop && $past(sched_idle))
    else $error("top_mbist: march started while passes may still run");

endmodule
