`timescale 1ns/1ps

module dp_mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic boundary = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // schedule boundary every 50 cycles
  always @(posedge clk) boundary <= (cycle % 50 == 49);

  // top level: two 256x32 and one 512x32
  logic        top_busy;
  logic        top_done;
  logic [2:0]  top_fail;
  logic        top_en;
  logic [2:0]  top_a_men;
  logic [2:0]  top_b_men;
  logic        top_wen;
  logic        top_ren;
  logic [8:0]  top_addr;
  logic [31:0] top_din;
  logic [95:0] top_raw;
  logic [95:0] top_dout;

  cwd_mbist #(.MEMS(3), .LARGE(3'b100), .TWO_PORT(3'b000)) u_top_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .boundary   (boundary),
    .busy       (top_busy),
    .done       (top_done),
    .fail       (top_fail),
    .bist_en    (top_en),
    .bist_a_men (top_a_men),
    .bist_b_men (top_b_men),
    .bist_wen   (top_wen),
    .bist_ren   (top_ren),
    .bist_addr  (top_addr),
    .bist_din   (top_din),
    .a_dout     (top_dout),
    .b_dout     ('0)
  );

  for (genvar m = 0; m < 2; m++) begin : g_top_small
    cwd_sram_sp256x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (32'd0),
      .dout      (top_raw[m*32 +: 32]),
      .bist_en   (top_en),
      .bist_men  (top_a_men[m]),
      .bist_wen  (top_wen),
      .bist_ren  (top_ren),
      .bist_addr (top_addr[7:0]),
      .bist_din  (top_din)
    );
  end

  cwd_sram_sp512x32 u_top_large (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (9'd0),
    .din       (32'd0),
    .dout      (top_raw[64 +: 32]),
    .bist_en   (top_en),
    .bist_men  (top_a_men[2]),
    .bist_wen  (top_wen),
    .bist_ren  (top_ren),
    .bist_addr (top_addr),
    .bist_din  (top_din)
  );

  // partition: one 256x32 and two two-port 256x32
  logic        part_busy;
  logic        part_done;
  logic [2:0]  part_fail;
  logic        part_en;
  logic [2:0]  part_a_men;
  logic [2:0]  part_b_men;
  logic        part_wen;
  logic        part_ren;
  logic [8:0]  part_addr;
  logic [31:0] part_din;
  logic [95:0] part_raw_a;
  logic [95:0] part_raw_b;
  logic [95:0] part_dout_a;
  logic [95:0] part_dout_b;

  cwd_mbist #(.MEMS(3), .LARGE(3'b000), .TWO_PORT(3'b110)) u_part_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .boundary   (boundary),
    .busy       (part_busy),
    .done       (part_done),
    .fail       (part_fail),
    .bist_en    (part_en),
    .bist_a_men (part_a_men),
    .bist_b_men (part_b_men),
    .bist_wen   (part_wen),
    .bist_ren   (part_ren),
    .bist_addr  (part_addr),
    .bist_din   (part_din),
    .a_dout     (part_dout_a),
    .b_dout     (part_dout_b)
  );

  cwd_sram_sp256x32 u_part_hist (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (8'd0),
    .din       (32'd0),
    .dout      (part_raw_a[31:0]),
    .bist_en   (part_en),
    .bist_men  (part_a_men[0]),
    .bist_wen  (part_wen),
    .bist_ren  (part_ren),
    .bist_addr (part_addr[7:0]),
    .bist_din  (part_din)
  );

  assign part_raw_b[31:0] = '0;

  for (genvar m = 1; m < 3; m++) begin : g_part_wgt
    cwd_sram_dp256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .a_men       (1'b0),
      .a_wen       (1'b0),
      .a_ren       (1'b0),
      .a_addr      (8'd0),
      .a_din       (32'd0),
      .a_dout      (part_raw_a[m*32 +: 32]),
      .b_men       (1'b0),
      .b_wen       (1'b0),
      .b_ren       (1'b0),
      .b_addr      (8'd0),
      .b_din       (32'd0),
      .b_dout      (part_raw_b[m*32 +: 32]),
      .bist_en     (part_en),
      .bist_a_men  (part_a_men[m]),
      .bist_a_wen  (part_wen),
      .bist_a_ren  (part_ren),
      .bist_a_addr (part_addr[7:0]),
      .bist_a_din  (part_din),
      .bist_b_men  (part_b_men[m]),
      .bist_b_wen  (part_wen),
      .bist_b_ren  (part_ren),
      .bist_b_addr (part_addr[7:0]),
      .bist_b_din  (part_din)
    );
  end

  // stuck bit on the read data of one word
  logic       fault_on = 1'b0;
  logic       fault_part = 1'b0;
  logic       fault_port_b = 1'b0;
  int         fault_mem = 0;
  logic [8:0] fault_addr = '0;
  int         fault_bit = 0;
  logic       fault_value = 1'b0;
  logic [8:0] top_read_addr [3];
  logic [8:0] part_read_addr_a [3];
  logic [8:0] part_read_addr_b [3];

  always @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (top_a_men[m] && top_ren) top_read_addr[m] <= top_addr;
      if (part_a_men[m] && part_ren) part_read_addr_a[m] <= part_addr;
      if (part_b_men[m] && part_ren) part_read_addr_b[m] <= part_addr;
    end
  end

  function automatic logic [31:0] stuck(input logic [31:0] word, input logic hit);
    logic [31:0] result;
    result = word;
    if (hit) result[fault_bit] = fault_value;
    return result;
  endfunction

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      top_dout[m*32 +: 32] = stuck(top_raw[m*32 +: 32],
          fault_on && !fault_part && (fault_mem == m) && (top_read_addr[m] == fault_addr));
      part_dout_a[m*32 +: 32] = stuck(part_raw_a[m*32 +: 32],
          fault_on && fault_part && !fault_port_b && (fault_mem == m) && (part_read_addr_a[m] == fault_addr));
      part_dout_b[m*32 +: 32] = stuck(part_raw_b[m*32 +: 32],
          fault_on && fault_part && fault_port_b && (fault_mem == m) && (part_read_addr_b[m] == fault_addr));
    end
  end

  // sequence checks on both controllers
  int top_accesses [3];
  int part_accesses_a [3];
  int part_accesses_b [3];
  int busy_rise;
  int enable_rise;
  int enable_fall;
  logic top_busy_q = 1'b0;
  logic top_en_q = 1'b0;
  logic boundary_q = 1'b0;

  always @(posedge clk) begin
    top_busy_q <= top_busy;
    top_en_q <= top_en;
    boundary_q <= boundary;
    for (int m = 0; m < 3; m++) begin
      if (top_a_men[m]) top_accesses[m] <= top_accesses[m] + 1;
      if (part_a_men[m]) part_accesses_a[m] <= part_accesses_a[m] + 1;
      if (part_b_men[m]) part_accesses_b[m] <= part_accesses_b[m] + 1;
    end
    if (top_busy && !top_busy_q) begin
      busy_rise <= cycle;
      if (!boundary_q) begin
        $display("BENCH FAIL: busy rose without a boundary in the cycle before");
        errors++;
      end
    end
    if (top_en && !top_en_q) enable_rise <= cycle;
    if (!top_en && top_en_q) enable_fall <= cycle;
    if (!top_busy && top_busy_q) begin
      if (enable_rise - busy_rise < 3) begin
        $display("BENCH FAIL: bist_en rose %0d cycles after busy", enable_rise - busy_rise);
        errors++;
      end
      if (cycle - enable_fall < 2) begin
        $display("BENCH FAIL: bist_en fell %0d cycles before busy", cycle - enable_fall);
        errors++;
      end
      if (!top_done) begin
        $display("BENCH FAIL: done did not rise as busy fell");
        errors++;
      end
    end
    if (((top_a_men != '0) && !top_en) || ((part_a_men != '0 || part_b_men != '0) && !part_en)) begin
      $display("BENCH FAIL: BIST access without the BIST enable");
      errors++;
    end
  end

  // no control output unknown once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({top_busy, top_done, top_fail, top_en, top_a_men, top_b_men, top_wen, top_ren,
        top_addr, top_din, part_busy, part_done, part_fail, part_en, part_a_men, part_b_men, part_wen,
        part_ren, part_addr, part_din})) begin
      $display("BENCH FAIL: unknown control output");
      errors++;
    end
  end

  task automatic run_march(input string name, input logic [2:0] top_expect, input logic [2:0] part_expect);
    int begun;
    for (int m = 0; m < 3; m++) begin
      top_accesses[m] = 0;
      part_accesses_a[m] = 0;
      part_accesses_b[m] = 0;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (top_done || part_done || top_fail != '0 || part_fail != '0) begin
      $display("BENCH FAIL: %s: done or fail not cleared by start", name);
      errors++;
    end
    begun = cycle;
    wait (top_busy && part_busy);

    // a second start while busy is ignored, and keeps the fail bits found so far
    repeat (8000) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait (top_done && part_done);
    repeat (3) @(negedge clk);
    if (top_fail !== top_expect || part_fail !== part_expect) begin
      $display("BENCH FAIL: %s: fail top %b part %b, expected %b and %b", name, top_fail, part_fail,
          top_expect, part_expect);
      errors++;
    end
    if (top_accesses[0] != 2560 || top_accesses[1] != 2560 || top_accesses[2] != 5120) begin
      $display("BENCH FAIL: %s: top accesses %0d %0d %0d", name, top_accesses[0], top_accesses[1], top_accesses[2]);
      errors++;
    end
    if (part_accesses_a[0] != 2560 || part_accesses_a[1] != 2560 || part_accesses_a[2] != 2560
        || part_accesses_b[0] != 0 || part_accesses_b[1] != 256 || part_accesses_b[2] != 256) begin
      $display("BENCH FAIL: %s: partition accesses A %0d %0d %0d B %0d %0d %0d", name,
          part_accesses_a[0], part_accesses_a[1], part_accesses_a[2],
          part_accesses_b[0], part_accesses_b[1], part_accesses_b[2]);
      errors++;
    end
    if (top_busy || part_busy) begin
      $display("BENCH FAIL: %s: busy after done", name);
      errors++;
    end
    $display("%s: top fail %b, partition fail %b, %0d cycles", name, top_fail, part_fail, cycle - begun);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    run_march("clean", 3'b000, 3'b000);

    fault_on = 1'b1;
    fault_part = 1'b0;
    fault_mem = 2;
    fault_addr = 9'd300;
    fault_bit = 17;
    fault_value = 1'b1;
    run_march("top 512x32 stuck at 1", 3'b100, 3'b000);

    fault_mem = 0;
    fault_addr = 9'd0;
    fault_bit = 31;
    fault_value = 1'b0;
    run_march("top 256x32 stuck at 0", 3'b001, 3'b000);

    fault_part = 1'b1;
    fault_port_b = 1'b1;
    fault_mem = 2;
    fault_addr = 9'd255;
    fault_bit = 3;
    fault_value = 1'b1;
    run_march("partition port B stuck at 1", 3'b000, 3'b100);

    fault_port_b = 1'b0;
    fault_mem = 1;
    fault_addr = 9'd128;
    fault_bit = 0;
    fault_value = 1'b0;
    run_march("partition port A stuck at 0", 3'b000, 3'b010);

    fault_on = 1'b0;
    run_march("clean again", 3'b000, 3'b000);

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
