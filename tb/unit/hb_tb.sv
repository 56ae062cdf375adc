module tb;
  import cwd_pkg::*;

  localparam int MAX_EVENTS = 4096;
  localparam int MAX_OUTPUTS = 1024;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_Q = 8192;
  localparam int MAX_SEGMENTS = 64;
  localparam int FLUSH_CYCLES = 300;
  localparam int STREAMS = PART_GROUPS + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b1;

  always #4 clk = ~clk;

  // stimulus; in_grp and in_ref hold between frames, as the partition's input registers do
  logic         in_valid = 1'b0;
  logic [127:0] in_grp = '0;
  logic [31:0]  in_ref = '0;
  logic [127:0] weights = '0;

  logic         wt_valid;
  logic [159:0] wt_mant;
  logic [24:0]  wt_exp;

  logic         hb_men;
  logic         hb_wen;
  logic         hb_ren;
  logic [7:0]   hb_addr;
  logic [31:0]  hb_din;
  logic [31:0]  mem_dout;

  logic         hb_valid;
  logic [127:0] hb_x;
  logic [31:0]  hb_ref;

  cwd_group_weight u_weight (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .flush    (flush),
    .in_valid (in_valid),
    .in_grp   (in_grp),
    .in_ref   (in_ref),
    .weights  (weights),
    .wt_valid (wt_valid),
    .wt_mant  (wt_mant),
    .wt_exp   (wt_exp)
  );

  cwd_halfband u_hb (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .flush    (flush),
    .wt_valid (wt_valid),
    .wt_mant  (wt_mant),
    .wt_exp   (wt_exp),
    .mem_men  (hb_men),
    .mem_wen  (hb_wen),
    .mem_ren  (hb_ren),
    .mem_addr (hb_addr),
    .mem_din  (hb_din),
    .mem_dout (mem_dout),
    .hb_valid (hb_valid),
    .hb_x     (hb_x),
    .hb_ref   (hb_ref)
  );

  // history memory, written with zeros while flush is 1 as the partition's clearing pass does
  logic       clear_men = 1'b0;
  logic [7:0] clear_addr = '0;

  cwd_sram_sp256x32 u_hist (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (flush ? clear_men : hb_men),
    .wen       (flush ? clear_men : hb_wen),
    .ren       (flush ? 1'b0 : hb_ren),
    .addr      (flush ? clear_addr : hb_addr),
    .din       (flush ? 32'd0 : hb_din),
    .dout      (mem_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  (32'd0)
  );

  // vectors
  logic [303:0] events [MAX_EVENTS];
  logic [159:0] expected [MAX_OUTPUTS];
  logic [187:0] weighted [MAX_FRAMES];
  logic [31:0]  q_words [MAX_Q];
  logic [63:0]  segments [MAX_SEGMENTS];
  logic [31:0]  counts [4];
  string        folder;

  int cycle = 0;
  int in_cycle = 0;
  int wt_cycle = 0;
  int wt_count = 0;
  int fourth_cycle = 0;
  int frame_accesses = 0;
  int schedule_accesses = 0;
  int max_wt_latency = 0;
  int max_hb_latency = 0;
  int max_frame_accesses = 0;
  int max_schedule_accesses = 0;
  int max_access_lag = 0;
  logic [159:0] held_mant;
  int segment = 0;
  int weighted_checked = 0;
  int q_checked = 0;
  int weighted_count = 0;
  int q_count [STREAMS];
  int errors = 0;
  int outputs = 0;
  int frames = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  task automatic run_flush(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      flush <= 1'b1;
      clear_men <= k < 256;
      clear_addr <= 8'(k);
      @(posedge clk);
    end
    flush <= 1'b0;
    clear_men <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases";
    end
    $readmemh({folder, "/hb_counts.hex"}, counts);
    $readmemh({folder, "/hb_events.hex"}, events);
    $readmemh({folder, "/hb_expected.hex"}, expected);
    $readmemh({folder, "/hb_weighted.hex"}, weighted);
    $readmemh({folder, "/hb_q.hex"}, q_words);
    $readmemh({folder, "/hb_segments.hex"}, segments);
    if (counts[0] == 0 || counts[0] > MAX_EVENTS || counts[1] > MAX_OUTPUTS ||
        counts[2] > MAX_FRAMES || counts[3] > MAX_Q) begin
      $fatal(1, "no usable vectors in %s", folder);
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    run_flush(FLUSH_CYCLES);

    for (int e = 0; e < int'(counts[0]); e++) begin
      for (int k = 0; k < int'(events[e][299:288]); k++) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
      if (events[e][303:300] == 4'd1) begin
        in_valid <= 1'b1;
        in_grp <= events[e][127:0];
        in_ref <= events[e][159:128];
        weights <= events[e][287:160];
        frames++;
        @(posedge clk);
      end else begin
        if (events[e][303:300] == 4'd3) begin
          rst_n <= 1'b0;
          repeat (3) @(posedge clk);
          rst_n <= 1'b1;
        end
        run_flush(FLUSH_CYCLES);
        segment++;
      end
    end
    in_valid <= 1'b0;
    repeat (400) @(posedge clk);

    if (outputs != int'(counts[1])) begin
      fail($sformatf("%0d outputs, %0d expected", outputs, counts[1]));
    end
    if (weighted_checked == 0 || q_checked == 0) begin
      fail("no weighting output or second halfband input was checked");
    end
    $display("weighting outputs checked %0d, second halfband inputs checked %0d", weighted_checked, q_checked);
    $display("wt_valid latency %0d, hb_valid latency %0d, accesses a frame %0d, a schedule %0d, last %0d cycles after wt_valid",
             max_wt_latency, max_hb_latency, max_frame_accesses, max_schedule_accesses, max_access_lag);
    $display("frames %0d, outputs compared %0d, errors %0d", frames, outputs, errors);
    if (errors != 0) begin
      $fatal(1, "halfband unit testbench FAILED");
    end
    $display("halfband unit testbench PASSED");
    $finish;
  end

  // outputs against the expected values
  always @(posedge clk) begin
    if (rst_n && hb_valid) begin
      if (outputs >= int'(counts[1])) begin
        fail("output beyond the expected ones");
      end else if ({hb_ref, hb_x} !== expected[outputs]) begin
        fail($sformatf("output %0d: %040x, expected %040x", outputs, {hb_ref, hb_x}, expected[outputs]));
      end
      outputs++;
    end
  end

  // weighting outputs, and the second halfband's input mantissas as they are written
  always @(posedge clk) begin
    int index;
    int stream;
    if (flush) begin
      weighted_count = 0;
      for (int s = 0; s < STREAMS; s++) begin
        q_count[s] = 0;
      end
    end else if (rst_n) begin
      if (wt_valid) begin
        index = int'(segments[segment][63:32]) + weighted_count;
        if ({wt_exp, wt_mant} !== weighted[index][184:0]) begin
          fail($sformatf("weighting output %0d of segment %0d: %047x, expected %047x",
                         weighted_count, segment, {wt_exp, wt_mant}, weighted[index][184:0]));
        end
        weighted_count++;
        weighted_checked++;
      end
      if (hb_men && hb_wen && hb_addr < 8'd160) begin
        stream = int'(hb_addr[7:5]);
        index = int'(segments[segment][31:0]) + STREAMS * q_count[stream] + stream;
        if (hb_addr[4:0] !== 5'(q_count[stream]) || hb_din !== q_words[index]) begin
          fail($sformatf("q %0d of stream %0d in segment %0d: %08x at %0d, expected %08x",
                         q_count[stream], stream, segment, hb_din, hb_addr[4:0], q_words[index]));
        end
        q_count[stream]++;
        q_checked++;
      end
    end
  end

  // control outputs known after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({wt_valid, hb_valid, hb_men, hb_wen, hb_ren})) begin
      fail("unknown control output");
    end
  end

  // no access while flush is 1
  always @(posedge clk) begin
    if (flush && hb_men !== 1'b0) begin
      fail("memory access while flush is 1");
    end
  end

  // latencies, memory load, and wt_mant held while the halfband reads it
  always @(posedge clk) begin
    cycle++;
    if (flush) begin
      wt_count = 0;
      frame_accesses = 0;
      schedule_accesses = 0;
    end else begin
      if (hb_men === 1'b1) begin
        frame_accesses++;
        schedule_accesses++;
        max_access_lag = cycle - wt_cycle > max_access_lag ? cycle - wt_cycle : max_access_lag;
        if (cycle - wt_cycle > 49) begin
          fail($sformatf("memory access %0d cycles after wt_valid", cycle - wt_cycle));
        end
      end
      if (in_valid) begin
        in_cycle = cycle;
      end
      if (wt_valid) begin
        if (cycle - in_cycle > 40) begin
          fail($sformatf("wt_valid %0d cycles after in_valid", cycle - in_cycle));
        end
        max_wt_latency = cycle - in_cycle > max_wt_latency ? cycle - in_cycle : max_wt_latency;
        if (wt_count % 4 == 0) begin
          max_schedule_accesses = schedule_accesses > max_schedule_accesses ? schedule_accesses : max_schedule_accesses;
          if (schedule_accesses > 192) begin
            fail($sformatf("%0d accesses in a schedule", schedule_accesses));
          end
          schedule_accesses = 0;
        end
        if (wt_count % 4 == 3) begin
          fourth_cycle = cycle;
        end
        max_frame_accesses = frame_accesses > max_frame_accesses ? frame_accesses : max_frame_accesses;
        if (frame_accesses > 48) begin
          fail($sformatf("%0d accesses in a frame", frame_accesses));
        end
        frame_accesses = 0;
        wt_cycle = cycle;
        held_mant = wt_mant;
        wt_count++;
      end
      if (wt_count > 0) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (cycle - wt_cycle <= 13 + 6 * s && wt_mant[32*s +: 32] !== held_mant[32*s +: 32]) begin
            fail($sformatf("wt_mant stream %0d changed %0d cycles after wt_valid", s, cycle - wt_cycle));
          end
        end
      end
      if (hb_valid) begin
        if (cycle - fourth_cycle > 150) begin
          fail($sformatf("hb_valid %0d cycles after the fourth wt_valid", cycle - fourth_cycle));
        end
        max_hb_latency = cycle - fourth_cycle > max_hb_latency ? cycle - fourth_cycle : max_hb_latency;
      end
    end
  end

endmodule
