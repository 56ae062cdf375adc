`timescale 1ns/1ps

// The distributor, the chip's BIST start and four partitions, with frames
// always waiting. A start write is placed near the distributor's decision
// on a schedule's first frame. Each trial must see every frame taken by all
// four partitions or by none, the four closed together for the top's
// controller, and the four in phase once frames flow again.
module part_distrib_bist_tb;
  import cwd_pkg::*;

  localparam int WATCH_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start_write = 1'b0;
  logic bist_start;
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
  logic             frame_go;
  logic             frame_hold;
  logic             frame_sent;
  logic [7:0]       frame_count;
  logic             gap_pulse;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      grp_ready_q <= '0;
    else
      grp_ready_q <= grp_ready;

  cwd_distrib u_dist (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_ready    (&grp_ready_q),
    .head_valid    (!frame_hold),
    .head_words    ({17{32'h1357_2468}}),
    .head_count    (8'd0),
    .head_pop      (head_pop),
    .grp_data      (grp_data),
    .grp_valid     (grp_valid),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .frame_go      (frame_go),
    .frame_sent    (frame_sent),
    .frame_count   (frame_count),
    .gap_pulse     (gap_pulse),
    .capture_arm   (1'b0),
    .capture_group (4'd0),
    .capture_word  ()
  );

  cwd_bist_start u_bist_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_write (start_write),
    .frame_go    (frame_go),
    .bist_start  (bist_start),
    .frame_hold  (frame_hold)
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
    if (frame_go)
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

  // each frame's beats, taken by all partitions or by none
  logic [PARTS-1:0] took;
  int split_frames;
  int refused_frames;

  always @(posedge clk)
    if (rst_n)
      for (int p = 0; p < PARTS; p++)
        if (grp_valid[p]) begin
          automatic logic [PARTS-1:0] now = took;
          now[p] = grp_ready[p];
          took <= now;
          if (p == PARTS - 1 && now != '1 && now != '0)
            split_frames <= split_frames + 1;
          if (p == PARTS - 1 && now == '0)
            refused_frames <= refused_frames + 1;
        end

  int closed_together;

  always @(posedge clk)
    if (rst_n && grp_ready_q == '0)
      closed_together <= closed_together + 1;

  // the cycle of the partitions' start
  int started;

  always @(posedge clk)
    if (bist_start)
      started <= cycle;

  initial begin
    int parted;
    int lost;
    bit in_phase;
    parted = 0;
    lost = 0;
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
      while (!frame_go) begin
        @(posedge clk);
      end
      decided = cycle + 48;

      // the write one cycle ahead, so that an undelayed start comes at start
      while (cycle < decided - d - 1) begin
        @(posedge clk);
      end
      #1;
      start = cycle + 1;
      start_write = 1'b1;
      split_frames = 0;
      refused_frames = 0;
      @(posedge clk);
      #1;
      start_write = 1'b0;
      closed_together = 0;
      repeat (WATCH_CYCLES) @(posedge clk);

      // phases compared once the beats of a frame have all arrived
      in_phase = 1'b1;
      while (!frame_go)
        @(posedge clk);
      repeat (8) @(posedge clk);
      if (g_part[1].u_part.u_ctrl.phase != g_part[0].u_part.u_ctrl.phase ||
          g_part[2].u_part.u_ctrl.phase != g_part[0].u_part.u_ctrl.phase ||
          g_part[3].u_part.u_ctrl.phase != g_part[0].u_part.u_ctrl.phase)
        in_phase = 1'b0;
      $display("frame decided %0d cycles after the start: start delayed %0d, split frames %0d, refused by all %0d, closed together %0d cycles, in phase after: %s",
               nearest(start), started - start, split_frames, refused_frames, closed_together, in_phase ? "yes" : "no");
      if (split_frames != 0 || closed_together == 0 || !in_phase)
        parted++;
      if (refused_frames != 0)
        lost++;
      taken = 0;
      decisions.delete();
    end
    $display("%0d of 13 start cycles part the partitions", parted);
    $display("%0d of 13 start cycles send a frame that all partitions refuse", lost);
    if (parted != 0 || lost != 0) begin
      $error("part_distrib_bist_tb: a BIST start split the partitions or lost a frame");
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
