`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        link_frame = 1'b0;
  logic [13:0] link_data = '0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_frame_in = 1'b0;
  logic        ring_data_in = 1'b0;

  wire         out_clk;
  wire         out_frame;
  wire  [7:0]  out_data;
  wire         ring_frame_out;
  wire         ring_data_out;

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

  // clocks at their own periods, phases apart
  always #4 clk = ~clk;

  initial begin
    #3.1;
    forever #10 link_clk = ~link_clk;
  end

  initial begin
    #7.3;
    forever #25 ring_clk = ~ring_clk;
  end

  // checks at every falling clk edge
  int errors = 0;
  int samples = 0;
  bit check_out = 1'b0;
  bit check_ring = 1'b0;
  bit out_low = 1'b0;

  always @(negedge clk) begin
    if (check_out) begin
      samples++;
      if ($isunknown({out_clk, out_frame, out_data})) begin
        errors++;
        if (errors <= 10) begin
          $error("t=%0t out_clk=%b out_frame=%b out_data=%b unknown", $time, out_clk, out_frame, out_data);
        end
      end else if (out_low && {out_clk, out_frame, out_data} != '0) begin
        errors++;
        if (errors <= 10) begin
          $error("t=%0t out_clk=%b out_frame=%b out_data=%b not low during rst_n", $time, out_clk, out_frame, out_data);
        end
      end
    end
    if (check_ring && $isunknown({ring_frame_out, ring_data_out})) begin
      errors++;
      if (errors <= 10) begin
        $error("t=%0t ring_frame_out=%b ring_data_out=%b unknown", $time, ring_frame_out, ring_data_out);
      end
    end
  end

  // resets asserted from time 0, released one domain at a time
  initial begin
    repeat (2) @(posedge clk);
    check_out = 1'b1;
    out_low = 1'b1;

    repeat (RESET_CYCLES - 6) @(posedge clk);
    #1.7 link_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #2.9 ring_rst_n = 1'b1;
    check_ring = 1'b1;
    repeat (2) @(posedge clk);
    #1.1 rst_n = 1'b1;
    @(negedge clk);
    out_low = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("reset_x: %0d samples after %0d reset cycles, %0d errors", samples, RESET_CYCLES, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
