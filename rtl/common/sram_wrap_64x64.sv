// Single-port 64x64 SRAM with a registered read port and a guarded BIST switch.
module sram_wrap_64x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          req,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,
  input  logic          bist_mode,
  input  logic          bist_req,
  input  logic          bist_we,
  input  logic [5:0]    bist_addr,
  input  logic [63:0]   bist_wdata,
  output logic          busy
);

  // BIST ENABLE AND GUARD
  // The macro forbids any access in the cycle before and the cycle after A_BIST_EN changes.
  // bist_mode is registered once more so the change is known a cycle ahead.
  logic mode_q;
  logic bist_en_q;
  logic switched_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      bist_en_q <= 1'b0;
      switched_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      bist_en_q <= mode_q;
      switched_q <= mode_q != bist_en_q;
    end
  end

  assign busy = (mode_q != bist_en_q) | switched_q;

  // MACRO
  logic          men;
  logic          bist_men;
  logic [63:0]   dout;

  assign men = req & ~busy & ~bist_en_q;
  assign bist_men = bist_req & ~busy & bist_en_q;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // GUARD CHECK
  // A change of A_BIST_EN seen at an edge means that edge and the one before carried no access.
  always_ff @(posedge clk) begin
    if (rst_n && bist_en_q != $past(bist_en_q)) begin
      assert (!men && !bist_men && !$past(men) && !$past(bist_men))
        else $error("sram_wrap_64x64: access next to a change of A_BIST_EN");
    end
  end

endmodule
