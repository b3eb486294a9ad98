// Single-port 256x64 SRAM with its output register and BIST port.
module sram_1p256x64 (
  input  logic        clk,
  input  logic        hold,          // functional enable off, ahead of a reset or BIST
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_rd_data
);

  logic        macro_men;
  logic        macro_ren;
  logic        bist_ren;
  logic        read_issued;
  logic        read_pending_reg;
  logic [63:0] macro_dout;
  logic [63:0] dout_reg;

  assign macro_men = men & ~hold;
  assign macro_ren = ~wen;
  assign bist_ren = ~bist_wen;

  // A_CLK and A_BIST_CLK share one net so that the BIST read is timed from the pin that launches it
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // OUTPUT REGISTER
  assign read_issued = bist_en ? (bist_men & ~bist_wen) : (macro_men & ~wen);

  always_ff @(posedge clk) begin
    read_pending_reg <= read_issued;
  end

  always_ff @(posedge clk) begin
    if (read_pending_reg) begin
      dout_reg <= macro_dout;
    end
  end

  assign rd_data = dout_reg;
  assign bist_rd_data = dout_reg;

endmodule
