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

  // the peak stays in the mantissa's lower 15 bits, so the top bit is headroom
  function automatic logic [4:0] exponent_needed(input logic [32:0] value);
    logic [4:0] result;
    result = '0;
    for (int k = 1; k <= 19; k++) begin
      if (value[13+k]) begin
        result = 5'(k);
      end
    end
    return result;
  endfunction

  // step counter, steps 0 to 15 for the group products and 16 and 17 for the reference
  logic [3:0] frame_count;
  logic       running;
  logic [4:0] step;
  logic       block_start;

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

  // in_grp and in_ref are read straight from cwd_part_in, which loads them
  // only with in_valid and so holds a frame until the next one. The last
  // read is 20 cycles after in_valid.
  held_until_next_frame: assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid |-> {in_grp, in_ref} === $past({in_grp, in_ref}))
    else $error("cwd_group_weight: in_grp or in_ref changed between frames");

  // operands: xI*wI, xQ*wQ, xI*wQ, xQ*wI for each group
  logic [1:0]         group;
  logic [31:0]        group_sample;
  logic [31:0]        group_weight;
  logic signed [15:0] mult_x;
  logic signed [15:0] mult_w;
  logic signed [31:0] product;

  assign group = step[3:2];
  assign group_sample = in_grp[32*group +: 32];
  assign group_weight = weights[32*group +: 32];

  always_ff @(posedge clk) begin
    mult_x <= step[0] ? group_sample[15:0] : group_sample[31:16];
    mult_w <= (step[1] ^ step[0]) ? group_weight[15:0] : group_weight[31:16];
  end

  // the sum of the multiplier's halves is registered in value
  cwd_mult #(.A_W(16), .B_W(16), .REGISTER_SUM(1'b0)) u_mult (
    .clk     (clk),
    .sum_clk (clk),
    .a       (mult_x),
    .b       (mult_w),
    .p       (product)
  );

  // step tags beside the multiplier
  logic [1:0] tag_valid;
  logic [4:0] tag_step [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], running};
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= step;
    tag_step[1] <= tag_step[0];
  end

  // block exponents from the previous block's peak
  logic [STREAMS-1:0][4:0] exponent;
  logic [STREAMS-1:0][4:0] peak;

  // full-precision value, the reference scaled by 2^15; the second product
  // of a pair is added to or taken from the first, which value holds
  logic [4:0]         product_step;
  logic signed [32:0] value;
  logic               value_valid;
  logic [2:0]         value_stream;
  logic [4:0]         value_exponent;
  logic               value_quad;
  logic               value_last;
  logic [15:0]        reference_part;

  assign product_step = tag_step[1];
  assign reference_part = product_step[0] ? in_ref[15:0] : in_ref[31:16];

  always_ff @(posedge clk) begin
    if (product_step[4]) begin
      value <= {{2{reference_part[15]}}, reference_part, 15'd0};
    end else if (!product_step[0]) begin
      value <= 33'(product);
    end else if (product_step[1]) begin
      value <= value + 33'(product);
    end else begin
      value <= value - 33'(product);
    end
    value_stream <= product_step[4] ? 3'd4 : {1'b0, product_step[3:2]};
    value_exponent <= pick(exponent, product_step[4] ? 3'd4 : {1'b0, product_step[3:2]});
    value_quad <= product_step[4] ? product_step[0] : product_step[1];
    value_last <= product_step[4] && product_step[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else if (flush) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= tag_valid[1] && (product_step[0] || product_step[4]);
    end
  end

  // encode: shift by the exponent, then round and saturate
  logic signed [33:0] shifted;
  logic [4:0]         needed;
  logic [15:0]        mantissa;
  logic               mantissa_valid;
  logic [2:0]         mantissa_stream;
  logic               mantissa_quad;
  logic               mantissa_last;

  assign shifted = $signed({value, 1'b0}) >>> value_exponent;
  assign needed = exponent_needed(value[32] ? -value : value);

  always_ff @(posedge clk) begin
    mantissa <= round_half(shifted);
    mantissa_stream <= value_stream;
    mantissa_quad <= value_quad;
    mantissa_last <= value_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_valid <= 1'b0;
    end else if (flush) begin
      mantissa_valid <= 1'b0;
    end else begin
      mantissa_valid <= value_valid;
    end
  end

  // cwd_halfband reads stream s of wt_mant until 13 + 6s cycles after
  // wt_valid, without a copy. With frames 48 cycles apart the next frame
  // rewrites stream s no sooner than 31 + 3s cycles after wt_valid, so the
  // streams must keep this order of steps.
  for (genvar h = 0; h < 2 * STREAMS; h++) begin : g_mant
    localparam logic QUAD = h % 2 == 0;
    logic half_clk;

    cwd_clock_gate u_gate (
      .clk       (clk),
      .enable    (mantissa_valid && mantissa_stream == 3'(h / 2) && mantissa_quad == QUAD),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      wt_mant[16*h +: 16] <= mantissa;
    end
  end

  // The peak compare is too deep for a gate enable, so the peak's gate opens
  // with every value and the compare stays in front of the register.
  logic exponent_clk;
  logic peak_clk;

  cwd_clock_gate u_exponent_gate (
    .clk       (clk),
    .enable    (!rst_n || (flush || block_start)),
    .scan_en   (scan_en),
    .gated_clk (exponent_clk)
  );

  cwd_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (!rst_n || (flush || block_start || value_valid)),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge exponent_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else if (flush) begin
      exponent <= '0;
    end else begin
      exponent <= peak;
    end
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (flush || block_start) begin
      peak <= '0;
    end else if (needed > pick(peak, value_stream)) begin
      peak[value_stream] <= needed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
    end else if (flush) begin
      wt_valid <= 1'b0;
    end else begin
      wt_valid <= mantissa_valid && mantissa_last;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_exp
    assign wt_exp[5*s +: 5] = exponent[s];
  end

endmodule
