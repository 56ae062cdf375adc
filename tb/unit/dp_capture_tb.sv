`timescale 1ns/1ps

module dp_capture_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic         hold = 1'b0;
  logic         frame_sent = 1'b0;
  logic [31:0]  capture_word = '0;
  logic         arm = 1'b0;
  logic         armed;
  logic         done;
  logic         rd_valid = 1'b0;
  logic [8:0]   rd_addr = '0;
  logic         rd_done;
  logic [31:0]  rd_data;
  logic         idle;
  logic         bist_en = 1'b0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic [31:0]  bist_din = '0;
  logic [31:0]  bist_dout;

  cwd_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .frame_sent   (frame_sent),
    .capture_word (capture_word),
    .arm          (arm),
    .armed        (armed),
    .done         (done),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_done      (rd_done),
    .rd_data      (rd_data),
    .idle         (idle),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout    (bist_dout)
  );

  // reference image of the memory
  logic [31:0] image [512];
  int          word = 0;
  logic        capturing = 1'b0;
  int          reads = 0;

  // frame and read requests are set between clock edges; the image takes a
  // frame in the same step as the request, as the port does
  task automatic step(input logic send, input logic read, input int address, input logic arm_now);
    logic [31:0] expect_word;
    int          issued;
    @(negedge clk);
    frame_sent = send;
    capture_word = $urandom();
    rd_valid = read;
    rd_addr = 9'(address);
    arm = arm_now;
    if (arm_now) begin
      word = 0;
      capturing = 1'b1;
    end else if (send && capturing) begin
      image[word] = capture_word;
      word++;
      if (word == 512) capturing = 1'b0;
    end
    expect_word = image[address];
    issued = cycle;
    @(negedge clk);
    frame_sent = 1'b0;
    rd_valid = 1'b0;
    arm = 1'b0;
    if (read) begin
      while (!rd_done && cycle - issued < 6) @(negedge clk);
      reads++;
      if (!rd_done) begin
        $display("BENCH FAIL: no rd_done for word %0d", address);
        errors++;
      end else if (cycle - issued > 4) begin
        $display("BENCH FAIL: read of word %0d took %0d cycles", address, cycle - issued);
        errors++;
      end else if (rd_data !== expect_word) begin
        $display("BENCH FAIL: word %0d read %h, expected %h", address, rd_data, expect_word);
        errors++;
      end
    end
  endtask

  task automatic check_flags(input string name, input logic armed_expect, input logic done_expect);
    if (armed !== armed_expect || done !== done_expect) begin
      $display("BENCH FAIL: %s: armed %b done %b, expected %b %b", name, armed, done, armed_expect, done_expect);
      errors++;
    end
  endtask

  // frames about 50 cycles apart, reads at every offset from a frame
  task automatic frames(input int count, input logic with_reads);
    int offset;
    for (int f = 0; f < count; f++) begin
      offset = with_reads ? $urandom_range(0, 5) : 9;
      if (offset == 0) begin
        step(1'b1, 1'b1, (word > 0) ? word - 1 : 0, 1'b0);
      end else begin
        step(1'b1, 1'b0, 0, 1'b0);
        repeat (offset - 1) @(negedge clk);
        step(1'b0, 1'b1, $urandom_range(0, 511), 1'b0);
      end
      repeat (44 - offset) @(negedge clk);
    end
  endtask

  // no control output unknown once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({armed, done, rd_done, idle, u_capture.mem_men, u_capture.mem_wen, u_capture.mem_ren})) begin
      $display("BENCH FAIL: unknown control output");
      errors++;
    end
  end

  // no functional access from the cycle after hold rises
  logic hold_q = 1'b0;

  always @(posedge clk) begin
    hold_q <= hold;
    if (hold_q && hold && u_capture.mem_men) begin
      $display("BENCH FAIL: capture access during hold");
      errors++;
    end
  end

  initial begin
    // a known picture in the memory before reset ends
    repeat (2) @(negedge clk);
    bist_en = 1'b1;
    repeat (2) @(negedge clk);
    for (int a = 0; a < 512; a++) begin
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(a);
      bist_din = 32'hC0DE_0000 | a;
      image[a] = bist_din;
      @(negedge clk);
    end
    bist_men = 1'b0;
    bist_wen = 1'b0;
    @(negedge clk);
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // a read in the first cycle after reset
    step(1'b0, 1'b1, 77, 1'b0);
    check_flags("after reset", 1'b0, 1'b0);
    if (idle !== 1'b1) begin
      $display("BENCH FAIL: not idle after reset");
      errors++;
    end

    // frames before arming are not stored
    frames(3, 1'b1);

    // arm in the cycle of a frame: that frame is not stored
    step(1'b1, 1'b0, 0, 1'b1);
    check_flags("armed", 1'b1, 1'b0);
    frames(100, 1'b1);

    // arming again restarts at word 0
    step(1'b0, 1'b0, 0, 1'b1);
    frames(300, 1'b1);

    // hold with a read during it, then the capture goes on
    @(negedge clk);
    hold = 1'b1;
    step(1'b0, 1'b0, 0, 1'b0);
    repeat (3) @(negedge clk);
    rd_valid = 1'b1;
    rd_addr = 9'd3;
    @(negedge clk);
    rd_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (!rd_done) begin
      $display("BENCH FAIL: no rd_done during hold");
      errors++;
    end
    hold = 1'b0;
    repeat (3) @(negedge clk);

    frames(211, 1'b1);
    check_flags("512 stored", 1'b1, 1'b0);
    frames(1, 1'b0);
    check_flags("done", 1'b0, 1'b1);
    frames(2, 1'b1);

    // every word
    for (int a = 0; a < 512; a++) step(1'b0, 1'b1, a, 1'b0);

    $display("capture: %0d reads, %0d cycles", reads, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
