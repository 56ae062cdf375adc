`timescale 1ns/1ps

module dp_dec8_tb;

  // c8[0] to c8[127] as the specification lists them
  localparam int C8_HALF [128] = '{
    0, -1, -1, -1, -2, -2, -1, -1, 1, 2, 4, 5, 6, 5, 4, 2,
    -2, -6, -9, -12, -13, -12, -9, -3, 4, 12, 19, 24, 26, 24, 17, 7,
    -7, -22, -35, -44, -48, -43, -31, -12, 12, 38, 60, 76, 80, 72, 51, 19,
    -20, -61, -97, -121, -128, -115, -81, -30, 32, 95, 150, 187, 196, 175, 123, 45,
    -48, -143, -224, -277, -291, -258, -181, -67, 70, 208, 326, 402, 421, 373, 261, 96,
    -100, -298, -466, -575, -601, -533, -372, -137, 143, 425, 665, 820, 858, 761, 532, 196,
    -205, -612, -960, -1188, -1248, -1112, -782, -289, 305, 916, 1450, 1811, 1922, 1732, 1234, 463,
    -497, -1523, -2464, -3158, -3451, -3221, -2390, -942, 1071, 3532, 6264, 9051, 11659, 13856, 15445, 16278
  };

  localparam int BEAM_MAX = (1 << 19) - 1;
  localparam int BEAM_MIN = -(1 << 19);

  string test;
  int    div5_offset;
  int    seed;
  int    errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  int   cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // clk / 5: div5_phase marks the last clk cycle of a period, and clk_div5
  // rises at the end of the cycle that div5_offset names
  logic [2:0] phase = 3'd0;
  logic       div5_phase;
  logic       clk_div5 = 1'b0;

  assign div5_phase = (phase == 3'd4);

  always @(posedge clk) begin
    phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    clk_div5 <= (phase == 3'(div5_offset)) || (phase == 3'((div5_offset + 1) % 5)) ? 1'b1 : 1'b0;
  end

  // units
  logic        beam_valid = 1'b0;
  logic [39:0] beam_data = '0;
  logic [7:0]  beam_count = '0;
  logic        gap_pulse = 1'b0;
  logic        ready;
  logic        idle;
  logic        out_valid;
  logic [31:0] out_beam;
  logic [7:0]  out_count;
  logic        out_gap;
  logic        bist_en = 1'b0;
  logic [1:0]  bist_men = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [63:0] bist_dout;
  logic        out_frame;
  logic [7:0]  out_data;

  cwd_dec8 u_dec8 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .beam_valid (beam_valid),
    .beam_data  (beam_data),
    .beam_count (beam_count),
    .gap_pulse  (gap_pulse),
    .div5_phase (div5_phase),
    .ready      (ready),
    .idle       (idle),
    .out_valid  (out_valid),
    .out_beam   (out_beam),
    .out_count  (out_count),
    .out_gap    (out_gap),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  (bist_dout)
  );

  cwd_out_tx u_out (
    .clk_div5   (clk_div5),
    .rst_n      (rst_n),
    .beam_valid (out_valid),
    .beam       (out_beam),
    .beam_count (out_count),
    .beam_gap   (out_gap),
    .out_frame  (out_frame),
    .out_data   (out_data)
  );

  // reference
  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic [7:0]  count;
    logic        gap;
  } beam_t;

  int    history_i [$];
  int    history_q [$];
  beam_t expected [$];
  beam_t framed [$];
  logic  gap_since = 1'b0;

  function automatic int c8(input int k);
    return (k < 128) ? C8_HALF[k] : C8_HALF[255 - k];
  endfunction

  function automatic logic [15:0] decimate(input int samples [$]);
    longint y;
    longint rounded;
    int     n;
    y = 0;
    n = samples.size() - 1;
    for (int k = 0; k < 256; k++) begin
      if (n - k >= 0) y += longint'(c8(k)) * longint'(samples[n - k]);
    end
    rounded = (y + (longint'(1) << 20)) >>> 21;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  task automatic send_beam(input int value_i, input int value_q, input logic [7:0] count);
    beam_t result;
    @(negedge clk);
    beam_valid = 1'b1;
    beam_data = {20'(value_i), 20'(value_q)};
    beam_count = count;
    @(negedge clk);
    beam_valid = 1'b0;
    history_i.push_back(value_i);
    history_q.push_back(value_q);
    if (history_i.size() % 8 == 0) begin
      result.i = decimate(history_i);
      result.q = decimate(history_q);
      result.count = count;
      result.gap = gap_since;
      gap_since = 1'b0;
      expected.push_back(result);
    end
  endtask

  task automatic pulse_gap();
    @(negedge clk);
    gap_pulse = 1'b1;
    @(negedge clk);
    gap_pulse = 1'b0;
    gap_since = 1'b1;
  endtask

  function automatic int random_beam();
    return $signed(20'($urandom()));
  endfunction

  // stream of beams with drifting spacing; kind 0 random, 1 impulses,
  // 2 sign-matched full scale for the outputs that saturate
  int   beam_index = 0;
  logic [7:0] frame_count = 8'd17;

  task automatic stream(input int beams, input int kind, input int low_spacing, input int high_spacing);
    int value_i;
    int value_q;
    int k;
    for (int b = 0; b < beams; b++) begin
      case (kind)
        1: begin
          value_i = ($urandom_range(0, 20) == 0) ? BEAM_MIN : 0;
          value_q = ($urandom_range(0, 20) == 0) ? BEAM_MAX : 0;
        end
        2: begin
          // outputs 40 (high) and 80 (low) saturate, the rest is random
          value_i = random_beam();
          value_q = random_beam();
          k = 8 * 40 + 7 - beam_index;
          if (k >= 0 && k < 256) begin
            value_i = (c8(k) >= 0) ? BEAM_MAX : BEAM_MIN;
            value_q = (c8(k) >= 0) ? BEAM_MIN : BEAM_MAX;
          end
          k = 8 * 80 + 7 - beam_index;
          if (k >= 0 && k < 256) begin
            value_i = (c8(k) >= 0) ? BEAM_MIN : BEAM_MAX;
            value_q = (c8(k) >= 0) ? BEAM_MAX : BEAM_MIN;
          end
          if (beam_index >= 700) begin
            value_i = BEAM_MAX;
            value_q = BEAM_MIN;
          end
        end
        default: begin
          value_i = random_beam();
          value_q = random_beam();
        end
      endcase
      frame_count = frame_count + 8'd4;
      send_beam(value_i, value_q, frame_count);
      if (beam_index % 8 == 3 && $urandom_range(0, 3) == 0) pulse_gap();
      beam_index++;
      repeat ($urandom_range(low_spacing, high_spacing) - 2) @(negedge clk);
    end
  endtask

  task automatic restart_reference();
    history_i.delete();
    history_q.delete();
    beam_index = 0;
  endtask

  // outputs of the decimator: exactly one clk_div5 period per beam
  int   valid_run = 0;
  int   handed = 0;
  beam_t handed_beams [$];

  always @(posedge clk) begin
    if (out_valid) begin
      valid_run <= valid_run + 1;
      if (valid_run == 0) begin
        handed_beams.push_back({out_beam[31:16], out_beam[15:0], out_count, out_gap});
        handed <= handed + 1;
      end
    end else begin
      if (valid_run != 0 && valid_run != 5) begin
        $display("BENCH FAIL: out_valid held %0d clk cycles", valid_run);
        errors++;
      end
      valid_run <= 0;
    end
  end

  // output frames on the pins
  int         frame_beat = -1;
  logic [7:0] frame_bytes [8];
  logic [5:0] next_sequence = '0;
  int         frames = 0;
  logic       reset_edge = 1'b0;

  // the pins are judged from the second clk_div5 edge in reset on
  always @(posedge clk_div5) begin
    reset_edge <= !rst_n;
    if (!rst_n) begin
      frame_beat <= -1;
      next_sequence <= '0;
      if (reset_edge && (out_frame !== 1'b0 || out_data !== 8'd0)) begin
        $display("BENCH FAIL: output pins not low in reset");
        errors++;
      end
    end else if (out_frame) begin
      if (frame_beat != 7 && frame_beat != -1) begin
        $display("BENCH FAIL: frame started after beat %0d", frame_beat);
        errors++;
      end
      frame_bytes[0] = out_data;
      frame_beat <= 0;
    end else if (frame_beat >= 0 && frame_beat < 7) begin
      frame_bytes[frame_beat + 1] = out_data;
      frame_beat <= frame_beat + 1;
      if (frame_beat == 6) check_frame();
    end else if (frame_beat == 7) begin
      $display("BENCH FAIL: no frame marker after beat 7");
      errors++;
      frame_beat <= -1;
    end
  end

  function automatic void check_frame();
    logic [7:0] sum;
    beam_t      got;
    sum = '0;
    for (int b = 0; b < 7; b++) sum ^= frame_bytes[b];
    frames++;
    if (sum != frame_bytes[7] || frame_bytes[6] != 8'd0) begin
      $display("BENCH FAIL: frame check %h, expected %h", frame_bytes[7], sum);
      errors++;
    end
    if (frame_bytes[0][7]) begin
      if (frame_bytes[0][5:0] != next_sequence) begin
        $display("BENCH FAIL: sequence %0d, expected %0d", frame_bytes[0][5:0], next_sequence);
        errors++;
      end
      next_sequence = next_sequence + 6'd1;
      got.i = {frame_bytes[1], frame_bytes[2]};
      got.q = {frame_bytes[3], frame_bytes[4]};
      got.count = frame_bytes[5];
      got.gap = frame_bytes[0][6];
      framed.push_back(got);
    end else if ({frame_bytes[1], frame_bytes[2], frame_bytes[3], frame_bytes[4], frame_bytes[5]} != '0
        || frame_bytes[0][6]) begin
      $display("BENCH FAIL: idle frame carries data");
      errors++;
    end
  endfunction

  // every expected beam, in order, once at the handoff and once on the pins
  int compared = 0;

  task automatic drain_and_compare(input string name);
    int wait_cycles;
    wait_cycles = 0;
    while ((framed.size() < expected.size() || handed_beams.size() < expected.size()) && wait_cycles < 4000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (200) @(negedge clk);
    if (handed_beams.size() != expected.size() || framed.size() != expected.size()) begin
      $display("BENCH FAIL: %s: %0d beams expected, %0d handed over, %0d framed", name, expected.size(),
          handed_beams.size(), framed.size());
      errors++;
    end
    while (expected.size() > 0 && handed_beams.size() > 0 && framed.size() > 0) begin
      beam_t want;
      beam_t at_handoff;
      beam_t on_pins;
      want = expected.pop_front();
      at_handoff = handed_beams.pop_front();
      on_pins = framed.pop_front();
      if (at_handoff != want || on_pins != want) begin
        if (errors < 20) begin
          $display("BENCH FAIL: %s: beam %0d I %h Q %h count %h gap %b, handed %h %h %h %b, framed %h %h %h %b",
              name, compared, want.i, want.q, want.count, want.gap, at_handoff.i, at_handoff.q,
              at_handoff.count, at_handoff.gap, on_pins.i, on_pins.q, on_pins.count, on_pins.gap);
        end
        errors++;
      end
      compared++;
    end
    expected.delete();
    handed_beams.delete();
    framed.delete();
  endtask

  // no control output unknown once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({ready, idle, out_valid, u_dec8.hist_men, u_dec8.hist_wen, u_dec8.hist_ren})) begin
      $display("BENCH FAIL: unknown control output");
      errors++;
    end
  end

  // no functional access from the cycle after flush rises
  logic flush_q = 1'b0;

  always @(posedge clk) begin
    flush_q <= flush;
    if (flush_q && flush && u_dec8.hist_men) begin
      $display("BENCH FAIL: history access during flush");
      errors++;
    end
  end

  // BIST port: fill every word, then a word of each macro read back
  task automatic bist_fill(input logic random_words);
    bist_en = 1'b1;
    repeat (2) @(negedge clk);
    for (int a = 0; a < 256; a++) begin
      bist_men = 2'b11;
      bist_wen = 1'b1;
      bist_addr = 8'(a);
      bist_din = random_words ? $urandom() : 32'hFFFF_FFFF;
      @(negedge clk);
    end
    bist_men = 2'b01;
    bist_addr = 8'd5;
    bist_din = 32'hA5A5_A5A5;
    @(negedge clk);
    bist_men = 2'b10;
    bist_din = 32'h5A5A_5A5A;
    @(negedge clk);
    bist_men = 2'b11;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_men = 2'b00;
    bist_ren = 1'b0;
    @(negedge clk);
    if (bist_dout != 64'h5A5A_5A5A_A5A5_A5A5) begin
      $display("BENCH FAIL: BIST read %h", bist_dout);
      errors++;
    end
    @(negedge clk);
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // cycle at which reset or flush was last released
  int released = 0;

  always @(posedge clk) begin
    if (!rst_n || flush) released <= cycle + 1;
  end

  task automatic wait_ready();
    int waited;
    while (!ready && cycle - released < 400) @(negedge clk);
    waited = cycle - released;
    if (!ready) begin
      $display("BENCH FAIL: not ready after the clearing pass");
      errors++;
    end else if (waited < 256) begin
      $display("BENCH FAIL: ready after %0d cycles, before a full clearing pass", waited);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("div5_offset=%d", div5_offset)) div5_offset = 4;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // garbage in the histories before the first reset ends
    repeat (3) @(negedge clk);
    bist_fill(1'b1);
    rst_n = 1'b1;
    if (ready !== 1'b0 || out_valid !== 1'b0 || idle !== 1'b1) begin
      $display("BENCH FAIL: outputs after reset: ready %b out_valid %b idle %b", ready, out_valid, idle);
      errors++;
    end
    wait_ready();

    case (test)
      "random": begin
        stream(400, 0, 192, 215);
        drain_and_compare("random");
      end

      "impulse": begin
        stream(400, 1, 192, 200);
        drain_and_compare("impulse");
      end

      "saturate": begin
        stream(760, 2, 192, 193);
        drain_and_compare("saturate");
      end

      "flush": begin
        stream(203, 0, 192, 215);
        repeat (37) @(negedge clk);
        flush = 1'b1;
        repeat (3) @(negedge clk);
        bist_fill(1'b0);
        if (ready || out_valid) begin
          $display("BENCH FAIL: ready or out_valid during flush");
          errors++;
        end
        flush = 1'b0;
        wait_ready();
        drain_and_compare("before flush");
        restart_reference();
        stream(200, 0, 192, 215);
        drain_and_compare("after flush");
      end

      "reset": begin
        stream(205, 0, 192, 215);
        repeat (11) @(negedge clk);
        rst_n = 1'b0;
        repeat (7) @(negedge clk);
        bist_fill(1'b1);
        rst_n = 1'b1;
        gap_since = 1'b0;
        expected.delete();
        handed_beams.delete();
        framed.delete();
        restart_reference();

        // a beam during the clearing pass is dropped
        repeat (20) @(negedge clk);
        beam_valid = 1'b1;
        beam_data = {20'h7FFFF, 20'h80000};
        @(negedge clk);
        beam_valid = 1'b0;
        wait_ready();
        stream(200, 0, 192, 215);
        drain_and_compare("after reset");
      end

      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        errors++;
      end
    endcase

    $display("%s: %0d beams compared, %0d frames, %0d clk cycles", test, compared, frames, cycle);
    if (compared == 0) errors++;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
