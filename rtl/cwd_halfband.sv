module cwd_halfband
  import cwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         wt_valid,
  input  logic [159:0] wt_mant,
  input  logic [24:0]  wt_exp,
  output logic         mem_men,
  output logic         mem_wen,
  output logic         mem_ren,
  output logic [7:0]   mem_addr,
  output logic [31:0]  mem_din,
  input  logic [31:0]  mem_dout,
  output logic         hb_valid,
  output logic [127:0] hb_x,
  output logic [31:0]  hb_ref
);

  localparam int STREAMS = PART_GROUPS + 1;
  localparam int COEF_W = 17;
  localparam int PRODUCT_W = SAMPLE_W + COEF_W;
  // Reachable sums stay below 2^49 in size: inputs from cwd_group_weight are
  // under 2^31, a under 2^48.4, q under 2^31.4 and b under 2^48.9.
  // Exponents reach 18, and 19 with the centre tap's extra step.
  localparam int ACC_W = 50;
  localparam int LAST_SLOT = FRAME_CYCLES_MIN - 1;
  localparam logic signed [ACC_W-1:0] ROUND_17 = ACC_W'(65536);

  typedef enum logic [1:0] {
    SOURCE_MEMORY,
    SOURCE_INPUT,
    SOURCE_Q
  } source_t;

  typedef enum logic [1:0] {
    TO_ENCODER,
    TO_PARTIAL,
    TO_OUTPUT
  } dest_t;

  typedef struct packed {
    source_t    source;
    logic [3:0] coef;
  } operand_t;

  typedef struct packed {
    logic [2:0] stream;
    logic [4:0] exponent;
    logic       first;
    logic       from_partial;
    logic       last;
    dest_t      dest;
    logic       block_end;
  } term_t;

  // coefficient codes: 1710, -8691, 39749, 65536, -139, 751, -2186, 5140, -11744, 40946.
  // The centre tap 65536 is taken as 32768 with one more step of exponent,
  // so every coefficient fits 17 bits.
  localparam logic [3:0] CENTRE = 4'd3;

  function automatic logic signed [COEF_W-1:0] coefficient(input logic [3:0] code);
    case (code)
      4'd0:    return 17'sd1710;
      4'd1:    return -17'sd8691;
      4'd2:    return 17'sd39749;
      CENTRE:  return 17'sd32768;
      4'd4:    return -17'sd139;
      4'd5:    return 17'sd751;
      4'd6:    return -17'sd2186;
      4'd7:    return 17'sd5140;
      4'd8:    return -17'sd11744;
      4'd9:    return 17'sd40946;
      default: return '0;
    endcase
  endfunction

  // first halfband taps after the newest: distances 2, 4, 5, 6, 8, 10
  function automatic logic [3:0] hb1_distance(input logic [2:0] tap);
    case (tap)
      3'd1:    return 4'd2;
      3'd2:    return 4'd4;
      3'd3:    return 4'd5;
      3'd4:    return 4'd6;
      3'd5:    return 4'd8;
      3'd6:    return 4'd10;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] hb1_coef(input logic [2:0] tap);
    case (tap)
      3'd0, 3'd6: return 4'd0;
      3'd1, 3'd5: return 4'd1;
      3'd2, 3'd4: return 4'd2;
      default:    return 4'd3;
    endcase
  endfunction

  // second halfband taps before the newest: distances 2 to 22 even, and 11
  function automatic logic [4:0] hb2_distance(input logic [3:0] tap);
    if (tap < 4'd5) begin
      return 5'(2 * tap + 2);
    end
    if (tap == 4'd5) begin
      return 5'd11;
    end
    return 5'(2 * tap);
  endfunction

  function automatic logic [3:0] hb2_coef(input logic [3:0] tap);
    case (tap)
      4'd0, 4'd10: return 4'd5;
      4'd1, 4'd9:  return 4'd6;
      4'd2, 4'd8:  return 4'd7;
      4'd3, 4'd7:  return 4'd8;
      4'd4, 4'd6:  return 4'd9;
      4'd5:        return 4'd3;
      default:     return 4'd4;
    endcase
  endfunction

  // (u + 1) >>> 1 saturated to 16 bits, which is sat_16(rnd(v, e)) for u = (2v) >>> e
  function automatic logic [15:0] round_half(input logic signed [35:0] u);
    logic [16:0] sum;
    if (u > 36'sd65534) begin
      return 16'h7fff;
    end
    if (u < -36'sd65537) begin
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

  function automatic logic [34:0] magnitude(input logic signed [34:0] value);
    return value[34] ? -value : value;
  endfunction

  // the peak stays in the mantissa's lower 15 bits, so the top bit is headroom
  function automatic logic [4:0] exponent_needed(input logic [34:0] value);
    logic [4:0] result;
    result = '0;
    for (int k = 1; k <= 21; k++) begin
      if (value[13+k]) begin
        result = 5'(k);
      end
    end
    return result;
  endfunction

  // frame count and slot counter
  logic        frame_clk;
  logic [5:0]  frame_count;
  logic [5:0]  frame;
  logic        busy;
  logic [5:0]  slot;
  logic [STREAMS-1:0][4:0] exponent;
  logic [STREAMS-1:0][4:0] exponent_before;

  cwd_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (!rst_n || (flush || wt_valid)),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame <= '0;
    end else if (flush) begin
      frame_count <= '0;
      frame <= '0;
    end else begin
      frame_count <= frame_count + 6'd1;
      frame <= frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
    end else if (flush) begin
      busy <= 1'b0;
      slot <= '0;
    end else if (wt_valid) begin
      busy <= 1'b1;
      slot <= '0;
    end else if (busy) begin
      slot <= slot + 6'd1;
      if (slot == 6'(LAST_SLOT)) begin
        busy <= 1'b0;
      end
    end
  end

  // The mantissas are read straight from wt_mant, stream s at most 13 + 6s
  // cycles after wt_valid. cwd_group_weight rewrites stream s no sooner than
  // 31 + 3s cycles after wt_valid, so no copy is kept. The exponents are
  // copied because they move on at the next frame's block start.
  function automatic logic [31:0] sample(input logic [159:0] words, input logic [2:0] stream);
    logic [31:0] result;
    result = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream == 3'(s)) begin
        result = words[32*s +: 32];
      end
    end
    return result;
  endfunction

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else if (flush) begin
      exponent <= '0;
    end else begin
      exponent <= wt_exp;
    end
  end

  // exponents of the block before, taken at each block start
  logic before_clk;

  cwd_clock_gate u_before_gate (
    .clk       (clk),
    .enable    (!rst_n || (flush || (wt_valid && frame_count[3:0] == 4'd0))),
    .scan_en   (scan_en),
    .gated_clk (before_clk)
  );

  always_ff @(posedge before_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_before <= '0;
    end else if (flush) begin
      exponent_before <= '0;
    end else begin
      exponent_before <= exponent;
    end
  end

  // second halfband input exponents: block of the newest q and the two before
  logic [STREAMS-1:0][4:0] q_exponent;
  logic [STREAMS-1:0][4:0] q_exponent_before;
  logic [STREAMS-1:0][4:0] q_exponent_oldest;
  logic [STREAMS-1:0][4:0] q_peak;

  // q of the newest first halfband output, kept for its write and the final term
  logic [31:0] q_mant;
  logic [4:0]  q_mant_exponent;

  // slot decode; history words hold q of stream s at 32s + (n mod 32) and
  // inputs at 160 + 16s + (i mod 16)
  logic [3:0] input_index;
  logic [4:0] q_index;
  logic [4:0] newest_q;
  logic       odd_frame;
  logic       final_frame;

  assign input_index = frame[3:0];
  assign q_index = frame[5:1];
  assign newest_q = {frame[5:2], 1'b1};
  assign odd_frame = frame[0];
  assign final_frame = frame[1] && frame[0];

  logic        op_read;
  logic        op_write;
  logic [7:0]  op_addr;
  logic [31:0] op_data;
  logic [4:0]  op_exponent;
  logic        op_valid;
  operand_t    op_operand;
  term_t       op_term;

  logic [2:0] pass;
  logic [2:0] pass_tap;
  logic [2:0] prior_stream;
  logic [3:0] hb1_gap;
  logic [1:0] even_pass;
  logic [3:0] even_tap;
  logic [2:0] partial_stream;
  logic [4:0] hb2_gap;
  logic [4:0] newest_q_offset;

  assign pass = slot[5:3];
  assign pass_tap = slot[2:0];
  assign prior_stream = pass - 3'd1;
  assign hb1_gap = hb1_distance(pass_tap);
  assign even_pass = slot[5:4];
  assign even_tap = slot[3:0];
  assign partial_stream = frame[1] ? 3'(even_pass) + 3'd3 : 3'(even_pass);
  assign hb2_gap = hb2_distance(even_tap);
  assign newest_q_offset = {1'b0, newest_q[3:0]};

  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    op_addr = '0;
    op_data = '0;
    op_exponent = '0;
    op_valid = 1'b0;
    op_operand = '0;
    op_term = '0;

    if (busy && odd_frame) begin
      // eight slots a stream: the newest input with its write, six older
      // inputs, then the q write of the stream before
      if (pass < 3'd5 && pass_tap == 3'd0) begin
        op_write = 1'b1;
        op_addr = {4'd10 + {1'b0, pass}, input_index};
        op_data = sample(wt_mant, pass);
      end else if (pass < 3'd5 && pass_tap != 3'd7) begin
        op_read = 1'b1;
        op_addr = {4'd10 + {1'b0, pass}, input_index - hb1_gap};
      end else if (pass != 3'd0 && pass_tap == 3'd7) begin
        op_write = 1'b1;
        op_addr = {prior_stream, q_index};
        op_data = q_mant;
      end

      if (pass < 3'd5 && pass_tap != 3'd7) begin
        op_valid = 1'b1;
        op_operand.source = pass_tap == 3'd0 ? SOURCE_INPUT : SOURCE_MEMORY;
        op_operand.coef = hb1_coef(pass_tap);
        op_term.stream = pass;
        op_exponent = (hb1_gap <= input_index) ? pick(exponent, pass) : pick(exponent_before, pass);
        op_term.first = pass_tap == 3'd0;
        op_term.last = pass_tap == 3'd6;
        op_term.dest = TO_ENCODER;
        op_term.block_end = q_index[3:0] == 4'd15;
      end else if (pass != 3'd0 && pass_tap == 3'd7 && final_frame) begin
        op_valid = 1'b1;
        op_operand.source = SOURCE_Q;
        op_operand.coef = 4'd4;
        op_term.stream = prior_stream;
        op_exponent = q_mant_exponent;
        op_term.first = 1'b1;
        op_term.from_partial = 1'b1;
        op_term.last = 1'b1;
        op_term.dest = TO_OUTPUT;
      end
    end else if (busy) begin
      // Even frames sum the second halfband over every tap but the newest q,
      // which the fourth frame adds, so that no frame needs more than 41 of its
      // 48 cycles. Sixteen slots a pass: twelve older q, then input writes.
      if (even_tap < 4'd12 && (frame[1] ? even_pass < 2'd2 : even_pass < 2'd3)) begin
        op_read = 1'b1;
        op_addr = {partial_stream, newest_q - hb2_gap};
        op_valid = 1'b1;
        op_operand.source = SOURCE_MEMORY;
        op_operand.coef = hb2_coef(even_tap);
        op_term.stream = partial_stream;
        if (hb2_gap <= newest_q_offset) begin
          op_exponent = pick(q_exponent, partial_stream);
        end else if (hb2_gap <= newest_q_offset + 5'd16) begin
          op_exponent = pick(q_exponent_before, partial_stream);
        end else begin
          op_exponent = pick(q_exponent_oldest, partial_stream);
        end
        op_term.first = even_tap == 4'd0;
        op_term.last = even_tap == 4'd11;
        op_term.dest = TO_PARTIAL;
      end else if (even_pass == 2'd0 && even_tap >= 4'd12) begin
        op_write = 1'b1;
        op_addr = {4'd10 + {2'b0, even_tap[1:0]}, input_index};
        op_data = sample(wt_mant, {1'b0, even_tap[1:0]});
      end else if (even_pass == 2'd1 && even_tap == 4'd12) begin
        op_write = 1'b1;
        op_addr = {4'd14, input_index};
        op_data = sample(wt_mant, 3'd4);
      end
    end

    op_term.exponent = op_operand.coef == CENTRE ? op_exponent + 5'd1 : op_exponent;
  end

  // The enables are registered, so men is also gated with flush to stop an
  // access in the first cycle of flush. wen and ren act only with men.
  logic mem_men_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men_q <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
    end else if (flush) begin
      mem_men_q <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_men_q <= op_read || op_write;
      mem_wen <= op_write;
      mem_ren <= op_read;
      mem_addr <= op_addr;
    end
  end

  // mem_din keeps a written input for the operand two cycles later
  logic din_clk;

  cwd_clock_gate u_din_gate (
    .clk       (clk),
    .enable    (op_write),
    .scan_en   (scan_en),
    .gated_clk (din_clk)
  );

  always_ff @(posedge din_clk) begin
    mem_din <= op_data;
  end

  assign mem_men = mem_men_q && !flush;

  // term pipeline: issue, memory, operand, two multiplier stages, accumulate
  localparam int STAGES = 6;

  operand_t          operand_term [2];
  term_t             term [STAGES];
  logic [STAGES-1:0] term_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= '0;
    end else if (flush) begin
      term_valid <= '0;
    end else begin
      term_valid <= {term_valid[STAGES-2:0], op_valid};
    end
  end

  // The operand and multiplier stages load only when the stage before holds
  // a term, so that between terms they keep stale values, which no valid
  // term reads.
  logic operand_clk;
  logic product_clk;
  logic sum_clk;

  cwd_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (term_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  cwd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (term_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  cwd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (term_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // The term records shift on the free clock: the checker of the RTL maps an
  // array only where one clock writes it.
  always_ff @(posedge clk) begin
    operand_term[0] <= op_operand;
    operand_term[1] <= operand_term[0];
    term[0] <= op_term;
    for (int k = 1; k < STAGES; k++) begin
      term[k] <= term[k-1];
    end
  end

  // operand, registered straight from the memory
  logic [31:0]              operand;
  logic signed [COEF_W-1:0] operand_coef;

  always_ff @(posedge operand_clk) begin
    case (operand_term[1].source)
      SOURCE_INPUT: operand <= mem_din;
      SOURCE_Q:     operand <= q_mant;
      default:      operand <= mem_dout;
    endcase
    operand_coef <= coefficient(operand_term[1].coef);
  end

  logic signed [PRODUCT_W-1:0] product_i;
  logic signed [PRODUCT_W-1:0] product_q;

  cwd_mult #(.A_W(SAMPLE_W), .B_W(COEF_W)) u_mult_i (
    .clk     (product_clk),
    .sum_clk (sum_clk),
    .a       (operand[31:16]),
    .b       (operand_coef),
    .p       (product_i)
  );

  cwd_mult #(.A_W(SAMPLE_W), .B_W(COEF_W)) u_mult_q (
    .clk     (product_clk),
    .sum_clk (sum_clk),
    .a       (operand[15:0]),
    .b       (operand_coef),
    .p       (product_q)
  );

  // accumulate the product scaled by the block exponent, starting from the
  // rounding constant or a stored partial sum
  logic signed [ACC_W-1:0] product_i_ext;
  logic signed [ACC_W-1:0] product_q_ext;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic signed [ACC_W-1:0] partial_i [STREAMS];
  logic signed [ACC_W-1:0] partial_q [STREAMS];
  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;

  assign product_i_ext = product_i;
  assign product_q_ext = product_q;

  always_comb begin
    base_i = acc_i;
    base_q = acc_q;
    if (term[4].first) begin
      base_i = term[4].from_partial ? partial_i[0] : ROUND_17;
      base_q = term[4].from_partial ? partial_q[0] : ROUND_17;
    end
  end

  logic acc_clk;

  cwd_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (term_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= base_i + (product_i_ext <<< term[4].exponent);
    acc_q <= base_q + (product_q_ext <<< term[4].exponent);
  end

  logic done;
  term_t done_term;

  assign done = term_valid[5] && term[5].last;
  assign done_term = term[5];

  // The partial sums form a queue without addresses: the even frames push
  // streams 0 to 4 in order, and the fourth frame takes them in the same order.
  // A schedule cut short by flush is pushed out by the next one's five sums.
  logic partial_push;
  logic partial_pop;
  logic partial_clk;

  assign partial_push = done && done_term.dest == TO_PARTIAL;
  assign partial_pop = term_valid[4] && term[4].first && term[4].from_partial;

  cwd_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (partial_push || partial_pop),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int s = 0; s < STREAMS - 1; s++) begin
      partial_i[s] <= partial_i[s+1];
      partial_q[s] <= partial_q[s+1];
    end
    partial_i[STREAMS-1] <= acc_i;
    partial_q[STREAMS-1] <= acc_q;
  end

  // q = rnd(a, 17) in block floating point for the second halfband, and its peak
  logic [4:0]         encode_exponent;
  logic signed [35:0] q_scaled_i;
  logic signed [35:0] q_scaled_q;
  logic [34:0]        q_magnitude;
  logic [4:0]         q_needed;
  logic               peak_valid;
  logic [2:0]         peak_stream;
  logic               peak_block_end;

  always_ff @(posedge clk) begin
    encode_exponent <= pick(q_exponent, term[4].stream);
  end

  assign q_scaled_i = $signed({acc_i[ACC_W-1:17], 1'b0}) >>> encode_exponent;
  assign q_scaled_q = $signed({acc_q[ACC_W-1:17], 1'b0}) >>> encode_exponent;
  assign q_magnitude = magnitude($signed(acc_i[ACC_W-1:17])) | magnitude($signed(acc_q[ACC_W-1:17]));

  logic q_clk;

  cwd_clock_gate u_q_gate (
    .clk       (clk),
    .enable    (done && done_term.dest == TO_ENCODER),
    .scan_en   (scan_en),
    .gated_clk (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q_mant <= {round_half(q_scaled_i), round_half(q_scaled_q)};
    q_mant_exponent <= encode_exponent;
    q_needed <= exponent_needed(q_magnitude);
  end

  always_ff @(posedge clk) begin
    peak_stream <= done_term.stream;
    peak_block_end <= done_term.block_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else if (flush) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= done && done_term.dest == TO_ENCODER;
    end
  end

  // exponents move on at the end of each q block
  logic [4:0] peak_now;

  assign peak_now = q_needed > pick(q_peak, peak_stream) ? q_needed : pick(q_peak, peak_stream);

  for (genvar s = 0; s < STREAMS; s++) begin : g_peak
    logic peak_clk;

    cwd_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (flush || (peak_valid && peak_stream == 3'(s)))),
      .scan_en   (scan_en),
      .gated_clk (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        q_exponent[s] <= '0;
        q_exponent_before[s] <= '0;
        q_exponent_oldest[s] <= '0;
        q_peak[s] <= '0;
      end else if (flush) begin
        q_exponent[s] <= '0;
        q_exponent_before[s] <= '0;
        q_exponent_oldest[s] <= '0;
        q_peak[s] <= '0;
      end else if (peak_block_end) begin
        q_exponent[s] <= peak_now;
        q_exponent_before[s] <= q_exponent[s];
        q_exponent_oldest[s] <= q_exponent_before[s];
        q_peak[s] <= '0;
      end else begin
        q_peak[s] <= peak_now;
      end
    end
  end

  // c = sat_16(rnd(s, 15)) with s = rnd(b, 17), taken as (b >>> 31) rounded by one bit
  logic [31:0] output_word;

  assign output_word = {round_half($signed(acc_i[ACC_W-1:31])), round_half($signed(acc_q[ACC_W-1:31]))};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_valid <= 1'b0;
    end else if (flush) begin
      hb_valid <= 1'b0;
    end else begin
      hb_valid <= done && done_term.dest == TO_OUTPUT && done_term.stream == 3'd4;
    end
  end

  logic [STREAMS-1:0][31:0] held;

  for (genvar s = 0; s < STREAMS; s++) begin : g_out
    logic out_clk;

    cwd_clock_gate u_gate (
      .clk       (clk),
      .enable    (done && done_term.dest == TO_OUTPUT && done_term.stream == 3'(s)),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      held[s] <= output_word;
    end
  end

  assign hb_x = held[PART_GROUPS-1:0];
  assign hb_ref = held[STREAMS-1];

endmodule
