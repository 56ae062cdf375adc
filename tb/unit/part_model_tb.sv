module part_model_tb;

  import cwd_pkg::*;

  localparam int MAX_FRAMES = 4096;
  localparam int MAX_EVENTS = 64;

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

  logic [159:0] frames [MAX_FRAMES];
  logic [55:0]  events [MAX_EVENTS];
  logic [35:0]  beams [MAX_FRAMES];
  int           beam_count;
  logic [31:0]  counts [2];
  int           checked = 0;
  int           errors = 0;

  // partial beams against the model, in order
  always @(posedge clk) begin
    if (rst_n && pb_valid) begin
      if (checked >= beam_count) begin
        $display("BENCH ERROR: partial beam %0d beyond the model's", checked);
        errors++;
      end else if (pb_data !== beams[checked]) begin
        $display("BENCH ERROR: partial beam %0d is %h, model %h", checked, pb_data, beams[checked]);
        errors++;
      end
      checked++;
    end
  end

  task automatic send_frame(int index);
    while (!grp_ready) @(negedge clk);
    grp_data = frames[index][127:0];
    ref_data = frames[index][159:128];
    grp_valid = 1'b1;
    ref_valid = 1'b1;
    @(negedge clk);
    grp_valid = 1'b0;
    ref_valid = 1'b0;
  endtask

  task automatic apply_events(int index);
    for (int e = 0; e < MAX_EVENTS; e++) begin
      if (events[e][55:40] == 16'hFFFF) break;
      if (int'(events[e][55:40]) == index) begin
        if (events[e][39:36] == 4'd2) begin
          bist_start = 1'b1;
          @(negedge clk);
          bist_start = 1'b0;
          @(negedge clk);
          while (!bist_done) @(negedge clk);
          if (bist_fail !== '0) begin
            $display("BENCH ERROR: memory test failed %b", bist_fail);
            errors++;
          end
        end else begin
          cfg_valid = 1'b1;
          cfg_write = 1'b1;
          cfg_addr = events[e][34:32];
          cfg_wdata = events[e][31:0];
          @(negedge clk);
          cfg_valid = 1'b0;
        end
      end
    end
  endtask

  initial begin
    string dir;
    int    frame_count;
    if (!$value$plusargs("case=%s", dir)) dir = "build/rtl_part/case";
    $readmemh({dir, "/part_counts.hex"}, counts);
    $readmemh({dir, "/part_frames.hex"}, frames);
    $readmemh({dir, "/part_events.hex"}, events);
    $readmemh({dir, "/part_beams.hex"}, beams);
    frame_count = int'(counts[0]);
    beam_count = int'(counts[1]);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int f = 0; f < frame_count; f++) begin
      repeat (44) @(negedge clk);
      apply_events(f);
      repeat (4) @(negedge clk);
      send_frame(f);
    end
    repeat (600) @(negedge clk);

    $display("checked %0d of %0d partial beams", checked, beam_count);
    if (errors == 0 && checked == beam_count && beam_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
