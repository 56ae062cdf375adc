`timescale 1ns/1ps

// The distributor and four partitions, with frames always waiting. A BIST
// start is placed near the distributor's decision on a schedule's first
// frame. Each trial reports whether the four partitions ever stand closed
// together, which the top's controller waits for, and whether they are in
// phase once frames flow again.
module part_distrib_bist_tb;
  import cwd_pkg::*;

  localparam int WATCH_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  int cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // spine
  logic [PARTS-1:0] grp_ready;
  logic [PARTS-1:0] grp_ready_q;
  logic [PARTS-1:0] grp_valid;
  logic [PARTS-1:0] ref_valid;
  logic [127:0]     grp_data;
  logic [31:0]      ref_data;
  logic             head_pop;
  logic             frame_sent;
  logic [7:0]       frame_count;
  logic [511:0]     frame_words;
  logic             gap_pulse;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      grp_ready_q <= '0;
    else
      grp_ready_q <= grp_ready;

  cwd_distrib u_dist (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_ready  (&grp_ready_q),
    .head_valid  (1'b1),
    .head_words  ({17{32'h1357_2468}}),
    .head_count  (8'd0),
    .head_pop    (head_pop),
    .grp_data    (grp_data),
    .grp_valid   (grp_valid),
    .ref_data    (ref_data),
    .ref_valid   (ref_valid),
    .frame_sent  (frame_sent),
    .frame_count (frame_count),
    .frame_words (frame_words),
    .gap_pulse   (gap_pulse)
  );

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [2*PB_W-1:0]     pb_data;
    logic                  pb_valid;
    logic [31:0]           cfg_rdata;
    logic                  bist_done;
    logic [PART_SRAMS-1:0] bist_fail;
    logic [1:0]            scan_out;

    cwd_part u_part (
      .clk        (clk),
      .rst_n      (rst_n),
      .grp_data   (grp_data),
      .grp_valid  (grp_valid[p]),
      .grp_ready  (grp_ready[p]),
      .ref_data   (ref_data),
      .ref_valid  (ref_valid[p]),
      .pb_data    (pb_data),
      .pb_valid   (pb_valid),
      .cfg_valid  (1'b0),
      .cfg_write  (1'b0),
      .cfg_addr   (3'd0),
      .cfg_wdata  (32'd0),
      .cfg_rdata  (cfg_rdata),
      .bist_start (bist_start),
      .bist_done  (bist_done),
      .bist_fail  (bist_fail),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (2'b00),
      .scan_out   (scan_out)
    );
  end

  // frames accepted by partition 0, to find a schedule's first frame
  int taken = 0;

  always @(posedge clk)
    if (rst_n && grp_valid[0] && grp_ready[0])
      taken <= taken + 1;

  // frame decisions, at the falling edge
  int decisions [$];

  always @(negedge clk)
    if (u_dist.frame_go)
      decisions.push_back(cycle);

  // the decision nearest to the start, in cycles after it
  function automatic int nearest(int start);
    int best = 1000;
    foreach (decisions[k]) begin
      int apart = decisions[k] - start;
      if ((apart < 0 ? -apart : apart) < (best < 0 ? -best : best))
        best = apart;
    end
    return best;
  endfunction

  int closed_together;

  always @(posedge clk)
    if (rst_n && grp_ready_q == '0)
      closed_together <= closed_together + 1;

  initial begin
    int parted = 0;
    bit in_phase;
    for (int d = -6; d <= 6; d++) begin
      int decided;
      int start;

      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #1;
      rst_n = 1'b1;

      // the decision for the first frame of the sixth schedule, one frame before it
      wait (taken == 19);
      @(posedge clk);
      while (!u_dist.frame_go) begin
        @(posedge clk);
      end
      decided = cycle + 48;

      while (cycle < decided - d) begin
        @(posedge clk);
      end
      #1;
      start = cycle;
      bist_start = 1'b1;
      @(posedge clk);
      #1;
      bist_start = 1'b0;
      closed_together = 0;
      repeat (WATCH_CYCLES) @(posedge clk);

      // phases compared once the beats of a frame have all arrived
      in_phase = 1'b1;
      while (!u_dist.frame_go)
        @(posedge clk);
      repeat (8) @(posedge clk);
      if (g_part[1].u_part.u_ctrl.phase != g_part[0].u_part.u_ctrl.phase ||
          g_part[2].u_part.u_ctrl.phase != g_part[0].u_part.u_ctrl.phase ||
          g_part[3].u_part.u_ctrl.phase != g_part[0].u_part.u_ctrl.phase)
        in_phase = 1'b0;
      $display("frame decided %0d cycles after the start: closed together %0d cycles, in phase after: %s",
               nearest(start), closed_together, in_phase ? "yes" : "no");
      if (closed_together == 0 || !in_phase)
        parted++;
      taken = 0;
      decisions.delete();
    end
    $display("%0d of 13 start cycles part the partitions", parted);
    $finish;
  end

endmodule
