`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_CHIP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam int CHECKED = 256;
  localparam int MAX_LENGTH = 8192;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_CHIP
  cwd_chip dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .link_clk       (1'b0),
    .link_rst_n     (1'b1),
    .link_frame     (1'b0),
    .link_data      ({6'b0, scan_in}),
    .out_clk        (),
    .out_frame      (),
    .out_data       (scan_out),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_frame_in  (1'b0),
    .ring_data_in   (1'b0),
    .ring_frame_out (),
    .ring_data_out  ()
  );
`else
  cwd_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .grp_data   ('0),
    .grp_valid  (1'b0),
    .grp_ready  (),
    .ref_data   ('0),
    .ref_valid  (1'b0),
    .pb_data    (),
    .pb_valid   (),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_rdata  (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // shift clock of 40 ns
  always #20 clk = ~clk;

  // expected chain lengths from the stitch reports
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // one pseudo-random sequence a chain, kept to compare with what comes out
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][MAX_LENGTH + CHECKED];
  int          errors [CHAINS];
  int          checked [CHAINS];
  int          failures = 0;

  string sdf;
  string part_sdf;

  initial begin
    // every flop's clock-to-output delay, so that data never races a clock
    // that passes through gates of zero delay
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $fatal(1, "no +sdf");
    end
    $sdf_annotate(sdf, dut);
`ifdef SCAN_CHIP
    // the partitions' own delays, where the top's file leaves them out
    if ($value$plusargs("part_sdf=%s", part_sdf)) begin
      $sdf_annotate(part_sdf, dut.u_part0);
      $sdf_annotate(part_sdf, dut.u_part1);
      $sdf_annotate(part_sdf, dut.u_part2);
      $sdf_annotate(part_sdf, dut.u_part3);
    end
`endif
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      errors[chain] = 0;
      checked[chain] = 0;
    end
    #1;

    // scan_in changes 8 ns after each falling edge and scan_out is sampled
    // 16 ns after each rising edge, so a bit comes out after as many rising
    // edges as its chain has flops, also where falling-edge flops lead it
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      #8;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      #16;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int from = cycle + 1 - length[chain];
        if (from >= 0 && from < CHECKED) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][from]) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $error("chain %0d: bit %0d came out as %b after %0d cycles, sent %b",
                     chain, from, scan_out[chain], length[chain], sent[chain][from]);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors",
               chain, length[chain], checked[chain], errors[chain]);
      failures += errors[chain];
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

// the bond pad is metal alone; the chip's final netlist places one at each pad
module bondpad_70x70 (
  input wire pad
);
endmodule
