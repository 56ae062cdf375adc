module cwd_out_tx (
  input  logic        clk_div5,
  input  logic        rst_n,
  input  logic        beam_valid,
  input  logic [31:0] beam,
  input  logic [7:0]  beam_count,
  input  logic        beam_gap,
  output logic        out_frame,
  output logic [7:0]  out_data
);

  // beam taken from the decimator, waiting for the next frame
  logic        held;
  logic [31:0] held_beam;
  logic [7:0]  held_count;
  logic        held_gap;

  // frame in progress
  logic [2:0]  beat;
  logic [5:0]  sequence_count;
  logic [55:0] rest;

  // next frame
  logic [7:0]  head;
  logic [31:0] next_beam;
  logic [7:0]  next_count;
  logic [7:0]  check;
  logic        frame_start;

  assign frame_start = (beat == 3'd7);
  assign head = {held, held && held_gap, sequence_count};
  assign next_beam = held ? held_beam : 32'd0;
  assign next_count = held ? held_count : 8'd0;
  assign check = head ^ next_beam[31:24] ^ next_beam[23:16] ^ next_beam[15:8] ^ next_beam[7:0] ^ next_count;

  always_ff @(posedge clk_div5 or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_beam <= '0;
      held_count <= '0;
      held_gap <= 1'b0;
    end else if (beam_valid) begin
      held <= 1'b1;
      held_beam <= beam;
      held_count <= beam_count;
      held_gap <= beam_gap;
    end else if (frame_start) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk_div5 or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 3'd7;
      sequence_count <= '0;
      rest <= '0;
      out_frame <= 1'b0;
      out_data <= '0;
    end else begin
      beat <= beat + 3'd1;
      out_frame <= frame_start;
      if (frame_start) begin
        out_data <= head;
        rest <= {next_beam, next_count, 8'd0, check};
        if (held) begin
          sequence_count <= sequence_count + 6'd1;
        end
      end else begin
        out_data <= rest[55:48];
        rest <= {rest[47:0], 8'd0};
      end
    end
  end

endmodule
