module cwd_bist_start (
  input  logic clk,
  input  logic rst_n,
  input  logic start_write,
  input  logic frame_go,
  output logic bist_start,
  output logic frame_hold,
  output logic ready_hold
);

  // a frame decided in the cycle before the start or in the four from it
  // meets grp_ready as it falls, so some partitions take it and others
  // refuse it. The start waits out a decision in its write's cycle, and
  // decisions wait until core_ready shows the closing. A frame decided two
  // cycles before the start reopens the last partition a cycle after its
  // grp_ready falls, so its ready is low in S+4 alone: the head stays hidden
  // through that cycle too (held[3]), and core_ready takes the partitions as
  // ready in it, so that the beam sum's queue is not flushed.
  logic       pending;
  logic [3:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      pending <= 1'b0;
      held <= '0;
    end else begin
      bist_start <= (start_write && !frame_go) || pending;
      pending <= start_write && frame_go;
      held <= {held[2:0], bist_start};
    end
  end

  assign frame_hold = bist_start || (|held);
  assign ready_hold = held[3];

endmodule
