module cwd_beam_sum
  import cwd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic [PARTS*2*PB_W-1:0]  pb_data,
  input  logic [PARTS-1:0]         pb_valid,
  input  logic                     frame_sent,
  input  logic [7:0]               frame_count,
  output logic                     beam_valid,
  output logic [2*BEAM_W-1:0]      beam_data,
  output logic [7:0]               beam_count,
  output logic [15:0]              pb_interval
);

  localparam int QUEUE_DEPTH = 4;

  // partial beams, held until all four have arrived
  logic [2*PB_W-1:0] held [PARTS];
  logic [PARTS-1:0]  arrived;
  logic              complete;

  assign complete = &arrived;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (pb_valid[p]) begin
        held[p] <= pb_data[p*2*PB_W +: 2*PB_W];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
    end else if (flush) begin
      arrived <= '0;
    end else if (complete) begin
      arrived <= pb_valid;
    end else begin
      arrived <= arrived | pb_valid;
    end
  end

  // sum
  logic signed [BEAM_W-1:0] sum_i;
  logic signed [BEAM_W-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int p = 0; p < PARTS; p++) begin
      sum_i = sum_i + BEAM_W'(signed'(held[p][2*PB_W-1:PB_W]));
      sum_q = sum_q + BEAM_W'(signed'(held[p][PB_W-1:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      beam_data <= {sum_i, sum_q};
    end
  end

  // link frame counts of frames 4m+3, oldest first
  logic [1:0]  frame_index;
  logic [7:0]  queue [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        push;

  assign push = frame_sent && (frame_index == 2'd3);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write[1:0]] <= frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= '0;
      queue_write <= '0;
      queue_read <= '0;
      beam_valid <= 1'b0;
      beam_count <= '0;
    end else if (flush) begin
      frame_index <= '0;
      queue_write <= '0;
      queue_read <= '0;
      beam_valid <= 1'b0;
    end else begin
      if (frame_sent) begin
        frame_index <= frame_index + 2'd1;
      end
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      beam_valid <= complete;
      if (complete) begin
        beam_count <= queue[queue_read[1:0]];
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  count_queued_before_beam: assert property (@(posedge clk)
      (rst_n && complete && !flush) |-> (queue_write != queue_read))
    else $error("cwd_beam_sum: beam complete before the count of its newest frame");
  count_queue_overrun: assert property (@(posedge clk)
      (rst_n && push && !flush) |-> ((queue_write - queue_read) != 3'd4))
    else $error("cwd_beam_sum: frame count queue overrun");

  no_partial_overrun: assert property (@(posedge clk) (rst_n && !flush && !complete) |-> ((pb_valid & arrived) == '0))
    else $error("cwd_beam_sum: second partial beam from a partition before the others arrived");

  // interval between the two newest partial beams of partition 0
  logic [15:0] since;
  logic        seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
      seen <= 1'b0;
      pb_interval <= '0;
    end else if (pb_valid[0]) begin
      since <= 16'd1;
      seen <= 1'b1;
      if (seen) begin
        pb_interval <= since;
      end
    end else if (since != 16'hFFFF) begin
      since <= since + 16'd1;
    end
  end

endmodule
