module cwd_cancel_err
  import cwd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,

  // decimated sample from the halfbands
  input  logic                       sample_valid,
  input  logic [127:0]               sample_x,
  input  logic [31:0]                sample_ref,
  output logic [31:0]                slice_in,

  // filter sums of the units
  input  logic [CANCEL_UNITS*38-1:0] sum_i,
  input  logic [CANCEL_UNITS*38-1:0] sum_q,

  // controls
  input  logic                       cancel_en,
  input  logic                       error_load,
  input  logic [1:0]                 error_group,
  input  logic                       operand_load,
  input  logic [1:0]                 operand_group,
  input  logic                       beam_load,

  // update operand and partial beam
  output logic [31:0]                error,
  output logic [2*PB_W-1:0]          pb_data,
  output logic                       pb_valid
);

  // The sample and the reference are read from the halfbands' output
  // registers, which hold them from sample_valid until the next decimation
  // period's last frame, long after the errors are loaded and the slices
  // shifted. Zeros enter the slices while the partition is held.
  logic slice_zero;

  always_ff @(posedge clk) begin
    if (flush) begin
      slice_zero <= 1'b1;
    end else if (sample_valid) begin
      slice_zero <= 1'b0;
    end
  end

  assign slice_in = sample_ref & {32{~slice_zero}};

  // sum over the units
  logic signed [39:0] total_i;
  logic signed [39:0] total_q;
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int u = 0; u < CANCEL_UNITS; u++) begin
      total_i = total_i + 40'(signed'(sum_i[38*u +: 38]));
      total_q = total_q + 40'(signed'(sum_q[38*u +: 38]));
    end
  end

  // e = sat_16(rnd(x*2^15 - y, 15)) = sat_16(x + floor((2^14 - y) / 2^15)),
  // so only the upper part of 2^14 - y is registered. It is clamped to 18
  // bits, because with a 16-bit x any part outside them saturates e anyway.
  always_ff @(posedge clk) begin
    y_i <= clamp18(26'((41'sd16384 - 41'(total_i)) >>> 15));
    y_q <= clamp18(26'((41'sd16384 - 41'(total_q)) >>> 15));
  end

  function automatic logic signed [17:0] clamp18(input logic signed [25:0] value);
    if (value > 26'sd131071) begin
      return 18'sd131071;
    end else if (value < -26'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  logic [31:0]        x;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [18:0] diff_i;
  logic signed [18:0] diff_q;
  logic [31:0]        error_next;

  assign x = sample_x[32*error_group +: 32];
  assign x_i = x[31:16];
  assign x_q = x[15:0];
  assign diff_i = 19'(x_i) + 19'(y_i);
  assign diff_q = 19'(x_q) + 19'(y_q);
  assign error_next = cancel_en ? {sat16(diff_i), sat16(diff_q)} : x;

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Errors of groups 0 to 2 and the update operand. Group 3 comes last, so
  // its error stays in the operand register until the partial beam is taken
  // and the group 2 operand is loaded.
  logic [31:0] errors [PART_GROUPS-1];
  logic [31:0] operand;

  // one gate for the three groups, since the checker of the RTL maps an
  // array only where one clock writes it
  logic errors_clk;

  cwd_clock_gate u_errors_gate (
    .clk       (clk),
    .enable    (error_load),
    .scan_en   (scan_en),
    .gated_clk (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    for (int g = 0; g < PART_GROUPS - 1; g++) begin
      if (error_group == 2'(g)) begin
        errors[g] <= error_next;
      end
    end
  end

  always_comb begin
    case (operand_group)
      2'd0: operand = errors[0];
      2'd1: operand = errors[1];
      default: operand = errors[2];
    endcase
  end

  logic error_clk;

  cwd_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (error_load || operand_load),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (error_load) begin
      error <= error_next;
    end else begin
      error <= operand;
    end
  end

  // partial beam
  logic signed [PB_W-1:0] beam_i;
  logic signed [PB_W-1:0] beam_q;

  always_comb begin
    beam_i = '0;
    beam_q = '0;
    for (int g = 0; g < PART_GROUPS - 1; g++) begin
      beam_i = beam_i + PB_W'(signed'(errors[g][31:16]));
      beam_q = beam_q + PB_W'(signed'(errors[g][15:0]));
    end
    beam_i = beam_i + PB_W'(signed'(error[31:16]));
    beam_q = beam_q + PB_W'(signed'(error[15:0]));
  end

  // open in reset too, so that simulation resets pb_data without a falling rst_n
  logic beam_clk;

  cwd_clock_gate u_beam_gate (
    .clk       (clk),
    .enable    (!rst_n || beam_load),
    .scan_en   (scan_en),
    .gated_clk (beam_clk)
  );

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_data <= '0;
    end else begin
      pb_data <= {beam_i, beam_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
    end else begin
      pb_valid <= beam_load & ~flush;
    end
  end

endmodule
