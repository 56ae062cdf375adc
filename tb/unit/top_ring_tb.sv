`timescale 1ns/1ps

module top_ring_tb;

  import cwd_pkg::*;

  logic clk = 1'b0;
  logic ring_clk_in = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #4 clk = ~clk;
  always #25 ring_clk_in = ~ring_clk_in;

  logic ring_frame_in = 1'b0;
  logic ring_data_in = 1'b0;
  logic ring_frame_out;
  logic ring_data_out;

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
    .link_clk_in  (1'b0),
    .ring_clk_in  (ring_clk_in),
    .test_mode    (1'b0),
    .rst_n        (rst_n),
    .link_rst_n   (1'b1),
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

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic [31:0] req_rdata;

  cwd_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_frame_in  (ring_frame_in),
    .ring_data_in   (ring_data_in),
    .ring_frame_out (ring_frame_out),
    .ring_data_out  (ring_data_out),
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_done       (req_done),
    .req_rdata      (req_rdata)
  );

  logic                        link_gap = 1'b0;
  logic                        collide_gap = 1'b0;
  logic                        fifo_full = 1'b0;
  logic [PARTS-1:0]            part_ready = '1;
  logic                        dec8_ready = 1'b1;
  logic [15:0]                 pb_interval = 16'd200;
  logic                        core_ready;
  logic [PARTS-1:0]            cfg_valid;
  logic                        cfg_write;
  logic [2:0]                  cfg_addr;
  logic [31:0]                 cfg_wdata;
  logic [PARTS*32-1:0]         cfg_rdata;
  logic                        bist_start;
  logic                        bist_done = 1'b0;
  logic [2:0]                  bist_fail = '0;
  logic [PARTS-1:0]            part_bist_done = '0;
  logic [PARTS*PART_SRAMS-1:0] part_bist_fail = '0;
  logic                        capture_arm;
  logic [3:0]                  capture_group;
  logic                        capture_armed = 1'b0;
  logic                        capture_done = 1'b0;
  logic                        capture_rd_valid;
  logic [8:0]                  capture_rd_addr;
  logic                        capture_rd_done = 1'b0;
  logic [31:0]                 capture_rd_data = '0;

  cwd_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_done         (req_done),
    .req_rdata        (req_rdata),
    .link_gap         (link_gap || collide_gap),
    .fifo_full        (fifo_full),
    .part_ready       (part_ready),
    .dec8_ready       (dec8_ready),
    .pb_interval      (pb_interval),
    .core_ready       (core_ready),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .start_write      (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .part_bist_done   (part_bist_done),
    .part_bist_fail   (part_bist_fail),
    .capture_arm      (capture_arm),
    .capture_group    (capture_group),
    .capture_armed    (capture_armed),
    .capture_done     (capture_done),
    .capture_rd_valid (capture_rd_valid),
    .capture_rd_addr  (capture_rd_addr),
    .capture_rd_done  (capture_rd_done),
    .capture_rd_data  (capture_rd_data)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $time, what);
  endtask

  // partitions: configuration registers, read data exactly two cycles after the request
  logic [31:0] part_weight [PARTS][4];
  logic [1:0]  part_ctrl [PARTS];
  logic [4:0]  part_mu [PARTS];
  logic [1:0]  read_pipe [PARTS];
  logic [31:0] read_data [PARTS][2];

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    assign cfg_rdata[32*p +: 32] = read_pipe[p][1] ? read_data[p][1] : 32'hBAD0_0000 + p;

    always @(posedge clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        for (int k = 0; k < 4; k++) part_weight[p][k] <= 32'h7FFF_0000;
        part_ctrl[p] <= 2'b01;
        part_mu[p] <= 5'd6;
        read_pipe[p] <= '0;
      end else begin
        read_pipe[p] <= {read_pipe[p][0], cfg_valid[p] && !cfg_write};
        read_data[p][1] <= read_data[p][0];
        if (cfg_valid[p]) begin
          case (cfg_addr)
            3'd0, 3'd1, 3'd2, 3'd3: begin
              if (cfg_write) part_weight[p][cfg_addr[1:0]] <= cfg_wdata;
              read_data[p][0] <= part_weight[p][cfg_addr[1:0]];
            end
            3'd4: if (cfg_write) part_ctrl[p] <= cfg_wdata[1:0];
            3'd5: if (cfg_write) part_mu[p] <= cfg_wdata[4:0];
            default: fail($sformatf("partition %0d: cfg_addr %0d", p, cfg_addr));
          endcase
        end
      end
    end
  end

  // capture: reads answered after one to three cycles
  int capture_arms = 0;
  logic [3:0] armed_group;

  function automatic logic [31:0] capture_word(input logic [8:0] addr);
    return {7'h2A, addr, 7'h15, ~addr};
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (capture_arm) begin
        capture_arms++;
        armed_group = capture_group;
        capture_armed <= 1'b1;
      end
      if (capture_rd_valid) begin
        logic [8:0] addr;
        addr = capture_rd_addr;
        repeat ($urandom_range(0, 2)) @(posedge clk);
        capture_rd_done <= 1'b1;
        capture_rd_data <= capture_word(addr);
        @(posedge clk);
        capture_rd_done <= 1'b0;
        capture_rd_data <= '0;
      end
    end
  end

  // memory BIST controllers; the partitions keep a stale done for a while after the start
  int bist_starts = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (bist_start) begin
        bist_starts++;
        fork
          begin
            repeat ($urandom_range(2, 40)) @(posedge clk);
            bist_done <= 1'b0;
            repeat ($urandom_range(2000, 3000)) @(posedge clk);
            bist_done <= 1'b1;
            bist_fail <= 3'b010;
          end
          for (int p = 0; p < PARTS; p++) begin
            automatic int q = p;
            fork
              begin
                repeat ($urandom_range(1, 80)) @(posedge clk);
                part_bist_done[q] <= 1'b0;
                repeat ($urandom_range(2000, 4000)) @(posedge clk);
                part_bist_done[q] <= 1'b1;
                part_bist_fail[q*PART_SRAMS +: PART_SRAMS] <= (q == 2) ? 3'b100 : 3'b000;
              end
            join_none
          end
        join_none
      end
    end
  end

  // ring master: bits are launched 5 ns after a rising edge and sampled at the next
  longint ring_edge = 0;
  longint last_bit_edge = 0;
  int     responses = 0;
  int     worst_latency = 0;
  logic [48:0] response_bits;
  logic        response_ready = 1'b0;
  longint      response_edge;

  always @(posedge ring_clk_in) ring_edge++;

  initial begin
    int count;
    logic [48:0] shift;
    count = -1;
    forever begin
      @(posedge ring_clk_in);
      if (count < 0) begin
        if (ring_frame_out) begin
          shift = {48'd0, ring_data_out};
          count = 1;
          response_edge = ring_edge;
        end else if (ring_data_out !== 1'b0) begin
          fail("ring_data_out not 0 between responses");
        end
      end else begin
        if (ring_frame_out) fail("ring_frame_out inside a response");
        shift = {shift[47:0], ring_data_out};
        count++;
        if (count == 49) begin
          response_bits = shift;
          response_ready = 1'b1;
          responses++;
          count = -1;
        end
      end
    end
  end

  task automatic ring_send(input logic write, input logic [15:0] addr, input logic [31:0] data);
    logic [48:0] bits;
    bits = {write, addr, data};
    for (int i = 48; i >= 0; i--) begin
      @(posedge ring_clk_in);
      #5;
      ring_frame_in = (i == 48);
      ring_data_in = bits[i];
    end
    @(posedge ring_clk_in);
    last_bit_edge = ring_edge;
    #5;
    ring_frame_in = 1'b0;
    ring_data_in = 1'b0;
  endtask

  // a request and its response; got is 0 when none came
  task automatic ring_request(input logic write, input logic [15:0] addr, input logic [31:0] data,
                              output logic got, output logic done, output logic [31:0] rdata);
    int latency;
    response_ready = 1'b0;
    ring_send(write, addr, data);
    got = 1'b0;
    done = 1'b0;
    rdata = '0;
    for (int i = 0; i < 70 && !response_ready; i++) @(posedge ring_clk_in);
    if (response_ready) begin
      got = 1'b1;
      done = response_bits[48];
      rdata = response_bits[31:0];
      latency = int'(response_edge - 1 - last_bit_edge);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > 12) fail($sformatf("response %0d cycles after the request", latency));
      if (response_bits[47:32] !== addr) fail("response carries another address");
      if (done && write && rdata !== data) fail("write response does not carry the data written");
      #1;
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic got;
    logic done;
    logic [31:0] rdata;
    ring_request(1'b1, addr, data, got, done, rdata);
    if (!got || !done) fail($sformatf("write of %h not done", addr));
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] expect_data, input logic [31:0] mask);
    logic got;
    logic done;
    logic [31:0] rdata;
    ring_request(1'b0, addr, 32'h0, got, done, rdata);
    if (!got || !done) fail($sformatf("read of %h not done", addr));
    else if ((rdata & mask) !== (expect_data & mask)) fail($sformatf("read %h gave %h, expected %h", addr, rdata, expect_data));
  endtask

  // expected registers
  logic [31:0] weight [GROUPS];
  logic [1:0]  ctrl;
  logic [4:0]  mu;

  task automatic model_reset();
    for (int g = 0; g < GROUPS; g++) weight[g] = 32'h7FFF_0000;
    ctrl = 2'b01;
    mu = 5'd6;
  endtask

  task automatic check_all(input string what);
    check_reg(16'h0001, {30'd0, ctrl}, '1);
    check_reg(16'h0002, {27'd0, mu}, '1);
    for (int g = 0; g < GROUPS; g++) check_reg(16'h0010 + 16'(g), weight[g], '1);
    for (int p = 0; p < PARTS; p++) begin
      if (part_ctrl[p] !== ctrl || part_mu[p] !== mu) fail($sformatf("%s: partition %0d has other CTRL or MU", what, p));
      for (int k = 0; k < 4; k++) begin
        if (part_weight[p][k] !== weight[4*p + k]) fail($sformatf("%s: partition %0d weight %0d differs", what, p, k));
      end
    end
  endtask

  // event pulses, one in the cycle of a clearing write when asked
  logic collide = 1'b0;

  always @(negedge clk) begin
    collide_gap <= collide && req_valid && req_write && (req_addr == 16'h0003 || req_addr == 16'h0004);
  end

  task automatic pulse_gap(input int count, input logic full);
    repeat (count) begin
      @(negedge clk);
      link_gap = 1'b1;
      fifo_full = full;
      @(negedge clk);
      link_gap = 1'b0;
      fifo_full = 1'b0;
    end
  endtask

  // the request reaches the core when the first synchronizer flop takes it
  task automatic ring_reset_after_core(input int delay_cycles, input int group, input logic [31:0] value);
    logic old_value_kept;
    logic [31:0] rdata;
    logic got;
    logic done;
    response_ready = 1'b0;
    fork
      ring_send(1'b1, 16'h0010 + 16'(group), value);
      begin
        @(posedge u_ring.u_sync_request.stage1);
        #(4 + 8 * delay_cycles);
        ring_rst_n = 1'b0;
        #120;
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge ring_clk_in);
    if (response_ready) fail("response after ring_rst_n cut the request");
    ring_request(1'b0, 16'h0010 + 16'(group), 32'h0, got, done, rdata);
    if (!got || !done) fail("first request after ring_rst_n not answered");
    if (rdata !== weight[group] && rdata !== value) fail($sformatf("weight %0d is %h, neither old nor new", group, rdata));
    weight[group] = rdata;
  endtask

  logic got;
  logic done;
  logic [31:0] rdata;
  int n;

  initial begin
    model_reset();
    #0.5 rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk_in);

    // reset values and unmapped addresses
    check_reg(16'h0000, CHIP_ID, '1);
    check_reg(16'h0003, 32'h0000_0001, '1);
    check_reg(16'h0004, 32'h0, '1);
    check_reg(16'h0005, 32'd200, '1);
    check_reg(16'h0008, 32'h0, '1);
    check_reg(16'h0009, 32'h0, '1);
    check_reg(16'h000C, 32'h0, '1);
    check_reg(16'h0006, 32'h0, '1);
    check_reg(16'h0020, 32'h0, '1);
    check_reg(16'h0400, 32'h0, '1);
    check_reg(16'hFFFF, 32'h0, '1);
    check_all("reset values");

    // writes: weights to their partition, CTRL and MU to all four
    for (int g = 0; g < GROUPS; g++) begin
      weight[g] = $urandom();
      write_reg(16'h0010 + 16'(g), weight[g]);
    end
    ctrl = 2'b10;
    write_reg(16'h0001, 32'hFFFF_FFFE);
    mu = 5'd17;
    write_reg(16'h0002, 32'h0000_0031);
    write_reg(16'h0000, 32'h0);
    write_reg(16'h0006, 32'hFFFF_FFFF);
    write_reg(16'h0005, 32'h1234);
    check_reg(16'h0000, CHIP_ID, '1);
    check_reg(16'h0005, 32'd200, '1);
    check_all("after writes");

    // status and drops
    pulse_gap(3, 1'b0);
    pulse_gap(1, 1'b1);
    check_reg(16'h0003, 32'h7, '1);
    check_reg(16'h0004, 32'd4, '1);
    write_reg(16'h0003, 32'h2);
    check_reg(16'h0003, 32'h5, '1);
    write_reg(16'h0003, 32'h4);
    check_reg(16'h0003, 32'h1, '1);
    write_reg(16'h0004, 32'h0);
    check_reg(16'h0004, 32'd0, '1);

    // an event in the cycle of a clearing write is kept
    collide = 1'b1;
    write_reg(16'h0003, 32'h6);
    collide = 1'b0;
    check_reg(16'h0003, 32'h3, '1);
    write_reg(16'h0003, 32'h6);
    collide = 1'b1;
    write_reg(16'h0004, 32'h0);
    collide = 1'b0;
    check_reg(16'h0004, 32'd1, '1);

    // drops saturate
    pulse_gap(65540, 1'b0);
    check_reg(16'h0004, 32'hFFFF, '1);
    write_reg(16'h0004, 32'h0);
    write_reg(16'h0003, 32'h6);

    // READY
    part_ready = 4'b1011;
    check_reg(16'h0003, 32'h0, '1);
    part_ready = 4'b1111;
    dec8_ready = 1'b0;
    check_reg(16'h0003, 32'h0, '1);
    dec8_ready = 1'b1;
    check_reg(16'h0003, 32'h1, '1);

    // capture
    write_reg(16'h000C, 32'h0000_0105);
    if (capture_arms != 1 || armed_group != 4'd5) fail("capture not armed for group 5");
    check_reg(16'h000C, 32'h0000_0105, '1);
    write_reg(16'h000C, 32'h0000_0007);
    if (capture_arms != 1) fail("capture armed without bit 8");
    capture_done = 1'b1;
    capture_armed = 1'b0;
    check_reg(16'h000C, 32'h0000_0207, '1);
    for (int k = 0; k < 8; k++) begin
      logic [8:0] addr;
      addr = (k < 2) ? 9'(k * 511) : 9'($urandom());
      check_reg(16'h0200 + 16'(addr), capture_word(addr), '1);
    end
    write_reg(16'h0300, 32'h1);

    // BIST: start, busy, a second start ignored, done and the fail bits in order
    write_reg(16'h0008, 32'h1);
    if (bist_starts != 1) fail("BIST not started");
    check_reg(16'h0008, 32'h1, '1);
    check_reg(16'h0003, 32'h0, 32'h1);
    write_reg(16'h0008, 32'h1);
    if (bist_starts != 1) fail("BIST started while running");
    repeat (4500) @(posedge clk);
    check_reg(16'h0008, 32'h6, '1);
    check_reg(16'h0009, 32'h0000_0802, '1);
    check_reg(16'h0003, 32'h1, 32'h1);
    write_reg(16'h0008, 32'h1);
    if (bist_starts != 2) fail("second BIST not started");
    check_reg(16'h0008, 32'h1, 32'h1);
    repeat (4500) @(posedge clk);
    check_reg(16'h0008, 32'h6, '1);

    // overlapping requests: one whose first bit comes before the response ends is ignored
    for (int late = 0; late < 3; late++) begin
      response_ready = 1'b0;
      n = responses;
      fork
        ring_send(1'b0, 16'h0001, 32'h0);
        begin
          wait (responses == n && ring_frame_out === 1'b1);
          // the master sees the last bit at the edge after 48 more
          repeat (46 + late) @(posedge ring_clk_in);
          ring_send(1'b1, 16'h0001, 32'h3);
        end
      join
      repeat (70) @(posedge ring_clk_in);
      if (late < 2) begin
        if (responses != n + 1) fail($sformatf("overlapping request answered (%0d responses)", responses - n));
        check_reg(16'h0001, {30'd0, ctrl}, '1);
      end else begin
        if (responses != n + 2) fail("request after the response not answered");
        ctrl = 2'b11;
        check_reg(16'h0001, {30'd0, ctrl}, '1);
      end
    end
    repeat (3) @(posedge ring_clk_in);

    // ring_rst_n 0 to 3 clk cycles after the request reaches the core
    for (int delay = 0; delay < 4; delay++) begin
      for (int trial = 0; trial < 3; trial++) begin
        ring_reset_after_core(delay, 4 * trial + delay, $urandom());
      end
    end
    check_all("after ring resets");

    // a request in the first ring_clk cycle after ring_rst_n ends
    @(posedge ring_clk_in);
    #3 ring_rst_n = 1'b0;
    #100 ring_rst_n = 1'b1;
    wait (rst_ring_n === 1'b1);
    weight[3] = 32'h0BAD_CAFE;
    write_reg(16'h0013, weight[3]);
    check_reg(16'h0013, weight[3], '1);

    // during rst_n every request gets a not-ready response and changes nothing
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk_in);
    ring_request(1'b1, 16'h0001, 32'h0, got, done, rdata);
    if (!got || done) fail("write during rst_n not answered not-ready");
    ring_request(1'b0, 16'h0000, 32'h0, got, done, rdata);
    if (!got || done) fail("read during rst_n not answered not-ready");
    if (cfg_valid !== '0) fail("cfg_valid during rst_n");
    model_reset();

    // a request whose last bit comes in the first cycle after rst_n ends:
    // either not ready and not applied, or done and applied
    fork
      ring_request(1'b1, 16'h0012, 32'h1357_9BDF, got, done, rdata);
      begin
        repeat (48) @(posedge ring_clk_in);
        #10 rst_n = 1'b1;
      end
    join
    if (!got) fail("request at rst_n release not answered");
    if (done) weight[2] = 32'h1357_9BDF;
    check_all("after rst_n");

    // rst_n while a request waits for the core: not ready, nothing applied after release
    fork
      ring_request(1'b1, 16'h0011, 32'h2468_ACE0, got, done, rdata);
      begin
        @(posedge req_valid);
        #1 rst_n = 1'b0;
        #16 rst_n = 1'b1;
      end
    join
    if (!got) fail("request cut by rst_n not answered");
    if (done) fail("request cut by rst_n answered done");
    model_reset();
    repeat (10) @(posedge ring_clk_in);
    check_all("after rst_n in flight");

    // rst_n just after the ring raises a request, released before the ring
    // side can see it: the request must not be applied after the release
    for (int trial = 0; trial < 4; trial++) begin
      fork
        ring_request(1'b1, 16'h0014 + 16'(trial), 32'h5A5A_0000 + trial, got, done, rdata);
        begin
          @(posedge u_ring.request);
          #(1 + 2 * trial) rst_n = 1'b0;
          #8 rst_n = 1'b1;
        end
      join
      if (!got) fail("request raised before rst_n not answered");
      if (done) fail("request raised before rst_n answered done");
      repeat (5) @(posedge ring_clk_in);
      model_reset();
      check_all("request raised before rst_n");
    end

    // rst_n falling at each 5 ns step of a ring_clk period while the ring
    // decides on a request (RING_DECIDE) or waits for the core (RING_WAIT),
    // held for 2 us: the request gets one response, not-ready or done with
    // its own data, and the three reads after the release are done. Zero
    // delay leaves out the capture window of the edge where rst_n falls.
    for (int state = 0; state < 2; state++)
      for (int offset = 0; offset < 50; offset += 5) begin
        int answers;
        fork
          ring_request(1'b0, 16'h0002, 32'h0, got, done, rdata);
          begin
            wait (u_ring.ring_state == (state == 0 ? u_ring.RING_DECIDE : u_ring.RING_WAIT));
            #(offset) rst_n = 1'b0;
            #2000 rst_n = 1'b1;
          end
        join
        if (!got) fail($sformatf("request in flight at rst_n (state %0d, %0d ns) not answered", state, offset));
        else if (done && rdata !== {27'd0, mu}) fail("request in flight at rst_n answered done with other data");
        wait (rst_n);
        model_reset();
        answers = 0;
        for (int k = 0; k < 3; k++) begin
          ring_request(1'b0, 16'h0002, 32'h0, got, done, rdata);
          if (got && done && rdata === {27'd0, mu}) answers++;
        end
        if (answers != 3) fail($sformatf("%0d of 3 reads after rst_n (state %0d, %0d ns) done", answers, state, offset));
      end
    check_all("rst_n in a request's decision or wait");

    // random traffic
    for (int i = 0; i < 60; i++) begin
      int g;
      g = $urandom_range(0, GROUPS - 1);
      case ($urandom_range(0, 3))
        0: begin
          weight[g] = $urandom();
          write_reg(16'h0010 + 16'(g), weight[g]);
        end
        1: check_reg(16'h0010 + 16'(g), weight[g], '1);
        2: begin
          mu = 5'($urandom());
          write_reg(16'h0002, {27'd0, mu});
        end
        default: check_reg(16'h0002, {27'd0, mu}, '1);
      endcase
    end
    check_all("random traffic");

    $display("responses %0d, worst latency %0d ring_clk cycles", responses, worst_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5000000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
