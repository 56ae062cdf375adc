module cwd_group_weight
  import cwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         in_valid,
  input  logic [127:0] in_grp,
  input  logic [31:0]  in_ref,
  input  logic [127:0] weights,
  output logic         wt_valid,
  output logic [159:0] wt_mant,
  output logic [24:0]  wt_exp
);

  localparam int STREAMS = PART_GROUPS + 1;
  localparam int LAST_STEP = 4 * PART_GROUPS + 1;

  // (u + 1) >>> 1 saturated to 16 bits, which is sat_16(rnd(v, e)) for u = (2v) >>> e
  function automatic logic [15:0] round_half(input logic signed [33:0] u);
    logic [16:0] sum;
    if (u > 34'sd65534) begin
      return 16'h7fff;
    end
    if (u < -34'sd65537) begin
      return 16'h8000;
    end
    sum = u[16:0] + 17'd1;
    return sum[16:1];
  endfunction

  // a stream's entry, and 0 for the codes above the last stream
  function automatic logic [4:0] pick(input logic [STREAMS-1:0][4:0] values, input logic [2:0] stream);
    logic [4:0] result;
    result = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream == 3'(s)) begin
        result = values[s];
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] exponent_needed(input logic [32:0] value);
    logic [4:0] result;
    result = '0;
    for (int k = 1; k <= 18; k++) begin
      if (value[14+k]) begin
        result = 5'(k);
      end
    end
    return result;
  endfunction

  // frame capture and step counter, steps 0 to 15 for the group products and
  // 16 and 17 for the reference
  logic [127:0] sample;
  logic [31:0]  reference;
  logic [3:0]   frame_count;
  logic         running;
  logic [4:0]   step;
  logic         block_start;

  assign block_start = in_valid && frame_count == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      running <= 1'b0;
      step <= '0;
    end else if (flush) begin
      frame_count <= '0;
      running <= 1'b0;
      step <= '0;
    end else if (in_valid) begin
      frame_count <= frame_count + 4'd1;
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      step <= step + 5'd1;
      if (step == 5'(LAST_STEP)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample <= in_grp;
      reference <= in_ref;
    end
  end

  // operands: xI*wI, xQ*wQ, xI*wQ, xQ*wI for each group
  logic [1:0]         group;
  logic [31:0]        group_sample;
  logic [31:0]        group_weight;
  logic signed [15:0] mult_x;
  logic signed [15:0] mult_w;
  logic signed [31:0] product;

  assign group = step[3:2];
  assign group_sample = sample[32*group +: 32];
  assign group_weight = weights[32*group +: 32];

  always_ff @(posedge clk) begin
    mult_x <= step[0] ? group_sample[15:0] : group_sample[31:16];
    mult_w <= (step[1] ^ step[0]) ? group_weight[15:0] : group_weight[31:16];
  end

  cwd_mult #(.A_W(16), .B_W(16)) u_mult (
    .clk (clk),
    .a   (mult_x),
    .b   (mult_w),
    .p   (product)
  );

  // step tags beside the multiplier
  logic [2:0] tag_valid;
  logic [4:0] tag_step [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], running};
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= step;
    tag_step[1] <= tag_step[0];
    tag_step[2] <= tag_step[1];
  end

  // full-precision value, the reference scaled by 2^15
  logic [4:0]         product_step;
  logic signed [31:0] first;
  logic signed [32:0] value;
  logic               value_valid;
  logic [2:0]         value_stream;
  logic               value_quad;
  logic [15:0]        reference_part;

  assign product_step = tag_step[2];
  assign reference_part = product_step[0] ? reference[15:0] : reference[31:16];

  always_ff @(posedge clk) begin
    if (!product_step[0]) begin
      first <= product;
    end
    if (product_step[4]) begin
      value <= {{2{reference_part[15]}}, reference_part, 15'd0};
    end else if (product_step[1]) begin
      value <= first + product;
    end else begin
      value <= first - product;
    end
    value_stream <= product_step[4] ? 3'd4 : {1'b0, product_step[3:2]};
    value_quad <= product_step[4] ? product_step[0] : product_step[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else if (flush) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= tag_valid[2] && (product_step[0] || product_step[4]);
    end
  end

  // block exponents from the previous block's peak
  logic [STREAMS-1:0][4:0] exponent;
  logic [STREAMS-1:0][4:0] peak;

  // encode: shift by the exponent, then round and saturate
  logic signed [33:0] shifted;
  logic [4:0]         needed;
  logic               shifted_valid;
  logic [2:0]         shifted_stream;
  logic               shifted_quad;
  logic               shifted_last;

  always_ff @(posedge clk) begin
    shifted <= $signed({value, 1'b0}) >>> pick(exponent, value_stream);
    needed <= exponent_needed(value[32] ? -value : value);
    shifted_stream <= value_stream;
    shifted_quad <= value_quad;
    shifted_last <= value_stream == 3'd4 && value_quad;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else if (flush) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= value_valid;
    end
  end

  // cwd_halfband reads stream s of wt_mant until 13 + 6s cycles after
  // wt_valid, without a copy. With frames 48 cycles apart the next frame
  // rewrites stream s no sooner than 31 + 3s cycles after wt_valid, so the
  // streams must keep this order of steps.
  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      if (shifted_quad) begin
        wt_mant[32*shifted_stream +: 16] <= round_half(shifted);
      end else begin
        wt_mant[32*shifted_stream+16 +: 16] <= round_half(shifted);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        exponent[s] <= '0;
        peak[s] <= '0;
      end
    end else if (flush) begin
      for (int s = 0; s < STREAMS; s++) begin
        exponent[s] <= '0;
        peak[s] <= '0;
      end
    end else if (block_start) begin
      for (int s = 0; s < STREAMS; s++) begin
        exponent[s] <= peak[s];
        peak[s] <= '0;
      end
    end else if (shifted_valid && needed > pick(peak, shifted_stream)) begin
      peak[shifted_stream] <= needed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
    end else if (flush) begin
      wt_valid <= 1'b0;
    end else begin
      wt_valid <= shifted_valid && shifted_last;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_exp
    assign wt_exp[5*s +: 5] = exponent[s];
  end

endmodule
