module cwd_chip
  import cwd_pkg::*;
(
  // south
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // west: link
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_frame,
  input  logic [13:0] link_data,

  // east: output
  output logic        out_clk,
  output logic        out_frame,
  output logic [7:0]  out_data,

  // north: register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_frame_in,
  input  logic        ring_data_in,
  output logic        ring_frame_out,
  output logic        ring_data_out
);

  // pad ring
  logic        clk_core;
  logic        rst_n_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic        link_clk_core;
  logic        link_rst_n_core;
  logic        link_frame_core;
  logic [13:0] link_data_core;
  logic        out_clk_core;
  logic        out_frame_core;
  logic [7:0]  out_data_core;
  logic        ring_clk_core;
  logic        ring_rst_n_core;
  logic        ring_frame_in_core;
  logic        ring_data_in_core;
  logic        ring_frame_out_core;
  logic        ring_data_out_core;

  cwd_pads u_pads (
    .clk_pad            (clk),
    .rst_n_pad          (rst_n),
    .scan_en_pad        (scan_en),
    .test_mode_pad      (test_mode),
    .link_clk_pad       (link_clk),
    .link_rst_n_pad     (link_rst_n),
    .link_frame_pad     (link_frame),
    .link_data_pad      (link_data),
    .out_clk_pad        (out_clk),
    .out_frame_pad      (out_frame),
    .out_data_pad       (out_data),
    .ring_clk_pad       (ring_clk),
    .ring_rst_n_pad     (ring_rst_n),
    .ring_frame_in_pad  (ring_frame_in),
    .ring_data_in_pad   (ring_data_in),
    .ring_frame_out_pad (ring_frame_out),
    .ring_data_out_pad  (ring_data_out),
    .clk                (clk_core),
    .rst_n              (rst_n_core),
    .scan_en            (scan_en_core),
    .test_mode          (test_mode_core),
    .link_clk           (link_clk_core),
    .link_rst_n         (link_rst_n_core),
    .link_frame         (link_frame_core),
    .link_data          (link_data_core),
    .out_clk            (out_clk_core),
    .out_frame          (out_frame_core),
    .out_data           (out_data_core),
    .ring_clk           (ring_clk_core),
    .ring_rst_n         (ring_rst_n_core),
    .ring_frame_in      (ring_frame_in_core),
    .ring_data_in       (ring_data_in_core),
    .ring_frame_out     (ring_frame_out_core),
    .ring_data_out      (ring_data_out_core)
  );

  // clocks and resets
  logic link_clk_muxed;
  logic ring_clk_muxed;
  logic clk_div5;
  logic div5_phase;
  logic rst_clk_n;
  logic rst_div5_n;
  logic rst_link_n;
  logic rst_ring_n;
  logic clear_link_n;
  logic clear_clk_n;

  cwd_clkrst u_clkrst (
    .clk          (clk_core),
    .link_clk_in  (link_clk_core),
    .ring_clk_in  (ring_clk_core),
    .test_mode    (test_mode_core),
    .rst_n        (rst_n_core),
    .link_rst_n   (link_rst_n_core),
    .ring_rst_n   (ring_rst_n_core),
    .link_clk     (link_clk_muxed),
    .ring_clk     (ring_clk_muxed),
    .clk_div5     (clk_div5),
    .out_clk      (out_clk_core),
    .div5_phase   (div5_phase),
    .rst_clk_n    (rst_clk_n),
    .rst_div5_n   (rst_div5_n),
    .rst_link_n   (rst_link_n),
    .rst_ring_n   (rst_ring_n),
    .clear_link_n (clear_link_n),
    .clear_clk_n  (clear_clk_n)
  );

  // link
  logic         head_valid;
  logic [543:0] head_words;
  logic [7:0]   head_count;
  logic         head_pop;
  logic         link_gap;
  logic         fifo_full;

  cwd_link_rx u_link (
    .link_clk     (link_clk_muxed),
    .rst_link_n   (rst_link_n),
    .clear_link_n (clear_link_n),
    .link_frame   (link_frame_core),
    .link_data    (link_data_core),
    .clk          (clk_core),
    .rst_n        (rst_clk_n),
    .clear_n      (clear_clk_n),
    .frame_valid  (head_valid),
    .frame_words  (head_words),
    .frame_count  (head_count),
    .frame_pop    (head_pop),
    .gap_pulse    (link_gap),
    .full_pulse   (fifo_full)
  );

  // distribution
  logic               core_ready;
  logic [127:0]       grp_data;
  logic [PARTS-1:0]   grp_valid;
  logic [31:0]        ref_data;
  logic [PARTS-1:0]   ref_valid;
  logic               frame_sent;
  logic [7:0]         frame_count;
  logic               resume_gap;
  logic               frame_go;
  logic               frame_hold;
  logic               capture_arm;
  logic [3:0]         capture_group;
  logic [31:0]        capture_word;

  // the link's head is hidden while the partitions take a BIST start, so
  // frames neither go nor drop then and wait in the FIFO
  cwd_distrib u_dist (
    .clk           (clk_core),
    .rst_n         (rst_clk_n),
    .core_ready    (core_ready),
    .head_valid    (head_valid && !frame_hold),
    .head_words    (head_words),
    .head_count    (head_count),
    .head_pop      (head_pop),
    .grp_data      (grp_data),
    .grp_valid     (grp_valid),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .frame_go      (frame_go),
    .frame_sent    (frame_sent),
    .frame_count   (frame_count),
    .gap_pulse     (resume_gap),
    .capture_arm   (capture_arm),
    .capture_group (capture_group),
    .capture_word  (capture_word)
  );

  // memory BIST start
  logic             start_write;
  logic             bist_start;
  logic             ready_hold;
  logic [PARTS-1:0] grp_ready_q;

  cwd_bist_start u_bist_start (
    .clk         (clk_core),
    .rst_n       (rst_clk_n),
    .start_write (start_write),
    .frame_go    (frame_go),
    .parts_open  (|grp_ready_q),
    .bist_start  (bist_start),
    .frame_hold  (frame_hold),
    .ready_hold  (ready_hold)
  );

  // partitions
  logic [PARTS-1:0]            cfg_valid;
  logic                        cfg_write;
  logic [2:0]                  cfg_addr;
  logic [31:0]                 cfg_wdata;
  logic [PARTS*32-1:0]         cfg_rdata;
  logic [PARTS-1:0]            grp_ready;
  logic [PARTS*2*PB_W-1:0]     pb_data;
  logic [PARTS-1:0]            pb_valid;
  logic [PARTS-1:0]            part_bist_done;
  logic [PARTS*PART_SRAMS-1:0] part_bist_fail;
  logic [2*PARTS-1:0]          scan_in;
  logic [2*PARTS-1:0]          scan_out;

  // partition p takes its chain inputs from link_data[2p+1:2p]
  assign scan_in = link_data_core[2*PARTS-1:0];

  cwd_part u_part0 (
    .clk        (clk_core),
    .rst_n      (rst_clk_n),
    .grp_data   (grp_data),
    .grp_valid  (grp_valid[0]),
    .grp_ready  (grp_ready[0]),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid[0]),
    .pb_data    (pb_data[0*2*PB_W +: 2*PB_W]),
    .pb_valid   (pb_valid[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0*32 +: 32]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0*PART_SRAMS +: PART_SRAMS]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  cwd_part u_part1 (
    .clk        (clk_core),
    .rst_n      (rst_clk_n),
    .grp_data   (grp_data),
    .grp_valid  (grp_valid[1]),
    .grp_ready  (grp_ready[1]),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid[1]),
    .pb_data    (pb_data[1*2*PB_W +: 2*PB_W]),
    .pb_valid   (pb_valid[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1*32 +: 32]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1*PART_SRAMS +: PART_SRAMS]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  cwd_part u_part2 (
    .clk        (clk_core),
    .rst_n      (rst_clk_n),
    .grp_data   (grp_data),
    .grp_valid  (grp_valid[2]),
    .grp_ready  (grp_ready[2]),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid[2]),
    .pb_data    (pb_data[2*2*PB_W +: 2*PB_W]),
    .pb_valid   (pb_valid[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2*32 +: 32]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2*PART_SRAMS +: PART_SRAMS]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  cwd_part u_part3 (
    .clk        (clk_core),
    .rst_n      (rst_clk_n),
    .grp_data   (grp_data),
    .grp_valid  (grp_valid[3]),
    .grp_ready  (grp_ready[3]),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid[3]),
    .pb_data    (pb_data[3*2*PB_W +: 2*PB_W]),
    .pb_valid   (pb_valid[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3*32 +: 32]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3*PART_SRAMS +: PART_SRAMS]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // spine registers on the partitions' outputs
  logic [PARTS*2*PB_W-1:0]     pb_data_q;
  logic [PARTS-1:0]            pb_valid_q;
  logic [PARTS-1:0]            part_bist_done_q;
  logic [PARTS*PART_SRAMS-1:0] part_bist_fail_q;

  always_ff @(posedge clk_core or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      pb_data_q <= '0;
      pb_valid_q <= '0;
      grp_ready_q <= '0;
      part_bist_done_q <= '0;
      part_bist_fail_q <= '0;
    end else begin
      pb_data_q <= pb_data;
      pb_valid_q <= pb_valid;
      grp_ready_q <= grp_ready;
      part_bist_done_q <= part_bist_done;
      part_bist_fail_q <= part_bist_fail;
    end
  end

  // beam
  logic                  bist_busy;
  logic                  beam_valid;
  logic [2*BEAM_W-1:0]   beam_data;
  logic [7:0]            beam_count;
  logic [15:0]           pb_interval;

  cwd_beam_sum u_sum (
    .clk         (clk_core),
    .rst_n       (rst_clk_n),
    .flush       (!core_ready),
    .pb_data     (pb_data_q),
    .pb_valid    (pb_valid_q),
    .frame_sent  (frame_sent),
    .frame_count (frame_count),
    .beam_valid  (beam_valid),
    .beam_data   (beam_data),
    .beam_count  (beam_count),
    .pb_interval (pb_interval)
  );

  logic        dec8_ready;
  logic        dec8_idle;
  logic        out_valid;
  logic [31:0] out_beam;
  logic [7:0]  out_count;
  logic        out_gap;
  logic        bist_en;
  logic [2:0]  bist_a_men;
  logic [2:0]  bist_b_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic [63:0] dec8_bist_dout;

  cwd_dec8 u_dec8 (
    .clk        (clk_core),
    .rst_n      (rst_clk_n),
    .flush      (bist_busy),
    .beam_valid (beam_valid),
    .beam_data  (beam_data),
    .beam_count (beam_count),
    .gap_pulse  (link_gap || resume_gap),
    .div5_phase (div5_phase),
    .ready      (dec8_ready),
    .idle       (dec8_idle),
    .out_valid  (out_valid),
    .out_beam   (out_beam),
    .out_count  (out_count),
    .out_gap    (out_gap),
    .bist_en    (bist_en),
    .bist_men   (bist_a_men[1:0]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_din   (bist_din),
    .bist_dout  (dec8_bist_dout)
  );

  // capture
  logic        capture_armed;
  logic        capture_done;
  logic        capture_rd_valid;
  logic [8:0]  capture_rd_addr;
  logic        capture_rd_done;
  logic [31:0] capture_rd_data;
  logic        capture_idle;
  logic [31:0] capture_bist_dout;

  cwd_capture u_capture (
    .clk          (clk_core),
    .rst_n        (rst_clk_n),
    .hold         (bist_busy),
    .frame_sent   (frame_sent),
    .capture_word (capture_word),
    .arm          (capture_arm),
    .armed        (capture_armed),
    .done         (capture_done),
    .rd_valid     (capture_rd_valid),
    .rd_addr      (capture_rd_addr),
    .rd_done      (capture_rd_done),
    .rd_data      (capture_rd_data),
    .idle         (capture_idle),
    .bist_en      (bist_en),
    .bist_men     (bist_a_men[2]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout    (capture_bist_dout)
  );

  // top memory BIST
  logic       bist_done;
  logic [2:0] bist_fail;

  cwd_mbist #(
    .MEMS     (3),
    .LARGE    (3'b100),
    .TWO_PORT (3'b000)
  ) u_bist (
    .clk        (clk_core),
    .rst_n      (rst_clk_n),
    .start      (bist_start),
    // the top's march waits for the partitions to stop taking frames
    .boundary   (dec8_idle && capture_idle && !(|grp_ready_q)),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_b_men (bist_b_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .a_dout     ({capture_bist_dout, dec8_bist_dout}),
    .b_dout     ('0)
  );

  // register ring
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic [31:0] req_rdata;

  cwd_ring u_ring (
    .ring_clk       (ring_clk_muxed),
    .rst_ring_n     (rst_ring_n),
    .ring_frame_in  (ring_frame_in_core),
    .ring_data_in   (ring_data_in_core),
    .ring_frame_out (ring_frame_out_core),
    .ring_data_out  (ring_data_out_core),
    .clk            (clk_core),
    .rst_n          (rst_clk_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_done       (req_done),
    .req_rdata      (req_rdata)
  );

  cwd_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_clk_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_done         (req_done),
    .req_rdata        (req_rdata),
    .link_gap         (link_gap),
    .fifo_full        (fifo_full),
    .part_ready       (grp_ready_q | {PARTS{ready_hold}}),
    .dec8_ready       (dec8_ready),
    .pb_interval      (pb_interval),
    .core_ready       (core_ready),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .start_write      (start_write),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .part_bist_done   (part_bist_done_q),
    .part_bist_fail   (part_bist_fail_q),
    .capture_arm      (capture_arm),
    .capture_group    (capture_group),
    .capture_armed    (capture_armed),
    .capture_done     (capture_done),
    .capture_rd_valid (capture_rd_valid),
    .capture_rd_addr  (capture_rd_addr),
    .capture_rd_done  (capture_rd_done),
    .capture_rd_data  (capture_rd_data)
  );

  // output framer
  logic       framer_frame;
  logic [7:0] framer_data;

  cwd_out_tx u_out (
    .clk_div5   (clk_div5),
    .rst_n      (rst_div5_n),
    .beam_valid (out_valid),
    .beam       (out_beam),
    .beam_count (out_count),
    .beam_gap   (out_gap),
    .out_frame  (framer_frame),
    .out_data   (framer_data)
  );

  // in test mode the output lanes carry the chain outputs
  assign out_frame_core = framer_frame;
  assign out_data_core = test_mode_core ? scan_out : framer_data;

endmodule
