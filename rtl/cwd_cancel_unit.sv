module cwd_cancel_unit
  import cwd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // weight memory
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic        b_low,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] a_dout,
  output logic [31:0] b_dout,

  // reference slice
  input  logic        slice_shift,
  input  logic [31:0] slice_in,
  output logic [31:0] slice_out,

  // pipeline controls
  input  logic [3:0]  tap_pair,
  input  logic        use_weight,
  input  logic        error_even,
  input  logic        error_odd,
  input  logic [31:0] error,
  input  logic        acc_en,
  input  logic        acc_first,
  input  logic [4:0]  mu,
  input  logic        weight_load,

  output logic signed [37:0] sum_i,
  output logic signed [37:0] sum_q
);

  // weight memory
  logic [31:0] b_din;
  logic [31:0] weight_i;
  logic [31:0] weight_q;

  assign b_din = b_low ? {weight_i[15:0], weight_q[15:0]} : {weight_i[31:16], weight_q[31:16]};

  cwd_sram_dp256x32 u_wgt (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_ren       (a_ren),
    .a_addr      (a_addr),
    .a_din       (32'd0),
    .a_dout      (a_dout),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_ren       (b_ren),
    .b_addr      (b_addr),
    .b_din       (b_din),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  (bist_din),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_wen),
    .bist_b_ren  (bist_ren),
    .bist_b_addr (bist_addr),
    .bist_b_din  (bist_din)
  );

  // The operand registers below load only in the pass stages whose value is
  // used, and hold stale values in between. Stages count as in the control,
  // where use_weight is filter stage 2 and weight_load update stage 4.
  // filter_read marks filter stages 0 to 2, update_read update stages 1 and 2,
  // even_stage update stages 2 and 6, and odd_stage update stages 1 and 5.
  // Slots issue every second cycle, so that odd and even stages of two slots
  // never meet. Stage 3 has no flag, but in a pass of 48 slots it meets stage 1
  // of the next slot or stage 5 of the slot before.
  logic filter_read;
  logic update_read;
  logic even_stage;
  logic odd_stage;

  assign filter_read = b_ren | use_weight;
  assign update_read = a_ren & ~b_ren;
  assign even_stage = error_even | error_odd | b_low;
  assign odd_stage = (update_read | b_wen) & ~even_stage;

  // read data registers
  logic        read_b_clk;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_a_last;

  always_ff @(posedge clk) begin
    read_a <= a_dout;
  end

  cwd_clock_gate u_read_b_gate (
    .clk       (clk),
    .enable    (filter_read),
    .scan_en   (scan_en),
    .gated_clk (read_b_clk)
  );

  always_ff @(posedge read_b_clk) begin
    read_b <= b_dout;
  end

  // reference slice, shifted on its own gated clock
  logic        slice_clk;
  logic [31:0] slice [UNIT_TAPS];

  cwd_clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (slice_shift),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice[0] <= slice_in;
    for (int k = 1; k < UNIT_TAPS; k++) begin
      slice[k] <= slice[k-1];
    end
  end

  assign slice_out = slice[UNIT_TAPS-1];

  // reference operands, even taps to one multiplier and odd taps to the other;
  // the unused pair numbers select zero
  logic        ref_clk;
  logic [31:0] even_tap [16];
  logic [31:0] odd_tap [16];
  logic [31:0] ref_even;
  logic [31:0] ref_odd;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      even_tap[p] = (p < UNIT_TAPS / 2) ? slice[(2 * p) % UNIT_TAPS] : '0;
      odd_tap[p] = (p < UNIT_TAPS / 2) ? slice[(2 * p + 1) % UNIT_TAPS] : '0;
    end
  end

  // loaded in filter stage 1 and update stage 1
  cwd_clock_gate u_ref_gate (
    .clk       (clk),
    .enable    (use_weight | (a_ren & ~(error_even | error_odd))),
    .scan_en   (scan_en),
    .gated_clk (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_even <= even_tap[tap_pair];
    ref_odd <= odd_tap[tap_pair];
  end

  // First operands: the weight in the filter pass, and in the update pass the
  // error with I and Q swapped, because (eQ + j eI)*r = gQ + j gI. The
  // multiplier of the other parity gets zero in the update pass.
  logic signed [15:0] op_even_i;
  logic signed [15:0] op_even_q;
  logic signed [15:0] op_odd_i;
  logic signed [15:0] op_odd_q;

  assign op_even_i = ({16{use_weight}} & read_a[31:16]) | ({16{error_even}} & error[15:0]);
  assign op_even_q = ({16{use_weight}} & read_a[15:0]) | ({16{error_even}} & error[31:16]);
  assign op_odd_i = ({16{use_weight}} & read_b[31:16]) | ({16{error_odd}} & error[15:0]);
  assign op_odd_q = ({16{use_weight}} & read_b[15:0]) | ({16{error_odd}} & error[31:16]);

  // Both multipliers load in every filter and update cycle, so that the one
  // given zero in the update pass really adds zero. A gate each keeps the two
  // clock subtrees small.
  logic               product_load;
  logic               even_clk;
  logic               odd_clk;
  logic signed [32:0] prod_even_i;
  logic signed [32:0] prod_even_q;
  logic signed [32:0] prod_odd_i;
  logic signed [32:0] prod_odd_q;

  assign product_load = use_weight | error_even | error_odd;

  cwd_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  cwd_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  cwd_cancel_mul u_mul_even (
    .clk (even_clk),
    .a_i (op_even_i),
    .a_q (op_even_q),
    .b_i (ref_even[31:16]),
    .b_q (ref_even[15:0]),
    .p_i (prod_even_i),
    .p_q (prod_even_q)
  );

  cwd_cancel_mul u_mul_odd (
    .clk (odd_clk),
    .a_i (op_odd_i),
    .a_q (op_odd_q),
    .b_i (ref_odd[31:16]),
    .b_q (ref_odd[15:0]),
    .p_i (prod_odd_i),
    .p_q (prod_odd_q)
  );

  // both products, added for the filter and for the update alike
  logic signed [33:0] pair_i;
  logic signed [33:0] pair_q;

  assign pair_i = 34'(prod_even_i) + 34'(prod_odd_i);
  assign pair_q = 34'(prod_even_q) + 34'(prod_odd_q);

  // filter accumulation
  logic sum_clk;

  cwd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (acc_en),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (acc_first) begin
      sum_i <= 38'(pair_i);
      sum_q <= 38'(pair_q);
    end else begin
      sum_i <= sum_i + 38'(pair_i);
      sum_q <= sum_q + 38'(pair_q);
    end
  end

  // update step: rnd(2*g, mu) is (2*g >>> mu) plus the last bit shifted out,
  // loaded in update stage 3 with the weight's high half
  logic               step_clk;
  logic signed [34:0] grad_i;
  logic signed [34:0] grad_q;
  logic signed [34:0] step_i;
  logic signed [34:0] step_q;

  assign grad_i = {pair_q[32:0], 2'b00};
  assign grad_q = {pair_i[32:0], 2'b00};

  cwd_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (odd_stage),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_i <= grad_i >>> mu;
    step_q <= grad_q >>> mu;
    read_a_last <= read_a;
  end

  // new weight, high halves from the first read and low halves from the second
  logic signed [31:0] old_i;
  logic signed [31:0] old_q;
  logic signed [33:0] shift_i;
  logic signed [33:0] shift_q;
  logic signed [1:0]  round_i;
  logic signed [1:0]  round_q;
  logic signed [35:0] new_i;
  logic signed [35:0] new_q;

  assign old_i = {read_a_last[31:16], read_a[31:16]};
  assign old_q = {read_a_last[15:0], read_a[15:0]};
  assign shift_i = step_i[34:1];
  assign shift_q = step_q[34:1];
  assign round_i = {1'b0, step_i[0]};
  assign round_q = {1'b0, step_q[0]};
  assign new_i = 36'(old_i) + 36'(shift_i) + 36'(round_i);
  assign new_q = 36'(old_q) + 36'(shift_q) + 36'(round_q);

  logic weight_clk;

  cwd_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_load),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_i <= sat32(new_i);
    weight_q <= sat32(new_q);
  end

  function automatic logic [31:0] sat32(input logic signed [35:0] value);
    if (value > 36'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (value < -36'sh0_8000_0000) begin
      return 32'h8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

endmodule
