// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST instructions.
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_go,          // high for one TCK period after Update-DR with 1
  input  logic [9:0] mbist_result       // clk domain: {fail per unit, fail, done}
);

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] OP_IDCODE = 4'h2;
  localparam logic [3:0] OP_MBIST_GO = 4'h8;
  localparam logic [3:0] OP_MBIST_RES = 4'h9;
  localparam logic [31:0] IDCODE = 32'h0A5E_C0DF;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // CONTROLLER
  // trst_n acts on the state directly and is not synchronized: the first TCK edge
  // after its release must already be a state step.
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= OP_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= OP_IDCODE;
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // MBIST RESULT
  // All ten bits share one synchronizer. The core changes done only several core cycles away
  // from the fail bits, so a capture reads done 0 or done 1 with the final fail bits.
  logic [9:0] result;

  sync_2ff #(.W(10)) u_result_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_result),
    .q     (result)
  );

  // DATA REGISTERS
  // One shift register serves all instructions. TDI enters at the top bit of the
  // selected length: 32 for IDCODE, 16 for MBIST_RES and 1 otherwise.
  logic [31:0] dr;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        OP_IDCODE: dr <= IDCODE;
        OP_MBIST_RES: dr <= {22'h000000, result};
        default: dr[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        OP_IDCODE: dr <= {tdi, dr[31:1]};
        OP_MBIST_RES: dr[15:0] <= {tdi, dr[15:1]};
        default: dr[0] <= tdi;
      endcase
    end
  end

  // MBIST START
  // A level that follows Update-DR for one TCK period, rather than a toggle, so that
  // trst_n clearing it is never taken as a new request.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_go <= 1'b0;
    end else begin
      mbist_go <= (state == UPDATE_DR) & (ir == OP_MBIST_GO) & dr[0];
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
