// Configuration registers, written and read by the ring node through a four-phase handshake.
module config_regs (
  input  logic         clk,
  input  logic         rst_n,

  // ring node side (ring_clk domain)
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_ready,
  output logic [15:0]  cfg_rdata,

  // read-only inputs
  input  logic [15:0]  half_count,
  input  logic         buffer_synced,
  input  logic         mbist_running,

  // control
  output logic         ctrl_search,
  output logic         ctrl_fingers,
  output logic         ctrl_drc,

  // search
  output logic [15:0]  srch_start,
  output logic [15:0]  srch_count,
  output logic [14:0]  srch_pn_i,
  output logic [14:0]  srch_pn_q,
  output logic [15:0]  srch_half,
  output logic [1:0]   srch_segment,
  output logic         srch_evdo,
  output logic [5:0]   srch_walsh,
  output logic [3:0]   srch_nc_shift,
  output logic [2:0]   bin_shift,
  output logic [15:0]  bin_thr,
  output logic         srch_base_load,

  // fingers
  output logic [3:0]   fng_alpha,
  output logic [3:0]   fng_el_shift,
  output logic [7:0]   fng_el_thr,
  output logic         fng_load,
  output logic [3:0]   fng_load_finger,
  output logic         fng_load_enable,
  output logic         fng_load_evdo,
  output logic [5:0]   fng_load_walsh,
  output logic [17:0]  fng_load_pos,
  output logic [14:0]  fng_load_pn_i,
  output logic [14:0]  fng_load_pn_q,
  output logic [15:0]  fng_load_half,

  // DRC
  output logic [15:0]  drc_noise,
  output logic [255:0] drc_thr
);

  // ADDRESSES
  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_SRCH_START = 8'h01;
  localparam logic [7:0] A_SRCH_COUNT = 8'h02;
  localparam logic [7:0] A_SRCH_PN_I = 8'h03;
  localparam logic [7:0] A_SRCH_PN_Q = 8'h04;
  localparam logic [7:0] A_SRCH_HALF = 8'h05;
  localparam logic [7:0] A_SRCH_CFG = 8'h06;
  localparam logic [7:0] A_BIN_CFG = 8'h07;
  localparam logic [7:0] A_BIN_THR = 8'h08;
  localparam logic [7:0] A_FNG_POS_LO = 8'h10;
  localparam logic [7:0] A_FNG_POS_HI = 8'h11;
  localparam logic [7:0] A_FNG_PN_I = 8'h12;
  localparam logic [7:0] A_FNG_PN_Q = 8'h13;
  localparam logic [7:0] A_FNG_HALF = 8'h14;
  localparam logic [7:0] A_FNG_CMD = 8'h15;
  localparam logic [7:0] A_FNG_CFG = 8'h16;
  localparam logic [7:0] A_DRC_NOISE = 8'h18;
  localparam logic [3:0] A_DRC_THR_PAGE = 4'h2;
  localparam logic [7:0] A_HALF_COUNT = 8'h30;
  localparam logic [7:0] A_STATUS = 8'h31;

  // WAKE-UP
  // cfg_ready stays low for 32 cycles after reset, so the ring node's ready synchronizer, which
  // the reset clears at once, is released with a low input.
  logic [4:0] wake_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= '0;
      cfg_ready <= 1'b0;
    end else begin
      if (wake_count != '1) begin
        wake_count <= wake_count + 5'd1;
      end
      cfg_ready <= &wake_count;
    end
  end

  // HANDSHAKE
  // A request that stayed high through a reset is not served until it has been seen low,
  // because the ring side may already have taken that access as done. The synchronizer
  // shows the real request only once cfg_ready is up.
  logic request;
  logic armed;
  logic perform;
  logic write;
  logic read;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request)
  );

  assign perform = request & armed & cfg_ready;
  assign write = perform & cfg_we;
  assign read = perform & ~cfg_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= cfg_ready;
        cfg_ack <= 1'b0;
      end else if (perform) begin
        armed <= 1'b0;
        cfg_ack <= 1'b1;
      end
    end
  end

  // REGISTERS
  logic [15:0] ctrl;
  logic [15:0] srch_pn_i_word;
  logic [15:0] srch_pn_q_word;
  logic [15:0] srch_cfg;
  logic [7:0]  bin_cfg;
  logic [15:0] fng_pos_lo;
  logic [15:0] fng_pos_hi;
  logic [15:0] fng_pn_i_word;
  logic [15:0] fng_pn_q_word;
  logic [15:0] fng_cmd;
  logic [15:0] fng_cfg;
  logic [15:0] drc_thr_word [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 16'h0000;
      srch_start <= 16'h0000;
      srch_count <= 16'd128;
      srch_pn_i_word <= 16'h0001;
      srch_pn_q_word <= 16'h0001;
      srch_half <= 16'h0000;
      srch_cfg <= 16'h0020;
      bin_cfg <= 8'h01;
      bin_thr <= 16'h0001;
      fng_pos_lo <= 16'h0000;
      fng_pos_hi <= 16'h0000;
      fng_pn_i_word <= 16'h0001;
      fng_pn_q_word <= 16'h0001;
      fng_load_half <= 16'h0000;
      fng_cmd <= 16'h0000;
      fng_cfg <= 16'h0404;
      drc_noise <= 16'h0000;
      for (int i = 0; i < 16; i++) begin
        drc_thr_word[i] <= 16'h0000;
      end
    end else if (write) begin
      case (cfg_addr)
        A_CTRL: ctrl <= cfg_wdata;
        A_SRCH_START: srch_start <= cfg_wdata;
        A_SRCH_COUNT: srch_count <= cfg_wdata;
        A_SRCH_PN_I: srch_pn_i_word <= cfg_wdata;
        A_SRCH_PN_Q: srch_pn_q_word <= cfg_wdata;
        A_SRCH_HALF: srch_half <= cfg_wdata;
        A_SRCH_CFG: srch_cfg <= cfg_wdata;
        A_BIN_CFG: bin_cfg <= cfg_wdata[7:0];
        A_BIN_THR: bin_thr <= cfg_wdata;
        A_FNG_POS_LO: fng_pos_lo <= cfg_wdata;
        A_FNG_POS_HI: fng_pos_hi <= cfg_wdata;
        A_FNG_PN_I: fng_pn_i_word <= cfg_wdata;
        A_FNG_PN_Q: fng_pn_q_word <= cfg_wdata;
        A_FNG_HALF: fng_load_half <= cfg_wdata;
        A_FNG_CMD: fng_cmd <= cfg_wdata;
        A_FNG_CFG: fng_cfg <= cfg_wdata;
        A_DRC_NOISE: drc_noise <= cfg_wdata;
        default: begin
          if (cfg_addr[7:4] == A_DRC_THR_PAGE) begin
            drc_thr_word[cfg_addr[3:0]] <= cfg_wdata;
          end
        end
      endcase
    end
  end

  // LOAD STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_base_load <= 1'b0;
      fng_load <= 1'b0;
    end else begin
      srch_base_load <= write & (cfg_addr == A_SRCH_PN_I | cfg_addr == A_SRCH_PN_Q | cfg_addr == A_SRCH_HALF);
      fng_load <= write & (cfg_addr == A_FNG_CMD);
    end
  end

  // READ DATA
  // Not reset, and loaded only when a read is served, so a core reset never changes
  // the value that the ring node is about to return.
  logic [15:0] read_value;

  always_comb begin
    case (cfg_addr)
      A_CTRL: read_value = ctrl;
      A_SRCH_START: read_value = srch_start;
      A_SRCH_COUNT: read_value = srch_count;
      A_SRCH_PN_I: read_value = srch_pn_i_word;
      A_SRCH_PN_Q: read_value = srch_pn_q_word;
      A_SRCH_HALF: read_value = srch_half;
      A_SRCH_CFG: read_value = srch_cfg;
      A_BIN_CFG: read_value = {8'h00, bin_cfg};
      A_BIN_THR: read_value = bin_thr;
      A_FNG_POS_LO: read_value = fng_pos_lo;
      A_FNG_POS_HI: read_value = fng_pos_hi;
      A_FNG_PN_I: read_value = fng_pn_i_word;
      A_FNG_PN_Q: read_value = fng_pn_q_word;
      A_FNG_HALF: read_value = fng_load_half;
      A_FNG_CMD: read_value = fng_cmd;
      A_FNG_CFG: read_value = fng_cfg;
      A_DRC_NOISE: read_value = drc_noise;
      A_HALF_COUNT: read_value = half_count;
      A_STATUS: read_value = {14'h0000, mbist_running, buffer_synced};
      default: begin
        if (cfg_addr[7:4] == A_DRC_THR_PAGE) begin
          read_value = drc_thr_word[cfg_addr[3:0]];
        end else begin
          read_value = 16'h0000;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      cfg_rdata <= read_value;
    end
  end

  // FIELDS
  assign ctrl_search = ctrl[0];
  assign ctrl_fingers = ctrl[1];
  assign ctrl_drc = ctrl[2];
  assign srch_pn_i = srch_pn_i_word[14:0];
  assign srch_pn_q = srch_pn_q_word[14:0];
  assign srch_segment = srch_cfg[1:0];
  assign srch_evdo = srch_cfg[2];
  assign srch_walsh = srch_cfg[8:3];
  assign srch_nc_shift = srch_cfg[15:12];
  assign bin_shift = bin_cfg[2:0];
  assign fng_alpha = fng_cfg[3:0];
  assign fng_el_shift = fng_cfg[7:4];
  assign fng_el_thr = fng_cfg[15:8];
  assign fng_load_finger = fng_cmd[3:0];
  assign fng_load_enable = fng_cmd[4];
  assign fng_load_evdo = fng_cmd[5];
  assign fng_load_walsh = fng_cmd[11:6];
  assign fng_load_pos = {fng_pos_hi[1:0], fng_pos_lo};
  assign fng_load_pn_i = fng_pn_i_word[14:0];
  assign fng_load_pn_q = fng_pn_q_word[14:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drc_thr[16 * i +: 16] = drc_thr_word[i];
    end
  end

  // CHECKS
  serve_once: assert property (@(posedge clk) disable iff (!rst_n)
    cfg_ack |-> !perform)
    else $error("config_regs: access served twice in one handshake");

endmodule
