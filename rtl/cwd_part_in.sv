module cwd_part_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] grp_data,
  input  logic         grp_valid,
  input  logic         grp_ready,
  input  logic [31:0]  ref_data,
  input  logic         ref_valid,
  output logic         in_valid,
  output logic [127:0] in_grp,
  output logic [31:0]  in_ref
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= grp_valid & grp_ready;
    end
  end

  // cwd_group_weight reads in_grp and in_ref after in_valid without a copy,
  // so both load only with an accepted beat and hold until the next one
  logic beat_clk;

  cwd_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (grp_valid && grp_ready),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_grp <= grp_data;
    in_ref <= ref_data;
  end

  beat_with_reference: assert property (@(posedge clk) disable iff (!rst_n) grp_valid |-> ref_valid)
    else $error("cwd_part_in: group beat without its reference");

endmodule
