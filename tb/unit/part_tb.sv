module part_tb;

  import cwd_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] grp_data = '0;
  logic         grp_valid = 1'b0;
  logic         grp_ready;
  logic [31:0]  ref_data = '0;
  logic         ref_valid = 1'b0;
  logic [2*PB_W-1:0] pb_data;
  logic         pb_valid;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [2:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [PART_SRAMS-1:0] bist_fail;
  logic [1:0]   scan_out;

  always #4 clk = ~clk;

  cwd_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .grp_data   (grp_data),
    .grp_valid  (grp_valid),
    .grp_ready  (grp_ready),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .pb_data    (pb_data),
    .pb_valid   (pb_valid),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // reference model of the canceller arithmetic
  localparam int K = TAPS;

  longint w_i [4][K];
  longint w_q [4][K];
  longint r_i [K];
  longint r_q [K];
  int     sample_index;
  int     errors = 0;
  int     checked = 0;
  int     halves = 0;

  // settings as written, and per schedule
  logic [31:0] set_weight [4];
  logic        set_cancel;
  logic        set_freeze;
  logic [4:0]  set_mu;
  logic [31:0] sched_weight [4];
  logic        sched_cancel;
  logic        sched_freeze;
  logic [4:0]  sched_mu;

  // accepted frames of the current schedule
  logic [127:0] frame_grp [4];
  logic [31:0]  frame_ref [4];
  int           frame_count;
  logic [35:0]  expected [$];

  function automatic longint rnd(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint s16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  task automatic model_reset();
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < K; k++) begin
        w_i[g][k] = 0;
        w_q[g][k] = 0;
      end
    end
    for (int k = 0; k < K; k++) begin
      r_i[k] = 0;
      r_q[k] = 0;
    end
    sample_index = 0;
    frame_count = 0;
    expected.delete();
  endtask

  task automatic model_sample(logic [127:0] grp, logic [31:0] refer);
    longint x_i, x_q, y_i, y_q, e_i [4], e_q [4], g_i, g_q, h_i, h_q, pb_i, pb_q;
    logic [31:0] word;
    for (int k = K - 1; k > 0; k--) begin
      r_i[k] = r_i[k-1];
      r_q[k] = r_q[k-1];
    end
    r_i[0] = s16(refer[31:16]);
    r_q[0] = s16(refer[15:0]);
    pb_i = 0;
    pb_q = 0;
    for (int g = 0; g < 4; g++) begin
      word = grp[32*g +: 32] ^ sched_weight[g] ^ 32'h7FFF_0000;
      x_i = s16(word[31:16]);
      x_q = s16(word[15:0]);
      y_i = 0;
      y_q = 0;
      for (int k = 0; k < K; k++) begin
        h_i = w_i[g][k] >>> 16;
        h_q = w_q[g][k] >>> 16;
        y_i += h_i * r_i[k] - h_q * r_q[k];
        y_q += h_i * r_q[k] + h_q * r_i[k];
      end
      if (((x_i * 32768 - y_i) & 32767) == 16384) halves++;
      if (((x_q * 32768 - y_q) & 32767) == 16384) halves++;
      if (sched_cancel) begin
        e_i[g] = sat(rnd(x_i * 32768 - y_i, 15), 16);
        e_q[g] = sat(rnd(x_q * 32768 - y_q, 15), 16);
      end else begin
        e_i[g] = x_i;
        e_q[g] = x_q;
      end
      pb_i += e_i[g];
      pb_q += e_q[g];
    end
    if (sched_cancel && !sched_freeze) begin
      for (int g = 0; g < 4; g++) begin
        for (int k = sample_index % 2; k < K; k += 2) begin
          g_i = e_i[g] * r_i[k] + e_q[g] * r_q[k];
          g_q = e_q[g] * r_i[k] - e_i[g] * r_q[k];
          w_i[g][k] = sat(w_i[g][k] + rnd(2 * g_i, int'(sched_mu)), 32);
          w_q[g][k] = sat(w_q[g][k] + rnd(2 * g_q, int'(sched_mu)), 32);
        end
      end
    end
    expected.push_back({18'(pb_i), 18'(pb_q)});
    sample_index++;
  endtask

  // frames as the partition accepts them
  always @(posedge clk) begin
    if (rst_n && grp_valid && grp_ready) begin
      if (frame_count % 4 == 0) begin
        sched_weight = set_weight;
        sched_cancel = set_cancel;
        sched_freeze = set_freeze;
        sched_mu = set_mu;
      end
      frame_grp[frame_count % 4] = grp_data;
      frame_ref[frame_count % 4] = ref_data;
      frame_count++;
      if (frame_count % 4 == 0) begin
        model_sample(frame_grp[3], frame_ref[3]);
      end
    end
  end

  // partial beams
  int last_pb_cycle = -1;
  int cycle_count = 0;
  int min_interval = 1 << 30;
  int max_interval = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (rst_n && pb_valid) begin
      if (expected.size() == 0) begin
        $display("BENCH ERROR: partial beam without a sample");
        errors++;
      end else begin
        if (pb_data !== expected[0]) begin
          $display("BENCH ERROR: sample %0d pb %h expected %h", checked, pb_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      checked++;
      if (last_pb_cycle >= 0) begin
        if (cycle_count - last_pb_cycle < min_interval) min_interval = cycle_count - last_pb_cycle;
        if (cycle_count - last_pb_cycle > max_interval) max_interval = cycle_count - last_pb_cycle;
      end
      last_pb_cycle = cycle_count;
    end
  end

  // the error path: last filter product to first update operand
  int last_product = -1;
  int worst_error_path = 0;
  logic first_operand_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.u_cancel_ctrl.acc_en) begin
      last_product = cycle_count;
      first_operand_seen = 1'b0;
    end
    if ((dut.u_cancel_ctrl.error_even || dut.u_cancel_ctrl.error_odd) && !first_operand_seen) begin
      first_operand_seen = 1'b1;
      if (cycle_count - last_product > worst_error_path) worst_error_path = cycle_count - last_product;
      if (cycle_count - last_product > 7) begin
        $display("BENCH ERROR: first update operand %0d cycles after the last filter product",
                 cycle_count - last_product);
        errors++;
      end
    end
  end

  // stimulus
  int unsigned seed = 32'h1234_5678;

  function automatic logic [31:0] random32();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  function automatic logic [15:0] leak(int n, int scale);
    // a tone with a random disturbance, at the given amplitude
    int phase;
    phase = (n * 7) % 32;
    return 16'((phase < 16 ? scale : -scale) + int'(signed'(random32()[15:8])));
  endfunction

  task automatic cfg_access(logic write, logic [2:0] addr, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    if (write) begin
      case (addr)
        3'd0, 3'd1, 3'd2, 3'd3: set_weight[addr[1:0]] = data;
        3'd4: begin
          set_cancel = data[0];
          set_freeze = data[1];
        end
        3'd5: set_mu = data[4:0];
        default: ;
      endcase
    end
  endtask

  task automatic check_read(logic [2:0] addr, logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = addr;
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    if (cfg_rdata !== value) begin
      $display("BENCH ERROR: register %0d read %h expected %h", addr, cfg_rdata, value);
      errors++;
    end
  endtask

  // one frame: the partition's beat, sent only when ready was seen; a
  // reference of 0.5 makes the filter sum land on rounding halves
  int   frames_sent = 0;
  logic fixed_reference = 1'b0;

  task automatic send_frame(int scale);
    logic [127:0] data;
    logic [31:0] refer;
    while (!grp_ready) @(negedge clk);
    for (int g = 0; g < 4; g++) begin
      data[32*g +: 32] = {leak(frames_sent + g, scale), leak(frames_sent + 3 * g, scale)};
    end
    refer = fixed_reference ? 32'h4000_0000 : {leak(frames_sent, scale), leak(frames_sent + 8, scale)};
    grp_data = data;
    ref_data = refer;
    grp_valid = 1'b1;
    ref_valid = 1'b1;
    @(negedge clk);
    grp_valid = 1'b0;
    ref_valid = 1'b0;
    grp_data = random32() * 128'd3;
    frames_sent++;
  endtask

  task automatic run_frames(int count, int scale);
    for (int f = 0; f < count; f++) begin
      // settings change only between schedules
      if (frame_count % 4 == 0 && (random32() % 5) == 0) begin
        case (random32() % 6)
          0: cfg_access(1'b1, 3'd5, 32'(random32() % 32));
          1: cfg_access(1'b1, 3'd5, 32'd6);
          2: cfg_access(1'b1, 3'd4, 32'(random32() % 4));
          3: cfg_access(1'b1, 3'd4, 32'd1);
          4: cfg_access(1'b1, 3'(random32() % 4), {16'(15000 + random32() % 20000), 16'(random32())});
          default: cfg_access(1'b1, 3'(random32() % 4), 32'h7FFF_0000);
        endcase
        repeat (44) @(negedge clk);
      end else begin
        repeat (47 + random32() % 4) @(negedge clk);
      end
      send_frame(scale);
    end
  endtask

  task automatic settle();
    int guard;
    guard = 0;
    while (expected.size() != 0 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      $display("BENCH ERROR: %0d partial beams missing", expected.size());
      errors++;
    end
  endtask

  task automatic check_cleared();
    for (int a = 0; a < 256; a++) begin
      if (dut.u_hist.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[a] !== '0) begin
        $display("BENCH ERROR: history word %0d not cleared", a);
        errors++;
        break;
      end
      for (int u = 0; u < CANCEL_UNITS; u++) begin
        if (read_weight_word(u, a) !== '0) begin
          $display("BENCH ERROR: weight word %0d of unit %0d not cleared", a, u);
          errors++;
          break;
        end
      end
    end
  endtask

  function automatic logic [31:0] read_weight_word(int unit, int addr);
    if (unit == 0) return dut.u_cancel[0].u_wgt.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
    return dut.u_cancel[CANCEL_UNITS-1].u_wgt.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
  endfunction

  task automatic fill_memories();
    for (int a = 0; a < 256; a++) begin
      dut.u_hist.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[a] = '1;
      dut.u_cancel[0].u_wgt.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = '1;
      dut.u_cancel[CANCEL_UNITS-1].u_wgt.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = '1;
    end
  endtask

  // the memory test destroys the model's state; every clearing pass is checked
  logic memory_tested = 1'b0;
  logic busy_before = 1'b0;
  logic ready_before = 1'b0;
  logic clearing = 1'b0;
  int   clears = 0;
  int   tests = 0;

  always @(posedge clk) begin
    if (dut.test_busy && !busy_before) begin
      memory_tested = 1'b1;
      tests++;
      if (expected.size() != 0) begin
        $display("BENCH ERROR: memory test began before %0d partial beams", expected.size());
        errors++;
      end
      model_reset();
    end
    busy_before = dut.test_busy;
    if (!rst_n || dut.test_busy) begin
      clearing = 1'b1;
    end
    if (grp_ready && !ready_before && clearing) begin
      check_cleared();
      clears++;
      clearing = 1'b0;
    end
    ready_before = grp_ready;
  end

  initial begin
    set_weight = '{default: 32'h7FFF_0000};
    set_cancel = 1'b1;
    set_freeze = 1'b0;
    set_mu = 5'd6;
    model_reset();

    // reset from memories of all ones
    #1;
    fill_memories();
    repeat (5) @(negedge clk);
    if (grp_ready !== 1'b0 || pb_valid !== 1'b0 || pb_data !== '0 || bist_done !== 1'b0
        || bist_fail !== '0 || cfg_rdata !== '0 || scan_out !== '0) begin
      $display("BENCH ERROR: outputs not at their reset values");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (grp_ready !== 1'b0) begin
      $display("BENCH ERROR: ready during the clearing pass");
      errors++;
    end
    while (!grp_ready) @(negedge clk);

    // registers
    check_read(3'd0, 32'h7FFF_0000);
    check_read(3'd4, 32'h0000_0001);
    check_read(3'd5, 32'h0000_0006);
    cfg_access(1'b1, 3'd2, 32'h1234_5678);
    check_read(3'd2, 32'h1234_5678);
    check_read(3'd6, 32'h0000_0000);
    cfg_access(1'b1, 3'd2, 32'h7FFF_0000);

    // traffic with strong leakage and changing settings
    run_frames(160, 12000);
    settle();
    fixed_reference = 1'b1;
    run_frames(4 * (TAPS + 12), 12000);
    settle();
    fixed_reference = 1'b0;

    // memory test in mid-traffic, requested inside a schedule
    fork
      begin
        repeat (70) @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
      end
      run_frames(4, 12000);
    join
    while (!bist_done) @(negedge clk);
    if (bist_fail !== '0) begin
      $display("BENCH ERROR: memory test failed %b", bist_fail);
      errors++;
    end
    if (!memory_tested) begin
      $display("BENCH ERROR: no memory test seen");
      errors++;
    end
    run_frames(80, 8000);
    settle();

    // memory test requested in the cycle that a schedule's first beat is taken
    repeat (45) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    @(negedge clk);
    send_frame(12000);
    if (frame_count % 4 != 1) begin
      $display("BENCH ERROR: first beat of the schedule not taken");
      errors++;
    end
    run_frames(3, 12000);
    while (!dut.test_busy) @(negedge clk);
    while (!grp_ready) @(negedge clk);
    run_frames(20, 12000);
    settle();

    // reset in mid-traffic
    fork
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        model_reset();
        set_weight = '{default: 32'h7FFF_0000};
        set_cancel = 1'b1;
        set_freeze = 1'b0;
        set_mu = 5'd6;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      run_frames(10, 12000);
    join
    run_frames(60, 12000);
    settle();

    $display("checked %0d partial beams, interval %0d to %0d cycles, error path %0d cycles, %0d rounding halves",
             checked, min_interval, max_interval, worst_error_path, halves);
    if (halves == 0) begin
      $display("BENCH ERROR: no filter sum fell on a rounding half");
      errors++;
    end
    if (tests != 2) begin
      $display("BENCH ERROR: %0d memory tests seen", tests);
      errors++;
    end
    if (clears != 4) begin
      $display("BENCH ERROR: %0d clearing passes checked", clears);
      errors++;
    end
    if (errors == 0 && checked > 70) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
