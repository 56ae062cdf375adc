`timescale 1ns/1ps

// The distributor, the chip's BIST start and four partitions behind a model
// of the link FIFO, with a start write in each cycle around a frame decision.
module bist_start_tb;
  import cwd_pkg::*;

  // revision 2 hides the head from S to S+4
  localparam int HOLD_CYCLES = 5;
  localparam int LINK_CYCLES = 50;
  localparam int TRIAL_CYCLES = 30000;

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
  logic             head_valid;
  logic             head_pop;
  logic             frame_go;
  logic             frame_hold;
  logic             frame_sent;
  logic [7:0]       frame_count;
  logic             gap_pulse;
  logic [PARTS-1:0] testing;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      grp_ready_q <= '0;
    else
      grp_ready_q <= grp_ready;

  // Link FIFO of two slots. In the backlog feed a frame arrives as soon as a
  // slot is free, so two frames are always held and one waits at the head
  // whenever the head is shown (the worst case, as after a burst from the
  // link). In the link feed a frame arrives every 50 cycles and is decided
  // in its arrival cycle, as in steady traffic.
  bit backlog_feed;
  int slot_frame [2];
  int fifo_count;
  int next_frame;
  int link_wait;
  bit head_decided;
  int overflows [$];

  assign head_valid = (fifo_count != 0) && !frame_hold;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_count <= 0;
      next_frame <= 0;
      link_wait <= 0;
      head_decided <= 1'b0;
    end else begin
      automatic int count = fifo_count;
      automatic int head = slot_frame[0];
      automatic int second = slot_frame[1];
      automatic bit arrives;

      if (head_pop) begin
        head = second;
        count--;
      end
      arrives = backlog_feed ? (count < 2) : (link_wait == 0);
      if (arrives) begin
        next_frame <= next_frame + 1;
        if (count == 2)
          overflows.push_back(cycle + 1);
        else if (count == 1)
          second = next_frame;
        else
          head = next_frame;
        if (count < 2)
          count++;
      end

      slot_frame[0] <= head;
      slot_frame[1] <= second;
      fifo_count <= count;
      link_wait <= (link_wait == LINK_CYCLES - 1) ? 0 : link_wait + 1;
      head_decided <= !head_pop && (head_decided || frame_go);
    end

  // the frame number rides in the reference word
  cwd_distrib u_dist (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_ready    (&grp_ready_q),
    .head_valid    (head_valid),
    .head_words    ({32'(slot_frame[0]), {16{32'h1357_2468}}}),
    .head_count    (8'(slot_frame[0])),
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

    assign testing[p] = u_part.test_busy;
  end

  // decisions since reset, to find a frame's place in its schedule
  int decisions = 0;
  int last_decision;

  always @(negedge clk)
    if (!rst_n) begin
      decisions = 0;
    end else if (frame_go) begin
      last_decision = cycle;
      decisions++;
    end

  // trial record, from the decision before the planned one
  bit watching = 1'b0;
  int started;
  int decided [$];
  int held [$];
  int held_frames [$];
  int drop_cycles [$];
  int drop_frames [$];
  int mismatches;
  logic [PARTS-1:0] took [int];
  int last_take;
  int closed;
  int spine_closed;
  int march;

  always @(negedge clk)
    if (watching) begin
      if (bist_start && started < 0)
        started = cycle;
      if (frame_go) begin
        if (march < 0)
          decided.push_back(cycle);
        took[slot_frame[0]] = '0;
      end
      if (frame_hold) begin
        held.push_back(cycle);
        if (fifo_count != 0 && !head_decided && (held_frames.size() == 0 || held_frames[$] != slot_frame[0]))
          held_frames.push_back(slot_frame[0]);
      end

      // a pop of a frame that was never decided is a drop
      if (head_pop && !head_decided) begin
        drop_cycles.push_back(cycle);
        drop_frames.push_back(slot_frame[0]);
      end
      if (u_dist.frame_drop != (head_pop && !head_decided))
        mismatches++;

      for (int p = 0; p < PARTS; p++)
        if (grp_valid[p] && grp_ready[p] && took.exists(int'(ref_data))) begin
          took[int'(ref_data)][p] = 1'b1;
          if (march < 0)
            last_take = cycle;
        end

      // Both closes are taken as the start of the stretch that runs into the
      // march. The spine's close comes up to two cycles before the last
      // partition's while that partition takes its last beat, and the frames
      // discarded from then on are the BIST's own, so drops are judged
      // against the spine's close.
      if (march < 0) begin
        if (testing != '0)
          march = cycle;
        if (grp_ready != '0)
          closed = -1;
        else if (closed < 0)
          closed = cycle;
        if (grp_ready_q == '1)
          spine_closed = -1;
        else if (spine_closed < 0)
          spine_closed = cycle;
      end
    end

  function automatic string at(int c);
    return $sformatf("S%s%0d", c < started ? "-" : "+", c < started ? started - c : c - started);
  endfunction

  function automatic string cycles(int list [$]);
    string text = "";
    foreach (list[k])
      text = {text, k == 0 ? "" : " ", at(list[k])};
    return text == "" ? "none" : text;
  endfunction

  // a trial that hangs ends the run
  int begun = 0;

  always @(negedge clk)
    if (cycle - begun > 2 * TRIAL_CYCLES) begin
      $error("bist_start_tb: trial %0d did not reach its frame or the march", trials + 1);
      $display("FAIL");
      $finish;
    end

  int trials = 0;
  int lossy = 0;
  int long_held = 0;
  int parted = 0;
  int unfinished = 0;

  task automatic trial(bit backlog, int place, int offset);
    int period;
    int planned;
    int write;
    int deadline;
    int drops_before;
    int drops_after;
    int first_after;
    int split;
    int refused;
    bit timed_out;
    bit in_phase;
    bit retaken;
    bit loss;
    bit parts;
    string early;
    string faults;
    string notes;

    begun = cycle;
    backlog_feed = backlog;
    period = backlog ? FRAME_CYCLES_MIN : LINK_CYCLES;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // the sixth schedule's first or last frame, one period after the decision before it
    wait (decisions == 20 + place);
    planned = last_decision + period;
    write = planned - offset - 1;

    started = -1;
    decided.delete();
    held.delete();
    held_frames.delete();
    drop_cycles.delete();
    drop_frames.delete();
    overflows.delete();
    took.delete();
    mismatches = 0;
    last_take = -1;
    closed = -1;
    spine_closed = -1;
    march = -1;
    watching = 1'b1;

    // the write, so that an undelayed start comes offset cycles before the decision
    do begin
      @(posedge clk);
      #1;
    end while (cycle != write);
    start_write = 1'b1;
    @(posedge clk);
    #1;
    start_write = 1'b0;

    // the march, its end and a frame after it
    deadline = write + TRIAL_CYCLES;
    while (march < 0 && cycle < deadline)
      @(negedge clk);
    while (testing != '0 && cycle < deadline)
      @(negedge clk);
    while (!frame_go && cycle < deadline)
      @(negedge clk);
    timed_out = cycle >= deadline || started < 0;
    repeat (8) @(posedge clk);
    in_phase = g_part[1].u_part.u_ctrl.phase == g_part[0].u_part.u_ctrl.phase &&
               g_part[2].u_part.u_ctrl.phase == g_part[0].u_part.u_ctrl.phase &&
               g_part[3].u_part.u_ctrl.phase == g_part[0].u_part.u_ctrl.phase;
    watching = 1'b0;

    // drops against the spine's close
    early = "";
    drops_before = 0;
    drops_after = 0;
    first_after = -1;
    foreach (drop_cycles[k])
      if (spine_closed < 0 || drop_cycles[k] < spine_closed) begin
        early = {early, drops_before == 0 ? "" : " ", $sformatf("%0d@%s", drop_frames[k], at(drop_cycles[k]))};
        drops_before++;
      end else begin
        if (drops_after == 0)
          first_after = drop_cycles[k];
        drops_after++;
      end
    retaken = drop_cycles.size() != 0 && drop_cycles[0] < last_take;

    split = 0;
    refused = 0;
    foreach (took[frame])
      if (took[frame] == '0)
        refused++;
      else if (took[frame] != '1)
        split++;

    loss = drops_before != 0 || retaken || refused != 0 || mismatches != 0;
    foreach (overflows[k])
      if (spine_closed < 0 || overflows[k] < spine_closed)
        loss = 1'b1;
    parts = split != 0 || closed < 0 || !in_phase;

    faults = "";
    if (timed_out)
      faults = {faults, " TIMED OUT"};
    if (loss)
      faults = {faults, " LOSS"};
    if (held.size() > HOLD_CYCLES)
      faults = {faults, " LONG HOLD"};
    if (parts)
      faults = {faults, " PARTED"};

    notes = "";
    if (retaken)
      notes = {notes, $sformatf("; taken after a drop %s", at(last_take))};
    if (split != 0 || refused != 0)
      notes = {notes, $sformatf("; split %0d, refused by all %0d", split, refused)};
    if (overflows.size() != 0)
      notes = {notes, $sformatf("; FIFO full %0d times from %s", overflows.size(), at(overflows[0]))};
    if (mismatches != 0)
      notes = {notes, $sformatf("; frame_drop disagrees %0d times", mismatches)};
    if (!in_phase)
      notes = {notes, "; out of phase after"};

    $display("%s %s, decision planned %s, start %s: decided %s; held %s%s; dropped %s before the close, %0d from %s; closed %s (partitions %s)%s:%s",
             backlog ? "backlog" : "link   ", place == 0 ? "first" : "last ", at(planned),
             started > write + 1 ? "delayed" : "on time", cycles(decided),
             held.size() == 0 ? "none" :
               held[$] - held[0] + 1 == held.size() ? $sformatf("%s..%s (%0d)", at(held[0]), at(held[$]), held.size()) :
               $sformatf("%s (%0d)", cycles(held), held.size()),
             held_frames.size() == 0 ? "" : $sformatf(" over %0d", held_frames[0]),
             drops_before == 0 ? "none" : early, drops_after, first_after < 0 ? "-" : at(first_after),
             spine_closed < 0 ? "never" : at(spine_closed), closed < 0 ? "never" : at(closed),
             notes, faults == "" ? " ok" : faults);

    trials++;
    if (timed_out)
      unfinished++;
    if (loss)
      lossy++;
    if (held.size() > HOLD_CYCLES)
      long_held++;
    if (parts)
      parted++;
  endtask

  // both feeds, the schedule's first frame and its last, thirteen start cycles each
  initial begin
    for (int feed = 0; feed < 2; feed++)
      for (int place = 0; place < 4; place += 3)
        for (int offset = -6; offset <= 6; offset++)
          trial(feed == 0, place, offset);

    $display("%0d trials: %0d lose a frame before the partitions close", trials, lossy);
    $display("%0d trials: %0d hide the FIFO head longer than %0d cycles", trials, long_held, HOLD_CYCLES);
    $display("%0d trials: %0d part the partitions", trials, parted);
    $display("%0d trials: %0d did not finish", trials, unfinished);
    if (lossy != 0 || long_held != 0 || parted != 0 || unfinished != 0) begin
      $error("bist_start_tb: a BIST start lost a frame, held the head too long or split the partitions");
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
