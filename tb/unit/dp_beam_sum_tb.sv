`timescale 1ns/1ps

module dp_beam_sum_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic         flush = 1'b0;
  logic [143:0] pb_data = '0;
  logic [3:0]   pb_valid = '0;
  logic         frame_sent = 1'b0;
  logic [7:0]   frame_count = '0;
  logic         beam_valid;
  logic [39:0]  beam_data;
  logic [7:0]   beam_count;
  logic [15:0]  pb_interval;

  cwd_beam_sum u_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .pb_data     (pb_data),
    .pb_valid    (pb_valid),
    .frame_sent  (frame_sent),
    .frame_count (frame_count),
    .beam_valid  (beam_valid),
    .beam_data   (beam_data),
    .beam_count  (beam_count),
    .pb_interval (pb_interval)
  );

  typedef struct packed {
    logic [19:0] i;
    logic [19:0] q;
    logic [7:0]  count;
  } beam_t;

  beam_t expected [$];
  logic [7:0] counts [$];
  int frames_since_flush = 0;
  int beams = 0;

  // frame m*4+3 closes beam m
  task automatic send_frame(input logic [7:0] count);
    @(negedge clk);
    frame_sent = 1'b1;
    frame_count = count;
    if (frames_since_flush % 4 == 3) counts.push_back(count);
    frames_since_flush++;
    @(negedge clk);
    frame_sent = 1'b0;
  endtask

  // four partial beams, each partition at its own skew
  task automatic send_partials(input int max_skew);
    int          skew [4];
    logic [17:0] part_i [4];
    logic [17:0] part_q [4];
    int          sum_i;
    int          sum_q;
    beam_t       beam;
    sum_i = 0;
    sum_q = 0;
    for (int p = 0; p < 4; p++) begin
      skew[p] = $urandom_range(0, max_skew);
      part_i[p] = $urandom();
      part_q[p] = $urandom();
      if ($urandom_range(0, 9) == 0) begin
        part_i[p] = 18'h20000;
        part_q[p] = 18'h1FFFF;
      end
      sum_i += $signed(part_i[p]);
      sum_q += $signed(part_q[p]);
    end
    beam.i = 20'(sum_i);
    beam.q = 20'(sum_q);
    beam.count = counts.pop_front();
    expected.push_back(beam);
    for (int t = 0; t <= max_skew; t++) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        pb_valid[p] = (skew[p] == t);
        pb_data[p*36 +: 36] = (skew[p] == t) ? {part_i[p], part_q[p]} : 36'($urandom());
      end
    end
    @(negedge clk);
    pb_valid = '0;
  endtask

  // the partitions answer frame 4m+3 some 150 cycles later, while frames go on
  task automatic traffic(input int schedules);
    fork
      begin
        for (int f = 0; f < 4 * schedules; f++) begin
          send_frame(8'(frame_count + (($urandom_range(0, 15) == 0) ? 2 : 1)));
          repeat ($urandom_range(46, 52)) @(negedge clk);
        end
      end
      begin
        for (int m = 0; m < schedules; m++) begin
          wait (counts.size() > 0);
          repeat (150) @(negedge clk);
          send_partials((m % 3 == 0) ? 0 : 6);
        end
      end
    join
  endtask

  always @(posedge clk) begin
    if (beam_valid) begin
      beam_t want;
      beams <= beams + 1;
      if (expected.size() == 0) begin
        $display("BENCH FAIL: beam without partial beams");
        errors++;
      end else begin
        want = expected.pop_front();
        if ({beam_data, beam_count} !== want) begin
          $display("BENCH FAIL: beam %h %h count %h, expected %h %h %h", beam_data[39:20], beam_data[19:0],
              beam_count, want.i, want.q, want.count);
          errors++;
        end
      end
    end
  end

  // no control output unknown once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({beam_valid, pb_interval})) begin
      $display("BENCH FAIL: unknown control output");
      errors++;
    end
  end

  // interval between the valid pulses of partition 0
  int last_partial = -1;
  int interval_expect = 0;

  always @(posedge clk) begin
    if (rst_n && pb_valid[0]) begin
      if (last_partial >= 0) interval_expect <= (cycle - last_partial > 65535) ? 65535 : cycle - last_partial;
      last_partial <= cycle;
    end
  end

  always @(negedge clk) begin
    if (rst_n && pb_interval !== 16'(interval_expect)) begin
      $display("BENCH FAIL: pb_interval %0d, expected %0d", pb_interval, interval_expect);
      errors++;
      interval_expect = pb_interval;
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    if (beam_valid !== 1'b0 || pb_interval !== 16'd0) begin
      $display("BENCH FAIL: outputs in reset");
      errors++;
    end
    rst_n = 1'b1;

    traffic(40);
    repeat (300) @(negedge clk);

    // flush in mid-schedule restarts the frame index
    send_frame(8'd100);
    send_frame(8'd101);
    @(negedge clk);
    flush = 1'b1;
    send_frame(8'd200);
    repeat (20) @(negedge clk);
    flush = 1'b0;
    counts.delete();
    frames_since_flush = 0;
    frame_count = 8'd250;
    traffic(20);
    repeat (300) @(negedge clk);

    // a long pause saturates the interval
    repeat (70000) @(negedge clk);
    @(negedge clk);
    pb_valid = 4'b0001;
    @(negedge clk);
    pb_valid = '0;
    flush = 1'b1;
    repeat (3) @(negedge clk);
    flush = 1'b0;
    repeat (3) @(negedge clk);
    if (pb_interval != 16'hFFFF) begin
      $display("BENCH FAIL: interval not saturated: %0d", pb_interval);
      errors++;
    end

    $display("beam sum: %0d beams, %0d left over, %0d cycles", beams, expected.size(), cycle);
    if (beams != 60 || expected.size() != 0) errors++;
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
