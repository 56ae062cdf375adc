`timescale 1ns/1fs

module interface_tb;

  // bounds, in clk cycles
  localparam int TAKE_MAX = 6;
  localparam int LAST_BEAT_AFTER_TAKE = 4;
  localparam int DROP_AFTER_LAST_BEAT_MAX = 8;
  localparam int DROP_AFTER_MARK_MAX = 10;
  localparam int SETTING_AFTER_STEP = 3;
  localparam int BEAM_OUT_MIN = 421;
  localparam int BEAM_OUT_MAX = 466;
  localparam int READY_AFTER_RESET = 260;
  localparam int SPACING_MIN = 48;

  // ring_clk edges
  localparam int RING_DOWN_EDGE = 2;
  localparam int RING_UP_EDGE_MIN = 2;
  localparam int RING_UP_EDGE_MAX = 4;
  localparam int RESPONSE_MAX = 12;

  // memory BIST, counted from S or S'
  localparam int QUIET_PULSE = 257;
  localparam int QUIET_PULSE_AFTER_DECISION = 258;
  localparam int PART_CLOSE = 3;
  localparam int PART_START = 4;
  localparam int TOP_START = 5;
  localparam int TOP_FIRST_ACCESS = 9;
  localparam int CAPTURE_MARCH = 5129;
  localparam int CAPTURE_ELEMENT_FIRST = 5641;
  localparam int CAPTURE_ELEMENT_STEP = 1024;
  localparam int TOP_LAST_ACCESS = 10248;
  localparam int TOP_DONE = 10253;
  localparam int DONE_READ = 10256;
  localparam int QUIET_DONE_READ = 10513;
  localparam int HOLD_CYCLES = 5;

  localparam logic [15:0] DROPS_FULL = 16'hFFFF;

  // registers
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_MU = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_LINK_DROPS = 16'h0004;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0009;
  localparam logic [15:0] ADDR_GROUP_WEIGHT = 16'h0010;

  // clocks
  localparam real CLK_PERIOD = 8.0;
  localparam real RING_PERIOD = 50.0;
  localparam real LINK_HALF = 10.0;
  localparam real TIE = 1.0e-6;

  // chip pins
  logic clk = 1'b0;
  // resets start asserted, ahead of any clock edge
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic link_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic link_frame = 1'b0;
  logic [13:0] link_data = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_frame_in = 1'b0;
  logic ring_data_in = 1'b0;
  wire out_clk;
  wire out_frame;
  wire [7:0] out_data;
  wire ring_frame_out;
  wire ring_data_out;

  cwd_chip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_frame     (link_frame),
    .link_data      (link_data),
    .out_clk        (out_clk),
    .out_frame      (out_frame),
    .out_data       (out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_frame_in  (ring_frame_in),
    .ring_data_in   (ring_data_in),
    .ring_frame_out (ring_frame_out),
    .ring_data_out  (ring_data_out)
  );

  // random numbers
  longint unsigned rng_state;

  function automatic int unsigned rand_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic real rand_real(real low, real high);
    return low + (high - low) * real'(rand_word()) / 4294967296.0;
  endfunction

  function automatic int rand_int(int low, int high);
    return low + int'(rand_word() % (high - low + 1));
  endfunction

  // results
  int figures [string][int];
  int checked [string];
  int missed [string];
  int errors = 0;
  int ties = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $error("%s", message);
  endfunction

  function automatic void check(string name, bit ok, string message);
    checked[name]++;
    if (!ok) begin
      missed[name]++;
      fail(message);
    end
  endfunction

  // text holds one %0d for the measured figure
  function automatic void check_range(string name, int value, int low, int high, string text);
    string expected;
    figures[name][value]++;
    expected = low == high ? $sformatf("exactly %0d", low) : $sformatf("%0d to %0d", low, high);
    check(name, value >= low && value <= high, {$sformatf(text, value), ", expected ", expected});
  endfunction

  function automatic void note(string name, int value);
    figures[name][value]++;
  endfunction

  function automatic void report(string run, string rate, int seed);
    foreach (figures[name]) begin
      int total;
      int low;
      int high;
      string spread;
      string label;
      int counts [int];
      total = 0;
      spread = "";
      counts = figures[name];
      foreach (counts[value]) begin
        if (total == 0 || value < low)
          low = value;
        if (total == 0 || value > high)
          high = value;
        total += counts[value];
        spread = {spread, $sformatf(" %0d:%0d", value, counts[value])};
      end
      label = name;
      while (label.len() < 30)
        label = {label, " "};
      $display("FIGURE %s n %6d  min %6d  max %6d  |%s", label, total, low, high, spread);
    end
    foreach (checked[name]) begin
      string label;
      label = name;
      while (label.len() < 30)
        label = {label, " "};
      $display("CHECK  %s %6d checked, %0d failed", label, checked[name], missed.exists(name) ? missed[name] : 0);
    end
    $display("interface_tb: run %s, rate %s, seed %0d: %0d checks, %0d errors, %0d ties, %0.1f us simulated",
             run, rate, seed, total_checks(), errors, ties, $realtime / 1000.0);
    if (errors == 0 && checked.size() > 0)
      $display("PASS");
    else
      $display("FAIL");
  endfunction

  function automatic int total_checks();
    int total;
    total = 0;
    foreach (checked[name])
      total += checked[name];
    return total;
  endfunction

  // probes, taken in mid-cycle; a cycle is named by the rising edge that begins it
  int cycle = 0;
  int go_cycle [256];
  int part3_cycle [256];
  logic [7:0] go_count = '0;
  int go_total = 0;
  int last_go_cycle = -1000;
  int go_cycles [$];

  int gap_rises = 0;
  bit gap_prev = 1'b0;
  bit full_prev = 1'b0;
  int gap_rise_cycle = 0;
  int full_rises = 0;
  int full_rise_cycle = 0;
  int drops_changes = 0;
  int drops_cycle = 0;
  logic [15:0] drops_value = '0;
  bit drops_clear_prev = 1'b0;
  bit match_marks = 1'b0;
  int mark_refs [$];

  int step_cycle = 0;
  logic [15:0] step_addr = '0;
  bit step_write = 1'b0;
  int setting_cycle [4];
  int setting_changes [4];
  logic [134:0] setting_now [4];
  logic [134:0] setting_prev [4];

  bit ready_prev = 1'b0;
  bit core_ready_prev = 1'b0;
  int ready_rise_cycle = 0;
  int core_ready_rise_cycle = 0;
  bit status_addressed;

  bit out_frame_prev = 1'b0;
  int out_frame_cycle = 0;
  bit reset_pins_ok = 1'b1;

  assign setting_now[0] = {dut.u_part0.u_cfg.weight[3], dut.u_part0.u_cfg.weight[2], dut.u_part0.u_cfg.weight[1],
                           dut.u_part0.u_cfg.weight[0], dut.u_part0.u_cfg.cancel_written,
                           dut.u_part0.u_cfg.freeze_written, dut.u_part0.u_cfg.mu_written};
  assign setting_now[1] = {dut.u_part1.u_cfg.weight[3], dut.u_part1.u_cfg.weight[2], dut.u_part1.u_cfg.weight[1],
                           dut.u_part1.u_cfg.weight[0], dut.u_part1.u_cfg.cancel_written,
                           dut.u_part1.u_cfg.freeze_written, dut.u_part1.u_cfg.mu_written};
  assign setting_now[2] = {dut.u_part2.u_cfg.weight[3], dut.u_part2.u_cfg.weight[2], dut.u_part2.u_cfg.weight[1],
                           dut.u_part2.u_cfg.weight[0], dut.u_part2.u_cfg.cancel_written,
                           dut.u_part2.u_cfg.freeze_written, dut.u_part2.u_cfg.mu_written};
  assign setting_now[3] = {dut.u_part3.u_cfg.weight[3], dut.u_part3.u_cfg.weight[2], dut.u_part3.u_cfg.weight[1],
                           dut.u_part3.u_cfg.weight[0], dut.u_part3.u_cfg.cancel_written,
                           dut.u_part3.u_cfg.freeze_written, dut.u_part3.u_cfg.mu_written};

  wire [3:0] part_open = {dut.u_part3.grp_ready, dut.u_part2.grp_ready, dut.u_part1.grp_ready,
                          dut.u_part0.grp_ready};
  wire [3:0] part_busy = {dut.u_part3.u_bist.busy, dut.u_part2.u_bist.busy, dut.u_part1.u_bist.busy,
                          dut.u_part0.u_bist.busy};
  wire [7:0] part_phase = {dut.u_part3.u_ctrl.phase, dut.u_part2.u_ctrl.phase, dut.u_part1.u_ctrl.phase,
                           dut.u_part0.u_ctrl.phase};

  // memory BIST events of one trial
  bit bist_watch = 1'b0;
  int start_step_cycle = 0;
  int pulse_cycles [$];
  int part_close_cycle [4];
  int part_start_cycle [4];
  int top_start_cycle;
  int top_first_access;
  int top_last_access;
  int capture_march_cycle;
  int capture_element_cycle [8];
  int top_done_cycle;
  int done_read_cycle;
  bit done_addressed;
  bit top_busy_prev;
  bit top_done_prev;
  bit done_read_prev;
  logic [3:0] part_open_prev;
  logic [3:0] part_busy_prev;

  // output frames
  int out_beat = -1;
  logic [7:0] out_beats [8];
  int out_start_cycle = 0;
  int beams = 0;
  int beam_cycle = 0;
  logic [7:0] beam_count = '0;
  bit beam_gap = 1'b0;

  // frames sent whole and checked, by count
  logic [7:0] next_count = 8'd0;
  int next_serial = 0;
  int ref_cycle [256];
  bit ref_known [256];
  int serial_of [256];
  bit take_checks = 1'b0;
  bit after_burst = 1'b0;

  // clk: rising edge n at clk_start + 8 (n - 1)
  real clk_phase;
  realtime clk_start;
  int clk_edges = 0;

  task automatic run_clk();
    #(clk_phase);
    clk_start = $realtime;
    forever begin
      clk = 1'b1;
      clk_edges++;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  endtask

  // rising clk edges at or before t
  function automatic int edges_through(realtime t);
    real position;
    real rest;
    if (t < clk_start)
      return 0;
    position = (t - clk_start) / CLK_PERIOD;
    rest = (position - $floor(position)) * CLK_PERIOD;
    if (rest < TIE || rest > CLK_PERIOD - TIE)
      ties++;
    return int'($floor(position)) + 1;
  endfunction

  // ring_clk runs without a break
  real ring_phase;
  realtime ring_start;
  int ring_edges = 0;

  task automatic run_ring_clk();
    #(ring_phase);
    ring_start = $realtime;
    forever begin
      ring_clk = 1'b1;
      ring_edges++;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  function automatic int ring_edges_through(realtime t);
    real position;
    real rest;
    if (t < ring_start)
      return 0;
    position = (t - ring_start) / RING_PERIOD;
    rest = (position - $floor(position)) * RING_PERIOD;
    if (rest < TIE || rest > RING_PERIOD - TIE)
      ties++;
    return int'($floor(position)) + 1;
  endfunction

  // a stop parks link_clk low at the end of a low phase, and it rises again
  // half a period after the stop is lifted, so the driver can launch first
  real link_phase;
  real link_half = LINK_HALF;
  bit link_stop = 1'b0;
  bit link_parked = 1'b0;

  task automatic run_link_clk();
    #(link_phase);
    forever begin
      if (link_stop) begin
        link_parked = 1'b1;
        wait (!link_stop);
        link_parked = 1'b0;
        #(link_half);
      end
      link_clk = 1'b1;
      #(link_half);
      link_clk = 1'b0;
      #(link_half);
    end
  endtask

  // link driver, whose tasks start and end just after a falling edge
  realtime last_link_edge;

  function automatic real launch_delay();
    return link_half * 0.2 < 2.0 ? link_half * 0.2 : 2.0;
  endfunction

  task automatic send_beats(input logic [559:0] bits, input int first, input int last, input bit mark,
                            output realtime first_edge, output realtime last_edge);
    for (int b = first; b < last; b++) begin
      #(launch_delay());
      link_frame = mark && b == 0;
      link_data = bits[14*b +: 14];
      @(link_clk);
      if (b == first)
        first_edge = $realtime;
      last_edge = $realtime;
    end
    last_link_edge = last_edge;
  endtask

  task automatic send_idle(int cycles);
    repeat (2 * cycles) begin
      #(launch_delay());
      link_frame = 1'b0;
      link_data = '0;
      @(link_clk);
    end
    last_link_edge = $realtime;
  endtask

  // the link_clk runs on while the driver waits, so a task that follows a
  // wait takes up the beats at a falling edge
  task automatic align_link();
    @(negedge link_clk);
    last_link_edge = $realtime;
  endtask

  task automatic pause_link(real pause);
    link_stop = 1'b1;
    wait (link_parked);
    #(pause);
    link_stop = 1'b0;
  endtask

  function automatic logic [559:0] make_frame(logic [7:0] count);
    logic [559:0] bits;
    logic [7:0] check;
    for (int w = 0; w < 17; w++)
      bits[32*w +: 32] = {16'(rand_int(-3000, 3000)), 16'(rand_int(-3000, 3000))};
    bits[544 +: 8] = count;
    check = '0;
    for (int b = 0; b < 69; b++)
      check ^= bits[8*b +: 8];
    bits[552 +: 8] = check;
    return bits;
  endfunction

  task automatic send_good(output realtime last_edge);
    logic [559:0] bits;
    realtime first_edge;
    logic [7:0] count;
    int reference;
    bit eligible;
    count = next_count;
    bits = make_frame(count);
    go_cycle[count] = -1;
    send_beats(bits, 0, 40, 1'b1, first_edge, last_edge);
    reference = edges_through(last_edge);
    ref_cycle[count] = reference;
    serial_of[count] = next_serial;

    // frames wait in the FIFO only after the FIFO trial's burst above the
    // link's rate, and those give no reference for their beams
    ref_known[count] = !after_burst && dut.u_link.frame_valid === 1'b0;
    eligible = take_checks && dut.u_link.frame_valid === 1'b0 && dut.core_ready === 1'b1 &&
               last_go_cycle + SPACING_MIN <= reference;
    fork
      check_take(count, reference, eligible);
    join_none
    next_count++;
    next_serial++;
  endtask

  // taken within 6 cycles, the last partition beat 4 later
  task automatic check_take(logic [7:0] count, int reference, bit eligible);
    wait (clk_edges >= reference + TAKE_MAX + LAST_BEAT_AFTER_TAKE + 2);
    if (go_cycle[count] <= reference) begin
      if (eligible)
        fail($sformatf("frame %0d was not taken within %0d clk cycles of its last beat", count,
                       TAKE_MAX + LAST_BEAT_AFTER_TAKE + 2));
      return;
    end
    if (!eligible) begin
      note("take_in_traffic", go_cycle[count] - reference);
      return;
    end
    check_range("take_after_last_beat", go_cycle[count] - reference, 1, TAKE_MAX,
                $sformatf("frame %0d was taken %%0d clk cycles after the link_clk edge of its last beat", count));
    check_range("last_beat_after_take", part3_cycle[count] - go_cycle[count], LAST_BEAT_AFTER_TAKE,
                LAST_BEAT_AFTER_TAKE,
                $sformatf("frame %0d reached u_part3 %%0d clk cycles after it was taken", count));
  endtask

  // register ring at the pins
  int ring_busy = 0;

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [48:0] response, output bit answered);
    logic [48:0] request;
    int last_edge;
    int start_edge;
    wait (ring_busy == 0);
    ring_busy = 1;
    request = {write, address, data};
    @(posedge ring_clk);
    for (int b = 48; b >= 0; b--) begin
      #5;
      ring_frame_in = b == 48;
      ring_data_in = request[b];
      @(posedge ring_clk);
    end
    last_edge = ring_edges;
    #5;
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
    answered = 1'b0;
    response = '0;
    for (int k = 0; k < 4 * RESPONSE_MAX && !answered; k++) begin
      @(negedge ring_clk);
      if (ring_frame_out === 1'b1) begin
        answered = 1'b1;
        start_edge = ring_edges;
        response[48] = ring_data_out;
      end
    end
    if (!answered) begin
      fail($sformatf("no ring response to the request for 0x%04h", address));
    end else begin
      check_range("ring_response_start", start_edge - last_edge, 1, RESPONSE_MAX,
                  "a ring response started %0d ring_clk cycles after the request's last bit");
      for (int b = 47; b >= 0; b--) begin
        @(negedge ring_clk);
        response[b] = ring_data_out;
      end
      check("ring_response_address", response[47:32] == address,
            $sformatf("the response to a request for 0x%04h carries address 0x%04h", address, response[47:32]));
    end
    repeat (3)
      @(posedge ring_clk);
    ring_busy = 0;
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [48:0] response;
    bit answered;
    ring_access(1'b1, address, data, response, answered);
    if (answered)
      check("ring_write_done", response[48] === 1'b1 && response[31:0] === data,
            $sformatf("write of 0x%08h to 0x%04h answered %0b with 0x%08h", data, address, response[48],
                      response[31:0]));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    logic [48:0] response;
    bit answered;
    ring_access(1'b0, address, '0, response, answered);
    data = response[31:0];
    if (answered)
      check("ring_read_done", response[48] === 1'b1,
            $sformatf("read of 0x%04h answered not ready", address));
  endtask

  task automatic expect_read(string name, logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                             string what);
    logic [31:0] value;
    ring_read(address, value);
    check(name, (value & mask) === (expected & mask),
          $sformatf("%s read 0x%0h, expected 0x%0h", what, value & mask, expected & mask));
  endtask

  task automatic clear_bist_events();
    pulse_cycles.delete();
    for (int p = 0; p < 4; p++) begin
      part_close_cycle[p] = -1;
      part_start_cycle[p] = -1;
    end
    top_start_cycle = -1;
    top_first_access = -1;
    top_last_access = -1;
    capture_march_cycle = -1;
    for (int k = 0; k < 8; k++)
      capture_element_cycle[k] = -1;
    top_done_cycle = -1;
    done_read_cycle = -1;
    done_addressed = 1'b1;
  endtask

  always @(negedge clk) begin
    bit ready_now;
    cycle = clk_edges;

    // distributor and u_part3's port
    if (dut.u_dist.frame_go === 1'b1) begin
      go_count = dut.u_dist.head_count;
      go_cycle[go_count] = cycle;
      go_total++;
      last_go_cycle = cycle;
      go_cycles.push_back(cycle);
      if (go_cycles.size() > 64)
        void'(go_cycles.pop_front());
    end
    if (dut.u_part3.grp_valid === 1'b1 && dut.u_part3.grp_ready === 1'b1)
      part3_cycle[go_count] = cycle;

    // link status
    if (dut.u_regs.link_gap_seen === 1'b1 && gap_prev !== 1'b1) begin
      gap_rises++;
      gap_rise_cycle = cycle;
    end
    gap_prev = dut.u_regs.link_gap_seen;
    if (dut.u_regs.fifo_full_seen === 1'b1 && full_prev !== 1'b1) begin
      full_rises++;
      full_rise_cycle = cycle;
    end
    full_prev = dut.u_regs.fifo_full_seen;
    if (dut.u_regs.link_drops !== drops_value) begin
      if (!drops_clear_prev && {1'b0, dut.u_regs.link_drops} !== {1'b0, drops_value} + 17'd1)
        fail($sformatf("LINK_DROPS stepped from 0x%04h to 0x%04h", drops_value, dut.u_regs.link_drops));
      if (match_marks) begin
        if (mark_refs.size() == 0)
          fail("LINK_DROPS stepped with no frame cut short");
        else
          check_range("drop_after_next_mark", cycle - mark_refs.pop_front(), 1, DROP_AFTER_MARK_MAX,
                      "LINK_DROPS counted a frame cut short %0d clk cycles after the edge that marks the next frame");
      end
      drops_changes++;
      drops_cycle = cycle;
      drops_value = dut.u_regs.link_drops;
    end
    if (match_marks && drops_value == DROPS_FULL)
      mark_refs.delete();
    drops_clear_prev = dut.u_regs.drops_clear === 1'b1;

    // register steps and the partitions' settings
    if (dut.u_regs.req_valid === 1'b1) begin
      step_cycle = cycle;
      step_addr = dut.u_regs.req_addr;
      step_write = dut.u_regs.req_write;
      if (step_write && step_addr == ADDR_BIST_CTRL)
        start_step_cycle = cycle;
    end
    for (int p = 0; p < 4; p++) begin
      if (setting_now[p] !== setting_prev[p]) begin
        setting_cycle[p] = cycle;
        setting_changes[p]++;
      end
      setting_prev[p] = setting_now[p];
    end

    // READY as a read of STATUS would return it, and the core's ready
    status_addressed = dut.u_regs.req_addr === ADDR_STATUS;
    ready_now = status_addressed && dut.u_regs.local_rdata[0] === 1'b1;
    if (ready_now && !ready_prev)
      ready_rise_cycle = cycle;
    ready_prev = ready_now;
    if (dut.core_ready === 1'b1 && !core_ready_prev)
      core_ready_rise_cycle = cycle;
    core_ready_prev = dut.core_ready === 1'b1;

    // output pins
    if (out_frame === 1'b1 && !out_frame_prev)
      out_frame_cycle = cycle;
    out_frame_prev = out_frame === 1'b1;
    if (rst_n === 1'b0 && (out_clk !== 1'b0 || out_frame !== 1'b0 || out_data !== 8'd0))
      reset_pins_ok = 1'b0;

    // memory BIST
    if (bist_watch) begin
      if (dut.bist_start === 1'b1)
        pulse_cycles.push_back(cycle);
      for (int p = 0; p < 4; p++) begin
        if (part_open_prev[p] === 1'b1 && part_open[p] === 1'b0)
          part_close_cycle[p] = cycle;
        if (part_busy_prev[p] !== 1'b1 && part_busy[p] === 1'b1)
          part_start_cycle[p] = cycle;
      end
      if (dut.u_bist.busy === 1'b1 && !top_busy_prev)
        top_start_cycle = cycle;
      if (dut.u_bist.access === 1'b1) begin
        if (top_first_access < 0)
          top_first_access = cycle;
        top_last_access = cycle;
        if (dut.u_bist.mem == 2'd2) begin
          if (capture_march_cycle < 0)
            capture_march_cycle = cycle;
          if (capture_element_cycle[dut.u_bist.element] < 0)
            capture_element_cycle[dut.u_bist.element] = cycle;
        end
      end
      if (dut.u_bist.done === 1'b1 && !top_done_prev)
        top_done_cycle = cycle;
      if (dut.u_regs.req_addr !== ADDR_BIST_CTRL && top_done_cycle >= 0 && done_read_cycle < 0)
        done_addressed = 1'b0;
      // a read is named by the edge that ends its step, where it takes the value
      if (dut.u_regs.req_addr === ADDR_BIST_CTRL && dut.u_regs.local_rdata[1] === 1'b1 && !done_read_prev &&
          done_read_cycle < 0 && top_start_cycle >= 0)
        done_read_cycle = cycle + 1;
      done_read_prev = dut.u_regs.req_addr === ADDR_BIST_CTRL && dut.u_regs.local_rdata[1] === 1'b1;
    end
    part_open_prev = part_open;
    part_busy_prev = part_busy;
    top_busy_prev = dut.u_bist.busy === 1'b1;
    top_done_prev = dut.u_bist.done === 1'b1;
  end

  // ring side's view of the core's reset, sampled between ring_clk edges
  int core_up_fall_edge = 0;
  int core_up_rise_edge = 0;
  bit core_up_prev = 1'b0;

  always @(negedge ring_clk) begin
    if (dut.u_ring.core_up === 1'b0 && core_up_prev)
      core_up_fall_edge = ring_edges;
    if (dut.u_ring.core_up === 1'b1 && !core_up_prev)
      core_up_rise_edge = ring_edges;
    core_up_prev = dut.u_ring.core_up === 1'b1;
  end

  // output frames at the pins, taken in mid-beat
  always @(negedge rst_n)
    out_beat = -1;

  always @(negedge out_clk) begin
    if (rst_n !== 1'b1) begin
      out_beat = -1;
    end else begin
      if (out_frame === 1'b1) begin
        out_beat = 0;
        out_start_cycle = out_frame_cycle;
      end
      if (out_beat >= 0 && out_beat < 8) begin
        out_beats[out_beat] = out_data;
        out_beat++;
        if (out_beat == 8)
          output_frame();
      end
    end
  end

  // a beam begins 421 to 466 cycles after its newest frame's
  // last beat
  function automatic void output_frame();
    logic [7:0] check_byte;
    logic [7:0] count;
    check_byte = '0;
    for (int b = 0; b < 7; b++)
      check_byte ^= out_beats[b];
    check("output_check_byte", check_byte === out_beats[7],
          $sformatf("output frame check byte 0x%02h, expected 0x%02h", out_beats[7], check_byte));
    if (out_beats[0][7] !== 1'b1)
      return;
    count = out_beats[5];
    beams++;
    beam_cycle = out_start_cycle;
    beam_count = count;
    beam_gap = out_beats[0][6];
    if (!ref_known[count]) begin
      note("beam_without_reference", 1);
      return;
    end
    check_range("beam_after_last_beat", out_start_cycle - ref_cycle[count], BEAM_OUT_MIN, BEAM_OUT_MAX,
                $sformatf("the beam of frame %0d began at the output pins %%0d clk cycles after its last beat",
                          count));
  endfunction

  task automatic wait_beam(int after, int timeout_frames, output bit seen);
    seen = 1'b0;
    for (int n = 0; n < timeout_frames && !seen; n++) begin
      realtime last_edge;
      send_good(last_edge);
      seen = beams > after;
    end
  endtask

  // power-up: every reset asserted, rst_n released last
  task automatic power_up();
    logic [31:0] status;
    #1;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(rand_real(150.0, 250.0));
    ring_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #(rand_real(80.0, 120.0));
    rst_n = 1'b1;
    wait_ready();
    #(rand_real(200.0, 1000.0));
    align_link();
  endtask

  // polls STATUS until READY; requests before the core's release are not ready
  task automatic wait_ready();
    logic [48:0] response;
    bit answered;
    for (int k = 0; k < 200; k++) begin
      ring_access(1'b0, ADDR_STATUS, '0, response, answered);
      if (answered && response[48] === 1'b1 && response[0] === 1'b1)
        return;
    end
    fail("READY never read 1 after rst_n");
  endtask

  // link and register writes: frame taking, gap events, write timing
  localparam int BAD_CHECK = 0;
  localparam int CUT_SHORT = 1;
  localparam int COUNT_JUMP = 2;
  localparam int FIFO_LOSS = 3;
  string event_names [4] = '{"bad check", "frame cut short", "count jump", "frame lost to a full FIFO"};
  logic [15:0] drops_expected = '0;

  // a frame enters the FIFO on the second rising link_clk edge after its
  // last beat, so the clock is parked only after two idle cycles
  task automatic park_between_frames(real pause);
    send_idle(2);
    pause_link(pause);
    send_idle(38);
  endtask

  task automatic quiet_trial();
    realtime last_edge;
    park_between_frames(rand_real(0.0, 5.0 * CLK_PERIOD));
    send_good(last_edge);
  endtask

  task automatic event_trial(int kind, real run_half);
    logic [559:0] bits;
    realtime first_edge;
    realtime last_edge;
    realtime event_edge;
    int reference;
    int gaps;
    int drops;
    int fulls;
    int cut;
    int bound;
    logic [7:0] event_count;
    string edge_name;
    string suffix;

    park_between_frames(rand_real(0.0, 5.0 * CLK_PERIOD));
    gaps = gap_rises;
    drops = drops_changes;
    fulls = full_rises;
    event_count = next_count;

    case (kind)
      BAD_CHECK: begin
        bits = make_frame(next_count);
        bits[552 + rand_int(0, 7)] ^= 1'b1;
        go_cycle[next_count] = -1;
        send_beats(bits, 0, 40, 1'b1, first_edge, event_edge);
        ref_known[next_count] = 1'b0;
        next_count++;
        bound = DROP_AFTER_LAST_BEAT_MAX;
      end
      CUT_SHORT: begin
        cut = 2 * rand_int(1, 19);
        bits = make_frame(next_count);
        go_cycle[next_count] = -1;
        send_beats(bits, 0, cut, 1'b1, first_edge, last_edge);
        ref_known[next_count] = 1'b0;
        next_count++;
        bits = make_frame(next_count);
        go_cycle[next_count] = -1;
        send_beats(bits, 0, 40, 1'b1, event_edge, last_edge);
        ref_cycle[next_count] = edges_through(last_edge);
        ref_known[next_count] = 1'b1;
        next_count++;
        bound = DROP_AFTER_MARK_MAX;
      end
      COUNT_JUMP: begin
        next_count += 8'(rand_int(1, 200));
        event_count = next_count;
        send_good(event_edge);
        bound = DROP_AFTER_LAST_BEAT_MAX;
      end
      default: begin
        // the FIFO fills only when frames come faster than the core takes
        // them, so three frames and half of the fourth run at three times the
        // link's rate; the fourth starts while two wait and is lost
        after_burst = 1'b1;
        link_half = run_half / 3.0;
        repeat (3) begin
          ref_known[next_count] = 1'b0;
          send_frame_plain();
        end
        event_count = next_count;
        bits = make_frame(next_count);
        go_cycle[next_count] = -1;
        send_beats(bits, 0, 20, 1'b1, first_edge, last_edge);
        link_half = run_half;
        send_beats(bits, 20, 40, 1'b1, first_edge, event_edge);
        ref_known[next_count] = 1'b0;
        next_count++;
        ref_known[next_count] = 1'b0;
        send_frame_plain();
        bound = DROP_AFTER_LAST_BEAT_MAX;
      end
    endcase

    reference = edges_through(event_edge);
    send_good(last_edge);
    send_idle(40);
    after_burst = 1'b0;

    if (kind == CUT_SHORT) begin
      edge_name = "the edge that marks the frame after a frame cut short";
      suffix = "after_next_mark";
    end else begin
      edge_name = {"the last beat of a ", event_names[kind]};
      suffix = "after_last_beat";
    end
    if (gap_rises != gaps + 1 || drops_changes != drops + 1) begin
      fail($sformatf("%s: %0d LINK_GAP rises and %0d LINK_DROPS steps, expected one each", event_names[kind],
                     gap_rises - gaps, drops_changes - drops));
    end else begin
      check_range({"gap_", suffix}, gap_rise_cycle - reference, 1, bound,
                  {"LINK_GAP rose %0d clk cycles after ", edge_name});
      check_range({"drop_", suffix}, drops_cycle - reference, 1, bound,
                  {"LINK_DROPS stepped %0d clk cycles after ", edge_name});
    end
    if (kind == FIFO_LOSS) begin
      check("fifo_full_set", full_rises == fulls + 1, "FIFO_FULL not set by a frame lost to a full FIFO");
      if (full_rises == fulls + 1)
        note("fifo_full_after_last_beat", full_rise_cycle - reference);
    end else begin
      check("fifo_full_set", full_rises == fulls, $sformatf("FIFO_FULL set by a %s", event_names[kind]));
    end
    if (kind == COUNT_JUMP)
      check("dropped_not_taken", go_cycle[event_count] > reference,
            $sformatf("the frame after a count jump (%0d) was not taken", event_count));
    else
      check("dropped_not_taken", go_cycle[event_count] < 0,
            $sformatf("the %s (frame %0d) was taken", event_names[kind], event_count));
    drops_expected++;
  endtask

  task automatic send_frame_plain();
    logic [559:0] bits;
    realtime first_edge;
    realtime last_edge;
    bits = make_frame(next_count);
    go_cycle[next_count] = -1;
    send_beats(bits, 0, 40, 1'b1, first_edge, last_edge);
    next_count++;
  endtask

  // partitions register a write three cycles after its step
  logic [1:0] ctrl_value = 2'b01;
  logic [4:0] mu_value = 5'd6;
  logic [31:0] weight_value [16];

  task automatic write_trial(int trial);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] targets;
    int changes_before [4];
    string name;

    case (trial % 3)
      0: begin
        do data = rand_word(); while (data[1:0] == ctrl_value);
        ctrl_value = data[1:0];
        address = ADDR_CTRL;
        mask = 32'h3;
        targets = 4'hF;
        name = "CTRL";
      end
      1: begin
        do data = rand_word(); while (data[4:0] == mu_value);
        mu_value = data[4:0];
        address = ADDR_MU;
        mask = 32'h1F;
        targets = 4'hF;
        name = "MU";
      end
      default: begin
        int group;
        group = rand_int(0, 15);
        do data = rand_word(); while (data == weight_value[group]);
        weight_value[group] = data;
        address = ADDR_GROUP_WEIGHT + 16'(group);
        mask = '1;
        targets = 4'(1 << (group / 4));
        name = $sformatf("GROUP_WEIGHT %0d", group);
      end
    endcase

    for (int p = 0; p < 4; p++)
      changes_before[p] = setting_changes[p];
    ring_write(address, data);
    if (step_addr != address || !step_write) begin
      fail($sformatf("the last register step was 0x%04h, not the write of %s", step_addr, name));
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (targets[p]) begin
        if (setting_changes[p] != changes_before[p] + 1)
          fail($sformatf("%s write: u_part%0d registered %0d changes, expected one", name, p,
                         setting_changes[p] - changes_before[p]));
        else
          check_range("setting_after_step", setting_cycle[p] - step_cycle, SETTING_AFTER_STEP, SETTING_AFTER_STEP,
                      $sformatf("u_part%0d registered a %s write %%0d clk cycles after its step", p, name));
      end else begin
        check("setting_elsewhere", setting_changes[p] == changes_before[p],
              $sformatf("%s write reached u_part%0d", name, p));
      end
    end
    expect_read("read_last_written", address, mask, data, name);
  endtask

  task automatic run_link(int trials, real run_half);
    realtime last_edge;
    int ring_done;
    for (int g = 0; g < 16; g++)
      weight_value[g] = 32'h7FFF_0000;
    power_up();
    take_checks = 1'b1;
    repeat (2)
      send_good(last_edge);
    send_idle(40);
    for (int trial = 0; trial < trials; trial++) begin
      check("link_gap_clear", dut.u_regs.link_gap_seen === 1'b0, "LINK_GAP set before an event trial");
      event_trial(trial % 4, run_half);
      ring_done = 0;
      fork
        begin
          automatic int kind = trial % 4;
          expect_read("status_after_event", ADDR_STATUS, 32'h7, kind == FIFO_LOSS ? 32'h7 : 32'h3,
                      {"STATUS after a ", event_names[kind]});
          expect_read("drops_after_event", ADDR_LINK_DROPS, 32'hFFFF_FFFF, {16'd0, drops_expected},
                      {"LINK_DROPS after a ", event_names[kind]});
          ring_write(ADDR_STATUS, 32'h6);
          expect_read("status_cleared", ADDR_STATUS, 32'h7, 32'h1, "STATUS after its W1C write");
          write_trial(trial);
          ring_done = 1;
        end
        begin
          while (!ring_done)
            quiet_trial();
        end
      join
    end
  endtask

  // output: steady traffic, the link_clk parked now and then to move its phase
  task automatic run_output(int frames, real run_half);
    realtime last_edge;
    int pause_in;
    power_up();
    take_checks = 1'b1;
    pause_in = rand_int(4, 40);
    for (int n = 0; n < frames; n++) begin
      if (--pause_in == 0) begin
        send_idle(2);
        pause_link(rand_real(0.0, 40.0 * CLK_PERIOD));
        pause_in = rand_int(4, 40);
      end
      send_good(last_edge);
    end
    send_idle(200);
    check("beams_seen", beams >= frames / 32 - 4,
          $sformatf("%0d beams at the output pins for %0d frames", beams, frames));
  endtask

  // resets: rst_n pulses in traffic
  bit traffic = 1'b0;

  task automatic run_traffic();
    realtime last_edge;
    while (traffic)
      send_good(last_edge);
  endtask

  task automatic reset_trial(int trial);
    realtime fall_time;
    realtime rise_time;
    int fall_ring;
    int rise_ring;
    int rise_clk;
    int beams_before;
    int kind;
    logic [31:0] value;
    kind = trial % 4;

    expect_read("ready_before_reset", ADDR_STATUS, 32'h7, 32'h1, "STATUS before rst_n");
    #(rand_real(0.0, 2.0 * RING_PERIOD));
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_ring = ring_edges_through(fall_time);
    reset_pins_ok = 1'b1;
    case (kind)
      0, 1: #(rand_real(300.0, 1500.0));
      2: begin
        logic [48:0] response;
        logic [31:0] data;
        bit answered;
        repeat (3)
          @(posedge ring_clk);
        data = rand_word();
        ring_access(1'b1, ADDR_MU, data, response, answered);
        if (answered)
          check("not_ready_in_reset", response[48] === 1'b0 && response[31:0] === data,
                $sformatf("write during rst_n answered %0b with 0x%08h, expected not ready with 0x%08h",
                          response[48], response[31:0], data));
        #(rand_real(50.0, 500.0));
      end
      default: #(rand_real(5.0, 40.0));
    endcase
    rise_time = $realtime;
    rst_n = 1'b1;
    rise_ring = ring_edges_through(rise_time);
    rise_clk = edges_through(rise_time);
    beams_before = beams;
    check("pins_in_reset", reset_pins_ok, "out_clk, out_frame or out_data not 0 while rst_n was 0");

    wait (clk_edges >= rise_clk + READY_AFTER_RESET + 20);
    @(negedge clk);
    check("status_addressed", status_addressed, "the READY probe lost STATUS's address");
    check_range("ready_after_reset", ready_rise_cycle - rise_clk, READY_AFTER_RESET, READY_AFTER_RESET,
                "READY rose %0d clk cycles after rst_n rose at the pin");
    check_range("core_ready_after_reset", core_ready_rise_cycle - rise_clk, READY_AFTER_RESET, READY_AFTER_RESET,
                "the core's ready rose %0d clk cycles after rst_n rose at the pin");
    check_range("ring_sees_reset", core_up_fall_edge - fall_ring, RING_DOWN_EDGE, RING_DOWN_EDGE,
                "the ring side saw rst_n fall at ring_clk edge %0d after it fell");
    check_range(kind == 3 ? "ring_sees_release_short" : "ring_sees_release", core_up_rise_edge - rise_ring,
                RING_UP_EDGE_MIN, RING_UP_EDGE_MAX, "the ring side saw rst_n rise at ring_clk edge %0d after it rose");

    for (int k = 0; k < 1000 && beams == beams_before; k++)
      #100;
    if (beams == beams_before)
      fail("no beam at the output pins after rst_n");
    else
      check("gap_after_reset", beam_gap == 1'b0, "the first beam after rst_n carries the gap flag");
    expect_read("drops_after_reset", ADDR_LINK_DROPS, 32'hFFFF_FFFF, 32'h0, "LINK_DROPS after rst_n");
    ring_read(ADDR_MU, value);
    check("mu_after_reset", value == 32'd6, $sformatf("MU read 0x%0h after rst_n, expected its reset value", value));
    expect_read("status_after_reset", ADDR_STATUS, 32'h7, 32'h1, "STATUS after rst_n");
  endtask

  task automatic run_reset(int trials);
    power_up();
    traffic = 1'b1;
    fork
      run_traffic();
    join_none
    for (int trial = 0; trial < trials; trial++)
      reset_trial(trial);
    traffic = 1'b0;
    #2000;
  endtask

  // LINK_DROPS saturates
  task automatic stream_cut_short(int frames, bit first_cuts);
    logic [559:0] bits;
    realtime first_edge;
    realtime last_edge;
    for (int n = 0; n < frames; n++) begin
      bits[27:0] = {rand_word(), rand_word()};
      send_beats(bits, 0, 2, 1'b1, first_edge, last_edge);
      if (n > 0 || first_cuts)
        mark_refs.push_back(edges_through(first_edge));
    end
  endtask

  task automatic run_drops();
    realtime last_edge;
    int taken;
    int counted;
    int cut;
    int streams [3] = '{1000, 64600, 2000};
    logic [31:0] value;
    logic [15:0] expected;

    power_up();
    repeat (2)
      send_good(last_edge);
    send_idle(20);
    expect_read("drops_before_stream", ADDR_LINK_DROPS, 32'hFFFF_FFFF, 32'h0, "LINK_DROPS before the stream");
    align_link();
    taken = go_total;
    counted = drops_changes;
    cut = 0;
    match_marks = 1'b1;

    // a cut reaches the core two rising link_clk edges after the mark that
    // makes it, so two idle cycles pass before the link is parked; the last
    // frame of a stream stays open until the next stream's first mark
    for (int s = 0; s < 3; s++) begin
      stream_cut_short(streams[s], s > 0);
      cut += s > 0 ? streams[s] : streams[s] - 1;
      send_idle(2);
      link_stop = 1'b1;
      wait (link_parked);
      #1000;
      expected = cut > 65535 ? DROPS_FULL : 16'(cut);
      ring_read(ADDR_LINK_DROPS, value);
      check("drops_saturate", value === {16'd0, expected},
            $sformatf("LINK_DROPS read 0x%04h after %0d frames cut short, expected 0x%04h", value, cut, expected));
      link_stop = 1'b0;
    end
    match_marks = 1'b0;
    check("drops_per_frame", drops_changes - counted == 65535,
          $sformatf("LINK_DROPS stepped %0d times for %0d frames cut short", drops_changes - counted, cut));
    check("stream_not_taken", go_total == taken,
          $sformatf("%0d frames taken during a stream of frames cut short", go_total - taken));
    expect_read("status_after_stream", ADDR_STATUS, 32'h7, 32'h3, "STATUS after the stream");
    ring_write(ADDR_LINK_DROPS, rand_word());
    expect_read("drops_cleared", ADDR_LINK_DROPS, 32'hFFFF_FFFF, 32'h0, "LINK_DROPS after its clearing write");
  endtask

  // the link quiet inside a schedule
  localparam int STOP_CLOCK = 0;
  localparam int STOP_RESET = 1;
  localparam int RESUME_IN_MARCH = 0;
  localparam int RESUME_AFTER_READY = 1;

  int schedule_end;
  bit link_quiet;
  bit start_answered;
  bit bist_done_seen;
  bit ready_seen;

  task automatic bist_trial(int k, int mode, int resume, bit overlap);
    string name;
    int stop_serial;
    int first_serial;
    int lead;
    int drops_before;
    int beams_before;
    int go_before;
    int start;
    int second;
    int decision;
    int expected_second;
    bit quiet_from_start;
    int met;
    real t_next;
    real t_first_end;
    real t_stop_end;
    real t_target;
    logic [31:0] value;

    name = $sformatf("%s, %0d frame%s into the schedule, %s%s",
                     mode == STOP_CLOCK ? "link_clk stopped" : "link_rst_n held", k, k > 1 ? "s" : "",
                     resume == RESUME_IN_MARCH ? "resumed in the march" : "resumed after READY",
                     !overlap ? "" : k > 1 ? ", start written before the stop" : ", start written at the stop");
    $display("bist trial at %0.3f us: %s", $realtime / 1000.0, name);
    ring_read(ADDR_LINK_DROPS, value);
    drops_before = value;
    align_link();

    // the stop frame: k frames into its schedule, far enough ahead for the write
    lead = 8 + rand_int(0, 3);
    stop_serial = next_serial + lead;
    while (((stop_serial - schedule_end) % 4 + 4) % 4 != k)
      stop_serial++;
    first_serial = stop_serial - k + 1;
    t_next = last_link_edge + link_half;
    t_first_end = t_next + (first_serial - next_serial) * 40.0 * link_half + 39.0 * link_half;
    t_stop_end = t_next + (stop_serial - next_serial) * 40.0 * link_half + 39.0 * link_half;
    // an early write lands after the schedule's first frame and before the
    // stop frame's decision; with one frame in, it lands just after the stop
    if (k > 1)
      t_target = rand_real(t_first_end + 20.0, t_stop_end - 100.0);
    else
      t_target = rand_real(t_stop_end + 20.0, t_stop_end + 600.0);

    link_quiet = 1'b0;
    start_answered = 1'b0;
    bist_done_seen = 1'b0;
    ready_seen = 1'b0;
    clear_bist_events();
    bist_watch = 1'b1;
    beams_before = beams;

    fork
      begin
        realtime last_edge;
        while (next_serial <= stop_serial)
          send_good(last_edge);
        if (mode == STOP_CLOCK) begin
          send_idle(rand_int(2, 3));
          link_stop = 1'b1;
          wait (link_parked);
        end else begin
          send_idle(rand_int(2, 4));
          #(rand_real(1.0, 2.0 * link_half - 1.0));
          link_rst_n = 1'b0;
        end
        link_quiet = 1'b1;
        #200;
        check("schedule_position", part_phase == {4{2'(k)}},
              $sformatf("%s: the partitions stand at %h, not %0d frames into the schedule", name, part_phase, k));

        if (resume == RESUME_IN_MARCH) begin
          wait (start_answered);
          #(rand_real(4000.0, 78000.0));
        end else begin
          wait (ready_seen);
        end
        if (mode == STOP_CLOCK) begin
          link_stop = 1'b0;
        end else begin
          #(rand_real(0.0, 2.0 * link_half));
          link_rst_n = 1'b1;
          repeat (rand_int(2, 4))
            @(negedge link_clk);
          align_link();
        end
        go_before = go_total;
        for (int n = 0; n < 600 && !(bist_done_seen && beams > beams_before && done_read_cycle > 0 &&
                                      beam_cycle > done_read_cycle); n++)
          send_good(last_edge);
      end
      begin
        logic [31:0] status;
        if (overlap) begin
          if (t_target - 49.5 * RING_PERIOD > $realtime)
            #(t_target - 49.5 * RING_PERIOD - $realtime);
        end else begin
          wait (link_quiet);
          #(rand_int(10, 1000) * CLK_PERIOD);
        end
        ring_write(ADDR_BIST_CTRL, 32'h1);
        start_answered = 1'b1;
        ring_read(ADDR_BIST_CTRL, status);
        check("bist_busy", status[2:0] == 3'b001,
              $sformatf("%s: BIST_CTRL read 0x%0h after the start, expected BUSY", name, status[2:0]));
        for (int n = 0; n < 100 && status[1] !== 1'b1; n++)
          ring_read(ADDR_BIST_CTRL, status);
        check("bist_done", status[2:0] == 3'b010,
              $sformatf("%s: BIST_CTRL ended at 0x%0h, expected DONE and no FAIL", name, status[2:0]));
        bist_done_seen = 1'b1;
        if (resume == RESUME_AFTER_READY) begin
          for (int n = 0; n < 100 && status[0] !== 1'b1; n++)
            ring_read(ADDR_STATUS, status);
          ready_seen = 1'b1;
        end
      end
    join
    bist_watch = 1'b0;

    // the start, the second pulse and the march, by probes
    start = pulse_cycles.size() > 0 ? pulse_cycles[0] : -1;
    second = pulse_cycles.size() > 1 ? pulse_cycles[1] : -1;
    decision = -1;
    foreach (go_cycles[n])
      if (go_cycles[n] >= start && go_cycles[n] < second)
        decision = go_cycles[n];
    quiet_from_start = decision < 0;
    if (start < 0 || second < 0 || pulse_cycles.size() != 2) begin
      fail($sformatf("%s: bist_start was high in %0d cycles, expected a start and a second pulse", name,
                     pulse_cycles.size()));
      return;
    end
    met = 0;
    foreach (go_cycles[n])
      if (go_cycles[n] == start_step_cycle)
        met = 1;
    check_range(met ? "start_after_write_at_decision" : "start_after_write", start - start_step_cycle, 1 + met,
                1 + met, $sformatf("%s: bist_start rose %%0d clk cycles after the write's step%s", name,
                                   met ? ", which met a frame decision" : ""));
    expected_second = quiet_from_start ? start + QUIET_PULSE : decision + QUIET_PULSE_AFTER_DECISION;
    check_range(quiet_from_start ? "second_pulse_after_start" : "second_pulse_after_decision", second -
                (quiet_from_start ? start : decision), quiet_from_start ? QUIET_PULSE : QUIET_PULSE_AFTER_DECISION,
                quiet_from_start ? QUIET_PULSE : QUIET_PULSE_AFTER_DECISION,
                $sformatf("%s: the second bist_start came %%0d clk cycles after %s", name,
                          quiet_from_start ? "S" : "the last decision"));
    for (int p = 0; p < 4; p++) begin
      check_range("close_after_pulse", part_close_cycle[p] - second, PART_CLOSE, PART_CLOSE,
                  $sformatf("%s: u_part%0d closed %%0d clk cycles after S'", name, p));
      check_range("part_start_after_pulse", part_start_cycle[p] - second, PART_START, PART_START,
                  $sformatf("%s: u_part%0d's controller started %%0d clk cycles after S'", name, p));
    end
    check_range("top_start_after_pulse", top_start_cycle - second, TOP_START, TOP_START,
                $sformatf("%s: the top's controller started %%0d clk cycles after S'", name));
    check_range("first_access_after_pulse", top_first_access - second, TOP_FIRST_ACCESS, TOP_FIRST_ACCESS,
                $sformatf("%s: the top's first march access came %%0d clk cycles after S'", name));
    check_range("capture_march_after_pulse", capture_march_cycle - second, CAPTURE_MARCH, CAPTURE_MARCH,
                $sformatf("%s: the capture memory's march started %%0d clk cycles after S'", name));
    for (int e = 1; e <= 5; e++)
      check_range("capture_element_after_pulse", capture_element_cycle[e] - second,
                  CAPTURE_ELEMENT_FIRST + CAPTURE_ELEMENT_STEP * (e - 1),
                  CAPTURE_ELEMENT_FIRST + CAPTURE_ELEMENT_STEP * (e - 1),
                  $sformatf("%s: element %0d of the capture memory's march started %%0d clk cycles after S'", name, e));
    check_range("last_access_after_pulse", top_last_access - second, TOP_LAST_ACCESS, TOP_LAST_ACCESS,
                $sformatf("%s: the top's last march access came %%0d clk cycles after S'", name));
    check_range("top_done_after_pulse", top_done_cycle - second, TOP_DONE, TOP_DONE,
                $sformatf("%s: the top's controller raised done %%0d clk cycles after S'", name));
    check("done_addressed", done_addressed, {name, ": the DONE probe lost BIST_CTRL's address"});
    check_range("done_read_after_pulse", done_read_cycle - second, DONE_READ, DONE_READ,
                $sformatf("%s: BIST_CTRL showed DONE %%0d clk cycles after S'", name));
    if (quiet_from_start)
      check_range("done_read_after_start", done_read_cycle - start, QUIET_DONE_READ, QUIET_DONE_READ,
                  $sformatf("%s: BIST_CTRL showed DONE %%0d clk cycles after S, the link quiet from S", name));
    foreach (go_cycles[n]) begin
      check("no_decision_in_hold", go_cycles[n] < start || go_cycles[n] >= start + HOLD_CYCLES,
            $sformatf("%s: a frame was decided %0d cycles after S", name, go_cycles[n] - start));
      check("no_decision_in_hold", go_cycles[n] < second || go_cycles[n] >= second + HOLD_CYCLES,
            $sformatf("%s: a frame was decided %0d cycles after S'", name, go_cycles[n] - second));
    end

    // after the march, at the pins
    check("taken_after_march", go_total > go_before, {name, ": no frame taken after the march"});
    if (!(beams > beams_before && beam_cycle > done_read_cycle)) begin
      fail({name, ": no beam at the output pins after the march"});
    end else begin
      bit expected_gap;
      expected_gap = mode == STOP_RESET || resume == RESUME_IN_MARCH;
      check("gap_after_march", beam_gap == expected_gap,
            $sformatf("%s: the first beam after the march carries gap %0b, expected %0b", name, beam_gap,
                      expected_gap));
      schedule_end = serial_of[beam_count];
    end
    expect_read("bist_ctrl_after", ADDR_BIST_CTRL, 32'h7, 32'h2, {name, ": BIST_CTRL after the march"});
    expect_read("bist_fail_after", ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, {name, ": BIST_FAIL after the march"});
    expect_read("drops_after_march", ADDR_LINK_DROPS, 32'hFFFF_FFFF, drops_before + (mode == STOP_RESET ? 1 : 0),
                {name, ": LINK_DROPS after the march"});
    expect_read("status_after_march", ADDR_STATUS, mode == STOP_CLOCK ? 32'h7 : 32'h5, 32'h1,
                {name, ": STATUS after the march"});
    ring_write(ADDR_STATUS, 32'h6);
  endtask

  task automatic run_bist(int trials);
    int plan [$];
    bit seen;
    power_up();
    wait_beam(0, 200, seen);
    if (!seen) begin
      fail("no beam at the output pins after rst_n");
      return;
    end
    schedule_end = serial_of[beam_count];
    for (int n = 0; n < trials; n++)
      plan.insert(rand_int(0, plan.size()), n % 12);
    foreach (plan[n])
      bist_trial(plan[n] % 3 + 1, (plan[n] / 3) % 2, plan[n] / 6, rand_int(0, 1));
  endtask

  // link resets and the gap they flag. Every trial starts with the link quiet
  // for the four ring accesses that clear the link status, far longer than a
  // beam's latency, so no beam made before the resets is still on its way.
  localparam int POWER_UP_QUIET = 0;
  localparam int POWER_UP_DROPPED = 1;
  localparam int AFTER_TRAFFIC = 2;
  localparam int AFTER_CORE_RESET = 3;
  localparam int DROPPED_AFTER = 4;
  localparam int DROPPED_BETWEEN = 5;
  localparam int DROPS_READ_AFTER = 800;
  string reset_kind_names [6] = '{"power_up", "power_up_dropped", "traffic", "core_reset", "dropped_after",
                                  "dropped_between"};
  bit reset_trial_done;

  task automatic send_bad_check();
    logic [559:0] bits;
    realtime first_edge;
    realtime last_edge;
    bits = make_frame(next_count);
    bits[552 + rand_int(0, 7)] ^= 1'b1;
    go_cycle[next_count] = -1;
    ref_known[next_count] = 1'b0;
    send_beats(bits, 0, 40, 1'b1, first_edge, last_edge);
    next_count++;
  endtask

  // the next frame's mark must follow at once, or the idle beats would make
  // the frame whole
  task automatic send_cut_short();
    logic [559:0] bits;
    realtime first_edge;
    realtime last_edge;
    bits = make_frame(next_count);
    go_cycle[next_count] = -1;
    ref_known[next_count] = 1'b0;
    send_beats(bits, 0, 2 * rand_int(1, 19), 1'b1, first_edge, last_edge);
    next_count++;
  endtask

  task automatic pulse_link_reset(real shortest, real longest);
    real length;
    length = rand_real(shortest, longest);
    note("link_reset_pulse", int'($floor(length)));
    link_rst_n = 1'b0;
    #(length * CLK_PERIOD);
    link_rst_n = 1'b1;
  endtask

  task automatic link_reset_trial(int kind);
    string name;
    bit cut;
    int resets;
    int expected_drops;
    bit expected_gap;
    logic [31:0] expected_status;
    int drops_before;
    int steps_before;
    int gaps_before;
    int go_before;
    int beams_before;
    int reference;
    logic [7:0] first_count;
    logic [31:0] value;
    realtime last_edge;

    resets = rand_int(kind == DROPPED_BETWEEN ? 2 : 1, 4);
    cut = kind == DROPPED_AFTER && rand_int(0, 1);
    case (kind)
      POWER_UP_QUIET: name = $sformatf("power-up, %0d link reset%s", resets, resets > 1 ? "s" : "");
      POWER_UP_DROPPED: name = $sformatf("power-up, a bad check byte, %0d link reset%s", resets, resets > 1 ? "s" : "");
      AFTER_TRAFFIC: name = $sformatf("%0d link reset%s after traffic", resets, resets > 1 ? "s" : "");
      AFTER_CORE_RESET: name = $sformatf("%0d link reset%s after rst_n alone", resets, resets > 1 ? "s" : "");
      DROPPED_AFTER: name = $sformatf("%0d link reset%s, then %s", resets, resets > 1 ? "s" : "",
                                      cut ? "a frame cut short" : "a bad check byte");
      default: name = $sformatf("%0d link resets, a bad check byte between the first two", resets);
    endcase
    expected_drops = kind == POWER_UP_QUIET ? 0 : kind == DROPPED_BETWEEN ? 2 : 1;
    expected_gap = kind != POWER_UP_QUIET;
    expected_status = expected_gap ? 32'h3 : 32'h1;
    $display("link reset trial at %0.3f us: %s", $realtime / 1000.0, name);
    note("link_resets", resets);

    // clear the link status, then the trial's own resets of the core. Only
    // power-up (rst_n and link_rst_n asserted together) clears the receiver's
    // record of a whole checked frame, so after rst_n alone the gap is flagged.
    ring_write(ADDR_STATUS, 32'h6);
    ring_write(ADDR_LINK_DROPS, rand_word());
    expect_read("status_cleared", ADDR_STATUS, 32'hFFFF_FFFF, 32'h1, {name, ": STATUS after its W1C write"});
    ring_read(ADDR_LINK_DROPS, value);
    check("drops_cleared", value === 32'd0,
          $sformatf("%s: LINK_DROPS read 0x%0h after its clearing write", name, value));
    drops_before = value;
    if (kind == POWER_UP_QUIET || kind == POWER_UP_DROPPED) begin
      power_up();
      drops_before = 0;
    end else if (kind == AFTER_CORE_RESET) begin
      rst_n = 1'b0;
      #(rand_real(50.0, 500.0));
      rst_n = 1'b1;
      wait_ready();
    end
    align_link();
    steps_before = drops_changes;
    gaps_before = gap_rises;
    go_before = go_total;
    beams_before = beams;

    // A frame whose last beat comes less than two link_clk cycles before
    // link_rst_n falls may be dropped, so every assertion waits two idle
    // cycles after a frame and then a random part of a cycle.
    if (kind == POWER_UP_DROPPED) begin
      send_bad_check();
      send_idle(2);
    end
    for (int r = 0; r < resets; r++) begin
      if (r == 1 && kind == DROPPED_BETWEEN) begin
        repeat (rand_int(3, 6))
          @(negedge link_clk);
        send_bad_check();
        send_idle(2);
      end else if (r > 0) begin
        #(12.0 * link_half);
      end
      if (r == 0 || (r == 1 && kind == DROPPED_BETWEEN))
        #(rand_real(0.0, 2.0 * link_half));
      if (kind == POWER_UP_QUIET || kind == POWER_UP_DROPPED)
        pulse_link_reset(2.0, 100.0);
      else
        pulse_link_reset(2.0, 30.0);
    end

    // the receiver leaves reset on the second rising link_clk edge after
    // the release, so the next mark waits three cycles or more
    repeat (rand_int(3, 6))
      @(negedge link_clk);
    last_link_edge = $realtime;
    if (kind == DROPPED_AFTER) begin
      if (cut) begin
        send_cut_short();
      end else begin
        send_bad_check();
        send_idle(rand_int(0, 4));
      end
    end
    check("no_frame_in_reset", go_total == go_before,
          $sformatf("%s: %0d frames taken before the first whole checked frame after the link resets", name,
                    go_total - go_before));

    // frames back to back, read and checked beside them
    first_count = next_count;
    send_good(last_edge);
    reference = edges_through(last_edge);
    reset_trial_done = 1'b0;
    fork
      begin
        realtime frame_edge;
        while (!reset_trial_done)
          send_good(frame_edge);
      end
      begin
        wait (clk_edges >= reference + DROPS_READ_AFTER);
        check("restart_at_first_frame", go_cycle[first_count] > reference,
              $sformatf("%s: the first whole checked frame after the link resets (%0d) was not taken", name,
                        first_count));
        ring_read(ADDR_LINK_DROPS, value);
        check_range({"drops_rise_", reset_kind_names[kind]}, int'(value) - drops_before, expected_drops,
                    expected_drops, {name, ": LINK_DROPS rose by %0d"});
        if (drops_changes - steps_before == expected_drops &&
            (kind == AFTER_TRAFFIC || kind == AFTER_CORE_RESET || kind == DROPPED_BETWEEN))
          check_range("reset_drop_after_last_beat", drops_cycle - reference, 1, DROP_AFTER_LAST_BEAT_MAX,
                      {name, ": LINK_DROPS counted the resets %0d clk cycles after the last beat of the next ",
                       "whole checked frame"});
        if (kind == AFTER_TRAFFIC || kind == AFTER_CORE_RESET) begin
          if (gap_rises != gaps_before + 1)
            fail($sformatf("%s: LINK_GAP rose %0d times, expected once", name, gap_rises - gaps_before));
          else
            check_range("reset_gap_after_last_beat", gap_rise_cycle - reference, 1, DROP_AFTER_LAST_BEAT_MAX,
                        {name, ": LINK_GAP rose %0d clk cycles after the last beat of the next whole checked ",
                         "frame"});
        end

        for (int k = 0; k < 1000 && beams == beams_before; k++)
          #100;
        if (beams == beams_before)
          fail({name, ": no beam at the output pins after the link resets"});
        else
          check("gap_after_link_reset", beam_gap == expected_gap,
                $sformatf("%s: the first beam frame after the link resets carries gap %0b, expected %0b", name,
                          beam_gap, expected_gap));
        expect_read("status_after_link_reset", ADDR_STATUS, 32'hFFFF_FFFF, expected_status, {name, ": STATUS"});
        reset_trial_done = 1'b1;
      end
    join
  endtask

  task automatic run_link_reset(int trials);
    int plan [$];
    realtime last_edge;
    power_up();
    take_checks = 1'b1;
    repeat (8)
      send_good(last_edge);
    for (int n = 0; n < trials; n++)
      plan.insert(rand_int(0, plan.size()), n % 6);
    foreach (plan[n])
      link_reset_trial(plan[n]);
  endtask

  // plusargs: +run=link|output|reset|drops|bist|link_reset +rate=nominal|fast|slow +seed=N +trials=N
  string run = "link";
  string rate = "nominal";
  int seed = 1;
  int trials = 0;
  real run_half;

  initial begin
    void'($value$plusargs("run=%s", run));
    void'($value$plusargs("rate=%s", rate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4)
      void'(rand_word());
    run_half = rate == "fast" ? LINK_HALF / 1.04 : rate == "slow" ? LINK_HALF / 0.96 : LINK_HALF;
    link_half = run_half;
    clk_phase = rand_real(0.0, CLK_PERIOD);
    link_phase = rand_real(0.0, 2.0 * run_half);
    ring_phase = rand_real(0.0, RING_PERIOD);
    for (int c = 0; c < 256; c++) begin
      go_cycle[c] = -1;
      part3_cycle[c] = -1;
      ref_known[c] = 1'b0;
    end
    $display("run %s, rate %s (link half period %0.4f ns), seed %0d, phases clk %0.4f link %0.4f ring %0.4f ns",
             run, rate, run_half, seed, clk_phase, link_phase, ring_phase);
    fork
      run_clk();
      run_link_clk();
      run_ring_clk();
    join_none
    fork
      begin
        #20ms;
        fail("the run did not finish in 20 ms");
        report(run, rate, seed);
        $finish;
      end
    join_none
    case (run)
      "link": run_link(trials > 0 ? trials : 96, run_half);
      "output": run_output(trials > 0 ? trials : 6400, run_half);
      "reset": run_reset(trials > 0 ? trials : 80);
      "drops": run_drops();
      "bist": run_bist(trials > 0 ? trials : 24);
      "link_reset": run_link_reset(trials > 0 ? trials : 36);
      default: fail({"unknown run ", run});
    endcase
    report(run, rate, seed);
    $finish;
  end

endmodule
