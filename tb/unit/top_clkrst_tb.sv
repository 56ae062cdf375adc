`timescale 1ns/1ps

module top_clkrst_tb;

  logic clk = 1'b0;
  logic link_clk_in = 1'b0;
  logic ring_clk_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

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

  int errors = 0;

  always #4 clk = ~clk;
  always #10 link_clk_in = ~link_clk_in;
  always #25 ring_clk_in = ~ring_clk_in;

  cwd_clkrst u_clkrst (
    .clk          (clk),
    .link_clk_in  (link_clk_in),
    .ring_clk_in  (ring_clk_in),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .link_rst_n   (link_rst_n),
    .ring_rst_n   (ring_rst_n),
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

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endtask

  // div5_phase is 1 in exactly the clk cycle before each rising edge of
  // clk_div5, but for the first edge after reset, which starts the first period
  logic phase_before;
  logic div5_before;
  logic first_rise = 1'b1;
  int   phase_checks = 0;

  always @(negedge rst_clk_n) first_rise = 1'b1;

  always @(posedge clk) begin
    phase_before = div5_phase;
    div5_before = clk_div5;
    #1;
    if (rst_clk_n && !test_mode) begin
      if (phase_before !== (!div5_before && clk_div5 && !first_rise)) begin
        fail("div5_phase does not mark the last clk cycle of a clk_div5 period");
      end
      if (clk_div5) first_rise = 1'b0;
      phase_checks++;
    end
  end

  // clk_div5 period and high time
  realtime last_rise = 0;
  realtime last_fall = 0;
  int      div5_rises = 0;

  logic period_restart = 1'b1;

  always @(negedge rst_clk_n or posedge test_mode) period_restart = 1'b1;

  always @(posedge clk_div5) begin
    if (!test_mode) begin
      if (!period_restart && ($realtime - last_rise) != 40.0) begin
        fail($sformatf("clk_div5 period %0.3f ns", $realtime - last_rise));
      end
      last_rise = $realtime;
      period_restart = 1'b0;
      div5_rises++;
    end
  end

  always @(negedge clk_div5) begin
    if (!test_mode && rst_clk_n && ($realtime - last_rise) != 16.0) begin
      fail($sformatf("clk_div5 high for %0.3f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
  end

  // stays low while the core reset is asserted
  always @(posedge clk) begin
    #1;
    if (!rst_clk_n && !test_mode && (clk_div5 !== 1'b0 || out_clk !== 1'b0 || div5_phase !== 1'b0)) begin
      fail("divided clock or phase not 0 during reset");
    end
  end

  int edges;

  initial begin
    // power-up: every reset asserted before the first clock edge
    #0.5;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #2.5;
    if (rst_clk_n !== 1'b0 || rst_div5_n !== 1'b0 || rst_link_n !== 1'b0 || rst_ring_n !== 1'b0) fail("resets not asserted at power-up");
    if (clear_link_n !== 1'b0 || clear_clk_n !== 1'b0) fail("fifo clear not asserted at power-up");
    repeat (10) @(posedge clk);

    // release rst_n between edges: two clk edges to release
    #1.3 rst_n = 1'b1;
    edges = 0;
    while (rst_clk_n !== 1'b1) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
    if (edges != 2) fail($sformatf("core reset released after %0d clk edges", edges));

    // clk_div5 starts with a whole period, its reset releases two of its edges later
    @(posedge clk_div5);
    #0.1;
    if (rst_div5_n !== 1'b0) fail("clk_div5 reset released before two edges");
    @(posedge clk_div5);
    #0.1;
    if (rst_div5_n !== 1'b1) fail("clk_div5 reset not released after two edges");

    // the fifo clear follows the first of the two pins to release
    @(posedge link_clk);
    @(posedge link_clk);
    #1;
    if (clear_link_n !== 1'b1 || clear_clk_n !== 1'b1) fail("fifo clear held after rst_n released");

    // link and ring
    #2.7 link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge link_clk);
    #0.1;
    if (rst_link_n !== 1'b1) fail("link reset not released");
    if (clear_link_n !== 1'b1) fail("fifo clear asserted with rst_n high");
    repeat (3) @(posedge ring_clk);
    #0.1;
    if (rst_ring_n !== 1'b1) fail("ring reset not released");

    repeat (100) @(posedge clk);

    // link_rst_n alone never clears the fifo pointers
    #3.1 link_rst_n = 1'b0;
    #0.1;
    if (rst_link_n !== 1'b0) fail("link reset not asserted at once");
    if (clear_link_n !== 1'b1 || clear_clk_n !== 1'b1) fail("fifo clear on link_rst_n alone");
    #200 link_rst_n = 1'b1;

    // rst_n alone: asserts at once, never clears the fifo pointers
    #37.7 rst_n = 1'b0;
    #0.1;
    if (rst_clk_n !== 1'b0 || rst_div5_n !== 1'b0) fail("core reset not asserted at once");
    if (clk_div5 !== 1'b0 || out_clk !== 1'b0) fail("clk_div5 not 0 at once in reset");
    if (clear_link_n !== 1'b1 || clear_clk_n !== 1'b1) fail("fifo clear on rst_n alone");

    // both: the clear asserts at once
    #50 link_rst_n = 1'b0;
    #0.1;
    if (clear_link_n !== 1'b0 || clear_clk_n !== 1'b0) fail("fifo clear not asserted with both resets");
    #100 link_rst_n = 1'b1;
    #0.1;
    if (clear_link_n !== 1'b0 || clear_clk_n !== 1'b0) fail("fifo clear released without an edge");
    repeat (3) @(posedge clk);
    #0.1;
    if (clear_clk_n !== 1'b1) fail("fifo clear not released in the clk domain");
    #13.3 rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // test mode: clk into every domain, synchronizers bypassed
    test_mode = 1'b1;
    #0.1;
    if (link_clk !== clk || ring_clk !== clk || clk_div5 !== clk || out_clk !== clk) fail("test mode does not select clk");
    #3.3;
    if (link_clk !== clk || ring_clk !== clk || clk_div5 !== clk) fail("test mode does not select clk");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    if (rst_clk_n !== 1'b0 || rst_div5_n !== 1'b0 || rst_ring_n !== 1'b0) fail("test mode resets not direct");
    #5 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    if (rst_clk_n !== 1'b1 || rst_div5_n !== 1'b1 || rst_ring_n !== 1'b1) fail("test mode resets not bypassed");
    test_mode = 1'b0;
    rst_n = 1'b0;
    #50 rst_n = 1'b1;
    repeat (100) @(posedge clk);

    if (phase_checks < 300) fail($sformatf("only %0d phase checks", phase_checks));
    if (div5_rises < 60) fail($sformatf("only %0d clk_div5 periods", div5_rises));
    if (errors == 0) begin
      $display("phase checks %0d, clk_div5 periods %0d", phase_checks, div5_rises);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
