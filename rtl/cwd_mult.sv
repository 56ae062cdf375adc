module cwd_mult #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter bit REGISTER_SUM = 1'b1
) (
  input  logic                      clk,
  input  logic                      sum_clk,
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] p
);

  localparam int LOW_W = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;

  // First stage: low half of b unsigned, high half signed. The low product
  // fits A_W + LOW_W bits with its sign, so no second sign bit is kept.
  logic signed [A_W+LOW_W-1:0]  low_q;
  logic signed [A_W+HIGH_W-1:0] high_q;

  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[LOW_W-1:0]});
    high_q <= a * $signed(b[B_W-1:LOW_W]);
  end

  // second stage: sum of the aligned halves
  logic signed [A_W+B_W-1:0] low_ext;
  logic signed [A_W+B_W-1:0] high_ext;
  logic signed [A_W+B_W-1:0] sum;

  assign low_ext = low_q;
  assign high_ext = high_q;
  assign sum = (high_ext <<< LOW_W) + low_ext;

  // Without REGISTER_SUM the sum leaves unregistered, and the reader must
  // register it, or what it adds to it, as the second stage. The sum register
  // has a clock of its own, so that a caller can gate the two stages apart;
  // without REGISTER_SUM sum_clk is unused.
  if (REGISTER_SUM) begin : g_sum
    always_ff @(posedge sum_clk) begin
      p <= sum;
    end
  end else begin : g_open
    assign p = sum;
  end

endmodule
