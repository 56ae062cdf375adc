module cwd_sram_sp512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // the datasheet forbids any access in the cycle before and after a BIST
  // enable change. The reset input serves these checks alone: they hold off
  // while it is low, so that the random start state of a gate simulation
  // cannot trip them.
  logic any_enable;

  assign any_enable = men | bist_men;

  quiet_before_bist_change: assert property (@(posedge clk)
      (rst_n && $past(rst_n) && (bist_en != $past(bist_en))) |-> !$past(any_enable))
    else $error("cwd_sram_sp512x32: access in the cycle before a BIST enable change");
  quiet_at_bist_change: assert property (@(posedge clk)
      (rst_n && $past(rst_n) && (bist_en != $past(bist_en))) |-> !any_enable)
    else $error("cwd_sram_sp512x32: access in the cycle of a BIST enable change");

endmodule
