`timescale 1ns/1ps

module top_link_tb;

  import cwd_pkg::*;

  // clocks and pins
  logic clk = 1'b0;
  logic link_clk_in = 1'b0;
  logic rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  realtime link_half = 10.0;

  always #4 clk = ~clk;
  always #(link_half) link_clk_in = ~link_clk_in;

  logic [13:0] link_data = '0;
  logic        link_frame = 1'b0;

  // design
  logic link_clk;
  logic ring_clk;
  logic clk_div5;
  logic out_clk;
  logic div5_phase;
  logic rst_clk_n;
  logic rst_div5_n;
  logic rst_link_n;
  logic rst_ring_n;
  logic clear_link_n;
  logic clear_clk_n;

  cwd_clkrst u_clkrst (
    .clk          (clk),
    .link_clk_in  (link_clk_in),
    .ring_clk_in  (1'b0),
    .test_mode    (1'b0),
    .rst_n        (rst_n),
    .link_rst_n   (link_rst_n),
    .ring_rst_n   (1'b1),
    .link_clk     (link_clk),
    .ring_clk     (ring_clk),
    .clk_div5     (clk_div5),
    .out_clk      (out_clk),
    .div5_phase   (div5_phase),
    .rst_clk_n    (rst_clk_n),
    .rst_div5_n   (rst_div5_n),
    .rst_link_n   (rst_link_n),
    .rst_ring_n   (rst_ring_n),
    .clear_link_n (clear_link_n),
    .clear_clk_n  (clear_clk_n)
  );

  logic         head_valid;
  logic [543:0] head_words;
  logic [7:0]   head_count;
  logic         head_pop;
  logic         link_gap;
  logic         fifo_full;

  logic         use_dist = 1'b1;
  logic         reader_pop = 1'b0;
  logic         dist_pop;

  assign head_pop = use_dist ? dist_pop : reader_pop;

  cwd_link_rx u_link (
    .link_clk     (link_clk),
    .rst_link_n   (rst_link_n),
    .clear_link_n (clear_link_n),
    .link_frame   (link_frame),
    .link_data    (link_data),
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .clear_n      (clear_clk_n),
    .frame_valid  (head_valid),
    .frame_words  (head_words),
    .frame_count  (head_count),
    .frame_pop    (head_pop),
    .gap_pulse    (link_gap),
    .full_pulse   (fifo_full)
  );

  logic             core_ready = 1'b1;
  logic [127:0]     grp_data;
  logic [PARTS-1:0] grp_valid;
  logic [31:0]      ref_data;
  logic [PARTS-1:0] ref_valid;
  logic             frame_sent;
  logic [7:0]       frame_count;
  logic             frame_go;
  logic [31:0]      capture_word;
  logic             resume_gap;

  cwd_distrib u_dist (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .core_ready    (core_ready),
    .head_valid    (head_valid && use_dist),
    .head_words    (head_words),
    .head_count    (head_count),
    .head_pop      (dist_pop),
    .grp_data      (grp_data),
    .grp_valid     (grp_valid),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .frame_go      (frame_go),
    .frame_sent    (frame_sent),
    .frame_count   (frame_count),
    .gap_pulse     (resume_gap),
    .capture_arm   (1'b0),
    .capture_group (4'd0),
    .capture_word  (capture_word)
  );

  // bookkeeping
  int errors = 0;
  int delivered = 0;
  int gaps = 0;
  int fulls = 0;
  int resumes = 0;
  int min_spacing = 1000;

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endtask

  typedef enum int {
    MUST,
    OPTIONAL,
    FORBID
  } expect_t;

  typedef struct {
    logic [551:0] bits;
    expect_t      kind;
  } entry_t;

  entry_t  expected [$];
  realtime release_time = 0;

  always @(posedge clk) begin
    if (link_gap) gaps++;
    if (fifo_full) fulls++;
    if (resume_gap) resumes++;
  end

  // every entry still queued at rst_n is in the fifo and must never appear
  always @(negedge rst_n) begin
    foreach (expected[i]) expected[i].kind = FORBID;
  end

  always @(posedge rst_n) release_time = $realtime;

  task automatic take(input logic [551:0] bits);
    logic found;
    found = 1'b0;
    while (!found && expected.size() > 0) begin
      if (expected[0].bits === bits) begin
        if (expected[0].kind == FORBID) fail($sformatf("stale frame %0d delivered", bits[551:544]));
        void'(expected.pop_front());
        found = 1'b1;
      end else begin
        if (expected[0].kind == MUST) fail($sformatf("frame %0d lost, %0d came", expected[0].bits[551:544], bits[551:544]));
        void'(expected.pop_front());
      end
    end
    if (!found) fail($sformatf("unexpected frame %0d", bits[551:544]));
    delivered++;
  endtask

  // link driver: beat b is launched 2 ns after the edge before the one that samples it
  function automatic logic [559:0] make_frame(input logic [7:0] count, input logic bad_check);
    logic [559:0] bits;
    logic [7:0]   check;
    for (int j = 0; j < 17; j++) bits[32*j +: 32] = $urandom();
    bits[551:544] = count;
    check = '0;
    for (int m = 0; m < 69; m++) check = check ^ bits[8*m +: 8];
    bits[559:552] = bad_check ? check ^ 8'h10 : check;
    return bits;
  endfunction

  logic [7:0] afe_count = 8'd0;

  // beats is 40 for a whole frame, mark_beat another beat that carries link_frame
  task automatic drive(input logic [559:0] bits, input int beats, input int mark_beat);
    @(negedge link_clk_in);
    for (int b = 0; b < beats; b++) begin
      if (b > 0) begin
        if (b % 2 == 1) @(posedge link_clk_in);
        else @(negedge link_clk_in);
      end
      #2;
      link_data = bits[14*b +: 14];
      link_frame = (b == 0) || (b == mark_beat);
    end
  endtask

  // a good frame, with how it must come out
  task automatic send(input expect_t kind);
    logic [559:0] bits;
    entry_t       entry;
    bits = make_frame(afe_count, 1'b0);
    afe_count++;
    drive(bits, 40, -1);
    if (!rst_n) kind = FORBID;
    else if (kind == MUST && $realtime < release_time + 600) kind = OPTIONAL;
    entry.bits = bits[551:0];
    entry.kind = kind;
    expected.push_back(entry);
  endtask

  task automatic send_bad_check();
    drive(make_frame(afe_count, 1'b1), 40, -1);
    afe_count++;
  endtask

  task automatic send_short();
    drive(make_frame(afe_count, 1'b0), 20, -1);
    afe_count++;
  endtask

  task automatic send_odd_mark();
    drive(make_frame(afe_count, 1'b0), 40, 7);
    afe_count++;
  endtask

  task automatic idle_link(input int cycles);
    repeat (cycles) @(posedge link_clk_in);
  endtask

  task automatic link_reset_pulse();
    @(negedge link_clk_in);
    #3 link_rst_n = 1'b0;
    @(posedge link_clk_in);
    #3 link_rst_n = 1'b1;
  endtask

  // distributor monitor: whole frames only, beats on consecutive cycles,
  // reference on every beat, starts at least 48 cycles apart
  int           beat = 0;
  logic [543:0] assembled;
  logic [31:0]  first_ref;
  longint       cycle = 0;
  longint       last_start = -1000;
  logic         count_seen;
  logic [7:0]   count_at_send;

  always @(posedge clk) begin
    cycle++;
    if (!rst_clk_n && grp_valid !== '0) fail("grp_valid during reset");
    if (ref_valid !== grp_valid) fail("ref_valid differs from grp_valid");
    if (frame_sent) count_at_send = frame_count;
    if (beat == 0) begin
      if (grp_valid == 4'b0001) begin
        if (cycle - last_start < min_spacing) min_spacing = int'(cycle - last_start);
        if (cycle - last_start < FRAME_CYCLES_MIN) fail($sformatf("frames %0d cycles apart", cycle - last_start));
        last_start = cycle;
        assembled[127:0] = grp_data;
        first_ref = ref_data;
        beat = 1;
      end else if (grp_valid !== 4'b0000) begin
        fail($sformatf("frame starts with grp_valid %b", grp_valid));
      end
    end else begin
      if (grp_valid !== (4'b0001 << beat)) fail($sformatf("beat %0d has grp_valid %b", beat, grp_valid));
      if (ref_data !== first_ref) fail("ref_data changes within a frame");
      assembled[128*beat +: 128] = grp_data;
      beat++;
      if (beat == 4) begin
        beat = 0;
        assembled[543:512] = first_ref;
        take({count_at_send, assembled});
      end
    end
  end

  // direct reader for the fifo tests
  logic reader_enable = 1'b0;

  always @(posedge clk) begin
    reader_pop <= 1'b0;
    if (!use_dist && reader_enable && head_valid && !reader_pop) begin
      take({head_count, head_words});
      reader_pop <= 1'b1;
    end
  end

  task automatic expect_events(input int gap_before, input int full_before, input int gap_add, input int full_add, input string what);
    if (gaps - gap_before != gap_add || fulls - full_before != full_add) begin
      fail($sformatf("%s: %0d gap and %0d full events, expected %0d and %0d", what, gaps - gap_before, fulls - full_before, gap_add, full_add));
    end
  endtask

  task automatic drain(input string what);
    repeat (200) @(posedge clk);
    foreach (expected[i]) begin
      if (expected[i].kind == MUST) fail($sformatf("%s: frame %0d never came", what, expected[i].bits[551:544]));
    end
    expected.delete();
  endtask

  int g;
  int f;
  int n;

  initial begin
    // power-up
    #0.5 rst_n = 1'b0;
    link_rst_n = 1'b0;
    #300 link_rst_n = 1'b1;
    #100 rst_n = 1'b1;
    idle_link(10);

    // nominal traffic, no gap for the first frame after power-up
    g = gaps;
    f = fulls;
    repeat (12) send(MUST);
    drain("nominal");
    expect_events(g, f, 0, 0, "nominal");
    if (delivered != 12) fail($sformatf("%0d of 12 nominal frames", delivered));

    // broken frames: one event each, none double counted at the next good frame
    g = gaps;
    f = fulls;
    send(MUST);
    send_bad_check();
    send(MUST);
    send_short();
    send(MUST);
    send_odd_mark();
    send(MUST);
    afe_count++;
    send(MUST);
    send(MUST);
    drain("broken frames");
    expect_events(g, f, 4, 0, "broken frames");

    // a link 4% fast and one 4% slow, with the phase drifting
    for (int pass = 0; pass < 2; pass++) begin
      link_half = (pass == 0) ? 9.615 : 10.4;
      g = gaps;
      f = fulls;
      n = delivered;
      repeat (60) send(MUST);
      drain("link rate");
      expect_events(g, f, 0, 0, "link rate");
      if (delivered - n != 60) fail($sformatf("link rate: %0d of 60 frames", delivered - n));
    end
    link_half = 10.0;

    // fifo full: with the reader stopped the third and fourth frames are lost
    use_dist = 1'b0;
    reader_enable = 1'b0;
    idle_link(4);
    g = gaps;
    f = fulls;
    send(MUST);
    send(MUST);
    send(FORBID);
    send(FORBID);
    idle_link(4);
    reader_enable = 1'b1;
    drain("fifo full");
    expect_events(g, f, 2, 2, "fifo full");
    send(MUST);
    drain("after full");
    expect_events(g, f, 2, 2, "after full");

    // link_rst_n for one cycle at each write pointer value, fifo empty and full;
    // stored frames survive it and the first frame after it flags one gap
    for (int pointer = 0; pointer < 4; pointer++) begin
      g = gaps;
      f = fulls;
      reader_enable = 1'b1;
      send(MUST);
      drain("empty fifo");
      link_reset_pulse();
      idle_link(3);
      send(MUST);
      drain("after link reset, empty");
      expect_events(g, f, 1, 0, "link reset, empty fifo");

      g = gaps;
      reader_enable = 1'b0;
      send(MUST);
      send(MUST);
      idle_link(2);
      link_reset_pulse();
      idle_link(3);
      reader_enable = 1'b1;
      drain("link reset, full fifo");
      send(MUST);
      drain("after link reset, full");
      expect_events(g, f, 1, 0, "link reset, full fifo");
    end

    // link_rst_n in the middle of a frame drops it with one gap
    g = gaps;
    f = fulls;
    fork
      send(FORBID);
      begin
        idle_link(8);
        link_reset_pulse();
      end
    join
    send(MUST);
    send(MUST);
    drain("link reset mid-frame");
    expect_events(g, f, 1, 0, "link reset mid-frame");

    // rst_n for 1 us in mid-traffic: stored frames are discarded, the read side
    // starts at the next whole frame and no gap is counted
    use_dist = 1'b1;
    g = gaps;
    f = fulls;
    n = resumes;
    fork
      repeat (12) send(MUST);
      begin
        idle_link(50);
        #3.3 rst_n = 1'b0;
        #1000 rst_n = 1'b1;
      end
    join
    drain("rst_n mid-traffic");
    expect_events(g, f, 0, 0, "rst_n mid-traffic");

    // the same with the core not ready after release: dropped without a gap
    fork
      repeat (8) send(OPTIONAL);
      begin
        idle_link(30);
        core_ready = 1'b0;
        #3.3 rst_n = 1'b0;
        #1000 rst_n = 1'b1;
        #1200 core_ready = 1'b1;
      end
    join
    repeat (3) send(MUST);
    drain("rst_n, core not ready");
    expect_events(g, f, 0, 0, "rst_n, core not ready");
    if (resumes != n) fail("distributor flagged a gap after rst_n");

    // core not ready after running (BIST): frames are dropped and the next one flags a gap
    n = resumes;
    repeat (2) send(MUST);
    idle_link(4);
    core_ready = 1'b0;
    repeat (3) send(FORBID);
    idle_link(4);
    core_ready = 1'b1;
    repeat (2) send(MUST);
    drain("core not ready");
    if (resumes - n != 1) fail($sformatf("%0d resume gaps, expected 1", resumes - n));

    // readiness changing at random: frames whole or absent, never partial
    fork
      repeat (20) send(OPTIONAL);
      repeat (60) begin
        #($urandom_range(100, 900));
        core_ready = !core_ready;
      end
    join
    core_ready = 1'b1;
    drain("random readiness");

    // both resets: the pointers clear and the first frame flags no gap
    rst_n = 1'b0;
    #20 link_rst_n = 1'b0;
    #200 link_rst_n = 1'b1;
    #100 rst_n = 1'b1;
    idle_link(5);
    g = gaps;
    f = fulls;
    repeat (4) send(MUST);
    drain("power-up again");
    expect_events(g, f, 0, 0, "power-up again");

    $display("frames delivered %0d, gap events %0d, full events %0d, closest starts %0d cycles", delivered, gaps, fulls, min_spacing);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
