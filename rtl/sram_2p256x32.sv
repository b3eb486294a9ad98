// Two-port 256x32 SRAM with output registers, BIST ports and a collision check.
module sram_2p256x32 (
  input  logic        clk,
  input  logic        hold,          // functional enables off, ahead of a reset or BIST
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_rd_data,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_rd_data,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  output logic [31:0] bist_a_rd_data,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm,
  output logic [31:0] bist_b_rd_data
);

  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_a_ren;
  logic        macro_b_ren;
  logic        bist_a_ren;
  logic        bist_b_ren;
  logic        a_read_issued;
  logic        b_read_issued;
  logic        a_read_pending_reg;
  logic        b_read_pending_reg;
  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;
  logic [31:0] a_dout_reg;
  logic [31:0] b_dout_reg;

  assign macro_a_men = a_men & ~hold;
  assign macro_b_men = b_men & ~hold;
  assign macro_a_ren = ~a_wen;
  assign macro_b_ren = ~b_wen;
  assign bist_a_ren = ~bist_a_wen;
  assign bist_b_ren = ~bist_b_wen;

  // each port's functional and BIST clocks share one net
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (a_wen),
    .A_REN       (macro_a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   (bist_a_bm),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (b_wen),
    .B_REN       (macro_b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   (bist_b_bm)
  );

  // OUTPUT REGISTERS
  assign a_read_issued = bist_en ? (bist_a_men & ~bist_a_wen) : (macro_a_men & ~a_wen);
  assign b_read_issued = bist_en ? (bist_b_men & ~bist_b_wen) : (macro_b_men & ~b_wen);

  always_ff @(posedge clk) begin
    a_read_pending_reg <= a_read_issued;
    b_read_pending_reg <= b_read_issued;
  end

  always_ff @(posedge clk) begin
    if (a_read_pending_reg) begin
      a_dout_reg <= macro_a_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_pending_reg) begin
      b_dout_reg <= macro_b_dout;
    end
  end

  assign a_rd_data = a_dout_reg;
  assign b_rd_data = b_dout_reg;
  assign bist_a_rd_data = a_dout_reg;
  assign bist_b_rd_data = b_dout_reg;

  // COLLISION CHECK
  // The macro has no collision logic, so a word must never be addressed from both ports while either writes.
  always_ff @(posedge clk) begin
    if (macro_a_men && macro_b_men && (a_wen || b_wen) && !bist_en) begin
      assert (a_addr != b_addr)
        else $error("fft buffer collision at address %0d", a_addr);
    end
  end

endmodule
