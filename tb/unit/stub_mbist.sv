// bench stand-in: writes ones to every word on port A, reads them back on
// A and, for two-port memories, on B, with the enable spacing of the real
// controller
module cwd_mbist #(
  parameter int MEMS = 3,
  parameter logic [MEMS-1:0] LARGE = '0,
  parameter logic [MEMS-1:0] TWO_PORT = '0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               boundary,
  output logic               busy,
  output logic               done,
  output logic [MEMS-1:0]    fail,
  output logic               bist_en,
  output logic [MEMS-1:0]    bist_a_men,
  output logic [MEMS-1:0]    bist_b_men,
  output logic               bist_wen,
  output logic               bist_ren,
  output logic [8:0]         bist_addr,
  output logic [31:0]        bist_din,
  input  logic [MEMS*32-1:0] a_dout,
  input  logic [MEMS*32-1:0] b_dout
);

  logic        pending;
  logic [11:0] step;
  logic        check_a;
  logic        check_b;

  // steps: 1..3 wait, 3 enable, 6..261 write, 262..517 read A, 518..773 read B,
  // 776 disable, 779 end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      step <= '0;
      bist_en <= 1'b0;
      check_a <= 1'b0;
      check_b <= 1'b0;
    end else begin
      if (start && !busy) begin
        pending <= 1'b1;
        done <= 1'b0;
      end
      if (pending && boundary && !busy) begin
        pending <= 1'b0;
        busy <= 1'b1;
        fail <= '0;
        step <= 12'd1;
      end else if (busy) begin
        step <= step + 12'd1;
        if (step == 12'd3) bist_en <= 1'b1;
        if (step == 12'd776) bist_en <= 1'b0;
        if (step == 12'd779) begin
          busy <= 1'b0;
          done <= 1'b1;
          step <= '0;
        end
      end
      check_a <= busy && step >= 12'd262 && step < 12'd518;
      check_b <= busy && step >= 12'd518 && step < 12'd774;
      for (int k = 0; k < MEMS; k++) begin
        if (check_a && a_dout[32*k +: 32] != '1) fail[k] <= 1'b1;
        if (check_b && TWO_PORT[k] && b_dout[32*k +: 32] != '1) fail[k] <= 1'b1;
      end
    end
  end

  always_comb begin
    bist_a_men = '0;
    bist_b_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '1;
    if (busy && step >= 12'd6 && step < 12'd262) begin
      bist_a_men = '1;
      bist_wen = 1'b1;
      bist_addr = 9'(step - 12'd6);
    end else if (busy && step >= 12'd262 && step < 12'd518) begin
      bist_a_men = '1;
      bist_ren = 1'b1;
      bist_addr = 9'(step - 12'd262);
    end else if (busy && step >= 12'd518 && step < 12'd774) begin
      bist_b_men = TWO_PORT;
      bist_ren = 1'b1;
      bist_addr = 9'(step - 12'd518);
    end
  end

endmodule
