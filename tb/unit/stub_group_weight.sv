// bench stand-in: the group weights enter by XOR so that the bench can
// follow which schedule's weights a frame used
module cwd_group_weight
  import cwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         in_valid,
  input  logic [127:0] in_grp,
  input  logic [31:0]  in_ref,
  input  logic [127:0] weights,
  output logic         wt_valid,
  output logic [159:0] wt_mant,
  output logic [24:0]  wt_exp
);

  logic [11:0] delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      wt_valid <= 1'b0;
    end else if (flush) begin
      delay <= '0;
      wt_valid <= 1'b0;
    end else begin
      delay <= {delay[10:0], in_valid};
      wt_valid <= delay[11];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      wt_mant <= {in_ref, in_grp ^ weights ^ {4{32'h7FFF_0000}}};
    end
  end

  assign wt_exp = '0;

endmodule
