module cwd_cancel_mul (
  input  logic               clk,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // Three real products instead of four:
  //   k1 = b_i*(a_i+a_q), k2 = a_i*(b_q-b_i), k3 = a_q*(b_i+b_q)
  //   p_i = k1 - k3, p_q = k1 + k2
  // Each b factor is split into its signed low byte and the rest, with bit 7
  // added back to the high part. Stage 1 registers the six parts. Stage 2 is
  // the sum below, and its register is in the unit.
  logic signed [16:0] a_sum;
  logic signed [16:0] b_diff;
  logic signed [16:0] b_sum;

  assign a_sum = 17'(a_i) + 17'(a_q);
  assign b_diff = 17'(b_q) - 17'(b_i);
  assign b_sum = 17'(b_i) + 17'(b_q);

  // byte split
  logic signed [7:0] k1_lo_b;
  logic signed [7:0] k2_lo_b;
  logic signed [7:0] k3_lo_b;
  logic signed [8:0] k1_hi_b;
  logic signed [9:0] k2_hi_b;
  logic signed [9:0] k3_hi_b;

  assign k1_lo_b = b_i[7:0];
  assign k2_lo_b = b_diff[7:0];
  assign k3_lo_b = b_sum[7:0];
  assign k1_hi_b = 9'(signed'(b_i[15:8])) + 9'(b_i[7]);
  assign k2_hi_b = 10'(signed'(b_diff[16:8])) + 10'(b_diff[7]);
  assign k3_hi_b = 10'(signed'(b_sum[16:8])) + 10'(b_sum[7]);

  // stage 1
  logic signed [24:0] k1_lo;
  logic signed [23:0] k2_lo;
  logic signed [23:0] k3_lo;
  logic signed [24:0] k1_hi;
  logic signed [24:0] k2_hi;
  logic signed [24:0] k3_hi;

  always_ff @(posedge clk) begin
    k1_lo <= a_sum * k1_lo_b;
    k2_lo <= a_i * k2_lo_b;
    k3_lo <= a_q * k3_lo_b;
    k1_hi <= a_sum * k1_hi_b;
    k2_hi <= a_i * k2_hi_b;
    k3_hi <= a_q * k3_hi_b;
  end

  // stage 2
  assign p_i = ((33'(k1_hi) - 33'(k3_hi)) <<< 8) + 33'(k1_lo) - 33'(k3_lo);
  assign p_q = ((33'(k1_hi) + 33'(k2_hi)) <<< 8) + 33'(k1_lo) + 33'(k2_lo);

endmodule
