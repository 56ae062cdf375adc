module cwd_bist_start #(
  // frame decisions that the partitions wait for before they close inside a
  // schedule: a start that still meets an open partition after this many
  // cycles without one closes them where they are
  parameter int QUIET_CYCLES = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start_write,
  input  logic frame_go,
  input  logic parts_open,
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
  //
  // The partitions close at their next schedule boundary, which never comes
  // when the link stops inside a schedule. After QUIET_CYCLES cycles without
  // a decision, with a partition still open, bist_start rises once more, and
  // a partition that is waiting closes at once on this second pulse. No beat
  // is then on the spine, so the four close in the same cycle, and the pulse
  // hides the head for the same five cycles as the start.
  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);

  logic               pending;
  logic [3:0]         held;
  logic               start_now;
  logic               waiting;
  logic [QUIET_W-1:0] quiet;
  logic               close_now;

  assign start_now = (start_write && !frame_go) || pending;
  assign close_now = waiting && parts_open && (quiet == QUIET_W'(QUIET_CYCLES)) && !frame_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      pending <= 1'b0;
      held <= '0;
      waiting <= 1'b0;
      quiet <= '0;
    end else begin
      bist_start <= start_now || close_now;
      pending <= start_write && frame_go;
      held <= {held[2:0], bist_start};
      if (start_now) begin
        waiting <= 1'b1;
        quiet <= '0;
      end else begin
        if (close_now || !parts_open) begin
          waiting <= 1'b0;
        end
        if (frame_go) begin
          quiet <= '0;
        end else if (waiting && quiet != QUIET_W'(QUIET_CYCLES)) begin
          quiet <= quiet + QUIET_W'(1);
        end
      end
    end
  end

  assign frame_hold = bist_start || (|held);
  assign ready_hold = held[3];

endmodule
