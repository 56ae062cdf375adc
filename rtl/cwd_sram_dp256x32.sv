module cwd_sram_dp256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // the datasheet forbids any access in the cycle before and after a BIST
  // enable change. The reset input serves these checks alone: they hold off
  // while it is low, so that the random start state of a gate simulation
  // cannot trip them.
  logic any_enable;

  assign any_enable = a_men | b_men | bist_a_men | bist_b_men;

  quiet_before_bist_change: assert property (@(posedge clk)
      (rst_n && $past(rst_n) && (bist_en != $past(bist_en))) |-> !$past(any_enable))
    else $error("cwd_sram_dp256x32: access in the cycle before a BIST enable change");
  quiet_at_bist_change: assert property (@(posedge clk)
      (rst_n && $past(rst_n) && (bist_en != $past(bist_en))) |-> !any_enable)
    else $error("cwd_sram_dp256x32: access in the cycle of a BIST enable change");

endmodule
