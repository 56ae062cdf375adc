module cwd_distrib
  import cwd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_ready,

  // link fifo head
  input  logic               head_valid,
  input  logic [543:0]       head_words,
  input  logic [7:0]         head_count,
  output logic               head_pop,

  // spine to the partitions
  output logic [127:0]       grp_data,
  output logic [PARTS-1:0]   grp_valid,
  output logic [31:0]        ref_data,
  output logic [PARTS-1:0]   ref_valid,

  // beam sum and capture
  output logic               frame_go,
  output logic               frame_sent,
  output logic [7:0]         frame_count,
  output logic               gap_pulse,

  // capture selection
  input  logic               capture_arm,
  input  logic [3:0]         capture_group,
  output logic [31:0]        capture_word
);

  logic             sending;
  logic [1:0]       beat;
  logic [5:0]       since_start;
  logic             spacing_ok;
  logic             frame_drop;
  logic             was_running;
  logic             gap_pending;
  logic [1:0]       beat_now;
  logic [PARTS-1:0] beat_select;
  logic [3:0]       capture_select;

  assign spacing_ok = (since_start >= 6'(FRAME_CYCLES_MIN - 1));
  assign frame_go = !sending && head_valid && core_ready && spacing_ok;
  assign frame_drop = !sending && head_valid && !core_ready;
  assign head_pop = frame_drop || (sending && beat == 2'd3);
  assign beat_now = sending ? beat : 2'd0;
  assign beat_select = PARTS'(1) << beat_now;
  assign capture_word = head_words[capture_select*32 +: 32];

  // frame sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
      since_start <= 6'(FRAME_CYCLES_MIN - 1);
      was_running <= 1'b0;
      gap_pending <= 1'b0;
    end else begin
      if (frame_go) begin
        sending <= 1'b1;
        beat <= 2'd1;
        since_start <= '0;
        was_running <= 1'b1;
        gap_pending <= 1'b0;
      end else begin
        if (sending) begin
          beat <= beat + 2'd1;
          sending <= (beat != 2'd3);
        end
        if (!spacing_ok) begin
          since_start <= since_start + 6'd1;
        end
      end

      // frames dropped after the core has run (BIST) flag a gap on the next frame sent
      if (frame_drop && was_running) begin
        gap_pending <= 1'b1;
      end
    end
  end

  // spine registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_data <= '0;
      grp_valid <= '0;
      ref_data <= '0;
      ref_valid <= '0;
      frame_sent <= 1'b0;
      frame_count <= '0;
      gap_pulse <= 1'b0;
    end else begin
      grp_valid <= '0;
      ref_valid <= '0;
      frame_sent <= frame_go;
      gap_pulse <= frame_go && gap_pending;

      if (frame_go || sending) begin
        grp_data <= head_words[128*beat_now +: 128];
        ref_data <= head_words[543:512];
        grp_valid <= beat_select;
        ref_valid <= beat_select;
      end
      if (frame_go) begin
        frame_count <= head_count;
      end
    end
  end

  // the capture's group is held here, beside the FIFO head, so that only the
  // selected word runs along the spine to the capture memory's input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_select <= '0;
    end else if (capture_arm) begin
      capture_select <= capture_group;
    end
  end

endmodule
