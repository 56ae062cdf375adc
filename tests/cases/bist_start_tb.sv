`timescale 1ns/1ps

// The distributor, the chip's BIST start and four partitions behind a model
// of the link FIFO, with a start write in each cycle around a frame decision,
// rst_n or link_rst_n asserted in each cycle of the start's hold, and starts
// written while the link is quiet 0 to 3 frames into a schedule, with the
// link resuming in each cycle around the partitions' close.
module bist_start_tb;
  import cwd_pkg::*;

  // revision 2 hides the head from S to S+4
  localparam int HOLD_CYCLES = 5;
  localparam int LINK_CYCLES = 50;
  localparam int TRIAL_CYCLES = 30000;

  // Interface description, section Memory BIST: with no frame decided from
  // the start on, the partitions close at S+260 and their controllers start
  // at S+261, inside a schedule or at its boundary
  localparam int QUIET_CLOSE = 260;
  localparam int QUIET_MARCH = 261;

  // Reset lengths in clk cycles. The core's reset synchronizer holds even a
  // short rst_n for two edges, 100 cycles outlast a link frame, and 12,000
  // outlast a BIST start that needs no more frames up to BUSY falling.
  localparam int CORE_RESETS [2] = '{2, 100};
  localparam int LINK_RESETS [2] = '{25, 12000};

  // after rst_n the FIFO's read side waits for its two-flop pointer synchronizer
  localparam int READ_SYNC = 2;

  // BIST_CTRL refuses a start until BUSY falls: the top's controller starts
  // two cycles after the last partition closes, raises done 10,248 cycles
  // later, and BUSY falls three cycles after done
  localparam int BUSY_CYCLES = 2 + 10248 + 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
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
  logic             ready_hold;
  logic             frame_sent;
  logic [7:0]       frame_count;
  logic             gap_pulse;
  logic [31:0]      capture_word;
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
  //
  // rst_n alone resets the read side. It skips the frames that it held and
  // those written until it restarts at the write pointer, READ_SYNC cycles
  // after the release. Meanwhile the write side sees the stale read pointer,
  // so the backlog feed, which had the FIFO full, delivers nothing.
  // link_rst_n alone stops the write side and keeps the frames in the FIFO,
  // and the link's next whole frame arrives a frame time after the release.
  // The pointers clear only while both resets are asserted (power-up).
  bit backlog_feed;
  bit link_stop = 1'b0;
  int slot_frame [2];
  int fifo_count;
  int next_frame;
  int link_wait;
  int link_quiet;
  int read_wait;
  bit head_decided;
  int overflows [$];
  int skipped [$];
  wire clear_n = rst_n || link_rst_n;

  assign head_valid = rst_n && (fifo_count != 0) && !frame_hold;

  always @(posedge clk or negedge clear_n)
    if (!clear_n) begin
      fifo_count <= 0;
      next_frame <= 0;
      link_wait <= 0;
      link_quiet <= 0;
      read_wait <= 0;
      head_decided <= 1'b0;
    end else begin
      automatic int count = fifo_count;
      automatic int head = slot_frame[0];
      automatic int second = slot_frame[1];
      automatic bit reading = rst_n && (read_wait == 0);
      automatic bit arrives;

      if (!reading) begin
        for (int k = 0; k < count; k++)
          skipped.push_back(slot_frame[k]);
        count = 0;
      end

      if (head_pop) begin
        head = second;
        count--;
      end
      if (!link_rst_n || link_quiet != 0 || link_stop)
        arrives = 1'b0;
      else if (backlog_feed)
        arrives = reading && (count < 2);
      else
        arrives = (link_wait == 0);
      if (arrives) begin
        next_frame <= next_frame + 1;
        if (!reading)
          skipped.push_back(next_frame);
        else if (count == 2)
          overflows.push_back(cycle + 1);
        else if (count == 1)
          second = next_frame;
        else
          head = next_frame;
        if (reading && count < 2)
          count++;
      end

      slot_frame[0] <= head;
      slot_frame[1] <= second;
      fifo_count <= count;
      read_wait <= !rst_n ? READ_SYNC : (read_wait == 0 ? 0 : read_wait - 1);
      link_quiet <= !link_rst_n ? LINK_CYCLES : (link_quiet == 0 ? 0 : link_quiet - 1);
      link_wait <= (!link_rst_n || link_quiet != 0 || link_stop || link_wait == LINK_CYCLES - 1) ? 0 : link_wait + 1;
      head_decided <= rst_n && !head_pop && (head_decided || frame_go);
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
    .capture_word  (capture_word)
  );

  cwd_bist_start u_bist_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_write (start_write),
    .frame_go    (frame_go),
    .parts_open  (|grp_ready_q),
    .bist_start  (bist_start),
    .frame_hold  (frame_hold),
    .ready_hold  (ready_hold)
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
  int pulses [$];
  int first_sent;
  bit gap_first;
  int decided [$];
  int held [$];
  int held_frames [$];
  int drop_cycles [$];
  int drop_frames [$];
  int popped [$];
  int mismatches;
  logic [PARTS-1:0] took [int];
  int decided_at [int];
  int last_take;
  int closed;
  int spine_closed;
  int march;
  int entered [PARTS];
  int left [PARTS];
  int unknown;
  int first_unknown;

  always @(negedge clk)
    if (watching) begin
      if (bist_start && started < 0)
        started = cycle;
      if (bist_start)
        pulses.push_back(cycle);
      // the gap flag of the first frame sent after the march
      if (first_sent >= 0 && cycle == first_sent + 1)
        gap_first = gap_pulse;
      if (frame_go && march >= 0 && testing == '0 && first_sent < 0)
        first_sent = cycle;
      if (frame_go) begin
        if (march < 0)
          decided.push_back(cycle);
        took[slot_frame[0]] = '0;
        decided_at[slot_frame[0]] = cycle;
      end
      if (frame_hold) begin
        held.push_back(cycle);
        if (fifo_count != 0 && !head_decided && (held_frames.size() == 0 || held_frames[$] != slot_frame[0]))
          held_frames.push_back(slot_frame[0]);
      end

      // a pop of a frame that was never decided is a drop
      if (head_pop) begin
        popped.push_back(slot_frame[0]);
        if (!head_decided) begin
          drop_cycles.push_back(cycle);
          drop_frames.push_back(slot_frame[0]);
        end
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

      for (int p = 0; p < PARTS; p++) begin
        if (testing[p] && entered[p] < 0)
          entered[p] = cycle;
        if (!testing[p] && entered[p] >= 0 && left[p] < 0)
          left[p] = cycle;
      end

      if ($isunknown({head_pop, grp_data, grp_valid, ref_data, ref_valid, frame_go, frame_sent,
                      frame_count, gap_pulse, capture_word, bist_start, frame_hold, ready_hold})) begin
        if (unknown == 0)
          first_unknown = cycle;
        unknown++;
      end
    end

  task automatic clear_record();
    started = -1;
    pulses.delete();
    first_sent = -1;
    gap_first = 1'b0;
    decided.delete();
    held.delete();
    held_frames.delete();
    drop_cycles.delete();
    drop_frames.delete();
    popped.delete();
    overflows.delete();
    took.delete();
    decided_at.delete();
    mismatches = 0;
    last_take = -1;
    closed = -1;
    spine_closed = -1;
    march = -1;
    entered = '{default: -1};
    left = '{default: -1};
  endtask

  // cycles are named from the start; the start after a reset is S2
  string origin = "S";

  function automatic string relative(int c, int base, string name);
    return $sformatf("%s%s%0d", name, c < base ? "-" : "+", c < base ? base - c : c - base);
  endfunction

  function automatic string at(int c);
    return relative(c, started, origin);
  endfunction

  function automatic string cycles(int list [$]);
    string text = "";
    foreach (list[k])
      text = {text, k == 0 ? "" : " ", at(list[k])};
    return text == "" ? "none" : text;
  endfunction

  function automatic string frames(int list [$]);
    string text = "";
    foreach (list[k])
      text = {text, k == 0 ? "" : " ", $sformatf("%0d", list[k])};
    return text == "" ? "none" : text;
  endfunction

  // verdict on the record
  int drops_before;
  int drops_after;
  int first_after;
  string early;
  bit retaken;
  int split;
  int refused;

  // frames whose last beat comes in the cycle cut or later are lost to a reset
  task automatic judge_record(int cut);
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
      if (cut >= 0 && decided_at[frame] + PARTS >= cut)
        continue;
      else if (took[frame] == '0)
        refused++;
      else if (took[frame] != '1)
        split++;
  endtask

  function automatic bit lost();
    bit loss = drops_before != 0 || retaken || refused != 0 || mismatches != 0;
    foreach (overflows[k])
      if (spine_closed < 0 || overflows[k] < spine_closed)
        loss = 1'b1;
    return loss;
  endfunction

  function automatic string held_text();
    if (held.size() == 0)
      return "none";
    return {held[$] - held[0] + 1 == held.size() ? $sformatf("%s..%s (%0d)", at(held[0]), at(held[$]), held.size()) :
              $sformatf("%s (%0d)", cycles(held), held.size()),
            held_frames.size() == 0 ? "" : $sformatf(" over %0d", held_frames[0])};
  endfunction

  function automatic string record_text();
    return $sformatf("decided %s; held %s; dropped %s before the close, %0d from %s; closed %s (partitions %s)",
                     cycles(decided), held_text(), drops_before == 0 ? "none" : early, drops_after,
                     first_after < 0 ? "-" : at(first_after), spine_closed < 0 ? "never" : at(spine_closed),
                     closed < 0 ? "never" : at(closed));
  endfunction

  function automatic string record_notes();
    string notes = "";
    if (retaken)
      notes = {notes, $sformatf("; taken after a drop %s", at(last_take))};
    if (split != 0 || refused != 0)
      notes = {notes, $sformatf("; split %0d, refused by all %0d", split, refused)};
    if (overflows.size() != 0)
      notes = {notes, $sformatf("; FIFO full %0d times from %s", overflows.size(), at(overflows[0]))};
    if (mismatches != 0)
      notes = {notes, $sformatf("; frame_drop disagrees %0d times", mismatches)};
    return notes;
  endfunction

  // The head is hidden in exactly the cycles first to last and in the five
  // from each later pulse of bist_start (the close inside a schedule), and
  // nothing is decided then
  function automatic bit held_only(int first, int last);
    int expected [$];
    for (int c = first; c <= last; c++)
      expected.push_back(c);
    foreach (pulses[k])
      if (pulses[k] > last)
        for (int c = pulses[k]; c < pulses[k] + HOLD_CYCLES; c++)
          expected.push_back(c);
    if (held.size() != expected.size())
      return 1'b0;
    foreach (held[k])
      if (held[k] != expected[k])
        return 1'b0;
    foreach (decided[k])
      foreach (expected[j])
        if (decided[k] == expected[j])
          return 1'b0;
    return 1'b1;
  endfunction

  // The partitions' beats are one cycle apart on the spine, so in traffic
  // their marches may start up to three cycles apart, but each runs as long.
  function automatic bit together();
    int low = entered[0];
    int high = entered[0];
    for (int p = 0; p < PARTS; p++) begin
      if (entered[p] < 0 || left[p] < 0 || left[p] - entered[p] != left[0] - entered[0])
        return 1'b0;
      low = entered[p] < low ? entered[p] : low;
      high = entered[p] > high ? entered[p] : high;
    end
    return high - low < PARTS;
  endfunction

  function automatic string bist_text();
    int first = -1;
    int last = -1;
    for (int p = 0; p < PARTS; p++) begin
      if (entered[p] >= 0 && (first < 0 || entered[p] < first))
        first = entered[p];
      if (left[p] > last)
        last = left[p];
    end
    if (first < 0)
      return "BIST none";
    return $sformatf("BIST %s..%s%s", at(first), last < 0 ? "" : at(last), together() ? "" : " apart");
  endfunction

  function automatic bit partitions_in_phase();
    return g_part[1].u_part.u_ctrl.phase == g_part[0].u_part.u_ctrl.phase &&
           g_part[2].u_part.u_ctrl.phase == g_part[0].u_part.u_ctrl.phase &&
           g_part[3].u_part.u_ctrl.phase == g_part[0].u_part.u_ctrl.phase;
  endfunction

  // a trial that hangs ends the run
  int begun = 0;
  string trial_name;

  always @(negedge clk)
    if (cycle - begun > 2 * TRIAL_CYCLES) begin
      $error("bist_start_tb: %s did not reach its frame or the march", trial_name);
      $display("FAIL");
      $finish;
    end

  // power-up, then a start write so that an undelayed start comes offset
  // cycles before the decision on the sixth schedule's first or last frame
  task automatic begin_trial(bit backlog, int place, int offset, output int planned, output int write);
    int period;

    begun = cycle;
    backlog_feed = backlog;
    period = backlog ? FRAME_CYCLES_MIN : LINK_CYCLES;
    link_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    link_rst_n = 1'b1;
    rst_n = 1'b1;

    // one period after the decision before it
    wait (decisions == 20 + place);
    planned = last_decision + period;
    write = planned - offset - 1;

    clear_record();
    origin = "S";
    unknown = 0;
    watching = 1'b1;

    do begin
      @(posedge clk);
      #1;
    end while (cycle != write);
    start_write = 1'b1;
    @(posedge clk);
    #1;
    start_write = 1'b0;
  endtask

  // the march, its end and a frame after it
  task automatic run_out(int deadline, output bit timed_out, output bit in_phase);
    while (march < 0 && cycle < deadline)
      @(negedge clk);
    while (testing != '0 && cycle < deadline)
      @(negedge clk);
    while (!frame_go && cycle < deadline)
      @(negedge clk);
    timed_out = cycle >= deadline || started < 0;
    repeat (8) @(posedge clk);
    in_phase = partitions_in_phase();
    watching = 1'b0;
  endtask

  int trials = 0;
  int lossy = 0;
  int long_held = 0;
  int parted = 0;
  int unfinished = 0;

  task automatic trial(bit backlog, int place, int offset);
    int planned;
    int write;
    bit timed_out;
    bit in_phase;
    bit loss;
    bit parts;
    string faults;
    string notes;

    trial_name = $sformatf("trial %0d", trials + 1);
    begin_trial(backlog, place, offset, planned, write);
    run_out(write + TRIAL_CYCLES, timed_out, in_phase);

    judge_record(-1);
    loss = lost();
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

    notes = record_notes();
    if (!in_phase)
      notes = {notes, "; out of phase after"};

    $display("%s %s, decision planned %s, start %s: %s%s:%s",
             backlog ? "backlog" : "link   ", place == 0 ? "first" : "last ", at(planned),
             started > write + 1 ? "delayed" : "on time", record_text(),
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

  int reset_trials = 0;
  int reset_unknown = 0;
  int reset_lossy = 0;
  int reset_misheld = 0;
  int reset_parted = 0;
  int reset_unfinished = 0;

  // One reset, rst_n (core) or link_rst_n, asserted in cycle S+step of a
  // start's hold for length cycles, and a start write in the first cycle
  // after its release. After rst_n the write always starts a BIST. After
  // link_rst_n the first start has run on, so the write is refused while
  // that BIST is busy, and the first start is then followed to its end.
  task automatic reset_trial(bit core, int length, bit backlog, int place, int offset, int step);
    int planned;
    int write;
    int deadline;
    int first;
    int reset_at;
    int release_at;
    int pops;
    int kept [$];
    bit in_flight;
    bit refused_write;
    bit timed_out;
    bit in_phase;
    bit loss;
    bit misheld;
    bit parts;
    bit late;
    string first_text;
    string last_text;
    string faults;
    string notes;

    trial_name = $sformatf("reset trial %0d", reset_trials + 1);
    begin_trial(backlog, place, offset, planned, write);
    deadline = write + TRIAL_CYCLES;
    loss = 1'b0;
    misheld = 1'b0;
    parts = 1'b0;
    late = 1'b0;
    notes = "";

    // the reset, in the middle of cycle S+step
    do begin
      @(negedge clk);
      #1;
    end while ((started < 0 || cycle < started + step) && cycle < deadline);
    first = started;
    reset_at = cycle;
    kept.delete();
    for (int k = head_pop ? 1 : 0; k < fifo_count; k++)
      kept.push_back(slot_frame[k]);
    in_flight = head_decided;
    pops = popped.size();
    skipped.delete();
    if (core)
      rst_n = 1'b0;
    else
      link_rst_n = 1'b0;

    // rst_n ends the first start: its hold so far, and the frames that were whole before the reset
    first_text = "";
    if (core) begin
      judge_record(reset_at);
      loss = lost();
      misheld = !held_only(first, reset_at);
      parts = split != 0;
      first_text = $sformatf("decided %s; held %s%s", cycles(decided), held_text(), record_notes());
      clear_record();
    end

    repeat (length) @(posedge clk);
    #1;
    release_at = cycle;
    refused_write = !core && !(march >= 0 && testing == '0 && closed >= 0 && cycle >= closed + BUSY_CYCLES);
    if (core) begin
      rst_n = 1'b1;
      first_text = {first_text, $sformatf("; read side skipped %s%s", frames(skipped), in_flight ? ", the first in flight" : "")};
    end else begin
      link_rst_n = 1'b1;
    end

    // the first start has run its BIST with the link in reset
    if (!core && !refused_write) begin
      judge_record(-1);
      loss = lost();
      misheld = !held_only(first, first + HOLD_CYCLES - 1);
      parts = split != 0 || closed < 0 || !together();
      for (int k = 0; k < kept.size(); k++)
        if (pops + k >= popped.size() || popped[pops + k] != kept[k])
          loss = 1'b1;
      first_text = {record_text(), "; ", bist_text(), $sformatf("; kept %s", frames(kept)), record_notes()};
      clear_record();
    end

    if (!refused_write) begin
      start_write = 1'b1;
      @(posedge clk);
      #1;
      start_write = 1'b0;
    end

    run_out(release_at + TRIAL_CYCLES, timed_out, in_phase);
    judge_record(-1);
    if (lost())
      loss = 1'b1;
    if (refused_write) begin
      misheld = !held_only(first, first + HOLD_CYCLES - 1);
      for (int k = 0; k < kept.size(); k++)
        if (pops + k >= popped.size() || popped[pops + k] != kept[k])
          loss = 1'b1;
      last_text = {record_text(), "; ", bist_text(), $sformatf("; kept %s", frames(kept))};
    end else begin
      if (!held_only(started, started + HOLD_CYCLES - 1))
        misheld = 1'b1;
      late = started != release_at + 1;
      last_text = $sformatf("start S2 = %s: ", relative(started, first, "S"));
      origin = "S2";
      last_text = {last_text, record_text(), "; ", bist_text()};
    end
    if (split != 0 || closed < 0 || !in_phase || !together())
      parts = 1'b1;
    notes = {record_notes(), in_phase ? "" : "; out of phase after"};
    if (unknown != 0)
      notes = {notes, $sformatf("; unknown in %0d cycles from %s", unknown, relative(first_unknown, first, "S"))};

    faults = "";
    if (timed_out || late)
      faults = {faults, " NO START"};
    if (unknown != 0)
      faults = {faults, " UNKNOWN"};
    if (loss)
      faults = {faults, " LOSS"};
    if (misheld)
      faults = {faults, " HOLD"};
    if (parts)
      faults = {faults, " PARTED"};

    $display("%s for %0d cycles from %s, %s %s, decision planned %s, start %s: %s%s%s%s%s:%s",
             core ? "rst_n" : "link_rst_n", length, relative(reset_at, first, "S"),
             backlog ? "backlog" : "link", place == 0 ? "first" : "last", relative(planned, first, "S"),
             first > write + 1 ? "delayed" : "on time", first_text, first_text == "" ? "" : "; ",
             refused_write ? $sformatf("start write at %s refused while the BIST runs; ", relative(release_at, first, "S")) : "",
             last_text, notes, faults == "" ? " ok" : faults);

    reset_trials++;
    if (timed_out || late)
      reset_unfinished++;
    if (unknown != 0)
      reset_unknown++;
    if (loss)
      reset_lossy++;
    if (misheld)
      reset_misheld++;
    if (parts)
      reset_parted++;
  endtask

  int quiet_trials = 0;
  int quiet_late = 0;
  int quiet_lossy = 0;
  int quiet_misheld = 0;
  int quiet_parted = 0;
  int quiet_gap = 0;
  int quiet_unfinished = 0;

  // The link stops (link_frame 0, or link_rst_n held) when the schedule is
  // frames_in frames in, and a start is written wait cycles after the last
  // decision. With resume < 0 the link stays quiet until the march has
  // ended, and the partitions must close and start their marches at
  // S+QUIET_CLOSE and S+QUIET_MARCH inside a schedule, or by S+QUIET_MARCH
  // at its boundary. Otherwise the link resumes so that its
  // next frame is decided, unless held or dropped, at S+resume: every frame
  // must then be taken by all four partitions or by none, the head hidden
  // only in the five cycles from each pulse of bist_start, and the first
  // frame after the march must carry the gap flag when frames were dropped.
  task automatic quiet_trial(bit link_reset, int frames_in, int wait_cycles, int resume);
    int write;
    int deadline;
    bit timed_out;
    bit in_phase;
    bit loss;
    bit misheld;
    bit parts;
    bit late;
    bit gap_wrong;
    string faults;
    string notes;

    trial_name = $sformatf("quiet trial %0d", quiet_trials + 1);
    begun = cycle;
    backlog_feed = 1'b0;
    link_stop = 1'b0;
    link_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    link_rst_n = 1'b1;
    rst_n = 1'b1;

    // the link stops after the schedule's frames_in-th frame
    wait (decisions == 20 + frames_in);
    if (link_reset)
      link_rst_n = 1'b0;
    else
      link_stop = 1'b1;
    write = last_decision + wait_cycles;

    clear_record();
    origin = "S";
    unknown = 0;
    watching = 1'b1;
    do begin
      @(posedge clk);
      #1;
    end while (cycle != write);
    start_write = 1'b1;
    @(posedge clk);
    #1;
    start_write = 1'b0;

    // the link's next frame reaches the FIFO's head in S+resume, where it is
    // decided unless the head is hidden or the partitions have closed
    deadline = write + TRIAL_CYCLES;
    if (resume >= 0) begin
      while (started < 0 || cycle < started + resume - 2)
        @(posedge clk);
      #1;
      link_stop = 1'b0;
      link_rst_n = 1'b1;
    end
    while (march < 0 && cycle < deadline)
      @(negedge clk);
    while (testing != '0 && cycle < deadline)
      @(negedge clk);
    @(posedge clk);
    #1;
    link_stop = 1'b0;
    link_rst_n = 1'b1;
    while (!frame_go && cycle < deadline)
      @(negedge clk);
    timed_out = cycle >= deadline || started < 0 || march < 0;
    repeat (8) @(posedge clk);
    in_phase = partitions_in_phase();
    watching = 1'b0;

    judge_record(-1);
    loss = lost();
    misheld = !held_only(started, started + HOLD_CYCLES - 1);
    parts = split != 0 || closed < 0 || !in_phase || !together();
    late = resume < 0 && (march < 0 || march > started + QUIET_MARCH ||
                          (frames_in != 0 && (closed != started + QUIET_CLOSE || march != started + QUIET_MARCH)));
    gap_wrong = !timed_out && gap_first != (drops_after != 0);

    notes = record_notes();
    if (!in_phase)
      notes = {notes, "; out of phase after"};
    if (unknown != 0)
      notes = {notes, $sformatf("; unknown in %0d cycles from %s", unknown, at(first_unknown))};
    faults = "";
    if (timed_out)
      faults = {faults, " TIMED OUT"};
    if (late)
      faults = {faults, " LATE"};
    if (loss || unknown != 0)
      faults = {faults, " LOSS"};
    if (misheld)
      faults = {faults, " HOLD"};
    if (parts)
      faults = {faults, " PARTED"};
    if (gap_wrong)
      faults = {faults, " GAP"};

    $display("quiet %s, %0d frames in, start %0d cycles after the last decision, %s: pulses %s; %s; %s; first frame after %s%s:%s",
             link_reset ? "in link_rst_n" : "link", frames_in, wait_cycles,
             resume < 0 ? "link quiet to the march's end" : $sformatf("next frame at the head in %s", at(started + resume)),
             cycles(pulses), record_text(), bist_text(),
             first_sent < 0 ? "none" : $sformatf("%s, gap %0d", at(first_sent), gap_first), notes,
             faults == "" ? " ok" : faults);

    quiet_trials++;
    if (timed_out)
      quiet_unfinished++;
    if (late)
      quiet_late++;
    if (loss || unknown != 0)
      quiet_lossy++;
    if (misheld)
      quiet_misheld++;
    if (parts)
      quiet_parted++;
    if (gap_wrong)
      quiet_gap++;
  endtask

  int offsets [$];

  initial begin
    // both feeds, the schedule's first frame and its last, thirteen start cycles each
    for (int feed = 0; feed < 2; feed++)
      for (int place = 0; place < 4; place += 3)
        for (int offset = -6; offset <= 6; offset++)
          trial(feed == 0, place, offset);

    $display("%0d trials: %0d lose a frame before the partitions close", trials, lossy);
    $display("%0d trials: %0d hide the FIFO head longer than %0d cycles", trials, long_held, HOLD_CYCLES);
    $display("%0d trials: %0d part the partitions", trials, parted);
    $display("%0d trials: %0d did not finish", trials, unfinished);

    // Each reset in each cycle of the hold with frames in the FIFO: the
    // backlog feed with the decision before the start, in the write's cycle
    // and in the start's cycle, and the link feed with the frame arriving at
    // the start.
    for (int core = 1; core >= 0; core--)
      for (int length = 0; length < 2; length++)
        for (int feed = 0; feed < 2; feed++)
          for (int place = 0; place < 4; place += 3) begin
            if (feed == 0)
              offsets = '{-2, -1, 0};
            else
              offsets = '{0};
            foreach (offsets[k])
              for (int step = 0; step < HOLD_CYCLES; step++)
                reset_trial(core, core ? CORE_RESETS[length] : LINK_RESETS[length], feed == 0, place, offsets[k], step);
          end

    $display("%0d reset trials: %0d show an unknown on the distributor's or the start's outputs", reset_trials, reset_unknown);
    $display("%0d reset trials: %0d lose a frame that the rules keep", reset_trials, reset_lossy);
    $display("%0d reset trials: %0d break the hold of a start", reset_trials, reset_misheld);
    $display("%0d reset trials: %0d part the partitions", reset_trials, reset_parted);
    $display("%0d reset trials: %0d did not start or finish", reset_trials, reset_unfinished);

    // Starts with the link quiet: stopped or in link_rst_n, at the schedule's
    // boundary and 1 to 3 frames into it, written soon or long after the last
    // frame; then the link resuming so that its next frame meets each cycle
    // from two before the close's pulse (S+257) to six after it.
    for (int link_reset = 0; link_reset < 2; link_reset++)
      for (int frames_in = 0; frames_in < 4; frames_in++)
        for (int w = 0; w < 2; w++)
          quiet_trial(link_reset != 0, frames_in, w == 0 ? 10 : 1000, -1);
    for (int frames_in = 1; frames_in < 4; frames_in++)
      for (int step = -2; step <= 6; step++)
        quiet_trial(1'b0, frames_in, 1000, 257 + step);

    $display("%0d quiet trials: %0d did not close and march at S+%0d and S+%0d", quiet_trials, quiet_late, QUIET_CLOSE, QUIET_MARCH);
    $display("%0d quiet trials: %0d lose a frame or show an unknown", quiet_trials, quiet_lossy);
    $display("%0d quiet trials: %0d break the hold of a pulse", quiet_trials, quiet_misheld);
    $display("%0d quiet trials: %0d part the partitions", quiet_trials, quiet_parted);
    $display("%0d quiet trials: %0d flag the first frame after the march wrongly", quiet_trials, quiet_gap);
    $display("%0d quiet trials: %0d did not finish", quiet_trials, quiet_unfinished);

    if (lossy != 0 || long_held != 0 || parted != 0 || unfinished != 0) begin
      $error("bist_start_tb: a BIST start lost a frame, held the head too long or split the partitions");
      $display("FAIL");
    end else if (reset_unknown != 0 || reset_lossy != 0 || reset_misheld != 0 || reset_parted != 0 || reset_unfinished != 0) begin
      $error("bist_start_tb: a reset in a BIST start's hold left an unknown, lost a frame, broke a hold or split the partitions");
      $display("FAIL");
    end else if (quiet_late != 0 || quiet_lossy != 0 || quiet_misheld != 0 || quiet_parted != 0 || quiet_gap != 0 ||
                 quiet_unfinished != 0) begin
      $error("bist_start_tb: a start with the link quiet did not march in time, lost a frame, broke a hold, split the partitions or flagged the gap wrongly");
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
