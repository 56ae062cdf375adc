// The error unit reads the decimated sample and the reference from the
// halfbands' output registers instead of copies of its own. The copies are
// rebuilt here, and every error load and slice shift must see the values
// that they would have held.
module held_check (
  input logic         clk,
  input logic         rst_n,
  input logic         flush,
  input logic         sample_valid,
  input logic [127:0] sample_x,
  input logic [31:0]  sample_ref,
  input logic [31:0]  slice_in,
  input logic         error_load,
  input logic [1:0]   error_group,
  input logic         slice_shift
);

  logic [127:0] x_copy;
  logic [31:0]  ref_copy;
  int           loads = 0;
  int           shifts = 0;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      x_copy <= sample_x;
    end
    if (flush) begin
      ref_copy <= '0;
    end else if (sample_valid) begin
      ref_copy <= sample_ref;
    end
  end

  always @(posedge clk) begin
    if (rst_n && error_load) loads++;
    if (rst_n && slice_shift) shifts++;
  end

  sample_held: assert property (@(posedge clk) disable iff (!rst_n)
    error_load |-> sample_x[32*error_group +: 32] === x_copy[32*error_group +: 32])
    else $error("held_check: sample of group %0d changed before its error load", error_group);

  reference_held: assert property (@(posedge clk) disable iff (!rst_n)
    slice_shift |-> slice_in === ref_copy)
    else $error("held_check: reference changed before the slice shift");

  final $display("held_check: %0d error loads and %0d slice shifts checked", loads, shifts);

endmodule

bind cwd_part held_check u_held_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .flush        (hold),
  .sample_valid (hb_valid),
  .sample_x     (hb_x),
  .sample_ref   (hb_ref),
  .slice_in     (slice_head),
  .error_load   (error_load),
  .error_group  (error_group),
  .slice_shift  (slice_shift)
);
