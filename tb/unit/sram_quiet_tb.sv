module sram_quiet_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        men = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic [31:0] dout;
  int          gap;

  always #4 clk = !clk;

  cwd_sram_sp256x32 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men),
    .wen       (1'b0),
    .ren       (men),
    .addr      (8'd0),
    .din       (32'd0),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (1'b0),
    .bist_ren  (bist_men),
    .bist_addr (8'd0),
    .bist_din  (32'd0)
  );

  // +gap=N puts N quiet cycles between the last read and each BIST enable
  // change; the datasheet needs at least one, so +gap=0 must trip the wrapper
  initial begin
    if (!$value$plusargs("gap=%d", gap))
      gap = 1;
    repeat (3) @(negedge clk);
    men = 1'b1;
    @(negedge clk);
    men = 1'b0;
    repeat (gap) @(negedge clk);
    bist_en = 1'b1;
    repeat (2) @(negedge clk);
    bist_men = 1'b1;
    @(negedge clk);
    bist_men = 1'b0;
    repeat (gap) @(negedge clk);
    bist_en = 1'b0;
    repeat (3) @(negedge clk);
    $display("PASS");
    $finish;
  end

endmodule
