module cwd_cancel_err
  import cwd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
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

  // sample registers
  logic [31:0] x [PART_GROUPS];

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int g = 0; g < PART_GROUPS; g++) begin
        x[g] <= sample_x[32*g +: 32];
      end
    end
  end

  // zeros enter the slices while the partition is held
  always_ff @(posedge clk) begin
    if (flush) begin
      slice_in <= '0;
    end else if (sample_valid) begin
      slice_in <= sample_ref;
    end
  end

  // sum over the units
  logic signed [39:0] total_i;
  logic signed [39:0] total_q;
  logic signed [39:0] y_i;
  logic signed [39:0] y_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int u = 0; u < CANCEL_UNITS; u++) begin
      total_i = total_i + 40'(signed'(sum_i[38*u +: 38]));
      total_q = total_q + 40'(signed'(sum_q[38*u +: 38]));
    end
  end

  always_ff @(posedge clk) begin
    y_i <= total_i;
    y_q <= total_q;
  end

  // e = sat_16(rnd(x*2^15 - y, 15)); the rounding half is added below bit 15
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [40:0] diff_i;
  logic signed [40:0] diff_q;
  logic [31:0]        error_next;

  assign x_i = x[error_group][31:16];
  assign x_q = x[error_group][15:0];
  assign diff_i = (41'(x_i) <<< 15) + 41'sd16384 - 41'(y_i);
  assign diff_q = (41'(x_q) <<< 15) + 41'sd16384 - 41'(y_q);
  assign error_next = cancel_en ? {sat16(diff_i[40:15]), sat16(diff_q[40:15])} : x[error_group];

  function automatic logic [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'h7FFF;
    end else if (value < -26'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // errors of the four groups and the update operand
  logic [31:0] errors [PART_GROUPS];

  always_ff @(posedge clk) begin
    if (error_load) begin
      errors[error_group] <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      error <= error_next;
    end else if (operand_load) begin
      error <= errors[operand_group];
    end
  end

  // partial beam
  logic signed [PB_W-1:0] beam_i;
  logic signed [PB_W-1:0] beam_q;

  always_comb begin
    beam_i = '0;
    beam_q = '0;
    for (int g = 0; g < PART_GROUPS; g++) begin
      beam_i = beam_i + PB_W'(signed'(errors[g][31:16]));
      beam_q = beam_q + PB_W'(signed'(errors[g][15:0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_data <= '0;
      pb_valid <= 1'b0;
    end else begin
      if (beam_load) begin
        pb_data <= {beam_i, beam_q};
      end
      pb_valid <= beam_load & ~flush;
    end
  end

endmodule
