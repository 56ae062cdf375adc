module cwd_cancel_mul (
  input  logic               clk,
  input  logic signed [16:0] a_i,
  input  logic signed [16:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // Each product is split on b into a low byte (unsigned) and a high byte
  // (signed). Stage 1 forms the eight partial products and stage 2 adds them.
  logic signed [8:0]  bi_lo;
  logic signed [8:0]  bq_lo;
  logic signed [7:0]  bi_hi;
  logic signed [7:0]  bq_hi;

  assign bi_lo = {1'b0, b_i[7:0]};
  assign bq_lo = {1'b0, b_q[7:0]};
  assign bi_hi = b_i[15:8];
  assign bq_hi = b_q[15:8];

  // stage 1
  logic signed [25:0] ii_lo;
  logic signed [25:0] qq_lo;
  logic signed [25:0] iq_lo;
  logic signed [25:0] qi_lo;
  logic signed [24:0] ii_hi;
  logic signed [24:0] qq_hi;
  logic signed [24:0] iq_hi;
  logic signed [24:0] qi_hi;

  always_ff @(posedge clk) begin
    ii_lo <= a_i * bi_lo;
    qq_lo <= a_q * bq_lo;
    iq_lo <= a_i * bq_lo;
    qi_lo <= a_q * bi_lo;
    ii_hi <= a_i * bi_hi;
    qq_hi <= a_q * bq_hi;
    iq_hi <= a_i * bq_hi;
    qi_hi <= a_q * bi_hi;
  end

  // stage 2
  always_ff @(posedge clk) begin
    p_i <= (33'(ii_hi) <<< 8) - (33'(qq_hi) <<< 8) + 33'(ii_lo) - 33'(qq_lo);
    p_q <= (33'(iq_hi) <<< 8) + (33'(qi_hi) <<< 8) + 33'(iq_lo) + 33'(qi_lo);
  end

endmodule
