// March C- test of one SRAM wrapper through its BIST port.
module mbist_march #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic              fail,
  output logic              bist_mode,
  output logic              bist_req,
  output logic              bist_we,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_wdata,
  input  logic [DATA_W-1:0] bist_rdata,   // two cycles after the read request
  input  logic              busy
);

  // The wrapper blocks its SRAM for two cycles starting one cycle after bist_mode
  // changes. SETTLE covers that window even where busy is not connected.
  localparam logic [2:0] SETTLE = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  state_t state;
  logic [2:0] element;
  logic [2:0] wait_count;
  logic       down;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic [2:0] element_next;
  logic       down_next;

  assign down = (element == 3'd3) | (element == 3'd4);
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign last_address = down ? (bist_addr == '0) : (bist_addr == '1);
  assign element_next = element + 3'd1;
  assign down_next = (element_next == 3'd3) | (element_next == 3'd4);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      wait_count <= '0;
      done <= 1'b0;
      bist_mode <= 1'b0;
      bist_req <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            bist_mode <= 1'b1;
            wait_count <= '0;
            state <= ENTER;
          end
        end
        ENTER: begin
          if (wait_count != SETTLE) begin
            wait_count <= wait_count + 3'd1;
          end else if (!busy) begin
            element <= '0;
            bist_req <= 1'b1;
            bist_we <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (has_read & has_write & ~bist_we) begin
            bist_we <= 1'b1;
          end else if (!last_address) begin
            bist_we <= ~has_read;
          end else if (element != LAST_ELEMENT) begin
            element <= element_next;
            bist_we <= 1'b0;
          end else begin
            bist_req <= 1'b0;
            bist_we <= 1'b0;
            wait_count <= '0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          // The last read is compared two cycles after its request.
          if (wait_count != 3'd3) begin
            wait_count <= wait_count + 3'd1;
          end else if (!busy) begin
            bist_mode <= 1'b0;
            wait_count <= '0;
            state <= LEAVE;
          end
        end
        LEAVE: begin
          if (wait_count != SETTLE) begin
            wait_count <= wait_count + 3'd1;
          end else if (!busy) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          bist_mode <= 1'b0;
          bist_req <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND DATA
  logic step;

  assign step = ~(has_read & has_write & ~bist_we);

  always_ff @(posedge clk) begin
    if (state == ENTER) begin
      bist_addr <= '0;
    end else if (state == RUN && step) begin
      if (last_address) begin
        bist_addr <= down_next ? '1 : '0;
      end else begin
        bist_addr <= down ? bist_addr - 1'b1 : bist_addr + 1'b1;
      end
    end
  end

  assign bist_wdata = {DATA_W{write_value}};

  // COMPARE
  logic read_issued;
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;

  assign read_issued = (state == RUN) & ~bist_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_1 <= read_issued;
      check_2 <= check_1;
      expect_1 <= read_value;
      expect_2 <= expect_1;
      if (state == IDLE && start) begin
        fail <= 1'b0;
      end else if (check_2 && bist_rdata != {DATA_W{expect_2}}) begin
        fail <= 1'b1;
      end
    end
  end

  // CHECKS
  request_in_mode: assert property (@(posedge clk) disable iff (!rst_n)
    bist_req |-> bist_mode)
    else $error("mbist_march: request without bist_mode");

endmodule
